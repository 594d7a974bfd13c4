# Spare cell settings

# Cells of one cluster, in two rows, at drive 2 where the kit has it
# Each row is written west to east, and the tie cell sits mid-row.
set spare_rows {
    {flop0 sdfrtp_2 xor2 xor2_2 mux mux2_2 nand0 nand2_2 inv0 inv_2 a21oi a21oi_2}
    {flop1 sdfrtp_2 buf buf_4 o21ai o21ai_2 tie conb_1 nand1 nand2_2 nor0 nor2_2 nor1 nor2_2 inv1 inv_2}
}

# Grid pitch
# A free rectangle of the core gets round(width / pitch) by round(height / pitch) clusters at the
# centres of equal tiles, so no cell is further than about 150 um from one.
set spare_pitch 200.0

# Distance from any logic cell to the nearest cluster's centre that the spare check allows, in um
set spare_reach 150.0

# Free rectangles lower than this carry no cluster, in um
set spare_min_height 20.0

# Sites left free beside every cell of a cluster
# Placement pads every cell by a site on each side, and conb_1 beside some cells breaks the npc
# spacing rule, so the cells keep two sites apart and off the taps.
set spare_gap_sites 2

# Fewest flops of one tree within reach that give a cluster that tree, and clk_core otherwise
# The trial placement that counts them differs from the real one in detail: a channel cluster of
# the west column counted 14 clk_rx flops in it where the real placement had none.
set spare_domain_flops 20

# Spare cells that a metal-only ECO has taken into use, by instance name
# The spare check holds only their place and master, since the ECO cut their ties.
set spare_used {}
