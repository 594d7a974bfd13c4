# Iasi-RIBS switch record ECO

source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/settings/eco_switch.tcl
source flow/clock_procs.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb
foreach lib [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_cells [llength [$block getInsts]]
puts "eco: switch record on $::env(FLOW_PREVIOUS).odb, $start_cells cells"

# Note each cell's master and place and each net's pins, to find the nets that the change alters
proc layout_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst:[$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set state net:[$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        }
    }
    return $state
}
set before [layout_state]

# Hold every placed cell, so that only new cells move
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Commands of the generated netlist
set new_cells {}
set touched {}
set clock_sinks {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $name"
    }
    return $iterm
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_cell {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco: the name $name is taken"
    }
    lappend ::new_cells [odb::dbInst_create [ord::get_db_block] $cell $name]
}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: the net $name is taken"
    }
    odb::dbNet_create [ord::get_db_block] $name
    lappend ::touched $name
}

proc eco_pin {name pin net} {
    [find_iterm $name $pin] connect [find_net $net]
}

# Connect to the net that a frozen cell's pin is on
proc eco_join {name pin source source_pin} {
    set net [[find_iterm $source $source_pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $source/$source_pin is on no net"
    }
    [find_iterm $name $pin] connect $net
    lappend ::touched [$net getName]
}

# Move a frozen cell's pin onto another net
proc eco_rewire {name pin net} {
    set iterm [find_iterm $name $pin]
    lappend ::touched [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [find_net $net]
}

# Move every frozen load of a driver's net onto another net
proc eco_take_loads {driver pin net} {
    set old [[find_iterm $driver $pin] getNet]
    set moved 0
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $::new_cells} {
            $iterm disconnect
            $iterm connect [find_net $net]
            incr moved
        }
    }
    lappend ::touched [$old getName]
    puts "eco: $moved loads of [$old getName] moved to $net"
}

# Note a clock pin for the new leaves, with a frozen register of the same tree
proc eco_clock {clock name pin reference} {
    dict lappend ::clock_sinks $clock [list [find_iterm $name $pin] [find_inst $reference]]
}

# Centre of a cell
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_pin {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$inst findITerm [$mterm getName]]
        }
    }
    error "eco: [$inst getName] has no output"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Box of the register block, in which the new cells start and around which fill comes out
