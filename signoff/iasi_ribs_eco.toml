include = ["signoff/iasi_ribs.limits.toml", "signoff/iasi_ribs.common.toml"]
design = "build/eco/src/design.json"
patience = 4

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
