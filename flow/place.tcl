# Iasi-RIBS global placement

source flow/settings/place.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb
foreach lib [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
set_dont_use $dont_use_cells

# Stop on an endpoint that the constraints leave open
# The SRAMs' port-1 clock pins are tied low by their wrappers and are the only unclocked pins.
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set open_pins {}
foreach line [split $setup_report \n] {
    if {[string match "  *" $line] && ![string match "*u_macro/clk1" [string trim $line]]} {
        lappend open_pins [string trim $line]
    }
}
if {[llength $open_pins]} {
    puts $setup_report
    error "place: [llength $open_pins] pins unconstrained or unclocked"
}

# Route signals on met1 to met4 only, for the estimates too
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer

# Place globally, driven by timing
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/HI
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Stop on a supply pin that no net reaches, or a grid with open shapes
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "place: $open_supplies supply pins unconnected"
}
check_power_grid -net VPWR
check_power_grid -net VGND

# Report timing by clock
set report $::env(FLOW_STAGE).timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [open $::env(FLOW_STAGE).summary.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + min(0.0, [get_property $path slack])}]
    }
    puts $summary [format "clock %-8s worst %7.3f tns %9.3f ends %d" $name $worst $total [llength $paths]]
}
puts $summary [format "setup worst %.3f" [sta::worst_slack -max]]
puts $summary [format "hold worst %.3f" [sta::worst_slack -min]]
puts $summary [format "area %.0f" [expr {[rsz::design_area] * 1e12}]]
close $summary
puts [exec cat $::env(FLOW_STAGE).summary.txt]

# Save the stage
write_db $::env(FLOW_STAGE).odb
write_def $::env(FLOW_STAGE).def
