include = ["signoff/iasi_ribs.limits.toml", "signoff/iasi_ribs.common.toml"]

# The 100 MHz speed grade: the same layout, timed with clk_core at 10.0 ns and the divided clocks
# at 20 and 40 ns, under the same locked limits. Its design description differs from design.json
# only in clk_core's period and in its bench, the grade bench, which runs clk_core at 10 ns with
# RATE set and whose workload gives the activity for power. The macros count at sign-off's fixed
# 80 MHz figures, so power and IR drop are estimates.
design = "design_100.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload_100"

# The locked bench, and the selection and reset-edge runs, at the 80 MHz period that they are
# written for: each run names +period_ns=12.5 ahead of the 10 ns that sign-off appends, and the
# first one counts
[[extra_bench]]
top = "tb_iasi_ribs"
files = ["tb/ribs_bench_pkg.sv", "tb/tb_iasi_ribs.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +period_ns=12.5", "+test=sw_ring +period_ns=12.5", "+test=sw_core_reset +period_ns=12.5", "+test=rx_reset +period_ns=12.5", "+test=hclk_reset +period_ns=12.5", "+test=reset_sweep +period_ns=12.5", "+test=reset_random +seed=1 +period_ns=12.5", "+test=reset_random +seed=2 +case=weak +period_ns=12.5", "+test=div_sync +case=path +period_ns=12.5", "+test=ahb +period_ns=12.5", "+test=drift +case=clipped +period_ns=12.5", "+test=case +case=weak +period_ns=12.5"]

[[extra_bench]]
top = "tb_iasi_ribs"
files = ["tb/ribs_bench_pkg.sv", "tb/tb_iasi_ribs.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=st15_challenger +period_ns=12.5", "+test=st15_alternate +period_ns=12.5", "+test=lost_challenger +period_ns=12.5", "+test=st15_all +period_ns=12.5", "+test=st15_logged +period_ns=12.5", "+test=st15_lookup_write +period_ns=12.5", "+test=st15_core_reset +period_ns=12.5", "+test=div_sync_release +period_ns=12.5", "+test=rx_reset_last_write +period_ns=12.5", "+test=core_reset_ports +period_ns=12.5"]

# The gating bench, which runs at its own period
[[extra_bench]]
top = "tb_gating"
files = ["tb/ribs_bench_pkg.sv", "tb/tb_gating.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_first_access", "+test=first_round_after_reset", "+test=per_round_clears", "+test=scan_enable_hold", "+test=record_edge"]

# The grade's clock period
[[goal]]
figure = "period_ns"
max = 10.0
