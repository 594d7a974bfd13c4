# Iasi-RIBS spare cell check

source flow/settings/cts.tcl
source flow/settings/spares.tcl
source flow/scan_procs.tcl
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
puts "check spares: $::env(CHECK_DEF), clusters of $::env(CHECK_CLUSTERS), chains [expr {$chain_file eq "" ? "not stitched yet" : $chain_file}]"

# Spare cells that an ECO has wired, from the ECO's list, beside any that the settings name
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    set file [open $::env(CHECK_USED)]
    lappend spare_used {*}[lsearch -all -inline -not [split [read $file] "\n"] {}]
    close $file
}
puts "check spares: [llength $spare_used] cells in use[expr {[llength $spare_used] ? ": [join $spare_used { }]" : ""}]"

set passed 0
set failed 0
proc verdict {ok text} {
    global passed failed
    if {$ok} {
        incr passed
    } else {
        incr failed
        puts "FAIL $text"
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Walk up a net through buffers, inverters and delay cells to the net that a logic cell or a
# port drives, and say whether an odd number of inverters lies between
proc source_of {net} {
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list $net $inverted]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|dlybuf|inv|clkinv)} $master -> kind]} {
            return [list $net $inverted]
        }
        if {$kind in {inv clkinv}} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Name the source of a net, marked when it is inverted
proc source_net {net} {
    lassign [source_of $net] source inverted
    return "[$source getName][expr {$inverted ? " inverted" : ""}]"
}

# Read the clusters that the spare stage built
set clusters {}
set table [open $::env(CHECK_CLUSTERS)]
while {[gets $table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] name x y tree
    lappend clusters $name
    set cluster_tree($name) $tree
}
close $table
verdict [expr {[llength $clusters] > 0}] "[llength $clusters] clusters listed"

# Find each tree's synchronized reset, the source that most of its other flops take
array set reset_votes {}
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        continue
    }
    set tree [tree_of_net $clock]
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $tree]
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
        incr reset_votes($tree,[source_net [$reset getNet]])
    }
}
foreach {tree root} $scan_trees {
    set best ""
    foreach key [array names reset_votes $tree,*] {
        if {$best eq "" || $reset_votes($key) > $reset_votes($best)} {
            set best $key
        }
    }
    set tree_reset($tree) [lindex [split $best ,] 1]
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Read the chains: the entry before and after each flop
if {$chain_file ne ""} {
    set input [open $chain_file]
    set last_chain -1
    set last_name ""
    while {[gets $input line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line "\t"] chain position kind tree name
        if {$chain != $last_chain} {
            set last_name ""
        }
        set chain_of($name) [list $chain $position $tree]
        set before($name) $last_name
        if {$last_name ne ""} {
            set after($last_name) $name
        }
        set last_chain $chain
        set last_name $name
    }
    close $input
}

# Check each cluster's cells, ties, outputs, clocks, resets and chains
set centres {}
set rows_text {}
foreach name $clusters {
    set tree $cluster_tree($name)
    set xs {}
    set ys {}
    set tie [$block findInst ${name}_tie]
    set tie_nets {}
    if {$tie ne "NULL"} {
        foreach pin {LO HI} {
            if {[[$tie findITerm $pin] getNet] ne "NULL"} {
                lappend tie_nets [[$tie findITerm $pin] getNet]
            }
        }
    }
    verdict [expr {[llength $tie_nets] == 2}] "$name tie cell drives its LO and HI nets"
    set flop_rows {}
    foreach line $spare_rows {
        foreach {role master_name} $line {
            set inst [$block findInst ${name}_$role]
            if {$inst eq "NULL"} {
                verdict 0 "$name $role is missing"
                continue
            }
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            verdict [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__$master_name"}] \
                "$name $role is [[$inst getMaster] getName], wanted $master_name"
            verdict [expr {[$inst getPlacementStatus] eq "FIRM"}] "$name $role placement [$inst getPlacementStatus], wanted FIXED"
            if {$role eq "tie"} {
                continue
            }
            set in_use [expr {"${name}_$role" in $spare_used}]
            if {$in_use} {
                puts "check spares: ${name}_$role is in use, so it is held to be wired instead of tied"
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    if {[$iterm isInputSignal] && ![string match flop* $role]} {
                        verdict [expr {$net ne "NULL" && $net ni $tie_nets}] "$name $role $pin wired off its tie"
                    } elseif {[$iterm isOutputSignal] && ![string match flop* $role]} {
                        verdict [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}] \
                            "$name $role output $pin drives a load"
                    }
                }
            }

            # Every gate input and flop data input on the cluster's tie
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$in_use || ![$iterm isInputSignal] || ([string match flop* $role] && $pin ne "D")} {
                    continue
                }
                verdict [expr {[$iterm getNet] ne "NULL" && [$iterm getNet] in $tie_nets}] "$name $role $pin on ${name}_tie"
            }
            if {![string match flop* $role]} {
                foreach iterm [$inst getITerms] {
                    if {!$in_use && [$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                        verdict [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}] \
                            "$name $role output [[$iterm getMTerm] getName] left open"
                    }
                }
                continue
            }

            # A flop: a leaf of its place's tree, that tree's reset, the scan enable and a chain of that tree
            set clock [[$inst findITerm CLK] getNet]
            set clock_tree [expr {$clock eq "NULL" ? "none" : [tree_of_net $clock]}]
            verdict [expr {$clock_tree eq $tree}] "$name $role clock tree $clock_tree, wanted $tree"
            if {$chain_file ne "" && $clock ne "NULL"} {
                set driver [driver_of $clock]
                set leaf [expr {$driver ne "NULL" && [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)} [[[$driver getInst] getMaster] getName]]}]
                verdict $leaf "$name $role clock net [$clock getName] is a leaf of the built tree"
            }
            set reset [[$inst findITerm RESET_B] getNet]
            set reset_source [expr {$reset eq "NULL" ? "none" : [source_net $reset]}]
            verdict [expr {$reset_source eq $tree_reset($tree)}] "$name $role reset from $reset_source, wanted $tree's $tree_reset($tree)"
            set enable [[$inst findITerm SCE] getNet]
            verdict [expr {$enable ne "NULL" && [source_net $enable] eq [$scan_enable getName]}] "$name $role scan enable from scan_en"
            set place "-"
            if {$chain_file eq ""} {
                set scan [[$inst findITerm SCD] getNet]
                verdict [expr {$scan ne "NULL" && $scan eq [[$inst findITerm Q] getNet]}] "$name $role scan input on its own output until stitched"
            } elseif {![info exists chain_of(${name}_$role)]} {
                verdict 0 "$name $role is in no chain"
            } else {
                lassign $chain_of(${name}_$role) chain position chain_tree
                verdict [expr {$chain_tree eq $tree}] "$name $role in chain $chain of tree $chain_tree, wanted $tree"
                set scan_source [source_net [[$inst findITerm SCD] getNet]]
                set previous $before(${name}_$role)
                if {$previous ne ""} {
                    set previous_net [[[$block findInst $previous] findITerm Q] getNet]
                    verdict [expr {$scan_source eq [source_net $previous_net]}] "$name $role scan input from $previous"
                }
                if {[info exists after(${name}_$role)]} {
                    set next [$block findInst $after(${name}_$role)]
                    set next_input [expr {[$next findITerm SCD] ne "NULL" ? [$next findITerm SCD] : [$next findITerm D]}]
                    verdict [expr {[source_net [$next_input getNet]] eq [source_net [[$inst findITerm Q] getNet]]}] \
                        "$name $role output feeds $after(${name}_$role)"
                }
                set place "chain $chain, position $position"
            }
            lappend flop_rows "$tree, $place"
        }
    }
    if {[llength $xs]} {
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        lappend centres [list $cx $cy]
        lappend rows_text [list $name [format "%.1f" [um $cx]] [format "%.1f" [um $cy]] [expr {[llength $xs]}] {*}$flop_rows]
    }
}

