# Correlator against release 3.0, cycle by cycle

[tasks]
prove80
prove8

# Give up after 30 minutes
[options]
timeout 1800
mode prove
depth 2

# Run on smtbmc with Z3
[engines]
smtbmc z3

# Turn the lane and front clock gates into enables of clk_core
[script]
prove80: read_slang --top lanes_seq_checks -G LANES=80 lanes_seq_checks.sv
prove8: read_slang --top lanes_seq_checks -G LANES=8 lanes_seq_checks.sv
prove80: read_slang --ignore-assertions --top lanes_seq_miter -G LANES=80 kit_cells.sv sync_2ff.sv clock_gate.sv clock_mux.sv ribs_clkgen.sv ribs_lane_3_0.sv ribs_corr_3_0.sv ribs_lane.sv ribs_corr.sv lanes_seq_miter.sv
prove8: read_slang --ignore-assertions --top lanes_seq_miter -G LANES=8 kit_cells.sv sync_2ff.sv clock_gate.sv clock_mux.sv ribs_clkgen.sv ribs_lane_3_0.sv ribs_corr_3_0.sv ribs_lane.sv ribs_corr.sv lanes_seq_miter.sv
hierarchy -top lanes_seq_miter
prep -flatten -top lanes_seq_miter
formalff -declockgate
opt_clean

[files]
tb/proofs/kit_cells.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/ribs_clkgen.sv
build/lanes_seq/in/ribs_lane_3_0.sv
build/lanes_seq/in/ribs_corr_3_0.sv
build/lanes_seq/in/ribs_lane.sv
build/lanes_seq/in/ribs_corr.sv
tests/equiv/lanes/lanes_seq_checks.sv
tests/equiv/lanes/lanes_seq_miter.sv
