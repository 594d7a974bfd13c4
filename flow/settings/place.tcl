# Placement settings

# Routing layers
# Signals stay on met1 to met4, so met5 is left to the supply straps.
set signal_layers met1-met4
set clock_layers met3-met4
set signal_wire_layer met2
set clock_wire_layer met3

# Cells that repair may not use
set dont_use_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# Global placement
# The macro channels are blocked, so the cells need 0.665 of the free area and the target sits just
# above that.
set place_density 0.68
set place_padding 1

# Design repair
set slew_margin 20
set cap_margin 20

# Tie cells sit near their loads.
set tie_separation 5
