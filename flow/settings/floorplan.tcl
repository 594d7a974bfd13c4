# Floorplan settings

# Outline
set util_target 0.46
set aspect_max 1.5
set core_margin 25.0
set site_name unithd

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

# The central channel is never made narrower than this, whatever the cell area.
set central_channel_min 200.0

# Rows stop this far from every macro edge.
set macro_halo 1.38

# Soft blockages reach this far into each macro channel from its mouth.
set mouth_depth 50.0

# Pin sides, each group facing the channel that it feeds
set west_pins {rx_*}
set east_upper_pins {evt_* div_sync}
set east_lower_pins {dpll_*}
set south_pins {ahb_* clk_core clk_rx hclk rst_* scan_*}
set clock_pins {clk_core clk_rx hclk}
set pin_layer_h met3
set pin_layer_v met2

# The DPLL port needs every met3 track of its channel.
set pin_pitch_tracks 1
