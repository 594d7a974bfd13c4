# Iasi-RIBS clock trees and timing repair

source flow/settings/place.tcl
source flow/settings/cts.tcl
source $::env(CTS_HOOKS)
set_thread_count $::env(FLOW_THREADS)
set step $::env(CTS_STEP)

# Worst slack and its sum over failing ends, by scene and clock
proc timing_summary {file} {
    set summary [open $file w]
    foreach scene [get_scenes] {
        set scene_name [get_name $scene]
        set_scene $scene_name
        foreach clock [all_clocks] {
            set name [get_name $clock]
            foreach {check delay} {setup max hold min} {
                set worst [find_timing_paths -scenes $scene_name -path_group $name -path_delay $delay -group_path_count 1]
                if {![llength $worst]} {
                    continue
                }
                set failing [find_timing_paths -scenes $scene_name -path_group $name -path_delay $delay \
                    -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
                set total 0.0
                foreach path $failing {
                    set total [expr {$total + [get_property $path slack]}]
                }
                puts $summary [format "%-9s %-8s %-5s worst %7.3f tns %9.3f failing %d" $scene_name $name $check \
                    [get_property [lindex $worst 0] slack] $total [llength $failing]]
            }
        }
    }
    puts $summary [format "area %.0f" [expr {[rsz::design_area] * 1e12}]]
    close $summary
    puts [exec cat $file]
}

# Insertion of each clock at its registers, midway between early and late, as {min mean max slew}
proc clock_insertions {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        if {1 in [lmap output $outputs {get_property $output is_clock}]} {
            continue
        }
        set clocks [get_property $pin clocks]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[llength $clocks] != 1 || $early eq "" || $late eq ""} {
            continue
        }
        set name [get_name [lindex $clocks 0]]
        dict lappend found $name [expr {($early + $late) / 2.0}]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {![dict exists $found $name,slew] || $slew > [dict get $found $name,slew]} {
            dict set found $name,slew $slew
        }
    }
    set result {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $found $name]} {
            continue
        }
        set times [dict get $found $name]
        dict set result $name [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$times] [dict get $found $name,slew]]
    }
    return $result
}

