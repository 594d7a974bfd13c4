#!/usr/bin/env python3
# Bench of release 1.2 on a faulted copy

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

# Each fault is a list of (file under rtl/, text, replacement), made on the patched copy
FAULTS = {
    "late_write": (
        "COUNT and the slot written one clk_div4 edge late, with the core_time sample of that edge",
        [("ribs_switch_record.sv", "  logic        change;\n",
          "  logic        change;\n  logic        change_now;\n  logic        change_late;\n"),
         ("ribs_switch_record.sv", "  assign change = sel_valid", "  assign change_now = sel_valid"),
         ("ribs_switch_record.sv", "  assign count_next =", "  assign change = change_late;\n  assign count_next ="),
         ("ribs_switch_record.sv", "      time_sample <= core_time;\n    end",
          "      time_sample <= core_time;\n    end\n  end\n\n"
          "  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin\n"
          "    if (!rst_div4_n)\n      change_late <= 1'b0;\n    else\n      change_late <= change_now;")]),
    "late_write_same_time": (
        "COUNT and the slot written one clk_div4 edge late, with the time of the update edge kept",
        [("ribs_switch_record.sv", "  logic        change;\n",
          "  logic        change;\n  logic        change_now;\n  logic        change_late;\n  logic [27:0] time_late;\n"),
         ("ribs_switch_record.sv", "  assign change = sel_valid", "  assign change_now = sel_valid"),
         ("ribs_switch_record.sv", "  assign count_next =", "  assign change = change_late;\n  assign count_next ="),
         ("ribs_switch_record.sv", "      time_sample <= core_time;\n    end",
          "      time_sample <= core_time;\n    end\n  end\n\n"
          "  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin\n"
          "    if (!rst_div4_n) begin\n      change_late <= 1'b0;\n      time_late <= 28'd0;\n"
          "    end else begin\n      change_late <= change_now;\n      time_late <= time_sample;\n    end"),
         ("ribs_switch_record.sv", "slot_time[count_next[1:0]] <= time_sample;",
          "slot_time[count_next[1:0]] <= time_late;")]),
    "time_at_write": (
        "The time taken from core_time at the write edge E + 1",
        [("ribs_switch_record.sv", "slot_time[count_next[1:0]] <= time_sample;",
          "slot_time[count_next[1:0]] <= core_time;")]),
    "window_time": (
        "The time taken from the searched window's local time",
        [("ribs_ahb.sv", ".core_time    (core_time),", ".core_time    (win_time[31:4]),")]),
    "no_holdover_change": (
        "Entering holdover not counted as a change",
        [("ribs_switch_record.sv", "  assign change = sel_valid != valid_delayed",
          "  assign change = (sel_valid && !valid_delayed)")]),
    "resets_ready_high": (
        "The delayed ready flag of CORE_RESETS reset high, so that rst_hclk_n alone counts no release",
        [("ribs_core_resets.sv", "      ready_delayed <= 1'b0;", "      ready_delayed <= 1'b1;")]),
}

parser = argparse.ArgumentParser(description="Build the patched copy with one fault and run bench runs on it")
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("plusargs", nargs="+", help="plusargs of each run, for example '+test=sw_ring'")
arguments = parser.parse_args()

# Copy the patched sources, which make eco-src writes
source = pathlib.Path("build/eco/src")
folder = pathlib.Path("build/eco/faults") / arguments.fault
if not (source / "design.json").exists():
    sys.exit("eco_bench_fault: no build/eco/src; run make eco-src")
shutil.rmtree(folder, ignore_errors=True)
shutil.copytree(source, folder / "src")

# Plant the fault
title, edits = FAULTS[arguments.fault]
print(f"eco_bench_fault: {arguments.fault}: {title}", flush=True)
for name, text, replacement in edits:
    path = folder / "src" / "rtl" / name
    content = path.read_text()
    if content.count(text) != 1:
        sys.exit(f"eco_bench_fault: {name} does not hold the text to replace once")
    path.write_text(content.replace(text, replacement))

# Point the copy's description at itself, with only the runs asked for
description = folder / "src" / "design.json"
design = json.loads(description.read_text())
design = json.loads(json.dumps(design).replace(str(source), str(folder / "src")))
design["bench"]["plusargs"] = arguments.plusargs
description.write_text(json.dumps(design, indent=2) + "\n")

# Build and run as make eco-bench does
status = subprocess.call(["make", "--no-print-directory", "eco-bench",
                          f"ECO_SRC={folder / 'src'}", f"ECO_BENCH={folder / 'tb'}"])
print(f"eco_bench_fault: {arguments.fault}: make eco-bench exited {status}, so the fault was {'caught' if status else 'missed'}")
sys.exit(0 if status else 1)
