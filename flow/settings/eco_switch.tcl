# Switch record ECO settings

# Place
# New cells start at the centroid of the cells that they connect to, held inside the box of the
# AHB slave, its register block and both bridges at the south of the central channel. Fill is
# taken out of a wider box for legalization and put back wherever no new cell landed.
set eco_region_cells {u_ahb.*}
set eco_region_margin 10.0
set eco_fill_margin 150.0
set eco_max_displacement {300 150}
set eco_place_passes 30
set eco_place_fanout 40
set fill_pattern FILLER_*

# Clock leaves
# The new flops hang on new leaf cells of the master of the existing leaves, from the nets one
# level above the existing leaves nearest them. Each drives a third of the 36 flops of an existing
# leaf, since the new flops lie scattered over the gaps of the filled rows, and a leaf of 22 of
# them read 163 ps at the clock pins at tt against sign-off's 150 ps. At most three new leaves
# join one such net, so that no existing leaf slows by much.
set leaf_sinks 12
set leaves_per_net 3

# Sizes tried for each new leaf, of the existing leaf's polarity, to bring its flops to the mean
# arrival of the existing flops below the same net
set inverting_leaves {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}
set buffering_leaves {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}

# Capture of core_time
set capture_pattern {u_ahb.u_switch_record.time_sample*}
set capture_pad_cell sky130_fd_sc_hd__dlygate4sd1_1

# Buffer of each frozen net that the change reads
set isolation_cell sky130_fd_sc_hd__buf_2

# Reset and scan enable
set spread_loads 12

# Repair of the new nets
# The change step repairs on estimated wires, with the routing stage's layer values calibrated to
# the extraction, and the repair step again on the extracted wires of the routed change, since
# the estimate read some new nets at half their extracted slew. Long new wires are cut, which
# also keeps their antenna ratios down.
set switch_slew_margin 20
set switch_cap_margin 20
set switch_wire_length 150

# Scan
# The new flops of each clock go between two neighbouring flops of one chain on the same tree.
set scan_tree_of_clock {clk_div4 clk_div4 hclk hclk}
