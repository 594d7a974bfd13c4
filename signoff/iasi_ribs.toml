include = ["signoff/iasi_ribs.limits.toml", "signoff/iasi_ribs.common.toml"]
design = "design.json"

# The runs of the do-not-use stratum and the holdover rule, as a second bench, since the
# description holds twelve runs (sign-off allows no more)
[[extra_bench]]
top = "tb_iasi_ribs"
files = ["tb/ribs_bench_pkg.sv", "tb/tb_iasi_ribs.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=st15_challenger", "+test=st15_alternate", "+test=lost_challenger", "+test=st15_all", "+test=st15_logged", "+test=st15_lookup_write", "+test=st15_core_reset"]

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