if {$step eq "tree"} {
    read_db $::env(FLOW_PREVIOUS).odb
    foreach lib [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)] {
        read_liberty $lib
    }
    read_sdc $::env(FUNC_SDC)
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Find the centre of the lane array, where the trunk ends
    set count 0
    set sum_x 0
    set sum_y 0
    foreach cell [get_cells -filter "is_sequential == true" $lane_registers] {
        set box [[$block findInst [get_full_name $cell]] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} {
        error "cts: no lane registers match $lane_registers"
    }
    set end_x [expr {$sum_x / $count}]
    set end_y [expr {$sum_y / $count}]
    set port_box [[$block findBTerm clk_core] getBBox]
    set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
    set trunk_stages [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    puts [format "cts: trunk of %d stages over %.1f um from (%.1f, %.1f) to the centre of %d lane registers at (%.1f, %.1f)" \
        $trunk_stages $length [expr {1.0 * $start_x / $dbu}] [expr {1.0 * $start_y / $dbu}] $count \
        [expr {1.0 * $end_x / $dbu}] [expr {1.0 * $end_y / $dbu}]]

    # Build the trunk in evenly spaced stages, and hang everything that the port drove on its end
    set port_net [[$block findBTerm clk_core] getNet]
    set loads [$port_net getITerms]
    set master [[ord::get_db] findMaster $trunk_cell]
    set previous $port_net
    set trunk {}
    for {set stage 0} {$stage < $trunk_stages} {incr stage} {
        set share [expr {($stage + 1.0) / $trunk_stages}]
        set buffer [odb::dbInst_create $block $master "clk_core_trunk_$stage"]
        $buffer setLocation [expr {int($start_x + ($end_x - $start_x) * $share)}] \
            [expr {int($start_y + ($end_y - $start_y) * $share)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clk_core_trunk_${stage}_out"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $net
        lappend trunk $buffer
        set previous $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }

    # Place the divider gates on either side of the trunk's end
    set side -1
    foreach name $divider_gates {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            error "cts: no divider gate $name"
        }
        if {[[$gate findITerm CLK] getNet] ne $previous} {
            error "cts: $name is not clocked from the clk_core port"
        }
        $gate setLocation [expr {int($end_x + $side * $divider_gate_offset * $dbu)}] $end_y
        $gate setPlacementStatus PLACED
        incr side 2
    }
    global_connect

    # Legalize the trunk and the gates, then hold them where they stand
    set_placement_padding -global -left $place_padding -right $place_padding
    detailed_placement
    foreach name $divider_gates {
        [$block findInst $name] setPlacementStatus FIRM
    }
    foreach buffer $trunk {
        $buffer setPlacementStatus FIRM
        set_dont_touch [$buffer getName]
        lassign [$buffer getLocation] x y
        puts [format "cts: trunk stage %s at (%.1f, %.1f)" [$buffer getName] [expr {1.0 * $x / $dbu}] [expr {1.0 * $y / $dbu}]]
    }
    foreach buffer [lrange $trunk 0 end-1] {
        set_dont_touch [[[$buffer findITerm X] getNet] getName]
    }

    # Build the trees below the trunk
    estimate_parasitics -placement
    build_clock_trees $cts_max_skew $cts_max_slew
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Check that no register shares a net with a divider gate's clock input
    foreach name $divider_gates {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
                error "cts: register [$inst getName] sits on the clock input net of $name"
            }
        }
        puts "cts: $name clocked from [$net getName], [expr {[llength [$net getITerms]] - 1}] loads, no register"
    }

    # Add delay cells at the port end of the trunk until clk_core's mean insertion reaches the aim
    set insertion [lindex [dict get [clock_insertions] clk_core] 1]
    puts [format "cts: clk_core mean insertion %.3f ns before delay cells, aim %.3f ns" $insertion $insertion_aim]
    set master [[ord::get_db] findMaster $trunk_delay_cell]
    set step_delay 0.15
    set delays 0
    while {$insertion_aim - $insertion > $step_delay / 2} {
        if {$delays == $trunk_delay_limit} {
            error "cts: $delays delay cells leave clk_core at $insertion ns"
        }
        set first [lindex [$port_net getITerms] 0]
        set first_cell [[$first getInst] getName]
        unset_dont_touch $first_cell
        set cell [odb::dbInst_create $block $master "clk_core_delay_$delays"]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        $cell setLocation $start_x [expr {[[$block getCoreArea] yMin] + 2 * $delays * $row_height}]
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clk_core_delay_${delays}_out"]
        $net setSigType CLOCK
        $first disconnect
        $first connect $net
        [$cell findITerm A] connect $port_net
        [$cell findITerm X] connect $net
        set_dont_touch $first_cell
        global_connect
        detailed_placement
        $cell setPlacementStatus FIRM
        set_dont_touch [$cell getName]
        set_dont_touch [$net getName]
        estimate_parasitics -placement
        set previous_insertion $insertion
        set insertion [lindex [dict get [clock_insertions] clk_core] 1]
        set step_delay [expr {$insertion - $previous_insertion}]
        incr delays
        puts [format "cts: delay cell %d adds %.3f ns, clk_core at %.3f ns" $delays $step_delay $insertion]
    }

    # Report the trees
    dict for {clock row} [clock_insertions] {
        lassign $row low mean high slew
        puts [format "cts: %-8s insertion %6.3f to %6.3f ns, mean %6.3f ns, skew %5.3f ns, clock-pin slew %5.3f ns" \
            $clock $low $high $mean [expr {$high - $low}] $slew]
    }
}

if {$step eq "repair"} {
    # Slow and fast corners, both with the SRAMs' typical view
    define_corners ss ff
    read_db $::env(FLOW_PREVIOUS).odb
    foreach lib [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)] {
        read_liberty -corner ss $lib
    }
    foreach lib [list $::env(FAST_LIB) {*}$::env(SRAM_LIBS)] {
        read_liberty -corner ff $lib
    }
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer

    # Read both modes behind the tree, so that port budgets count from the mean clock arrival
    set ::clock_tree_built 1
    read_sdc -mode func $::env(FUNC_SDC)
    set_mode shift
    define_scene shift_ss -mode shift -liberty [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)]
    define_scene shift_ff -mode shift -liberty [list $::env(FAST_LIB) {*}$::env(SRAM_LIBS)]
    read_sdc -mode shift $::env(SHIFT_SDC)
    estimate_parasitics -placement
    timing_summary $::env(FLOW_STAGE).before.txt

    # Repair setup and hold at both corners in both modes
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    set_placement_padding -global -left $place_padding -right $place_padding
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    timing_summary $::env(FLOW_STAGE).summary.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_STAGE).limits.txt
    puts "cts: [llength [lsearch -all [split [exec cat $::env(FLOW_STAGE).limits.txt] \n] *VIOLATED*]] slew, load and fanout violations"

    # Report the worst paths of each scene
    set report $::env(FLOW_STAGE).timing.txt
    file delete $report
    foreach scene [get_scenes] {
        report_checks -scenes [get_name $scene] -path_delay max -group_path_count 1 -format full_clock_expanded >> $report
        report_checks -scenes [get_name $scene] -path_delay min -group_path_count 1 -format full_clock_expanded >> $report
    }
}

# Save the stage
write_db $::env(FLOW_STAGE).odb
write_def $::env(FLOW_STAGE).def
write_verilog $::env(FLOW_STAGE).v