# Check that every logic cell has a cluster within the reach
set reach [expr {$spare_reach * $dbu}]
set worst 0
set worst_cell ""
set far 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    incr cells
    if {$nearest > $reach} {
        incr far
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
verdict [expr {$cells > 0 && $far == 0}] [format "%d of %d logic cells over %.0f um from a cluster, farthest %.1f um (%s)" \
    $far $cells $spare_reach [um $worst] $worst_cell]
puts [format "check spares: %d logic cells, farthest %.1f um from a cluster (%s)" $cells [um $worst] $worst_cell]

# Every cell in use must be a cell of a cluster
foreach name $spare_used {
    verdict [expr {[regexp {^(spare_[0-9]+)_(\w+)$} $name -> cluster role] && [$block findInst $name] ne "NULL"}] \
        "$name in use is a spare cell"
}

# Write the cluster table
if {[info exists ::env(CHECK_TABLE)] && $::env(CHECK_TABLE) ne ""} {
    set out [open $::env(CHECK_TABLE) w]
    puts $out ".. Generated by scripts/check_spares.tcl (make eco-spare-table, or make spare_table for release 2.0) from the routed layout; edit that script, not this file."
    puts $out ""
    puts $out ".. list-table:: Spare clusters"
    puts $out "   :header-rows: 1"
    puts $out ""
    puts $out "   * - Cluster"
    puts $out "     - Centre (um)"
    puts $out "     - Cells"
    puts $out "     - flop0 tree and chain"
    puts $out "     - flop1 tree and chain"
    puts $out "     - In use"
    foreach row $rows_text {
        lassign $row name x y count flop0 flop1
        set in_use [lmap cell $spare_used {expr {[string match ${name}_* $cell] ? [string range $cell [string length ${name}_] end] : [continue]}}]
        puts $out "   * - ``$name``"
        puts $out "     - $x, $y"
        puts $out "     - $count"
        puts $out "     - $flop0"
        puts $out "     - $flop1"
        puts $out "     - [expr {[llength $in_use] ? [join $in_use {, }] : "none"}]"
    }
    close $out
    puts "check spares: table in $::env(CHECK_TABLE)"
}

puts "check spares: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
