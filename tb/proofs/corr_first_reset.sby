# Survivor 26 against the correlator

[tasks]
proof
outputs

[options]
proof: mode prove
proof: depth 2
outputs: mode bmc
outputs: depth 12

# Run on smtbmc with Z3
[engines]
smtbmc z3

# Turn the lane and front clock gates into enables of clk_core
[script]
proof: read_slang --top corr_checks -G LANES=80 corr_checks.sv
outputs: read_slang --top corr_checks -G LANES=80 -G INVARIANTS=0 corr_checks.sv
read_slang --ignore-assertions --top corr_first_miter -G LANES=80 kit_cells.sv sync_2ff.sv clock_gate.sv clock_mux.sv ribs_clkgen.sv ribs_lane.sv ribs_corr.sv ribs_corr_mutant.sv corr_first_miter.sv
hierarchy -top corr_first_miter
prep -flatten -top corr_first_miter
formalff -declockgate
opt_clean

[files]
tb/proofs/corr_checks.sv
tb/proofs/kit_cells.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/ribs_clkgen.sv
rtl/ribs_lane.sv
rtl/ribs_corr.sv
build/proofs/ribs_corr_mutant.sv
tb/proofs/corr_first_miter.sv
