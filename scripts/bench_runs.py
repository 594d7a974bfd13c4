#!/usr/bin/env python3
"""Bench runs of a design description as make variables."""

import argparse
import json
import shlex
import sys
import tomllib


def run_name(plusargs):
    """Name a run by its test, its case for a plain case run, and its seed."""
    words = dict(word.lstrip("+").split("=", 1) for word in shlex.split(plusargs))
    if "test" not in words:
        raise ValueError(f"no +test in '{plusargs}'")
    name = words["case"] if words["test"] == "case" and "case" in words else words["test"]
    if "seed" in words:
        name += f"_{words['seed']}"
    return name


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design.json whose bench runs sign-off runs")
parser.add_argument("--prefix", default="BENCH", help="prefix of the make variables")
parser.add_argument("--extra", help="sign-off configuration whose [[extra_bench]] runs of the same top are added; other tops are left to their own targets")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    bench = json.load(handle)["bench"]
plusargs = list(bench["plusargs"])
extra_count = 0

# Add the runs of a second bench that has the same top and files
if arguments.extra:
    with open(arguments.extra, "rb") as handle:
        extras = tomllib.load(handle).get("extra_bench", [])
    if not extras:
        sys.exit(f"bench runs: {arguments.extra} has no [[extra_bench]]")
    for extra in extras:
        if extra["top"] != bench["top"]:
            continue
        if [name.split("/")[-1] for name in extra["files"]] != [name.split("/")[-1] for name in bench["files"]]:
            sys.exit(f"bench runs: an [[extra_bench]] of {arguments.extra} has the top {extra['top']} with other files")
        plusargs += extra["plusargs"]
extra_count = len(plusargs) - len(bench["plusargs"])

# Write the list and each run's plusargs, and refuse two runs of one name
names = []
print(f"# Written by scripts/bench_runs.py from {arguments.design}"
      + (f" and the extra bench runs of {arguments.extra}" if arguments.extra else ""))
for entry in plusargs:
    name = run_name(entry)
    if name in names:
        sys.exit(f"bench runs: two runs named {name} in {arguments.design}")
    names.append(name)
    print(f"{arguments.prefix}_ARGS_{name} := {entry}")
print(f"{arguments.prefix}_SIGNOFF_RUNS := {' '.join(names)}")
print(f"{arguments.prefix}_EXTRA_BENCH_RUNS := {' '.join(names[len(names) - extra_count:]) if extra_count else ''}")
