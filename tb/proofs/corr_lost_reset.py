#!/usr/bin/env python3
"""Correlator with one register's reset lost, for the proof of survivor 26"""

import pathlib
import re
import sys

# Name the register: group[4].restart for the survivor, or another register of a lane group or of
# the unit, such as group[4].copy or copy_stage
if len(sys.argv) not in (2, 3):
    sys.exit("usage: corr_lost_reset.py OUTPUT [REGISTER]")
target = pathlib.Path(sys.argv[1])
register = sys.argv[2] if len(sys.argv) > 2 else "group[4].restart"
match = re.fullmatch(r"(?:group\[(\d+)\]\.)?(\w+)", register)
if not match:
    sys.exit(f"corr_lost_reset: cannot read the register name {register}")
group, name = match.group(1), match.group(2)
lost = f"(g == {group})" if group else "1'b1"
if group is not None and int(group) >= 10:
    sys.exit(f"corr_lost_reset: the correlator has groups 0 to 9 at 80 lanes, not {group}")

# Find the reset block that holds the register
lines = pathlib.Path("rtl/ribs_corr.sv").read_text().splitlines(keepends=True)
header = re.compile(r"^(\s*)always_ff @\(posedge (\w+) or negedge rst_core_n\) begin\n$")
assignment = re.compile(rf"^\s*{name} <= (.+);\n$")
found = None
for start, line in enumerate(lines):
    opened = header.match(line)
    if not opened:
        continue
    indent = opened.group(1)
    end = lines.index(f"{indent}end\n", start)
    block = lines[start:end + 1]
    hits = [text for text in block if assignment.match(text)]
    if hits:
        found = (start, end, indent, opened.group(2), hits)
        break
if found is None:
    sys.exit(f"corr_lost_reset: no reset block in rtl/ribs_corr.sv assigns {name}")
start, end, indent, clock, hits = found
if len(hits) != 2:
    sys.exit(f"corr_lost_reset: {name} must have one reset and one plain next-state line")
reset_value = assignment.match(hits[0]).group(1)
next_value = assignment.match(hits[1]).group(1)
if group is not None and clock != "clk_lane":
    sys.exit(f"corr_lost_reset: {name} is not a register of a lane group")
if group is None and clock == "clk_lane":
    sys.exit(f"corr_lost_reset: {name} belongs to a lane group, so name the group")

# Move the register into a block of its own, whose reset never asserts where the reset is lost
kept = [text for text in lines[start:end + 1] if text not in hits]
reset_name = f"{name}_reset_n"
step = "  "
own = [
    f"{indent}logic {reset_name};\n",
    f"{indent}assign {reset_name} = rst_core_n | {lost};\n",
    "\n",
    f"{indent}always_ff @(posedge {clock} or negedge {reset_name}) begin\n",
    f"{indent}{step}if (!{reset_name}) begin\n",
    f"{indent}{step}{step}{name} <= {reset_value};\n",
    f"{indent}{step}end else begin\n",
    f"{indent}{step}{step}{name} <= {next_value};\n",
    f"{indent}{step}end\n",
    f"{indent}end\n",
    "\n",
]
lines[start:end + 1] = own + kept
lines.insert(1, f"// Written by tb/proofs/corr_lost_reset.py with the reset of {register} lost\n")
source = "".join(lines).replace("module ribs_corr #(", "module ribs_corr_mutant #(", 1)
if "module ribs_corr_mutant #(" not in source:
    sys.exit("corr_lost_reset: the module header of ribs_corr was not found")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(source)
print(f"corr_lost_reset: wrote {target} with the reset of {register} lost")
