# Iasi-RIBS power grid

source flow/settings/pdn.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb

# Connect every supply pin, the SRAMs' vccd1 and vssd1 included
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Build the core grid: met1 rails, met4 straps in the channels, met5 straps over the whole core
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $channel_strap_width -pitch $channel_strap_pitch \
    -offset [expr {$channel_strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $core_strap_width -pitch $core_strap_pitch \
    -offset [expr {$core_strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each SRAM's met4 supply pins to the met5 straps above it
define_pdn_grid -name sram -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Save the stage
write_db $::env(FLOW_STAGE).odb
write_def $::env(FLOW_STAGE).def