set xs {}
set ys {}
foreach inst [$block getInsts] {
    foreach pattern $eco_region_cells {
        if {[string match $pattern [$inst getName]]} {
            lassign [center $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
}
set margin [expr {int($eco_region_margin * $dbu)}]
lassign [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] left bottom right top
puts [format "eco: region %.1f %.1f to %.1f %.1f um" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]

# Take the fill out around the region, noting each cell to put it back where no new cell lands
# The new flops are 30 sites wide, and few gaps between the frozen cells and taps are that wide,
# so the fill comes out of a wider box than the one in which the cells start.
proc take_out_fill {} {
    global block dbu eco_fill_margin fill_pattern left bottom right top held removed_fill
    set fill_margin [expr {int($eco_fill_margin * $dbu)}]
    set removed_fill {}
    foreach inst [$block getInsts] {
        if {![string match $fill_pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $left - $fill_margin && [$box xMin] < $right + $fill_margin
            && [$box yMax] > $bottom - $fill_margin && [$box yMin] < $top + $fill_margin} {
            lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            set destroyed($inst) 1
            odb::dbInst_destroy $inst
        }
    }
    set held [lmap inst $held {expr {[info exists destroyed($inst)] ? [continue] : $inst}}]
    puts "eco: [llength $removed_fill] fill cells taken out around the region"
}

# Repair slew, load and long wires, resizing only to cells of the same footprint
# Every frozen cell and every frozen net that the change left alone is held for the repair, and
# released after it, so that the repair buffers only what the change added or joined and the
# released frozen nets, whose drivers it may size in place.
proc repair_change {released} {
    global block new_cells touched switch_slew_margin switch_cap_margin switch_wire_length eco_max_displacement \
        switch_repair_dont_use
    foreach inst $new_cells {
        set is_new($inst) 1
    }
    foreach name [concat $touched $released] {
        set is_changed($name) 1
    }
    foreach name $released {
        set is_new([[driver_of [find_net $name]] getInst]) 1
    }
    set held_for_repair {}
    foreach inst [$block getInsts] {
        set existed($inst) 1
        if {![info exists is_new($inst)] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_for_repair $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net isSpecial] || [info exists is_changed([$net getName])]} {
            continue
        }
        set new_pin 0
        foreach iterm [$net getITerms] {
            if {[info exists is_new([$iterm getInst])]} {
                set new_pin 1
                break
            }
        }
        if {!$new_pin} {
            $net setDoNotTouch 1
            lappend held_for_repair $net
        }
    }
    set_dont_use $switch_repair_dont_use
    repair_design -slew_margin $switch_slew_margin -cap_margin $switch_cap_margin -max_wire_length $switch_wire_length \
        -match_cell_footprint
    foreach object $held_for_repair {
        $object setDoNotTouch 0
    }

    # Count the repair's cells among the change's, with their nets
    set repaired 0
    foreach inst [$block getInsts] {
        if {![info exists existed($inst)]} {
            lappend new_cells $inst
            incr repaired
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
    }
    puts "eco: repair added $repaired cells on the nets of the change"
    detailed_placement -max_displacement $eco_max_displacement
    check_placement
}

set step $::env(ECO_STEP)
if {$step eq "change"} {
    # Add the cells and nets of the change
    source $::env(ECO_NETLIST)
    global_connect
    puts "eco: [llength $new_cells] cells and [llength $touched] nets added or joined"

    # Pad the capture of core_time with a delay cell in front of each sample flop
    # Without it the capture's hold read 7 ps at ff on the routed change, and the frozen flow's hold
    # ECO mended its 8 ends with 36 buffers, frozen loads of the core_time nets among them.
    set pads 0
    foreach inst $new_cells {
        if {![string match $capture_pattern [$inst getName]]} {
            continue
        }
        set data [$inst findITerm D]
        set pad [odb::dbInst_create $block [$db findMaster $capture_pad_cell] capture_pad_$pads]
        set pad_net [odb::dbNet_create $block capture_pad_${pads}_net]
        [$pad findITerm A] connect [$data getNet]
        $data disconnect
        $data connect $pad_net
        [$pad findITerm X] connect $pad_net
        lappend new_cells $pad
        lappend touched [$pad_net getName]
        incr pads
    }
    set new_logic [llength $new_cells]
    global_connect
    puts "eco: $pads delay cells in front of the core_time samples"

    # Give every frozen net that the change reads a buffer of its own beside its driver
    # The new loads then hang on the buffer's net, which the repair below may buffer further, since
    # the frozen driver and its net are held from the repair. Resets are left to the spreading below.
    array set is_new {}
    foreach inst $new_cells {
        set is_new($inst) 1
    }
    set isolated {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [set driver [driver_of $net]] eq "NULL" || [info exists is_new([$driver getInst])]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            expr {[info exists is_new([$iterm getInst])] && [[$iterm getMTerm] getName] ne "RESET_B" ? $iterm : [continue]}}]
        if {![llength $loads]} {
            continue
        }
        set name switch_isolate_[llength $isolated]
        set buffer [odb::dbInst_create $block [$db findMaster $isolation_cell] $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        [$buffer findITerm A] connect $net
        [output_pin $buffer] connect $buffer_net
        lappend new_cells $buffer
        lappend isolated [list $buffer [$driver getInst]]
        lappend touched [$buffer_net getName]
    }
    set new_logic [llength $new_cells]
    global_connect
    puts "eco: [llength $isolated] frozen nets read through a buffer beside their drivers"

    # Start each new cell at the centroid of the cells that it shares a net with
    # Nets of more than eco_place_fanout pins (resets, scan enable) pull towards no place in particular
    # and are left out.
    foreach inst $new_cells {
        set place($inst) [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    }
    for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
        foreach inst $new_cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $eco_place_fanout} {
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} {
                        continue
                    }
                    lassign [expr {[info exists place($cell)] ? $place($cell) : [center $cell]}] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                set place($inst) [list [expr {min(max(int($sum_x / $count), $left), $right)}] \
                    [expr {min(max(int($sum_y / $count), $bottom), $top)}]]
            }
        }
    }

    foreach row $isolated {
        lassign $row buffer driver
        set place($buffer) [center $driver]
    }
    take_out_fill

    # Legalize the new cells from their starting places
    foreach inst $new_cells {
        $inst setLocation {*}$place($inst)
        $inst setPlacementStatus PLACED
    }
    detailed_placement -max_displacement $eco_max_displacement

    # Clock leaves for the new flops
    proc is_inverting {inst} {
        string match *inv* [[$inst getMaster] getName]
    }

    proc is_tree_cell {inst} {
        set name [[$inst getMaster] getName]
        expr {[string match *buf* $name] || [string match *inv* $name]}
    }

    # Nets one level above the leaves of a register's clock tree, each with the centre of its leaves,
    # that reach the leaves' inputs through as many inverters as the register's own leaf does
    proc leaf_candidates {reference} {
        set leaf [[driver_of [[$reference findITerm CLK] getNet]] getInst]
        set net [[$leaf findITerm A] getNet]
        set parity 0
        while {[set driver [driver_of $net]] ne "NULL" && [is_tree_cell [$driver getInst]]} {
            set parity [expr {$parity ^ [is_inverting [$driver getInst]]}]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set candidates {}
        set pending [list [list $net 0]]
        while {[llength $pending]} {
            lassign [lindex $pending 0] net level_parity
            set pending [lrange $pending 1 end]
            set leaves {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![is_tree_cell $inst]} {
                    continue
                }
                set output [[output_pin $inst] getNet]
                set registers 0
                foreach load [$output getITerms] {
                    if {[$load isInputSignal] && [[$load getInst] findITerm SCD] ne "NULL"} {
                        incr registers
                    }
                }
                if {$registers} {
                    lappend leaves [center $inst]
                } else {
                    lappend pending [list $output [expr {$level_parity ^ [is_inverting $inst]}]]
                }
            }
            if {[llength $leaves] && $level_parity == $parity} {
                lappend candidates [list $net [expr {[tcl::mathop::+ {*}[lmap point $leaves {lindex $point 0}]] / [llength $leaves]}] \
                    [expr {[tcl::mathop::+ {*}[lmap point $leaves {lindex $point 1}]] / [llength $leaves]}]]
            }
        }
        list $leaf $candidates
    }

    proc halve {iterms limit} {
        set points [lmap iterm $iterms {center [$iterm getInst]}]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        if {[llength $iterms] <= $limit && ($span <= $::leaf_span * $::dbu || [llength $iterms] == 1)} {
            return [list $iterms]
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set order [lmap index [lsort -integer -indices [lmap point $points {lindex $point $axis}]] {lindex $iterms $index}]
        set middle [expr {[llength $order] / 2}]
        concat [halve [lrange $order 0 [expr {$middle - 1}]] $limit] [halve [lrange $order $middle end] $limit]
    }

    # Halve items by place until no group holds more than limit, from a list of {x y item}
    proc halve_points {rows limit} {
        if {[llength $rows] <= $limit} {
            return [list [lmap row $rows {lindex $row 2}]]
        }
        set xs [lmap row $rows {lindex $row 0}]
        set ys [lmap row $rows {lindex $row 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set order [lsort -integer -index $axis $rows]
        set middle [expr {[llength $order] / 2}]
        concat [halve_points [lrange $order 0 [expr {$middle - 1}]] $limit] [halve_points [lrange $order $middle end] $limit]
    }

    proc centroid {points} {
        list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    }

    # Take the nearest candidate net that has room for another new cell
    proc nearest_net {candidates x y joined limit} {
        set best ""
        foreach candidate $candidates {
            lassign $candidate net cx cy
            if {[dict exists $joined [$net getName]] && [dict get $joined [$net getName]] >= $limit} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $net $distance]
            }
        }
        return $best
    }

    proc new_tree_cell {master name input x y} {
        set cell [odb::dbInst_create [ord::get_db_block] $master $name]
        set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
        $net setSigType CLOCK
        [$cell findITerm A] connect $input
        [output_pin $cell] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend ::new_cells $cell
        lappend ::touched [$net getName] [$input getName]
        return $cell
    }

    # Each clock's flops are halved by place into groups of at most leaf_sinks, each with a leaf of
    # the existing leaves' master at its centroid. Where a clock has several leaves, they are halved
    # into branches of at most branch_leaves, and each branch takes a copy of the cell that drives
    # the nearest net one level above the existing leaves, fed from that cell's own input net. The
    # new flops so keep the existing depth, and a frozen net one level above the leaves, whose few
    # leaves a long stub to a new leaf slowed, carries no new load.
    set leaves {}
    set branches {}
    set joined {}
    dict for {clock sinks} $clock_sinks {
        lassign [leaf_candidates [lindex $sinks 0 1]] leaf candidates
        set master [$leaf getMaster]
        set groups [halve [lmap sink $sinks {lindex $sink 0}] $leaf_sinks]
        set leaf_rows [lmap members $groups {list {*}[centroid [lmap iterm $members {center [$iterm getInst]}]] $members}]
        set branched [expr {[llength $groups] > 1}]
        set branch_groups [expr {$branched ? [halve_points $leaf_rows $branch_leaves] : [list $groups]}]
        set group 0
        set branch 0
        foreach branch_members $branch_groups {
            if {$branched} {
                lassign [centroid [lmap members $branch_members {centroid [lmap iterm $members {center [$iterm getInst]}]}]] x y
                lassign [nearest_net $candidates $x $y $joined $branches_per_net] above distance
                if {$above eq ""} {
                    error "eco: no net above the $clock leaves has room for another branch"
                }
                dict incr joined [$above getName]
                set copied [[driver_of $above] getInst]
                set input [[$copied findITerm A] getNet]
                set branch_cell [new_tree_cell [$copied getMaster] ${clock}_switch_branch_$branch $input $x $y]
                lappend branches [list $clock $branch_cell $above]
                puts [format "eco: %s branch %s of %d leaves around %.1f %.1f um, a copy of %s on %s" $clock \
                    [$branch_cell getName] [llength $branch_members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                    [$copied getName] [$input getName]]
                set feed [[output_pin $branch_cell] getNet]
                incr branch
            }
            foreach members $branch_members {
                lassign [centroid [lmap iterm $members {center [$iterm getInst]}]] x y
                if {!$branched} {
                    lassign [nearest_net $candidates $x $y $joined $leaves_per_net] above distance
                    if {$above eq ""} {
                        error "eco: no net above the $clock leaves has room for another leaf"
                    }
                    dict incr joined [$above getName]
                    set feed $above
                }
                set leaf_cell [new_tree_cell $master ${clock}_switch_leaf_$group $feed $x $y]
                foreach iterm $members {
                    $iterm connect [[output_pin $leaf_cell] getNet]
                }
                lappend leaves [list $clock $leaf_cell $above]
                puts [format "eco: %s leaf %s, %d flops around %.1f %.1f um, from %s" $clock [$leaf_cell getName] \
                    [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$feed getName]]
                incr group
            }
        }
    }
    global_connect
    detailed_placement -max_displacement $eco_max_displacement

    # Size each new leaf to the mean arrival of the existing flops on the same net above
    # The clock wires are estimated on the values calibrated to the extraction, as the tree stage does.
    proc mean_arrival {iterms} {
        set times {}
        foreach iterm $iterms {
            set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early ne "" && $late ne ""} {
                lappend times [expr {($early + $late) / 2.0}]
            }
        }
        expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}
    }

    proc register_clock_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                lappend pins $iterm
            }
        }
        return $pins
    }

    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
    set_wire_rc -signal -resistance [lindex $leaf_wire_rc 0] -capacitance [lindex $leaf_wire_rc 1]

    # Size each branch first, with its leaves still of the existing leaves' master, to the mean
    # arrival of the existing flops below the net that it copies. The flops' own rising edge is
    # compared, since an inverter's input edges differ between the two clock edges.
    proc flops_below {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ni $::new_cells} {
                lappend pins {*}[register_clock_pins [[output_pin [$iterm getInst]] getNet]]
            }
        }
        return $pins
    }

    foreach row $branches {
        lassign $row clock branch_cell above
        set existing [flops_below $above]
        set own {}
        foreach iterm [[[output_pin $branch_cell] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend own {*}[register_clock_pins [[output_pin [$iterm getInst]] getNet]]
            }
        }
        set sizes [expr {[is_inverting $branch_cell] ? $inverting_branches : $buffering_branches}]
        set best ""
        foreach size $sizes {
            $branch_cell swapMaster [$db findMaster $size]
            estimate_parasitics -placement
            set target [mean_arrival $existing]
            set arrival [mean_arrival $own]
            if {$target eq "" || $arrival eq ""} {
                error "eco: no arrival at the flops of [$branch_cell getName] or beside them"
            }
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - [lindex $best 2])} {
                set best [list $size $arrival $target]
            }
        }
        lassign $best size arrival target
        $branch_cell swapMaster [$db findMaster $size]
        puts [format "eco: %s branch %s in %s, its flops at %.3f ns against %.3f ns below %s at ss, estimated" \
            $clock [$branch_cell getName] $size $arrival $target [$above getName]]
    }

    foreach row $leaves {
        lassign $row clock leaf_cell above
        set existing {}
        foreach iterm [$above getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $leaf_cell && [$iterm getInst] ni $new_cells} {
                lappend existing {*}[register_clock_pins [[output_pin [$iterm getInst]] getNet]]
            }
        }
        set own [register_clock_pins [[output_pin $leaf_cell] getNet]]
        set sizes [expr {[string match *inv* [[$leaf_cell getMaster] getName]] ? $inverting_leaves : $buffering_leaves}]
        set best ""
        foreach size $sizes {
            $leaf_cell swapMaster [$db findMaster $size]
            estimate_parasitics -placement
            set target [mean_arrival $existing]
            set arrival [mean_arrival $own]
            if {$target eq "" || $arrival eq ""} {
                error "eco: no arrival at the flops of [$leaf_cell getName] or beside it"
            }
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - [lindex $best 2])} {
                set best [list $size $arrival $target]
            }
        }
        lassign $best size arrival target
        $leaf_cell swapMaster [$db findMaster $size]
        puts [format "eco: %s leaf %s in %s, its flops at %.3f ns against %.3f ns beside them at ss, estimated" \
            $clock [$leaf_cell getName] $size $arrival $target]
    }

    # Legalize once more, since a resized leaf may overlap its neighbours
    detailed_placement -max_displacement $eco_max_displacement
    check_placement

    # Stitch the new flops of each clock between two neighbouring flops of a chain on its tree
    proc read_chains {file} {
        set channel [open $file]
        set rows {}
        foreach line [split [read $channel] "\n"] {
            if {$line ne "" && [string index $line 0] ne "#"} {
                lappend rows [split $line "\t"]
            }
        }
        close $channel
        return $rows
    }

    set chains [read_chains $::env(ECO_SCAN_CHAINS_IN)]
    dict for {clock sinks} $clock_sinks {
        set tree [dict get $scan_tree_of_clock $clock]
        set flops [lmap sink $sinks {[lindex $sink 0] getInst}]
        set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [center $flop] 0}]] / [llength $flops]}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [center $flop] 1}]] / [llength $flops]}]

        # Find the nearest pair of neighbouring flops of the tree, with no lockup latch between them
        set best ""
        for {set index 0} {$index < [llength $chains] - 1} {incr index} {
            lassign [lindex $chains $index] chain position kind row_tree name
            lassign [lindex $chains [expr {$index + 1}]] next_chain next_position next_kind next_tree next_name
            if {$kind ne "flop" || $next_kind ne "flop" || $chain ne $next_chain || $row_tree ne $tree || $next_tree ne $tree} {
                continue
            }
            lassign [center [find_inst $name]] px py
            lassign [center [find_inst $next_name]] nx ny
            set distance [expr {abs(($px + $nx) / 2 - $x) + abs(($py + $ny) / 2 - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $index $distance]
            }
        }
        if {$best eq ""} {
            error "eco: no two neighbouring $tree flops in a chain"
        }
        set index [lindex $best 0]
        lassign [lindex $chains $index] chain position kind row_tree name
        set next_name [lindex $chains [expr {$index + 1}] 4]

        # Order the new flops by nearest neighbour from the flop before them
        set order {}
        lassign [center [find_inst $name]] cx cy
        set left_flops $flops
        while {[llength $left_flops]} {
            set nearest ""
            foreach flop $left_flops {
                lassign [center $flop] fx fy
                set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $flop
                    set nearest_distance $distance
                }
            }
            lappend order $nearest
            set left_flops [lsearch -all -inline -not -exact $left_flops $nearest]
            lassign [center $nearest] cx cy
        }

        # Take the scan input of the next flop, whatever drives it, and hand it on through the new flops
        set next_input [find_iterm $next_name SCD]
        set shift_net [$next_input getNet]
        set enable [[find_iterm $name SCE] getNet]
        lappend touched [$shift_net getName]
        set rows {}
        set new_position $position
        foreach flop $order {
            incr new_position
            [$flop findITerm SCD] connect $shift_net
            [$flop findITerm SCE] connect $enable
            set shift_net [[$flop findITerm Q] getNet]
            lappend rows [list $chain $new_position flop $tree [$flop getName]]
        }
        $next_input disconnect
        $next_input connect $shift_net
        lappend touched [$enable getName]

        # Renumber the rest of the chain
        set shifted [lmap row [lrange $chains [expr {$index + 1}] end] {
            expr {[lindex $row 0] eq $chain ? [lreplace $row 1 1 [expr {[lindex $row 1] + [llength $order]}]] : $row}}]
        set chains [concat [lrange $chains 0 $index] $rows $shifted]
        puts "eco: $clock, [llength $order] flops stitched into chain $chain between $name and $next_name"
    }

    # Write the chain order and lengths
    set channel [open $::env(ECO_SCAN_CHAINS) w]
    puts $channel "# chain\tposition\tkind\ttree\tinstance"
    foreach row $chains {
        puts $channel [join $row "\t"]
        if {[lindex $row 2] eq "flop"} {
            dict incr lengths [lindex $row 0]
        }
    }
    close $channel
    puts "eco: chain lengths [join [lmap {chain length} $lengths {format %d:%d $chain $length}] { }]"

    # Spread the reset and scan-enable pins of the new flops over the buffered copies of each signal
    # A frozen flop's reset or scan-enable net drives a few dozen pins, so the 182 new ones go to the
    # nearest copies in the same buffer tree, at most spread_loads on each.
    proc is_buffer {inst} {
        expr {[string match *buf* [[$inst getMaster] getName]] && ![string match *clkbuf* [[$inst getMaster] getName]]}
    }

    proc signal_copies {net} {
        while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set copies {}
        set pending [list $net]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            lappend copies $net
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && [$iterm getInst] ni $::new_cells} {
                    lappend pending [[output_pin [$iterm getInst]] getNet]
                }
            }
        }
        return $copies
    }

    set new_registers [lmap inst $new_cells {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
    foreach pin {RESET_B SCE} {
        set groups {}
        foreach inst $new_registers {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict lappend groups [[$iterm getNet] getName] $iterm
            }
        }
        dict for {name iterms} $groups {
            set copies {}
            foreach net [signal_copies [find_net $name]] {
                set driver [driver_of $net]
                if {$driver ne "NULL"} {
                    lappend copies [list $net {*}[center [$driver getInst]]]
                }
            }
            set added {}
            foreach iterm $iterms {
                lassign [center [$iterm getInst]] x y
                set best ""
                foreach copy $copies {
                    lassign $copy net cx cy
                    if {[dict exists $added $net] && [dict get $added $net] >= $spread_loads} {
                        continue
                    }
                    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }

                # Leave a pin on its own net where every copy is full, for the repair below
                if {$best eq ""} {
                    continue
                }
                dict incr added $best
                $iterm disconnect
                $iterm connect $best
                lappend touched [$best getName]
            }
            puts "eco: [llength $iterms] $pin pins on $name spread over [dict size $added] of its [llength $copies] copies"
        }
    }

    # Repair the new nets on estimated wires
    foreach {layer resistance capacitance} $route_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    repair_change {}
}

