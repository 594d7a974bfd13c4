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
} elseif {$step eq "clock"} {
    set corner tt
    set libs [list $::env(TYPICAL_LIB) {*}$::env(SRAM_LIBS)]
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
set moved {}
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

if {$step eq "clock"} {
    # Find the clock nets whose register clock pins are over the slew target
    # Macros and clock gates are left out, as sign-off's check leaves them out. Moving the buffer
    # of a macro's clock towards it lengthened the net above and made 0.16 ns of skew.
    set split_nets {}
    foreach inst [get_cells *] {
        if {[string match $clock_gate_pattern [get_property $inst ref_name]] ||
            [[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $eco_clock_slew_target} {
                lappend split_nets [get_full_name [get_nets -of_objects $pin]]
            }
        }
    }
    set split_nets [lsort -unique $split_nets]
    puts "eco: [llength $split_nets] clock nets with a register clock pin over $eco_clock_slew_target ns"

    # Split each such net in two halves by place, one at each side of its wider spread. The
    # buffer moves to the middle of one half and a copy of it, fed from the same net, drives the
    # other from its middle, so that both halves keep one buffer stage and a short wire.
    set copies 0
    foreach name $split_nets {
        set net [$block findNet $name]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                set box [$iterm getBBox]
                lappend sinks [list $iterm [$box xMin] [$box yMin]]
            }
        }
        lappend moved $driver

        # Move the buffer of a single pin beside it
        if {[llength $sinks] < 2} {
            $driver setPlacementStatus PLACED
            $driver setLocation [lindex $sinks 0 1] [lindex $sinks 0 2]
            continue
        }
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $sinks]
        set middle [expr {[llength $sorted] / 2}]
        set near [lrange $sorted 0 [expr {$middle - 1}]]
        set far [lrange $sorted $middle end]

        set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$copies]
        set copy_net [odb::dbNet_create $block clock_split_net_$copies]
        $copy_net setSigType CLOCK
        foreach iterm [$driver getITerms] {
            set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal]} {
                $copy_iterm connect [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                $copy_iterm connect $copy_net
            }
        }
        foreach sink $far {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy_net
        }
        foreach {cell half} [list $driver $near $copy $far] {
            set x [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 1}]] / [llength $half]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 2}]] / [llength $half]}]
            $cell setPlacementStatus PLACED
            $cell setLocation $x $y
        }
        incr copies
    }
    global_connect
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

# Reroute every net whose pins changed, with those of resized and moved cells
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
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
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
