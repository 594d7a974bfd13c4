#!/usr/bin/env python3
"""Power by group of two layouts, from sign-off's instance power and each layout's routed netlist."""

import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
CLOCK_PORTS = ("clk_core", "clk_rx", "hclk")

# Gates that release 2.1 had already: the divider, lane, unload, front and log gates
OLD_GATES = re.compile(r"^(u_clkgen\.u_div[24]_gate|u_corr\.group\[\d+\]\.u_(lane|unload)_gate|u_corr\.u_front_gate|u_log\.u_log_gate)\.")
LANE_FLOP = re.compile(r"^u_corr\.group\[\d+\]\.lane\[\d+\]\.")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")


def clean(name):
    return name.strip().lstrip("\\").strip()


def base(name):
    """A register's name without the synthesis suffix that tells its cell kind."""
    return name.split("$")[0]


def read_netlist(path):
    cells = {}
    for master, name, body in INSTANCE.findall(open(path).read()):
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(body)})
    return cells


def classify(cells):
    """Kind of every instance: flop, lane_flop, gate, clock, macro or logic, and the gate in front of each flop."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    kinds = {}
    gate_of = {}
    for name, (master, pins) in cells.items():
        if "sky130_sram" in master:
            kinds[name] = "macro"
        elif "CLK" in pins and ("Q" in pins or "Q_N" in pins) or "GATE_N" in pins:
            kinds[name] = "lane_flop" if LANE_FLOP.match(name) else "flop"
        else:
            kinds[name] = "logic"

    # Walk each clock from its port through buffers, muxes and gates to the registers
    pending = [(port, None) for port in CLOCK_PORTS]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if (net, gate) in seen:
            continue
        seen.add((net, gate))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if kinds[name] in ("flop", "lane_flop", "macro"):
                if gate is not None and kinds[name] != "macro" and "GATE_N" not in pins:
                    gate_of[name] = gate
                continue
            if "__sdlclkp_" in master:
                if pin != "CLK":
                    continue
                kinds[name] = "gate"
                inner = gate if OLD_GATES.match(name) and gate is not None else name
                pending.append((pins["GCLK"], inner))
                continue
            if kinds[name] == "logic":
                kinds[name] = "clock"
            for out in OUTPUT_PINS:
                if out in pins:
                    pending.append((pins[out], gate))
    return kinds, gate_of


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    return power


def groups(cells, power, gated_names):
    kinds, gate_of = classify(cells)
    totals = collections.Counter()
    for name, watts in power.items():
        kind = kinds.get(name)
        if kind is None:
            totals["other cells"] += watts
            continue
        if kind in ("flop", "lane_flop") and base(name) in gated_names:
            unit = name.split(".")[0]
            totals[f"gated flops, {unit}"] += watts
        elif kind == "lane_flop":
            totals["lane flops"] += watts
        elif kind == "flop":
            totals["other flops"] += watts
        elif kind == "gate":
            totals["clock gates"] += watts
        elif kind == "clock":
            totals["clock network"] += watts
        elif kind == "macro":
            totals["macros"] += watts
        else:
            totals["combinational"] += watts
    return totals, kinds, gate_of


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", nargs=2, metavar=("NETLIST", "INSTANCES"), required=True)
parser.add_argument("--after", nargs=2, metavar=("NETLIST", "INSTANCES"), required=True)
parser.add_argument("--macro-mw", type=float, default=0.0, help="fixed macro power that sign-off adds outside the instances")
parser.add_argument("--rst", help="write the table as reStructuredText")
arguments = parser.parse_args()

after_cells = read_netlist(arguments.after[0])
after_kinds, after_gate_of = classify(after_cells)

# The flops that the new gates clock, by name, in both layouts
gated_names = {base(name) for name, gate in after_gate_of.items() if not OLD_GATES.match(gate)}
print(f"power groups: {len(gated_names)} flops behind the new gates")

before_totals, _, _ = groups(read_netlist(arguments.before[0]), read_power(arguments.before[1]), gated_names)
after_totals, _, _ = groups(after_cells, read_power(arguments.after[1]), gated_names)
if arguments.macro_mw:
    before_totals["macros"] += arguments.macro_mw / 1000.0
    after_totals["macros"] += arguments.macro_mw / 1000.0

order = ["lane flops", "other flops"] + sorted(key for key in set(before_totals) | set(after_totals)
                                                 if key.startswith("gated flops")) + \
    ["clock network", "clock gates", "combinational", "macros", "other cells"]
rows = []
for key in order:
    before = before_totals.get(key, 0.0) * 1000.0
    after = after_totals.get(key, 0.0) * 1000.0
    rows.append((key, before, after))
    print(f"power groups: {key:28s} {before:8.3f} {after:8.3f} {after - before:+8.3f} mW")
total_before = sum(row[1] for row in rows)
total_after = sum(row[2] for row in rows)
print(f"power groups: {'total':28s} {total_before:8.3f} {total_after:8.3f} {total_after - total_before:+8.3f} mW")

if arguments.rst:
    with open(arguments.rst, "w") as handle:
        handle.write(".. list-table:: Power by group at the sustained workload (mW)\n   :header-rows: 1\n\n")
        handle.write("   * - Group\n     - Release 2.1\n     - Release 3.0\n     - Change\n")
        for key, before, after in rows + [("total", total_before, total_after)]:
            handle.write(f"   * - {key}\n     - {before:.3f}\n     - {after:.3f}\n     - {after - before:+.3f}\n")

sys.exit(0)