if {$step eq "repair"} {
    # Repair again on the extracted wires of the routed change
    # The router moves frozen nets beside the new cells, and some come back longer. Release 1.1
    # breaks no slew or load limit, so every frozen net that now does is released too.
    # Give the repair the wire values of the change step before reading the extraction. Without
    # them it sized the buffers that it added as if they had no wire (buf_1 on nets routed at 800 um).
    foreach {layer resistance capacitance} $route_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    read_spef $::env(ECO_SPEF)
    set new_cells {}
    set file [open $::env(FLOW_PREVIOUS).cells]
    foreach name [split [string trim [read $file]] "\n"] {
        lappend new_cells [find_inst $name]
    }
    close $file
    set new_logic [llength $new_cells]

    # Keep the change's cells where they are, so that only the nets whose pins the repair changes
    # are routed again. When they were free to move, the nets of the cells that legalization pushed
    # aside were routed again too, some of them twice as long and over a limit.
    set report $::env(FLOW_STAGE).limits.txt
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set released {}
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> name pin]} {
            continue
        }
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        lappend released [$net getName]
    }
    close $file
    set released [lsort -unique $released]
    puts "eco: [llength $released] nets over a slew or load limit"
    take_out_fill
    repair_change $released
}

if {$step eq "antenna"} {
    # Buffer each gate pin over an antenna limit from beside it, which leaves the long wire on the
    # buffer's larger gate. Every cell placed before, those of the change included, stays locked.
    set new_cells {}
    set file [open $::env(FLOW_PREVIOUS).cells]
    foreach name [split [string trim [read $file]] "\n"] {
        lappend new_cells [find_inst $name]
    }
    close $file
    set new_logic [llength $new_cells]
    set file [open $::env(ECO_ANTENNA_LIST)]
    set antenna_pins {}
    foreach line [split [read $file] "\n"] {
        if {[llength [split $line "\t"]] == 3} {
            lappend antenna_pins [lindex [split $line "\t"] 1]
        }
    }
    close $file
    puts "eco: [llength $antenna_pins] gate pins over an antenna limit"
    take_out_fill
    foreach inst [$block getInsts] {
        set existed($inst) 1
    }
    foreach name $antenna_pins {
        set box [[$block findITerm $name] getBBox]
        insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $name] \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name antenna_buffer -net_name antenna_net
    }
    foreach inst [$block getInsts] {
        if {![info exists existed($inst)]} {
            lappend new_cells $inst
        }
    }
    detailed_placement -max_displacement $eco_max_displacement
    check_placement
}

