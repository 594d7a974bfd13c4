# Routing settings

# Global route capacity
# The macro channels run east to west, where only met1 and met3 carry wires, and their
# cross-sections are full. So met3 keeps every track, and met1 and met2 keep back only what pin
# access takes in the rows.
set route_adjustments {met1 0.15 met2 0.25 met3 0.0 met4 0.10}

# Wire resistance and capacitance per um for the estimates on global routes
# On the global routes the technology LEF's capacitance gave half of what the kit's max rules
# extract from the routed layout (2.03 times over 4,299 nets), so each layer takes 2.03 times the
# LEF's capacitance, and the LEF's resistance.
set route_layer_rc {
    met1 8.929e-4 1.720e-4
    met2 8.929e-4 1.581e-4
    met3 1.567e-4 1.740e-4
    met4 1.567e-4 1.540e-4
}

# The poly cut of and2_0 and of conb_1 comes within 0.16 um of that of some neighbours, against
# the 0.27 um of rule npc.2, so every legalization keeps a free site on each side of them.
set padded_cells {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1}

# Repair on the global routes
set route_slew_margin 20
set route_cap_margin 20
set route_setup_margin 0.05

# Antenna repair
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# The SRAM views state no antenna values, so each input pin takes this gate area.
set sram_pin_gate_area 0.06

# Antenna ECO
# A buffer beside a pin that breaks a rule takes the long wire on its own input, whose gate
# area is twelve times that of an SRAM pin.
set antenna_buffer sky130_fd_sc_hd__buf_8
set antenna_buffer_output X

# Repair on the extracted wires
set eco_slew_margin 10
set eco_cap_margin 10

# Sign-off holds register clock pins to 150 ps at the typical corner, which the clock tree
# meets on placement estimates only. The ECO splits the clock nets whose pins are over this.
set eco_clock_slew_target 0.140
set clock_gate_pattern sky130_fd_sc_hd__*dlclkp_*

# The trunk ECO sizes the trunk's first stage and the delay cells at the port only where that
# widens clk_core's smaller margin to its insertion window at ss by this much, in ns.
set trim_gain 0.05

# The hold margin at the fast corner leaves room for the slower corners, at which the same
# paths have been seen to need up to 10 ps more.
set eco_hold_margin 0.05

# Detailed route
set route_iterations 64

# Fill
# Decap cells take every gap of three sites or more, and the narrow filler cells the rest.
# decap_12 is left out, because its poly cut stood 0.16 um from that of an abutting and2_0
# against the 0.27 um of rule npc.2, which the smaller decap cells never did.
set decap_cells {sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
