#!/usr/bin/env python3
"""Worst setup and hold slack by mode and corner from sign-off reports.

Usage: slack_by_corner.py LABEL=REPORT.json [LABEL=REPORT.json ...]

Reads sign-off's figures setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns
(the hold figure is the worst of the hold and removal checks) from each report.json
of `signoff run`, and prints one reStructuredText list-table with a column pair for
each report. It stops when a report has no figures, a figure is not a number, or
the reports do not give both figures for the same modes and corners.
"""
import json
import re
import sys

FIGURE = re.compile(r"^(setup|hold)_slack_(func|shift)_((ss|tt|ff)_\w+)_ns$")
CORNERS = ("ss", "tt", "ff")


def read(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures")
    if not figures:
        sys.exit(f"slack_by_corner: {path} has no figures")
    slack = {}
    for name, figure in figures.items():
        match = FIGURE.match(name)
        if not match:
            continue
        value = figure.get("value") if isinstance(figure, dict) else figure
        if not isinstance(value, (int, float)):
            sys.exit(f"slack_by_corner: {path}: {name} is not a number: {value!r}")
        slack[match.group(1), match.group(2), match.group(3)] = float(value)
    return slack


def main(args):
    if not args:
        sys.exit(__doc__)
    columns = [(label, read(path)) for label, _, path in (arg.partition("=") for arg in args)]
    keys = sorted({(mode, corner) for _, slack in columns for _, mode, corner in slack},
                  key=lambda key: (key[0], CORNERS.index(key[1][:2])))
    if not keys:
        sys.exit("slack_by_corner: no slack figure by mode and corner")
    for label, slack in columns:
        for kind in ("setup", "hold"):
            for mode, corner in keys:
                if (kind, mode, corner) not in slack:
                    sys.exit(f"slack_by_corner: {label} has no {kind} figure for {mode} {corner}")
    print(".. list-table:: Worst slack by mode and corner (ns), sign-off figures")
    print("   :header-rows: 1")
    print()
    print("   * - Mode, corner")
    for label, _ in columns:
        print(f"     - Setup, {label}")
        print(f"     - Hold, {label}")
    for mode, corner in keys:
        print(f"   * - {mode}, {corner}")
        for _, slack in columns:
            print(f"     - {slack['setup', mode, corner]:+.4f}")
            print(f"     - {slack['hold', mode, corner]:+.4f}")


if __name__ == "__main__":
    main(sys.argv[1:])
