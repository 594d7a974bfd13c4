#!/usr/bin/env python3
# Cells and registers of gate netlists

import argparse
import collections
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"

# Flip-flops and latches of the kit; the latch-based clock gates and delay cells are not registers
REGISTER = re.compile(rf"^{CELL_PREFIX}(s?e?df\w+|dl[rx]\w+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# Synthesis ends a register's cell name with a tag of its generic form (q[3]$_DFF_PN0_). The tag
# follows how the reset reached the register, so it can differ between a module built alone and
# the same module in the flat design, and it is no part of the register's name.
TAG = re.compile(r"\$_[A-Za-z0-9_]*$")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", re.M | re.S)


def modules(path):
    """Instances (cell, name) of each module of a netlist."""
    with open(path) as handle:
        text = handle.read()
    result = {}
    for match in MODULE.finditer(text):
        body = match.group(2)
        result[match.group(1)] = [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(body)
                                  if cell.startswith(CELL_PREFIX)]
    if not result:
        sys.exit(f"netlist_cells: no module in {path}")
    return result


def top(path):
    found = modules(path)
    if len(found) != 1:
        sys.exit(f"netlist_cells: {path} holds {len(found)} modules, not one")
    return next(iter(found.values()))


def is_register(cell):
    return REGISTER.match(cell) is not None


# Cells added from one netlist to the next, by type
def compare(arguments):
    before = collections.Counter(cell for cell, _ in top(arguments.before))
    after = collections.Counter(cell for cell, _ in top(arguments.after))
    print(f"{'cell':40} {'before':>8} {'after':>8} {'added':>8}")
    for cell in sorted(set(before) | set(after)):
        if before[cell] != after[cell]:
            print(f"{cell:40} {before[cell]:8} {after[cell]:8} {after[cell] - before[cell]:+8}")
    registers_before = sum(count for cell, count in before.items() if is_register(cell))
    registers_after = sum(count for cell, count in after.items() if is_register(cell))
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"{'registers':40} {registers_before:8} {registers_after:8} {registers_after - registers_before:+8}")
    print(f"{'cells':40} {total_before:8} {total_after:8} {total_after - total_before:+8}")


# Cells by type of each module of a netlist
def count(arguments):
    for module, instances in modules(arguments.netlist).items():
        cells = collections.Counter(cell for cell, _ in instances)
        registers = sum(number for cell, number in cells.items() if is_register(cell))
        print(f"{module}: {sum(cells.values())} cells, {registers} registers")
        for cell in sorted(cells):
            print(f"  {cell:40} {cells[cell]:6}")


# Register names and cells, either under hierarchy prefixes of a flat netlist or of modules given
# a prefix
def registers(arguments):
    rows = []
    if arguments.under:
        for cell, name in top(arguments.netlist):
            if is_register(cell) and any(name.startswith(prefix) for prefix in arguments.under):
                rows.append((TAG.sub("", name), cell))
    found = modules(arguments.netlist) if arguments.module else {}
    for pair in arguments.module or []:
        module, _, prefix = pair.partition("=")
        if module not in found:
            sys.exit(f"netlist_cells: no module {module} in {arguments.netlist}")
        rows.extend((prefix + TAG.sub("", name), cell) for cell, name in found[module] if is_register(cell))
    if not rows:
        sys.exit(f"netlist_cells: no register selected in {arguments.netlist}")
    names = [name for name, _ in rows]
    if len(set(names)) != len(names):
        sys.exit(f"netlist_cells: two registers of {arguments.netlist} share a name once their tags are dropped")
    for name, cell in sorted(rows):
        print(f"{name} {cell}")


parser = argparse.ArgumentParser(description="Count cells and list registers of gate netlists")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("compare", help="cells by type in two netlists of one top")
command.add_argument("before")
command.add_argument("after")
command.set_defaults(run=compare)
command = commands.add_parser("count", help="cells by type of each module")
command.add_argument("netlist")
command.set_defaults(run=count)
command = commands.add_parser("registers", help="register names and cells, sorted")
command.add_argument("netlist")
command.add_argument("--under", action="append", metavar="PREFIX", help="registers whose names start so")
command.add_argument("--module", action="append", metavar="MODULE=PREFIX", help="registers of a module, prefixed")
command.set_defaults(run=registers)
arguments = parser.parse_args()
arguments.run(arguments)
