# Scan chain and clock tree settings

# Scan chains
set scan_chain_count 8

# Trees in stitching order, each named by the cell that drives it
# clk_core has no such cell and takes everything that its port reaches directly or through the
# lane, unload and front gates. The log gate sits behind the clk_div4 gate, so its flops are clk_div4's.
set scan_trees {
    clk_core {}
    clk_div4 u_clkgen.u_div4_gate.u_cell
    hclk     u_clkgen.u_hclk_mux.u_cell
    clk_div2 u_clkgen.u_div2_gate.u_cell
    clk_rx   u_clkgen.u_rx_mux.u_cell
}

# The functional constraints time the scan inputs on clk_core, so a chain must start in a tree
# synchronous to it, and may only cross between trees whose paths those constraints bound.
set scan_start_trees {clk_core clk_div2 clk_div4}
set scan_crossings {
    {clk_core clk_div2} {clk_core clk_div4} {clk_div2 clk_div4}
    {clk_rx clk_div2} {hclk clk_div2} {hclk clk_div4}
}

# Scan cells
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_out_gate sky130_fd_sc_hd__and2_2
set scan_port_buffer sky130_fd_sc_hd__buf_4

# The first flop of a synchronizer must not end a chain.
set sync_first_stage {*.stage1$*}

# Search grid of the nearest-neighbour ordering, in um
set scan_grid 40.0

# Clock trunk
# clk_core runs from its south port to the centre of the lane array in stages no further apart
# than this, in um.
set lane_registers {u_corr.*}
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 300.0

# The divider gates sit beside the trunk's last stage, this far to either side, in um.
set divider_gates {u_clkgen.u_div2_gate.u_cell u_clkgen.u_div4_gate.u_cell}
set divider_gate_offset 15.0

# Tree
# Sign-off holds register clock pins to 150 ps at the typical corner, about 190 ps at ss. The
# leaves aim at 150 ps at ss, so that routed wires keep within it.
set cts_max_skew 0.3
set cts_max_slew 0.150

# Delay cells at the port end of the trunk, at most trunk_delay_limit of them, bring clk_core's
# mean insertion at ss to this aim, in ns. They delay every tree alike, since all hang below the trunk.
set insertion_aim 3.2
set trunk_delay_cell sky130_fd_sc_hd__clkbuf_16
set trunk_delay_limit 12

# Timing repair behind the tree
set setup_margin 0.0
set hold_margin 0.1
