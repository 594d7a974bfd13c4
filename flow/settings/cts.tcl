# Scan chain and clock tree settings

# Scan chains
set scan_chain_count 8

# Trees in stitching order, each named by the cell that drives it
# clk_core has no such cell and takes everything that its port reaches directly or through the
# lane, unload and front gates. The log gate sits behind the clk_div4 gate, so its flops are clk_div4's.
set scan_trees {
    clk_core {}
    clk_div4 u_clkgen.u_div4_gate.g_cell.u_cell
    hclk     u_clkgen.u_hclk_mux.u_cell
    clk_div2 u_clkgen.u_div2_gate.g_cell.u_cell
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

# Clock wires
# The placement estimate takes the clock values for the nets above the leaves and the signal
# values for the leaf nets, which drive register clock pins. Over the clock nets of the tree of
# the first routed layout, the kit's max rules extracted 2.33 times the estimate's capacitance
# above the leaves (182 nets, on met3's LEF values) and 2.06 times at the leaves (530 nets, on
# met2's). The extracted resistance was 3.24 and 3.31 times the estimate's, each net weighted by
# its own wire R times C, since a short net's resistance lies mostly in the vias at its pins and
# delays nothing. Clock nets are estimated on met3's and met2's LEF values scaled by these, in
# kohm and pF per um.
set clock_wire_rc {5.08e-4 1.998e-4}
set leaf_wire_rc {2.955e-3 1.605e-4}

# Trunk
# clk_core runs from a stage at its port to two stages beside it. One drives the run to a hub
# stage at the centroid of the lane gates, which drives a branch stage for each region of clock
# gates. The other drives the run to a stage between the divider gates, which drives both, so
# each gate sits as deep below the port as a branch and no trunk stage drives more than one long
# wire or one cluster of inputs.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_prefix clk_core_trunk_
set clock_regions 12
set divider_gates {u_clkgen.u_div2_gate.g_cell.u_cell u_clkgen.u_div4_gate.g_cell.u_cell}

# Gates and roots
# Each gate stands at the centroid of its registers. The registers that share a net with gates
# hang on root buffers, at most root_sinks of them and root_span um of half perimeter on each.
# Every macro clock pin has a buffer of its own beside it. The spare flops of each cluster on
# clk_core take a root of their own: four clusters on one root of 412 um half perimeter read
# 3.65 ns at ss once routed, 0.5 ns after the rest of clk_core, because its leaf net ran 400 um
# behind a pad cell.
set clock_gate_cells sky130_fd_sc_hd__sdlclkp_*
set clock_mux_cells sky130_fd_sc_hd__mux2_*
set root_cell sky130_fd_sc_hd__clkbuf_16
set root_sinks 400
set root_span 500.0
set spare_cluster_pattern {^(spare_[0-9]+)_}

# Gates behind a divider gate or a clock mux
# A divider gate or mux that drives more than gates_unbranched clock gates drives them through
# branch buffers beside it, each for at most branch_gates gates within root_span, so that each
# gate is a root of its own for the balance and the source's own net stays short.
set gates_unbranched 2
set branch_gates 12
set branch_cell sky130_fd_sc_hd__clkbuf_16

# Macro clock drive
# Every macro clock pin has a buf_12 beside it, driven by a buf_8, so the pin's edge does not
# depend on the macro root's long net: 0.057 to 0.064 ns at ss and 0.035 to 0.039 ns at tt on the
# routed extraction, against 0.075 to 0.081 ns at ss from a clkbuf_16 on the root's net. The
# driver's own size changes the pin slew by under 1 ps, so it is the buffer of least delay.
set macro_cell sky130_fd_sc_hd__buf_12
set macro_driver_cell sky130_fd_sc_hd__buf_8

# Tree below the gates and roots
# Register clock pins aim at 150 ps at ss, under sign-off's 150 ps at tt.
set cts_max_skew 0.3
set cts_max_slew 0.150

# Balance
# Each root that is early by more than pad_tolerance gets the pad cell whose delay at ss, driving
# one clock pin from a 0.2 ns edge, comes nearest. A root behind a clock mux is balanced as the
# mux passes clk_core in shift.
set pad_cells {
    sky130_fd_sc_hd__clkbuf_2 0.24
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.41
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.88
}
set pad_tolerance 0.10
set pad_passes 3

# Insertion at ss
# Delay cells at the port bring the middle of clk_core's insertion to the aim. The calibrated
# estimate read it 0.09 ns above the routed extraction, so the aim lies that much above the
# middle of the window. Each delay cell drives only the next one, so each sees a sharp edge. A
# delay cell moves the insertion by about 0.16 ns or more, so the fine step comes from sizing the
# first trunk stage and the last delay cell: the first stage drives only the two stages beside it,
# so its edge stays sharp at any of these sizes. The stages that drive the long runs keep theirs.
set delay_cell sky130_fd_sc_hd__clkbuf_16
set trunk_start_cells {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__bufbuf_16 sky130_fd_sc_hd__bufbuf_8 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__clkbuf_4}
set delay_trim_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set delay_limit 12
set delay_step 0.15
set insertion_aim 3.35

# The specification's clocking targets
set core_window {3.0 3.5}
set divided_clocks {clk_div2 clk_div4}
set divided_max 4.0
set divided_mean_offset 0.6
set skew_max 0.6

# Timing repair behind the tree
set setup_margin 0.0
set hold_margin 0.1
