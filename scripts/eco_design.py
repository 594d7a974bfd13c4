#!/usr/bin/env python3
# ECO design description

import argparse
import json
import shlex
import sys


def load(path):
    with open(path) as handle:
        return json.load(handle)


def moved(design, root):
    """Copy of a design description whose sources, bench and data lie under root."""
    result = json.loads(json.dumps(design))
    result["files"] = [f"{root}/{name}" for name in design["files"]]
    result["inc"] = [f"{root}/{name}" for name in design["inc"]]
    bench = result["bench"]
    bench["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
    bench["inc"] = [f"{root}/{name}" for name in design["bench"]["inc"]]
    bench["data"] = [f"{root}/{name}" for name in design["bench"]["data"]]
    return result


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


parser = argparse.ArgumentParser(description="Read or move the design description of the patched copy")
parser.add_argument("design", help="design.json of the patched copy")
parser.add_argument("--move", metavar="ROOT", help="write the description with every source under ROOT")
parser.add_argument("--files", action="store_true", help="print the RTL files")
parser.add_argument("--bench-files", action="store_true", help="print the bench files")
parser.add_argument("--runs", action="store_true", help="print each bench run as NAME<tab>PLUSARGS")
parser.add_argument("--period", action="store_true", help="print the first clock's period in ns")
arguments = parser.parse_args()

design = load(arguments.design)

# Rewrite the paths in place
if arguments.move:
    text = json.dumps(moved(design, arguments.move), indent=2) + "\n"
    with open(arguments.design, "w") as handle:
        handle.write(text)
    print(f"eco design: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files "
          f"now under {arguments.move}")

# Print what make asks for
if arguments.files:
    print(" ".join(design["files"]))
if arguments.bench_files:
    print(" ".join(design["bench"]["files"]))
if arguments.runs:
    for plusargs in design["bench"]["plusargs"]:
        print(f"{run_name(plusargs)}\t{plusargs}")
if arguments.period:
    print(design["clocks"][0]["period_ns"])

sys.exit(0)
