# Tap settings

# Every cell must lie within 15 um of a tap along both of its wells.
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
