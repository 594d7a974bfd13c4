#!/usr/bin/env python3
"""Half-band stage with survivor 11 of the mutant check applied, for its equivalence proof"""

import pathlib
import re
import sys

# Write a copy of the stage in which the I path's saturation compares with one bit of its input
# held at 0: bit 3 for the survivor, or another bit given after the file name
bit = int(sys.argv[2]) if len(sys.argv) > 2 else 3
if not 0 <= bit <= 11:
    sys.exit("halfband_saturate: the bit must be 0 to 11")
source = pathlib.Path("rtl/ribs_halfband.sv").read_text()
# Match the two lines at any indent, since the output register's block has moved with the clock
# gates of release 3.0
compare = re.compile(r"^(\s*)if \(value > 13'sd2047\) begin$", re.MULTILINE)
call = re.compile(r"^(\s*)out_i <= saturate\(scaled_i\);$", re.MULTILINE)
if len(compare.findall(source)) != 1 or len(call.findall(source)) != 1:
    sys.exit("halfband_saturate: the comparison or the call to change is not in rtl/ribs_halfband.sv")
start = source.index("  function automatic logic signed [11:0] saturate(")
end = source.index("  endfunction", start) + len("  endfunction\n")
mutated = source[start:end].replace("saturate(", "saturate_mutant(", 1)
held = f"value[12:{bit + 1}], 1'b0" + (f", value[{bit - 1}:0]" if bit > 0 else "")
mutated = compare.sub(lambda found: f"{found.group(1)}if ($signed({{{held}}}) > 13'sd2047) begin", mutated)
source = source[:end] + "\n" + mutated + source[end:]
source = call.sub(lambda found: f"{found.group(1)}out_i <= saturate_mutant(scaled_i);", source)
target = pathlib.Path(sys.argv[1])
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(source)
print(f"halfband_saturate: wrote {target} with bit {bit} held at 0")
