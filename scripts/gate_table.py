#!/usr/bin/env python3
"""Table of the register clock gates from a synthesized netlist and the workload's gate duty."""

import argparse
import collections
import csv
import re
import sys

# Sources of the clocks that a gate can sit behind, by the driving instance's name
CLOCK_SOURCES = [
    ("u_clkgen.u_div2_gate.", "clk_div2"),
    ("u_clkgen.u_div4_gate.", "clk_div4"),
    ("u_clkgen.u_rx_mux.", "clk_rx"),
    ("u_clkgen.u_hclk_mux.", "hclk"),
]

# Gates of the clock structure, which the table leaves out
STRUCTURE_GATES = ("u_clkgen.",)

UNIT_MODULES = {
    "u_ingest": "ribs_ingest", "u_window": "ribs_window", "u_replica": "ribs_replica", "u_corr": "ribs_corr",
    "u_peak": "ribs_peak", "u_srctab": "ribs_srctab", "u_log": "ribs_log", "u_timing": "ribs_timing",
    "u_select": "ribs_select", "u_ahb": "ribs_ahb",
}

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """Every cell as (master, instance, {pin: net})."""
    text = open(path).read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells.append((master, clean(name), pins))
    return cells


def gate_name(instance):
    """The wrapper instance of a gate cell: the path without the wrapper's own cell."""
    return re.sub(r"(\.g_cell)?\.u_cell$", "", instance)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="synthesized netlist")
parser.add_argument("duty", help="GATE_DUTY lines of the workload run")
parser.add_argument("enables", help="tab-separated instance and enable, one gate a line")
parser.add_argument("--rst", help="write the table as reStructuredText")
parser.add_argument("--tsv", help="write the table as tab-separated values")
arguments = parser.parse_args()

cells = read_netlist(arguments.netlist)
driver = {}
for master, name, pins in cells:
    for pin in ("X", "Y", "Q", "GCLK"):
        if pin in pins:
            driver[pins[pin]] = (master, name)

# Clock of each gate, through the gates in front of it
gates = {name: pins for master, name, pins in cells if "__sdlclkp_" in master}


def clock_of(net, depth=0):
    if net == "clk_core":
        return "clk_core"
    if net not in driver or depth > 8:
        return "?"
    master, name = driver[net]
    for prefix, clock in CLOCK_SOURCES:
        if name.startswith(prefix):
            return clock
    if "__sdlclkp_" in master:
        return clock_of(gates[name]["CLK"], depth + 1)
    if "A" in gates.get(name, {}):
        return clock_of(gates[name]["A"], depth + 1)
    return "?"


flops_behind = collections.Counter()
clock_nets = {pins["GCLK"]: name for name, pins in gates.items()}
for master, name, pins in cells:
    if "CLK" in pins and pins["CLK"] in clock_nets and "__sdlclkp_" not in master:
        flops_behind[clock_nets[pins["CLK"]]] += 1

# Duty of each gate at the workload: passed edges over source edges
duty = {}
for line in open(arguments.duty):
    words = line.split()
    if len(words) == 4 and words[0] == "GATE_DUTY":
        path = words[1].split(".", 1)[1] if "." in words[1] else words[1]
        path = re.sub(r"^dut\.", "", path)
        path = re.sub(r"\.u_duty$", "", path)
        duty[path] = (int(words[2]), int(words[3]))

enables = {}
with open(arguments.enables) as handle:
    for row in csv.reader(handle, delimiter="\t"):
        if row and not row[0].startswith("#"):
            enables[row[0]] = row[1]

rows = []
missing = []
for name, pins in sorted(gates.items()):
    wrapper = gate_name(name)
    if wrapper.startswith(STRUCTURE_GATES):
        continue
    unit = UNIT_MODULES.get(wrapper.split(".")[0], "?")
    passed, edges = duty.get(wrapper, (None, None))
    if edges is None or wrapper not in enables:
        missing.append(wrapper)
    rows.append({
        "instance": wrapper, "unit": unit, "clock": clock_of(pins["CLK"]), "enable": enables.get(wrapper, "?"),
        "flops": flops_behind[name], "duty": "?" if not edges else f"{100.0 * passed / edges:.2f}%",
    })

print(f"gate table: {len(rows)} gates, {sum(row['flops'] for row in rows)} flops behind them")
for clock in sorted({row['clock'] for row in rows}):
    members = [row for row in rows if row["clock"] == clock]
    print(f"gate table: {clock:9s} {len(members):3d} gates, {sum(row['flops'] for row in members):5d} flops")
if missing:
    print(f"gate table: {len(missing)} gates without a duty or an enable: {' '.join(missing[:8])}")

if arguments.tsv:
    with open(arguments.tsv, "w") as handle:
        handle.write("instance\tunit\tclock\tenable\tflops\tduty\n")
        for row in rows:
            handle.write("\t".join(str(row[key]) for key in ("instance", "unit", "clock", "enable", "flops", "duty")) + "\n")

if arguments.rst:
    with open(arguments.rst, "w") as handle:
        handle.write(".. Generated by scripts/gate_table.py from the synthesized netlist, the workload's gate duty\n"
                     "   and tests/power/gate_enables.tsv (make gate-table); do not edit.\n\n")
        handle.write(".. list-table:: Register clock gates\n   :header-rows: 1\n   :widths: 30 12 9 33 7 9\n\n")
        handle.write("   * - Instance\n     - Unit\n     - Clock\n     - Enable\n     - Flops\n     - Duty\n")
        for row in rows:
            handle.write(f"   * - ``{row['instance']}``\n     - {row['unit']}\n     - {row['clock']}\n"
                         f"     - {row['enable']}\n     - {row['flops']}\n     - {row['duty']}\n")

sys.exit(1 if missing else 0)
