include = ["signoff/iasi_ribs.limits.toml", "signoff/iasi_ribs.common.toml"]

# The 100 MHz speed grade: the same layout, timed with clk_core at 10.0 ns and the divided clocks
# at 20 and 40 ns, under the same locked limits
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The grade bench runs clk_core at 10 ns with RATE set, and its workload gives the activity for
# power. The macros count at sign-off's fixed 80 MHz figures, so power and IR drop are estimates.
[[extra_bench]]
top = "tb_grade"
files = ["tb/ribs_bench_pkg.sv", "tb/tb_grade.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload_100", "+test=drift_fast", "+test=drift_slow", "+test=drift_nominal", "+test=rate_after_full", "+test=rate_in_round", "+test=low_duty", "+test=ready_latency"]

[power]
workload = "test=workload_100"

# The selection and gating benches, as in the 80 MHz configuration
[[extra_bench]]
top = "tb_iasi_ribs"
files = ["tb/ribs_bench_pkg.sv", "tb/tb_iasi_ribs.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=st15_challenger", "+test=st15_alternate", "+test=lost_challenger", "+test=st15_all", "+test=st15_logged", "+test=st15_lookup_write", "+test=st15_core_reset"]

[[extra_bench]]
top = "tb_gating"
files = ["tb/ribs_bench_pkg.sv", "tb/tb_gating.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_first_access", "+test=first_round_after_reset", "+test=per_round_clears", "+test=scan_enable_hold", "+test=record_edge"]

# The grade's clock period
[[goal]]
figure = "period_ns"
max = 10.0
