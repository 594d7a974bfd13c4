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
# The new flops hang on new leaf cells of the master of the existing leaves, a third of the 36
# flops of an existing leaf each, since the new flops lie scattered over the gaps of the filled
# rows. Hung on the nets one level above the existing leaves, up to 256 um from them, 16 such
# leaves read up to 152 ps at the clock pins at tt against sign-off's 150 ps, behind input edges
# of up to 300 ps on the weakest of those nets (an inv_8 with two leaves of its own). So the leaves
# hang on new branches of two leaves each, copies of the cell that drives the nearest such net,
# fed from its input net, which keeps the existing depth and leaves every frozen net one level
# above the leaves as it was. At most three branches join one net. A clock with one leaf (hclk)
# hangs it on the net above, at most three to a net. A group that spans more than leaf_span is
# halved as well, since the one hclk leaf of five flops, one of them 200 um from the others, read
# over 150 ps at tt once routed around the held wiring.
set leaf_sinks 12
set leaf_span 200
set branch_leaves 2
set branches_per_net 3
set leaves_per_net 3

# Sizes tried for each new leaf and branch, of the polarity of the cell that it copies, to bring
# its flops to the mean arrival of the existing flops below the same net. A clkinv_4 leaf of 11
# flops read 209 ps at tt, so the smaller inverters are not tried.
set inverting_leaves {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set buffering_leaves {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set inverting_branches {sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set buffering_branches {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_8}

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
# the estimate read some new nets at half their extracted slew. Only wires over 500 um are cut,
# since at 150 um 613 of the 829 buffers of both repairs cut wires that met every slew and load
# limit, each one more net to route. The antenna stage buffers a gate pin that a long wire puts
# over its antenna limit.
set switch_slew_margin 20
set switch_cap_margin 20
set switch_wire_length 500

# Repair buffers
# The router takes a new net round the held wiring at 1.2 times its half-perimeter at the median,
# twice at the 90th percentile and up to four times, so no repair buffer is smaller than buf_4,
# whose 353 fF at ss drive about 1.7 mm.
set switch_repair_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

# Scan
# The new flops of each clock go between two neighbouring flops of one chain on the same tree.
set scan_tree_of_clock {clk_div4 clk_div4 hclk hclk}