# Put back the fill that no new cell covers
set boxes {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set covered 0
foreach row $removed_fill {
    lassign $row name master_name x y orient
    set master [$db findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $boxes {
        lassign $box bx by bx_end by_end
        if {$x < $bx_end && $x_end > $bx && $y < $by_end && $y_end > $by} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        incr covered
    }
}
global_connect
puts "eco: $restored fill cells put back, $covered removed under the new cells"

# Free the frozen cells again
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# List the nets that the change alters: new nets, nets whose pins changed and nets of the cells
# that were added, resized or moved. Only these lose their wiring, and the routing stage routes
# them with every other net held as it was.
set after [layout_state]
set route {}
dict for {key value} $after {
    if {[dict exists $before $key] && [dict get $before $key] eq $value} {
        continue
    }
    lassign [split $key :] kind name
    if {$kind eq "net"} {
        lappend route $name
    } elseif {![string match $fill_pattern $name]} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend route [$net getName]
            }
        }
    }
}
set route [lsort -unique $route]
set unwired 0
foreach name $route {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco: [llength $route] nets to route, $unwired of them wired before; [llength [lsort -unique $touched]] noted by the steps"
set file [open $::env(FLOW_STAGE).route.txt w]
puts $file [join $route "\n"]
close $file

set summary [open $::env(FLOW_STAGE).summary.txt w]
puts $summary "cells $start_cells before, [llength [$block getInsts]] after"
if {$step eq "change"} {
    puts $summary "new cells $new_logic of the netlist, [llength $branches] clock branches, [llength $leaves] clock leaves, [llength $new_cells] in all"
} else {
    puts $summary "new cells $new_logic before the step, [llength $new_cells] after"
}
puts $summary "fill [llength $removed_fill] taken out, $restored put back, $covered removed"
puts $summary "nets [llength $route] to route, $unwired of them wired before"
close $summary
write_def $::env(FLOW_STAGE).patched.def

# List the cells of the change for the next step
set file [open $::env(FLOW_STAGE).cells w]
puts $file [join [lsort [lmap inst $new_cells {$inst getName}]] "\n"]
close $file
