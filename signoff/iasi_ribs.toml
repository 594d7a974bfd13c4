include = ["signoff/iasi_ribs.limits.toml", "signoff/iasi_ribs.common.toml"]
design = "design.json"

# The runs of the do-not-use stratum and the holdover rule, and of div_sync and rst_rx_n at the
# reset edges of the clock crossings, as a second bench, since the description holds twelve runs
# (sign-off allows no more)
[[extra_bench]]
top = "tb_iasi_ribs"
files = ["tb/ribs_bench_pkg.sv", "tb/tb_iasi_ribs.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=st15_challenger", "+test=st15_alternate", "+test=lost_challenger", "+test=st15_all", "+test=st15_logged", "+test=st15_lookup_write", "+test=st15_core_reset", "+test=div_sync_release", "+test=rx_reset_last_write", "+test=core_reset_ports"]

# Checks that the register clock gates need, in a bench of their own beside the locked one: an
# access in the first cycle after each reset, a round started right after rst_core_n, the
# per-round clears, the gates in capture, and switch-record reads at the edge of the update
[[extra_bench]]
top = "tb_gating"
files = ["tb/ribs_bench_pkg.sv", "tb/tb_gating.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_first_access", "+test=first_round_after_reset", "+test=per_round_clears", "+test=scan_enable_hold", "+test=record_edge"]

# Each term of release 2.1 put back as in release 2.0, which the second bench must catch. The
# bench check runs only the description's twelve, so each fault runs the second bench's runs in
# the simulator.
[[fault]]
patch = "tests/faults/stratum_term.patch"
command = "make bench-selection"
says = "bench-selection: FAIL"

[[fault]]
patch = "tests/faults/quiet_restart.patch"
command = "make bench-selection"
says = "bench-selection: FAIL"

[[fault]]
patch = "tests/faults/enter_holdover.patch"
command = "make bench-selection"
says = "bench-selection: FAIL"

# Release 4.0's reset edges put back, which the second bench's reset-edge runs must catch: the
# div_sync sample stages reset low, and the clk_div2 synchronizer of rst_rx_n cleared by the reset
# itself, which the window's assertion sees as a clear between clk_div2 edges
[[fault]]
patch = "tests/faults/div_sync_release.patch"
command = "make bench-div_sync_release"
says = "not just after a clk_div4 edge of the block's divider"

[[fault]]
patch = "tests/faults/rx_reset_edge.patch"
command = "make bench-rx_reset_last_write SIM_BENCH_DIR=build/rx_reset_edge || { grep -h fill_clear_on_edge build/rx_reset_edge/rx_reset_last_write/run.log; exit 1; }"
says = "fill_clear_on_edge"

# Release 4.1's memory ports put back: the logic that drives the source table's and the replica's
# select, write enable and address cleared with its domain, and the divider and the div_sync
# stages with clk_core, so rst_core_n clears them between clock edges, which the clock
# generator's assertion sees in the run that sweeps rst_core_n across host writes to both memories
[[fault]]
patch = "tests/faults/core_reset_ports.patch"
command = "make bench-core_reset_ports SIM_BENCH_DIR=build/core_reset_ports || { grep -h port_clear_off_divided_edge build/core_reset_ports/core_reset_ports/run.log; exit 1; }"
says = "port_clear_off_divided_edge"

# Functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power at the sustained workload's activity, half of the 6.3 mW that the enable flops and their
# clock leaves took in release 2.1 saved by the register clock gates
[[goal]]
figure = "power_mw"
max = 73.5
