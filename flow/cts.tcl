# Iasi-RIBS clock trees and timing repair

source flow/settings/place.tcl
source flow/settings/cts.tcl
source $::env(CTS_HOOKS)
source flow/clock_procs.tcl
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

# Estimate the clock nets on wires scaled to the routed extraction
# The estimate takes the clock values for the nets above the leaves and the signal values for
# the leaf nets, which drive register clock pins, so each kind gets its own calibrated values.
# Data nets are only ever estimated this way for a reading of the clocks.
proc estimate_routed_clocks {} {
    global clock_wire_rc leaf_wire_rc
    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
    set_wire_rc -signal -resistance [lindex $leaf_wire_rc 0] -capacitance [lindex $leaf_wire_rc 1]
    estimate_parasitics -placement
}

# Check that every divider gate is clocked from a trunk net that no register, tree buffer or
# other gate shares
proc check_divider_nets {} {
    global divider_gates trunk_prefix
    foreach fault [divider_net_faults $divider_gates $trunk_prefix] {
        error "cts: [lindex $fault 1]"
    }
    set block [ord::get_db_block]
    foreach name $divider_gates {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        puts "cts: $name clocked from trunk net [$net getName] with [expr {[llength [$net getITerms]] - 1}] other trunk pins"
    }
}

# Check that no net is named as an instance, since a parasitics reader takes such a net's nodes
# for the instance's pins
proc check_net_names {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes]} {
        error "cts: [llength $clashes] nets named as instances: [lrange $clashes 0 9]"
    }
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
    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set hand_placed {}
    set pin_nets {}

    # Pin places, centroids, new cells and new nets
    proc pin_point {iterm} {
        set box [$iterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    proc centroid {points {weights {}}} {
        if {![llength $weights]} {
            set weights [lrepeat [llength $points] 1]
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points weight $weights {
            set sum_x [expr {$sum_x + $weight * [lindex $point 0]}]
            set sum_y [expr {$sum_y + $weight * [lindex $point 1]}]
        }
        set total [tcl::mathop::+ {*}$weights]
        list [expr {int($sum_x / $total)}] [expr {int($sum_y / $total)}]
    }

    proc microns {point} {
        format "(%.1f, %.1f)" [expr {1.0 * [lindex $point 0] / $::dbu}] [expr {1.0 * [lindex $point 1] / $::dbu}]
    }

    proc new_clock_cell {master_name name point} {
        set block [ord::get_db_block]
        if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
            error "cts: the name $name is taken"
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "cts: no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        lappend ::hand_placed $inst
        return $inst
    }

    proc new_clock_net {name} {
        set block [ord::get_db_block]
        if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
            error "cts: the name $name is taken"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        return $net
    }

    proc load_pins {net} {
        lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
    }

    proc output_of {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    proc is_clock_gate {inst} {
        string match $::clock_gate_cells [[$inst getMaster] getName]
    }

    # Register and macro clock pins behind a net, through buffers and gates; a clock mux ends
    # the walk, since its output is another clock
    proc sinks_behind {net} {
        set sinks {}
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            set output [output_of $inst]
            if {[[$inst getMaster] isBlock] || $output eq "NULL" || [$inst findITerm SCD] ne "NULL"
                || [$inst findITerm GATE_N] ne "NULL" || [string match $::clock_mux_cells [[$inst getMaster] getName]]} {
                lappend sinks $iterm
            } elseif {[$output getNet] ne "NULL"} {
                lappend sinks {*}[sinks_behind [$output getNet]]
            }
        }
        return $sinks
    }

    # Place a gate at the centroid of the registers behind it
    proc place_gate {gate} {
        set sinks [sinks_behind [[output_of $gate] getNet]]
        set point [centroid [lmap sink $sinks {pin_point $sink}]]
        $gate setLocation {*}$point
        $gate setPlacementStatus PLACED
        lappend ::hand_placed $gate
        puts "cts: gate [$gate getName], [llength $sinks] sinks, placed at [microns $point]"
        return [list $point [llength $sinks]]
    }

    # Legalize the new cells, then hold every hand-placed cell where it stands
    proc legalize {} {
        detailed_placement
        foreach inst $::hand_placed {
            $inst setPlacementStatus FIRM
            set_dont_touch [$inst getName]
        }
    }

    # Index of the centre nearest a point
    proc nearest {point centres} {
        set best 0
        set best_distance inf
        for {set member 0} {$member < [llength $centres]} {incr member} {
            lassign [lindex $centres $member] x y
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $member
                set best_distance $distance
            }
        }
        return $best
    }

    # Split points into groups by place, weighted
    # The seeds are runs of the points in angle about their centroid, and each pass moves every
    # point to the group whose weighted centroid is nearest.
    proc split_by_place {points weights count} {
        lassign [centroid $points $weights] centre_x centre_y
        set order [lsort -real -indices [lmap point $points {
            expr {atan2([lindex $point 1] - $centre_y, [lindex $point 0] - $centre_x)}}]]
        set total [tcl::mathop::+ {*}$weights]
        set group [lrepeat [llength $points] 0]
        set running 0
        foreach index $order {
            lset group $index [expr {min($count - 1, $running * $count / $total)}]
            incr running [lindex $weights $index]
        }
        for {set pass 0} {$pass < 50} {incr pass} {
            set centres {}
            for {set member 0} {$member < $count} {incr member} {
                set indices [lsearch -all -exact $group $member]
                lappend centres [expr {[llength $indices] ? [centroid [lmap index $indices {lindex $points $index}] \
                    [lmap index $indices {lindex $weights $index}]] : {inf inf}}]
            }
            set moved 0
            for {set index 0} {$index < [llength $points]} {incr index} {
                set best [nearest [lindex $points $index] $centres]
                if {$best != [lindex $group $index]} {
                    lset group $index $best
                    incr moved
                }
            }
            if {!$moved} {
                break
            }
        }
        return [list $group $centres]
    }

    # Split pins into the fewest groups by place that keep within root_sinks pins and root_span
    # of half perimeter each
    proc split_pins {iterms {limit ""}} {
        if {$limit eq ""} {
            set limit $::root_sinks
        }
        set points [lmap iterm $iterms {pin_point $iterm}]
        set weights [lrepeat [llength $points] 1]
        if {[llength $points] == 1} {
            return [list $iterms]
        }
        for {set count [expr {int(ceil([llength $points] / double($limit)))}]} {$count < [llength $points]} {incr count} {
            lassign [split_by_place $points $weights $count] group
            set wide 0
            for {set member 0} {$member < $count} {incr member} {
                set xs [lmap index [lsearch -all -exact $group $member] {lindex $points $index 0}]
                set ys [lmap index [lsearch -all -exact $group $member] {lindex $points $index 1}]
                if {[llength $xs] && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $::root_span * $::dbu} {
                    incr wide
                }
            }
            if {!$wide} {
                break
            }
        }
        set groups {}
        for {set member 0} {$member < $count} {incr member} {
            set loads [lmap index [lsearch -all -exact $group $member] {lindex $iterms $index}]
            if {[llength $loads]} {
                lappend groups $loads
            }
        }
        return $groups
    }

    # Drive the given loads of a net from a new cell, by default at their centroid
    proc buffer_loads {net loads master name {point {}}} {
        if {![llength $point]} {
            set point [centroid [lmap iterm $loads {pin_point $iterm}]]
        }
        set cell [new_clock_cell $master $name $point]
        set out [new_clock_net ${name}_clock]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        return $cell
    }

    # Hang the clock gates of a net on branch buffers beside its source, one for each group of
    # nearby gates, so that the source drives short nets and each gate starts a root of its own
    proc branch_gates {source net gates prefix} {
        set branches {}
        if {[llength $gates] <= $::gates_unbranched} {
            return $branches
        }
        set member 0
        foreach loads [split_pins $gates $::branch_gates] {
            set branch [buffer_loads $net $loads $::branch_cell ${prefix}_branch_$member [$source getLocation]]
            lappend branches $branch
            puts "cts: branch [$branch getName], [llength $loads] gates, beside [$source getName]"
            incr member
        }
        return $branches
    }

    # Put a divided net's free loads behind root buffers by region, so that they start at the
    # depth of its gates, and its gates behind branch buffers
    proc split_divided_net {gate prefix {branch_prefix ""}} {
        set net [[output_of $gate] getNet]
        set gates {}
        set macros {}
        set others {}
        foreach iterm [load_pins $net] {
            if {[is_clock_gate [$iterm getInst]]} {
                lappend gates $iterm
                place_gate [$iterm getInst]
            } elseif {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macros $iterm
            } else {
                lappend others $iterm
            }
        }

        if {$branch_prefix eq ""} {
            set branch_prefix $::trunk_prefix$prefix
        }
        branch_gates $gate $net $gates $branch_prefix

        # Give each macro clock pin a buffer of its own beside it, fed from a root at the gate, since
        # the tree builder joins macros far apart on one leaf, whose long wire breaks the antenna
        # rule at the macro's small clock pin
        if {[llength $macros]} {
            set root [buffer_loads $net $macros $::root_cell ${prefix}_macro_root [$gate getLocation]]
            set member 0
            foreach iterm $macros {
                set buffer [buffer_loads [[output_of $root] getNet] [list $iterm] $::macro_cell ${prefix}_macro_$member \
                    [pin_point $iterm]]
                lappend ::pin_nets [[output_of $buffer] getNet]

                # Drive the buffer from a cell of its own beside it, since the root's long net gives
                # a slow edge that the buffer passes on to the pin
                buffer_loads [[output_of $root] getNet] [list [$buffer findITerm A]] $::macro_driver_cell \
                    ${prefix}_macro_${member}_driver [pin_point $iterm]
                incr member
            }
            puts "cts: root [$root getName], [llength $macros] macros, beside its gate"
        }
        if {![llength $others]} {
            return
        }
        set count [expr {int(ceil([llength $others] / double($::root_sinks)))}]
        if {![llength $gates] && $count == 1} {
            return
        }
        lassign [split_by_place [lmap iterm $others {pin_point $iterm}] [lrepeat [llength $others] 1] $count] group
        set groups {}
        for {set member 0} {$member < $count} {incr member} {
            lappend groups [lmap index [lsearch -all -exact $group $member] {lindex $others $index}]
        }
        for {set member 0} {$member < $count} {incr member} {
            set loads [lindex $groups $member]
            set root [buffer_loads $net $loads $::root_cell ${prefix}_root_$member [$gate getLocation]]
            puts "cts: root [$root getName], [llength $loads] sinks, beside its gate"
        }
    }

    # Find the gates and the other loads of clk_core
    set port_net [[$block findBTerm clk_core] getNet]
    set gates {}
    set others {}
    set dividers {}
    foreach iterm [load_pins $port_net] {
        set inst [$iterm getInst]
        if {[$inst getName] in $divider_gates} {
            lappend dividers $iterm
        } elseif {[is_clock_gate $inst]} {
            lappend gates $iterm
        } else {
            lappend others $iterm
        }
    }
    if {[llength $dividers] != [llength $divider_gates]} {
        error "cts: [llength $dividers] of the divider gates $divider_gates are clocked from the clk_core port"
    }
    if {![llength $gates]} {
        error "cts: no clock gate on the clk_core port"
    }

    # Place the gates of clk_core and group them into regions
    set gate_points {}
    set gate_weights {}
    foreach iterm $gates {
        lassign [place_gate [$iterm getInst]] point weight
        lappend gate_points $point
        lappend gate_weights $weight
    }
    lassign [split_by_place $gate_points $gate_weights $clock_regions] region_of centres
    set hub [centroid $gate_points $gate_weights]

    # Group the free loads of clk_core by place, and give each group to the region whose centre
    # is nearest
    # Spare flops take a root for each cluster, grouped apart from the other loads: clusters far
    # from every register made the place split cut the registers' own groups into 94 roots.
    set region_others [lrepeat $clock_regions {}]
    set muxes [lmap iterm $others {expr {[string match $clock_mux_cells [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
    set others [lmap iterm $others {expr {$iterm in $muxes ? [continue] : $iterm}}]
    set spare_groups [dict create]
    foreach iterm $others {
        if {[regexp $spare_cluster_pattern [[$iterm getInst] getName] -> cluster]} {
            dict lappend spare_groups $cluster $iterm
        }
    }
    set others [lmap iterm $others {expr {[regexp $spare_cluster_pattern [[$iterm getInst] getName]] ? [continue] : $iterm}}]
    foreach loads [concat [split_pins $others] [dict values $spare_groups]] {
        set best [nearest [centroid [lmap iterm $loads {pin_point $iterm}]] $centres]
        lset region_others $best [concat [lindex $region_others $best] [list $loads]]
    }

    # Build the trunk from a stage at the port to a branch stage for each region at the hub
    set port_box [[$block findBTerm clk_core] getBBox]
    set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [[$block getCoreArea] yMin]]
    foreach iterm [load_pins $port_net] {
        $iterm disconnect
    }
    set trunk_start [new_clock_cell $trunk_cell ${trunk_prefix}start $port_point]
    set trunk_net [new_clock_net ${trunk_prefix}clock]
    [$trunk_start findITerm A] connect $port_net
    [$trunk_start findITerm X] connect $trunk_net
    puts "cts: trunk from the port at [microns $port_point] to the hub at [microns $hub]"

    # Clock the muxes from the trunk's first stage
    # In shift each mux passes clk_core to a tree with clock gates behind it, about 2 ns deep, so
    # its clk_core input takes the earliest trunk point and the balance pads it to the rest.
    foreach iterm $muxes {
        $iterm connect $trunk_net
        puts "cts: clock mux [[$iterm getInst] getName] on the trunk's first stage"
    }

    # Split the trunk at the port into a run to the hub and a run to the divider gates
    # Each stage drives one long wire or a cluster of inputs, so every trunk pin sees an edge
    # near the branch stages' at ss, and the gates sit as deep below the port as the branches.
    proc trunk_stage {name point input} {
        set stage [new_clock_cell $::trunk_cell $::trunk_prefix$name $point]
        set net [new_clock_net $::trunk_prefix${name}_clock]
        [$stage findITerm A] connect $input
        [$stage findITerm X] connect $net
        return $net
    }
    set hub_run [trunk_stage hub_run $port_point $trunk_net]
    set hub_net [trunk_stage hub $hub $hub_run]
    set divider_run [trunk_stage divider_run $port_point $trunk_net]
    set roots 0
    for {set region 0} {$region < $clock_regions} {incr region} {
        set members [lmap index [lsearch -all -exact $region_of $region] {lindex $gates $index}]
        set free [lindex $region_others $region]
        if {![llength $members] && ![llength $free]} {
            continue
        }
        set branch [new_clock_cell $trunk_cell ${trunk_prefix}branch_$region $hub]
        set branch_net [new_clock_net ${trunk_prefix}branch_${region}_clock]
        [$branch findITerm A] connect $hub_net
        [$branch findITerm X] connect $branch_net
        foreach iterm $members {
            $iterm connect $branch_net
        }
        foreach loads $free {
            foreach iterm $loads {
                $iterm connect $branch_net
            }
            set root [buffer_loads $branch_net $loads $root_cell clk_core_root_$roots]
            puts "cts: root [$root getName], [llength $loads] sinks, at [microns [$root getLocation]]"
            incr roots
        }
        puts "cts: branch $region, [llength $members] gates and [llength $free] roots around [microns [lindex $centres $region]]"
    }

    # Place each divider gate at the centroid of its registers, and clock both from a trunk stage
    # at their own centroid
    set divider_points {}
    foreach iterm $dividers {
        set gate [$iterm getInst]
        lappend divider_points [lindex [place_gate $gate] 0]
    }
    set divider_net [trunk_stage divider [centroid $divider_points] $divider_run]
    foreach iterm $dividers {
        $iterm connect $divider_net
        set gate [$iterm getInst]
        split_divided_net $gate [lindex [split [$gate getName] .] 1]
    }

    # Split each clock mux's net as a divided net is split, with its branches outside the trunk,
    # since the clocks behind the muxes are balanced behind each mux alone
    foreach iterm $muxes {
        set mux [$iterm getInst]
        set prefix [lindex [split [$mux getName] .] 1]
        split_divided_net $mux $prefix clock_branch_$prefix
    }
    global_connect

    # Legalize the hand-placed cells and hold them and the trunk nets
    set_placement_padding -global -left $place_padding -right $place_padding
    legalize
    foreach net [list $trunk_net $hub_run $hub_net $divider_run $divider_net] {
        set_dont_touch [$net getName]
    }

    # Build the trees on every net that reaches a register
    set tree_nets {}
    foreach row [clock_nets {clk_core clk_rx hclk}] {
        set net [lindex $row 0]
        set direct 0
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            if {[is_clock_sink $inst] || [output_of $inst] eq "NULL"} {
                incr direct
            }
        }
        if {$direct && $net ni $pin_nets} {
            lappend tree_nets [$net getName]
        }
    }
    puts "cts: trees on [llength $tree_nets] nets"
    estimate_parasitics -placement
    build_clock_trees $tree_nets $cts_max_skew $cts_max_slew
    set_propagated_clock [all_clocks]

    # Judge the trees on the calibrated wires
    estimate_routed_clocks

    # Mean insertion behind each root of a tree: the first cell below the trunk, a branch or a
    # divider gate
    proc pin_arrival {iterm} {
        set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        expr {$early eq "" || $late eq "" ? "" : ($early + $late) / 2.0}
    }

    # Arrival at a register or macro pin; behind a clock mux, that at the registers of the mux's
    # tree as the mux input would give it in shift, where it selects clk_core
    proc sink_times {iterm} {
        set inst [$iterm getInst]
        if {![string match $::clock_mux_cells [[$inst getMaster] getName]]} {
            set time [pin_arrival $iterm]
            return [expr {$time eq "" ? {} : [list $time]}]
        }
        set own [pin_arrival $iterm]
        set other ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && $input ne $iterm && [$input getNet] ne "NULL"
                && [llength [get_property [get_pins [string map {\\ {}} "[$inst getName]/[[$input getMTerm] getName]"]] clocks]]} {
                set other [pin_arrival $input]
            }
        }
        if {$own eq "" || $other eq ""} {
            return {}
        }
        set times {}
        foreach sink [sinks_behind [[output_of $inst] getNet]] {
            set time [pin_arrival $sink]
            if {$time ne ""} {
                lappend times [expr {$own - $other + $time}]
            }
        }
        return $times
    }

    proc root_insertions {sources} {
        set result {}
        foreach source $sources {
            foreach iterm [load_pins [[output_of $source] getNet]] {
                set root [$iterm getInst]
                if {$root in $sources} {
                    continue
                }
                set times {}
                if {[string match $::clock_mux_cells [[$root getMaster] getName]]} {
                    set times [sink_times $iterm]
                } else {
                    foreach sink [sinks_behind [[output_of $root] getNet]] {
                        lappend times {*}[sink_times $sink]
                    }
                }
                if {[llength $times]} {
                    lappend result [list $root $iterm [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
                }
            }
        }
        return $result
    }

    # Roots of the trunk: the divider gates, and the trunk's stages and branches but its delay cells
    proc trunk_sources {} {
        set block [ord::get_db_block]
        set sources [lmap name $::divider_gates {$block findInst $name}]
        foreach inst [$block getInsts] {
            if {[string match $::trunk_prefix* [$inst getName]] && [$inst getName] ni $::delay_cells} {
                lappend sources $inst
            }
        }
        return $sources
    }

    # A clock mux and its branches
    proc mux_sources {mux} {
        set block [ord::get_db_block]
        set sources [list $mux]
        set prefix clock_branch_[lindex [split [$mux getName] .] 1]_branch_
        foreach inst [$block getInsts] {
            if {[string match $prefix* [$inst getName]]} {
                lappend sources $inst
            }
        }
        return $sources
    }

    # Delay the early roots of a set of sources to the latest, each by the pad cell whose delay
    # comes nearest
    proc balance_roots {label sources_command} {
        global pads
        set latest ""
        for {set pass 0} {$pass < $::pad_passes} {incr pass} {
            set roots [root_insertions [{*}$sources_command]]
            if {![llength $roots]} {
                return
            }
            if {$latest eq ""} {
                set latest [tcl::mathfunc::max {*}[lmap row $roots {lindex $row 2}]]
                set order [lsort -real -decreasing -index 2 $roots]
                puts "cts: $label latest roots: [join [lmap row [lrange $order 0 5] {format "%s %.3f" [[lindex $row 0] getName] [lindex $row 2]}] {, }]"
            }
            set means [lmap row $roots {lindex $row 2}]
            puts [format "cts: %s balance pass %d, %d roots from %.3f to %.3f ns, aim %.3f ns" $label $pass [llength $roots] \
                [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $latest]
            set added 0
            foreach row $roots {
                lassign $row root input mean
                set short [expr {$latest - $mean}]
                if {$short < $::pad_tolerance} {
                    continue
                }
                set best ""
                dict for {cell delay} $::pad_cells {
                    if {$delay < $short + $::pad_tolerance && ($best eq "" || abs($delay - $short) < abs([dict get $::pad_cells $best] - $short))} {
                        set best $cell
                    }
                }
                if {$best eq ""} {
                    continue
                }
                set pad [new_clock_cell $best clock_pad_$pads [$root getLocation]]
                set pad_net [new_clock_net clock_pad_${pads}_clock]
                set source_net [$input getNet]
                set held [$source_net isDoNotTouch]
                if {$held} {
                    unset_dont_touch [$source_net getName]
                }
                [$pad findITerm A] connect $source_net
                unset_dont_touch [$root getName]
                $input disconnect
                $input connect $pad_net
                set_dont_touch [$root getName]
                [$pad findITerm X] connect $pad_net
                if {$held} {
                    set_dont_touch [$source_net getName]
                }
                incr pads
                incr added
                puts [format "cts: %s %.3f ns early, %s ahead of it" [$root getName] $short $best]
            }
            if {!$added} {
                break
            }
            global_connect
            legalize
            estimate_routed_clocks
        }
        set roots [root_insertions [{*}$sources_command]]
        set means [lmap row $roots {lindex $row 2}]
        puts [format "cts: %s, %d roots between %.3f and %.3f ns after %d pad cells in all" $label [llength $roots] \
            [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $pads]
    }

    # Balance behind each clock mux first, then every root of the trunk, the muxes among them
    set delay_cells {}
    set pads 0
    foreach iterm $muxes {
        set mux [$iterm getInst]
        balance_roots [$mux getName] [list mux_sources $mux]
    }
    balance_roots trunk trunk_sources
    check_divider_nets

    # Delay cells at the port, each in front of the first cell that the port drives
    proc add_delay_cell {master} {
        global delay_cells trunk_prefix port_net port_point
        set block [ord::get_db_block]
        set first [lindex [load_pins $port_net] 0]
        set first_cell [[$first getInst] getName]
        set name ${trunk_prefix}delay_[llength $delay_cells]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set cell [new_clock_cell $master $name \
            [list [lindex $port_point 0] [expr {[lindex $port_point 1] + 2 * ([llength $delay_cells] + 1) * $row_height}]]]
        lappend delay_cells $name
        set net [new_clock_net ${name}_clock]
        unset_dont_touch $first_cell
        $first disconnect
        $first connect $net
        [$cell findITerm A] connect $port_net
        [$cell findITerm X] connect $net
        set_dont_touch $first_cell
        global_connect
        legalize
        set_dont_touch [$net getName]
        return $cell
    }

    proc remove_delay_cell {cell} {
        global delay_cells hand_placed
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm X] getNet]
        unset_dont_touch [$cell getName]
        unset_dont_touch [$output getName]
        foreach iterm [load_pins $output] {
            set inst [$iterm getInst]
            unset_dont_touch [$inst getName]
            $iterm disconnect
            $iterm connect $input
            set_dont_touch [$inst getName]
        }
        set delay_cells [lsearch -all -inline -not -exact $delay_cells [$cell getName]]
        set hand_placed [lsearch -all -inline -not -exact $hand_placed $cell]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }

    # Earliest and latest clk_core insertion on the calibrated wires
    proc core_range {} {
        estimate_routed_clocks
        lassign [dict get [clock_insertions] clk_core] low mean high
        list $low $high
    }

    # Add delay cells of the trunk's size while one more still leaves clk_core short of its aim by
    # the reach of the sizing below
    lassign $core_window floor ceiling
    set aim $insertion_aim
    lassign [core_range] low high
    puts [format "cts: clk_core from %.3f to %.3f ns before delay cells, aim %.3f ns" $low $high $aim]
    set step_delay $delay_step
    while {$aim - ($low + $high) / 2.0 > 1.5 * $step_delay} {
        if {[llength $delay_cells] == $delay_limit} {
            error "cts: [llength $delay_cells] delay cells leave clk_core from $low to $high ns"
        }
        set previous [expr {($low + $high) / 2.0}]
        add_delay_cell $delay_cell
        lassign [core_range] low high
        set step_delay [expr {($low + $high) / 2.0 - $previous}]
        puts [format "cts: delay cell %d adds %.3f ns, clk_core from %.3f to %.3f ns" [llength $delay_cells] $step_delay $low $high]
    }

    # Size the trunk's first stage, which every clock of the trunk shares, and one more delay cell,
    # to bring clk_core nearest its aim inside its window, since one delay cell is a coarse step
    lassign [list $low $high] base_low base_high
    unset_dont_touch [$trunk_start getName]
    set default_start [[$trunk_start getMaster] getName]
    set start_shifts [list $default_start 0.0]
    foreach master $trunk_start_cells {
        $trunk_start swapMaster [[ord::get_db] findMaster $master]
        lappend start_shifts $master [expr {[lindex [core_range] 0] - $base_low}]
    }
    $trunk_start swapMaster [[ord::get_db] findMaster $default_start]
    set extra [add_delay_cell $delay_cell]
    unset_dont_touch [$extra getName]
    set extra_shifts [list none 0.0]
    foreach master [concat $delay_cell $delay_trim_cells] {
        $extra swapMaster [[ord::get_db] findMaster $master]
        lappend extra_shifts $master [expr {[lindex [core_range] 0] - $base_low}]
    }
    set best {}
    foreach {start start_shift} $start_shifts {
        foreach {cell cell_shift} $extra_shifts {
            set shift [expr {$start_shift + $cell_shift}]
            set middle [expr {($base_low + $base_high) / 2.0 + $shift}]
            if {$base_low + $shift >= $floor && $base_high + $shift <= $ceiling
                && (![llength $best] || abs($aim - $middle) < abs($aim - [lindex $best 2]))} {
                set best [list $start $cell $middle]
            }
        }
    }
    if {![llength $best]} {
        error [format "cts: no delay and trunk sizing puts clk_core from %.3f to %.3f ns inside its window" $base_low $base_high]
    }
    lassign $best start cell middle
    unset_dont_touch [$trunk_start getName]
    $trunk_start swapMaster [[ord::get_db] findMaster $start]
    set_dont_touch [$trunk_start getName]
    if {$cell eq "none"} {
        remove_delay_cell $extra
    } else {
        $extra swapMaster [[ord::get_db] findMaster $cell]
        set_dont_touch [$extra getName]
    }
    lassign [core_range] low high
    puts [format "cts: trunk start %s, last delay cell %s, clk_core from %.3f to %.3f ns, middle %.3f ns against %.3f ns foreseen" \
        $start $cell $low $high [expr {($low + $high) / 2.0}] $middle]
    check_net_names

    # Report the depth of each clock's trees and the cells in them
    set depths {}
    set kinds {}
    set seen {}
    foreach row [clock_nets {clk_core clk_rx hclk}] {
        lassign $row net depth
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            set output [output_of $inst]
            if {[is_clock_sink $inst] || $output eq "NULL"} {
                set clocks [get_property [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]] clocks]
                if {[llength $clocks] == 1} {
                    dict lappend depths [get_name [lindex $clocks 0]] $depth
                }
            } elseif {![dict exists $seen [$inst getName]] && [$output getNet] ne "NULL"} {
                dict set seen [$inst getName] 1
                set name [$inst getName]
                set kind [expr {[string match ${trunk_prefix}delay* $name] ? "delay" :
                    [string match $trunk_prefix* $name] ? "trunk" : [is_clock_gate $inst] ? "gate" :
                    [string match $clock_mux_cells [[$inst getMaster] getName]] ? "mux" :
                    [string match clock_pad_* $name] ? "pad" : $inst ni $hand_placed ? "tree" :
                    [string match *_macro_\[0-9\]* $name] ? "macro" : "root"}]
                dict incr kinds $kind
            }
        }
    }
    dict for {clock levels} $depths {
        puts [format "cts: %-8s %5d sinks, %d to %d cells from its port" $clock [llength $levels] \
            [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    }
    puts "cts: clock cells by kind: [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"

    # Report the trees and hold them to the targets
    set failures {}
    set insertions [clock_insertions]
    dict for {clock row} $insertions {
        lassign $row low mean high slew
        puts [format "cts: %-8s insertion %6.3f to %6.3f ns, mean %6.3f ns, skew %5.3f ns, clock-pin slew %5.3f ns" \
            $clock $low $high $mean [expr {$high - $low}] $slew]
        if {$high - $low > $skew_max} {
            lappend failures "$clock skew"
        }
    }
    set macro_slews {}
    foreach net $pin_nets {
        foreach iterm [load_pins $net] {
            set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            lappend macro_slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    puts [format "cts: %d SRAM clock pins, slew %.3f to %.3f ns" [llength $macro_slews] \
        [tcl::mathfunc::min {*}$macro_slews] [tcl::mathfunc::max {*}$macro_slews]]
    lassign [dict get $insertions clk_core] low core_mean high
    if {$low < $floor || $high > $ceiling} {
        lappend failures "clk_core window"
    }
    foreach clock $divided_clocks {
        lassign [dict get $insertions $clock] low mean high
        if {$high > $divided_max || abs($mean - $core_mean) > $divided_mean_offset} {
            lappend failures "$clock insertion"
        }
    }
    if {[llength $failures]} {
        write_db $::env(FLOW_STAGE).failed.odb
        error "cts: the tree misses its targets on the calibrated wires: [join $failures {, }]"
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
    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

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
    check_divider_nets
    check_net_names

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
