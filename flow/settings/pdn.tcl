# Power grid settings

set power_net VPWR
set ground_net VGND

# Rails and straps, widths and pitches in um
set rail_width 0.48
set channel_strap_width 1.6
set channel_strap_pitch 27.6
set core_strap_width 1.6
set core_strap_pitch 27.2

# Rows keep this far from the macros' supply connections.
set macro_grid_halo 2.0
