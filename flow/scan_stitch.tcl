# Iasi-RIBS scan chain stitching

source flow/settings/place.tcl
source flow/settings/cts.tcl
source $::env(CTS_HOOKS)
source flow/scan_procs.tcl
set_thread_count $::env(FLOW_THREADS)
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

# Cell centres, port nets, net drivers and new cells
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return [$bterm getNet]
}

proc new_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan stitch: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Sort the scan flops into their trees
foreach {tree root} $scan_trees {
    set flops($tree) {}
}
set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set tree [tree_of_net [[$inst findITerm CLK] getNet]]
    lappend flops($tree) $inst
    set flop_tree($inst) $tree
    incr flop_count
}
foreach {tree root} $scan_trees {
    puts [format "scan stitch: %-8s %5d flops" $tree [llength $flops($tree)]]
}

# Order a tree's flops by nearest neighbour, searching a grid of bins ring by ring
proc nearest_order {insts x y} {
    global scan_grid dbu
    set step [expr {int($scan_grid * $dbu)}]
    array set bins {}
    set top 0
    foreach inst $insts {
        lassign [center $inst] px py
        set key "[expr {$px / $step}],[expr {$py / $step}]"
        lappend bins($key) $inst
        set place($inst) [list $px $py]
        set top [expr {max($top, $px / $step, $py / $step)}]
    }
    set order {}
    set left [llength $insts]
    while {$left > 0} {
        set bx [expr {$x / $step}]
        set by [expr {$y / $step}]
        set best ""
        set best_distance 0
        for {set ring 0} {$ring <= $top + 1 + max($bx, $by)} {incr ring} {
            if {$best ne "" && $best_distance <= ($ring - 1) * $step} {
                break
            }
            for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
                for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                    if {abs($i - $bx) != $ring && abs($j - $by) != $ring} {
                        continue
                    }
                    if {![info exists bins($i,$j)]} {
                        continue
                    }
                    foreach inst $bins($i,$j) {
                        lassign $place($inst) px py
                        set distance [expr {abs($px - $x) + abs($py - $y)}]
                        if {$best eq "" || $distance < $best_distance} {
                            set best $inst
                            set best_distance $distance
                            set best_key "$i,$j"
                        }
                    }
                }
            }
        }
        set index [lsearch -exact $bins($best_key) $best]
        set bins($best_key) [lreplace $bins($best_key) $index $index]
        if {![llength $bins($best_key)]} {
            unset bins($best_key)
        }
        lappend order $best
        lassign $place($best) x y
        incr left -1
    }
    return $order
}

# Walk the trees in turn, each from the flop nearest the end of the one before
set x [[[$block findBTerm "scan_in\[0\]"] getBBox] xMin]
set y 0
set sequence {}
foreach {tree root} $scan_trees {
    set order [nearest_order $flops($tree) $x $y]

    # Keep a synchronizer's first stage off the tree's end, where a lockup latch or the chain's
    # end may follow it, by swapping it with the nearest flop before it in the walk
    set last [expr {[llength $order] - 1}]
    if {[string match $sync_first_stage [[lindex $order $last] getName]]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            if {![string match $sync_first_stage [[lindex $order $other] getName]]} {
                break
            }
        }
        if {$other < 0} {
            error "scan stitch: tree $tree has no flop to end on"
        }
        set end [lindex $order $last]
        lset order $last [lindex $order $other]
        lset order $other $end
        puts "scan stitch: tree $tree ends on [[lindex $order $last] getName] in place of [$end getName]"
    }
    lappend sequence {*}$order
    lassign [center [lindex $order end]] x y
}

# Cut the walk into chains of equal length
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {($flop_count - $first) / ($scan_chain_count - $chain)}]
    set members [lrange $sequence $first [expr {$first + $length - 1}]]
    incr first $length

    # Move a synchronizer's first stage off the chain end, swapping it with a flop of its own tree
    set last [expr {$length - 1}]
    if {[string match $sync_first_stage [[lindex $members $last] getName]]} {
        set tree $flop_tree([lindex $members $last])
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            set inst [lindex $members $other]
            if {$flop_tree($inst) eq $tree && ![string match $sync_first_stage [$inst getName]]} {
                break
            }
        }
        if {$other < 0} {
            error "scan stitch: chain $chain has no flop to end on"
        }
        set end [lindex $members $last]
        lset members $last [lindex $members $other]
        lset members $other $end
        puts "scan stitch: chain $chain ends on [[lindex $members $last] getName] in place of [$end getName]"
    }
    lappend chains $members

    # Refuse a chain that starts or crosses where the functional constraints leave a path unbounded
    set tree $flop_tree([lindex $members 0])
    if {$tree ni $scan_start_trees} {
        error "scan stitch: chain $chain would start in $tree; reorder scan_trees"
    }
    foreach inst $members {
        set next $flop_tree($inst)
        if {$next ne $tree && [list $tree $next] ni $scan_crossings && [list $next $tree] ni $scan_crossings} {
            error "scan stitch: chain $chain would cross from $tree to $next; reorder scan_trees"
        }
        set tree $next
    }
}

