include = ["signoff/iasi_ribs.limits.toml", "signoff/iasi_ribs.common.toml"]
design = "build/eco/src/design.json"
patience = 4

# The 2.1 runs of the do-not-use stratum and the holdover rule, as a second bench of the copy, since
# the description holds the twelve runs of 2.0 (sign-off allows no more)
[[extra_bench]]
top = "tb_iasi_ribs"
files = ["build/eco/src/tb/ribs_bench_pkg.sv", "build/eco/src/tb/tb_iasi_ribs.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=st15_challenger", "+test=st15_alternate", "+test=lost_challenger", "+test=st15_all", "+test=st15_logged", "+test=st15_lookup_write", "+test=st15_core_reset"]

# The 2.1 RTL resynthesized, and the metal-only ECO on the 2.0 routed layout
[files]
synth = "build/eco/synth/iasi_ribs.v"
def = "build/eco/route/final/iasi_ribs.def"
gds = "build/eco/route/final/iasi_ribs.gds"

# The 2.0 routed layout, which the ECO changes in the lower metal and via masks only
[frozen]
start = "build/route/final/iasi_ribs.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]

# No cell is added, removed, moved or resized, and only the nets that the change touches are
# routed: the spare cells' inputs and outputs, the tie nets that they leave, and the nets whose
# loads move to the new gates (about 20 in all)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# Each new term of the 2.1 RTL put back as in release 2.0, which the seven 2.1 runs must catch. The
# bench check runs only the description's twelve, so each fault runs the 2.1 runs in the simulator.
[[fault]]
patch = "tests/faults/eco_stratum_term.patch"
build = "make eco-patch eco-src"
command = "make eco-bench-new"
says = "eco-bench-new: FAIL"

[[fault]]
patch = "tests/faults/eco_quiet_restart.patch"
build = "make eco-patch eco-src"
command = "make eco-bench-new"
says = "eco-bench-new: FAIL"

[[fault]]
patch = "tests/faults/eco_enter_holdover.patch"
build = "make eco-patch eco-src"
command = "make eco-bench-new"
says = "eco-bench-new: FAIL"
