#!/usr/bin/env python3
"""Bench runs of a design description as make variables."""

import argparse
import json
import shlex
import sys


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
arguments = parser.parse_args()

with open(arguments.design) as handle:
    plusargs = json.load(handle)["bench"]["plusargs"]

# Write the list and each run's plusargs, and refuse two runs of one name
names = []
print(f"# Written by scripts/bench_runs.py from {arguments.design}")
for entry in plusargs:
    name = run_name(entry)
    if name in names:
        sys.exit(f"bench runs: two runs named {name} in {arguments.design}")
    names.append(name)
    print(f"{arguments.prefix}_ARGS_{name} := {entry}")
print(f"{arguments.prefix}_SIGNOFF_RUNS := {' '.join(names)}")
