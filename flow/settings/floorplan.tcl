# Floorplan settings

# Outline
# The core is 531 rows high, the fewest that stack the west column (three macros 416.54 um high,
# two 66.46 um channels) above a channel of at least 60 um. Release 1.1 froze it at 4,203 sites
# wide, the two 683.10 um columns and a 567.18 um central channel, which put the 542,290 um2 of
# cells at its RTL freeze at 46% of the core outside the macros. The inset of 55 sites and 10 rows
# is the first whole step over the 25 um margin on each side.
# Release 2.0 starts with 569,166 um2 of cells, the 6,156 um2 of spare cells included, which is
# 48.27% of release 1.1's 1,179,014 um2 outside the macros, and no recovery within the rules
# reached 48% (run record "Area recovery to the frozen outline"). The central channel is
# therefore 60 sites (27.60 um) wider, which puts the start at 46.70%. 60 sites is one pitch of
# the met4 strap pair, so the east column's straps move with it on the same nets; the 46% point
# lies at 40.4 um, between one pitch (46.70%) and two (45.22%), and one pitch is the nearer.
set die_area {0 0 2011.58 1498.72}
set core_area {25.30 27.20 1986.28 1471.52}
set aspect_max 1.5
set core_margin 25.0
set site_name unithd

# Starting utilization outside the macros
# The floorplan reports it and the check holds it to the target within the tolerance, which
# leaves room for the port buffers, ties and repair that placement adds.
set util_target 0.46
set util_tolerance 2.0

# Macro columns, north to south
set west_column {u_window0 u_replica u_window1}
set east_column {u_log0 u_log1 u_srctab}
set west_orient MY
set east_orient R0
set macro_channel 60.0

# Port 0's data pins lie on the south edge of the bottom macros, so they get a channel of
# their own above the core margin.
set south_channel 60.0

# Each SRAM top edge sits this far above a line of the 6.9 um global-routing grid, since edges
# 2.5 um or more above a line leave the channel beside them short of tracks.
set sram_top_grid 6.9
set sram_top_offset 1.2

# Rows stop this far from every macro edge.
set macro_halo 1.38

# A soft blockage covers every channel between two macros from its mouth to the core edge, since
# the nets of cells placed beyond a mouth all leave through it, and overflowed it at global route.
# The channels below the columns reach the die edge and are blocked this far from their mouths.
set mouth_depth 50.0

# Pin sides, each group facing the channel that it feeds
set west_pins {rx_*}
set east_upper_pins {evt_* div_sync}
set east_lower_pins {dpll_*}
set south_pins {ahb_* clk_core clk_rx hclk rst_* scan_*}

# Footprint
# Release 1.1's die, pin shapes, macro places and supply straps, with everything from the east
# column's west edge on moved east by the central channel's widening. The floorplan places the
# pins from it and the floorplan check compares the layout with it.
set footprint_table flow/footprint.tsv
set footprint_widening 27.6
