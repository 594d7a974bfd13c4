# Iasi-RIBS routed ECO

source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/report_timing.tcl
set_thread_count $::env(FLOW_THREADS)
set step $::env(ROUTE_STEP)
read_db $::env(FLOW_PREVIOUS).odb
if {$step eq "hold"} {
    set corner ff
    set libs [list $::env(FAST_LIB) {*}$::env(SRAM_LIBS)]
} else {
    set corner ss
    set libs [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)]
}
foreach lib $libs {
    read_liberty $lib
}
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time the routed layout at one corner on the wires that sign-off's extraction gives
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
report_timing_summary $::env(FLOW_STAGE).before
puts [format "eco: %s step at %s, setup %.3f ns, hold %.3f ns before" \
    $step $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Note each cell's master and each net's pins, to find what the edits change
proc layout_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst:[$inst getName] [[$inst getMaster] getName]
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set state net:[$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    return $state
}

# Hold every placed cell, so that only new cells move
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set before [layout_state]
global_route -start_incremental

if {$step eq "antenna"} {
    # Read the gate pins that the antenna check found over a limit
    set file [open $::env(ECO_ANTENNA_LIST)]
    set antenna_pins {}
    foreach line [split [read $file] "\n"] {
        if {[llength [split $line "\t"]] == 3} {
            lappend antenna_pins [lindex [split $line "\t"] 1]
        }
    }
    close $file
    puts "eco: [llength $antenna_pins] gate pins over an antenna limit"

    # Buffer each such pin from beside it, which leaves the long wire on the buffer's larger gate
    foreach name $antenna_pins {
        set iterm [$block findITerm $name]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $name] \
            -location [list $x $y] -buffer_name antenna_buffer -net_name antenna_net
    }

    # Repair the slew and load that the extracted wires break
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}

if {$step eq "hold"} {
    # Pad the hold paths at the fast corner, where the delay cells are quickest
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Place the new cells and free the others again
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Reroute every net whose pins changed, with those of resized cells
set after [layout_state]
set touched {}
dict for {key value} $after {
    if {![dict exists $before $key] || [dict get $before $key] ne $value} {
        lassign [split $key :] kind name
        if {$kind eq "net"} {
            lappend touched $name
        } else {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental
set violations $::env(FLOW_STAGE).drc.rpt
detailed_route -output_drc $violations -droute_end_iter $route_iterations -verbose 1
set file [open $violations]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "eco: $markers router violations after rerouting"

if {$markers > 0} {
    write_db $::env(FLOW_STAGE).failed.odb
    error "eco: $markers router violations"
}
write_db $::env(FLOW_STAGE).odb
write_def $::env(FLOW_STAGE).def
