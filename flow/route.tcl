# Iasi-RIBS routing

source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/report_timing.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb
foreach lib [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer resistance capacitance} $route_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set step $::env(ROUTE_STEP)
puts "route: $step route of [llength [[ord::get_db_block] getNets]] nets"

# Give every SRAM input pin its gate area, as the run-time LEF copies do
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {![$cell isBlock]} {
            continue
        }
        foreach pin [$cell getMTerms] {
            if {[$pin getIoType] eq "INPUT" && ![$pin hasDefaultAntennaModel]} {
                [$pin createDefaultAntennaModel] addGateAreaEntry $sram_pin_gate_area
            }
        }
    }
}

# Count the gcell edges over capacity in a congestion report
# The router writes the report only where some edge is over capacity, so a route that ends
# without an error and leaves no report has none.
proc congested_edges {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set edges [regexp -all {violation type} [read $file]]
    close $file
    return $edges
}

if {$step eq "global"} {
    # Rename what the sign-off timer cannot find in a parasitics file
    # A name with a bus index inside it, or a net named like an instance, stays unannotated there,
    # so such names get an underscore in place of the index brackets, or a suffix.
    set block [ord::get_db_block]
    set renamed 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string first "\\" $name] < 0 && [regsub -all {\[([0-9]+)\](?=.)} $name {_\1} plain]} {
            $object rename $plain
            incr renamed
        }
    }
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    puts "route: $renamed names changed for the parasitics reader"

    # Route globally on the real tracks first, to see that the nets fit them
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer 0.0
    }
    set real_report $::env(FLOW_STAGE).real.rpt
    file delete $real_report
    global_route -congestion_report_file $real_report -allow_congestion
    set real_overflow [congested_edges $real_report]
    puts "route: $real_overflow gcell edges over the real capacity"

    # Keep a route that overflows for study, under a name that no later stage reads
    if {$real_overflow > 0} {
        write_db $::env(FLOW_STAGE).overflow.odb
        write_def $::env(FLOW_STAGE).overflow.def
        error "route: $real_overflow gcell edges over the real capacity"
    }

    # Route again with capacity held back, which spreads the routes for detailed routing
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set congestion $::env(FLOW_STAGE).congestion.rpt
    file delete $congestion
    global_route -congestion_report_file $congestion -allow_congestion -verbose
    set overflow [congested_edges $congestion]
    puts "route: $overflow gcell edges over the adjusted capacity"

    # Repair slew, load and setup on the global routes, and reroute what the repair changed
    estimate_parasitics -global_routing
    puts [format "route: setup %.3f ns, hold %.3f ns at ss before repair" [sta::worst_slack -max] [sta::worst_slack -min]]
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin $route_setup_margin
    detailed_placement
    global_route -end_incremental

    # Repair antennas on the global routes
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    check_placement
    puts "route: [check_antennas] nets over the antenna ratio after repair, by the router's count"
    estimate_parasitics -global_routing
    report_timing_summary $::env(FLOW_STAGE)

    write_db $::env(FLOW_STAGE).odb
    write_def $::env(FLOW_STAGE).def
}

if {$step eq "detail"} {
    # Route in detail on the global routes that the database keeps
    set violations $::env(FLOW_STAGE).drc.rpt
    detailed_route -output_drc $violations -droute_end_iter $route_iterations -verbose 1
    set file [open $violations]
    set markers [regexp -all {violation type} [read $file]]
    close $file
    puts "route: $markers router violations after detailed route"
    puts "route: [check_antennas] nets over the antenna ratio, by the router's count"

    write_db $::env(FLOW_STAGE).odb
    write_def $::env(FLOW_STAGE).def
}