# Buffer a scan port, moving its loads behind the buffer
proc buffer_port {port} {
    global scan_port_buffer dbu
    set net [port_net $port]
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set loads [$net getITerms]
    set buffer [new_cell $scan_port_buffer "${port}_buffer" [$box xMin] [expr {[$box yMax] + 5 * $dbu}]]
    set output [odb::dbNet_create [ord::get_db_block] "${port}_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $output
}

set scan_mode_net [buffer_port scan_mode]
buffer_port scan_en

# Stitch each chain, with a lockup latch wherever it passes into another tree
set lockups 0
set report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous [buffer_port "scan_in\[$chain\]"]
    set previous_inst ""
    set position 0
    set trees [list $flop_tree([lindex $members 0])]
    set wire 0
    set longest 0
    foreach inst $members {
        set tree $flop_tree($inst)
        if {$previous_inst ne ""} {
            lassign [center $previous_inst] px py
            lassign [center $inst] x y
            set hop [expr {abs($x - $px) + abs($y - $py)}]
            incr wire $hop
            set longest [expr {max($longest, $hop)}]
        }
        if {$previous_inst ne "" && $tree ne $flop_tree($previous_inst)} {
            lassign [$previous_inst getLocation] lx ly
            set latch [new_cell $lockup_cell "scan_lockup_$lockups" $lx $ly]
            set held [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $held
            puts "scan stitch: chain $chain crosses from $flop_tree($previous_inst) to $tree behind [$latch getName]"
            lappend report [list $chain $position lockup $flop_tree($previous_inst) [$latch getName]]
            set previous $held
            lappend trees $tree
            incr lockups
        }
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
        set previous_inst $inst
        lappend report [list $chain $position flop $tree [$inst getName]]
        incr position
    }

    # Gate the chain end with scan_mode into the output port's buffer
    set out_net [port_net "scan_out\[$chain\]"]
    set out_driver [driver_of $out_net]
    if {$out_driver eq "NULL"} {
        error "scan stitch: scan_out\[$chain\] has no driver"
    }
    set out_inst [$out_driver getInst]
    lassign [$out_inst getLocation] gx gy
    set gate [new_cell $scan_out_gate "scan_out_gate_$chain" $gx $gy]
    set gate_input [$out_inst findITerm A]
    if {$gate_input ne "NULL"} {
        set tie_net [$gate_input getNet]
        $gate_input disconnect
        set gated [odb::dbNet_create $block "scan_out_${chain}_gated"]
        $gate_input connect $gated
    } else {
        set tie_net $out_net
        $out_driver disconnect
        set gated $out_net
    }

    # Remove the tie that held the output low
    set tie_driver [driver_of $tie_net]
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 && $tie_driver ne "NULL"} {
        set tie [$tie_driver getInst]
        $tie_driver disconnect
        odb::dbNet_destroy $tie_net
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $gated

    puts [format "scan stitch: chain %d %5d flops, %.1f mm between flops, longest hop %.1f um, trees %s" $chain \
        [llength $members] [expr {1e-3 * $wire / $dbu}] [expr {1.0 * $longest / $dbu}] [join $trees " "]]
}
puts "scan stitch: $flop_count flops in $scan_chain_count chains, $lockups lockup latches"

# Join the new cells to the supplies
global_connect

# Repair slew and load on the scan nets, those of the case-analysed scan ports included
estimate_parasitics -placement
repair_scan_nets $slew_margin $cap_margin

# Legalize
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose

# Write the chain order for the scan shift simulation
set order [open $::env(SCAN_CHAINS) w]
puts $order "# chain\tposition\tkind\ttree\tinstance"
foreach row $report {
    puts $order [join $row "\t"]
}
close $order
puts "scan stitch: chain order in $::env(SCAN_CHAINS)"

# Save the stage
write_db $::env(FLOW_STAGE).odb
write_def $::env(FLOW_STAGE).def
write_verilog $::env(FLOW_STAGE).v
