# Iasi-RIBS routed ECO

source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/report_timing.tcl
source flow/clock_procs.tcl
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
    # A held clock cell, such as a divider gate on its scan input, is released for the insertion.
    foreach name $antenna_pins {
        set iterm [$block findITerm $name]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set load [$iterm getInst]
        set load_held [$load isDoNotTouch]
        $load setDoNotTouch 0
        insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $name] \
            -location [list $x $y] -buffer_name antenna_buffer -net_name antenna_net
        $load setDoNotTouch $load_held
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

if {$step eq "trunk"} {
    # Centre clk_core's insertion in its window on the extracted wires, by sizing the trunk's
    # first stage and adding or taking away a delay cell at the port
    source flow/settings/cts.tcl
    lassign $core_window floor ceiling

    # Earliest and latest clk_core insertion at the registers, midway between early and late
    proc core_range {} {
        lassign [dict get [clock_insertions] clk_core] low mean high
        list $low $high
    }

    # Smaller of the two margins to the window
    proc margin {range} {
        global floor ceiling
        expr {min([lindex $range 0] - $floor, $ceiling - [lindex $range 1])}
    }

    set port_net [[$block findBTerm clk_core] getNet]
    set start [$block findInst ${trunk_prefix}start]
    if {$start eq "NULL"} {
        error "eco: no trunk stage ${trunk_prefix}start"
    }
    set delays [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match ${trunk_prefix}delay_* [$inst getName]] ? [$inst getName] : [continue]}}]]
    set base [core_range]
    puts [format "eco: clk_core from %.3f to %.3f ns at ss, margin %.3f ns, %d delay cells" {*}$base [margin $base] [llength $delays]]

    # Shift of each size of the trunk's first stage
    unset_dont_touch [$start getName]
    set start_master [[$start getMaster] getName]
    set start_shifts [list $start_master 0.0]
    foreach master [concat $trunk_cell $trunk_start_cells] {
        if {$master ne $start_master} {
            $start swapMaster [[ord::get_db] findMaster $master]
            lappend start_shifts $master [expr {[lindex [core_range] 0] - [lindex $base 0]}]
        }
    }
    $start swapMaster [[ord::get_db] findMaster $start_master]

    # Shift of one more delay cell of each size, or of one less
    set first [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set first_cell [$first getInst]
    lassign [$first_cell getLocation] x y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set name ${trunk_prefix}delay_[llength $delays]
    set extra [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] $name]
    $extra setLocation $x [expr {$y + 2 * $row_height}]
    $extra setPlacementStatus PLACED
    set extra_net [odb::dbNet_create $block ${name}_clock]
    $extra_net setSigType CLOCK
    unset_dont_touch [$first_cell getName]
    $first disconnect
    $first connect $extra_net
    [$extra findITerm A] connect $port_net
    [$extra findITerm X] connect $extra_net
    set delay_shifts [list none 0.0]
    foreach master [concat $delay_cell $delay_trim_cells] {
        $extra swapMaster [[ord::get_db] findMaster $master]
        lappend delay_shifts $master [expr {[lindex [core_range] 0] - [lindex $base 0]}]
    }
    $first disconnect
    $first connect $port_net
    odb::dbInst_destroy $extra
    odb::dbNet_destroy $extra_net
    if {[llength $delays]} {
        set last [$block findInst [lindex $delays end]]
        set last_net [[$last findITerm X] getNet]
        set loads [lmap iterm [$last_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        unset_dont_touch [$last getName]
        unset_dont_touch [$last_net getName]
        foreach iterm $loads {
            unset_dont_touch [[$iterm getInst] getName]
            $iterm disconnect
            $iterm connect [[$last findITerm A] getNet]
        }
        lappend delay_shifts remove [expr {[lindex [core_range] 0] - [lindex $base 0]}]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $last_net
        }
    }

    # Take the change that leaves the wider margin, if it gains
    set best [list [margin $base] $start_master none]
    foreach {master start_shift} $start_shifts {
        foreach {cell delay_shift} $delay_shifts {
            set shift [expr {$start_shift + $delay_shift}]
            set range [list [expr {[lindex $base 0] + $shift}] [expr {[lindex $base 1] + $shift}]]
            if {[margin $range] > [lindex $best 0] + $trim_gain} {
                set best [list [margin $range] $master $cell]
            }
        }
    }
    lassign $best foreseen master cell
    $start swapMaster [[ord::get_db] findMaster $master]
    if {$cell eq "remove"} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect [[$last findITerm A] getNet]
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $last_net
    } elseif {$cell ne "none"} {
        set extra [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        $extra setLocation $x [expr {$y + 2 * $row_height}]
        $extra setPlacementStatus PLACED
        set extra_net [odb::dbNet_create $block ${name}_clock]
        $extra_net setSigType CLOCK
        $first disconnect
        $first connect $extra_net
        [$extra findITerm A] connect $port_net
        [$extra findITerm X] connect $extra_net
        set_dont_touch [$extra getName]
        set_dont_touch [$extra_net getName]
    }
    foreach inst [$block getInsts] {
        if {[string match $trunk_prefix* [$inst getName]]} {
            set_dont_touch [$inst getName]
            set_dont_touch [[[$inst findITerm X] getNet] getName]
        }
    }
    set range [core_range]
    puts [format "eco: trunk start %s, delay cell %s, clk_core from %.3f to %.3f ns at ss, margin %.3f ns" \
        $master $cell {*}$range [margin $range]]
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
