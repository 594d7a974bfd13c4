# Clock insertion and skew report

set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)

# Clock targets, in ns
set core_window {3.0 3.5}
set divided_max 4.0
set divided_mean_offset 0.6
set skew_max 0.6
set divided_clocks {clk_div2 clk_div4}

# Note every slew limit that the constraints put on a clock network
rename set_max_transition clock_report_set_max_transition
set clock_slew_limits {}
proc set_max_transition {args} {
    global clock_slew_limits
    set clock_path [expr {"-clock_path" in $args}]
    set data_path [expr {"-data_path" in $args}]
    set words [lsearch -all -inline -not -glob $args -*]
    lassign $words limit objects
    if {$clock_path || !$data_path} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            if {$clock in $objects || $name in $objects} {
                dict set clock_slew_limits $name $limit
            }
        }
    }
    uplevel 1 [list clock_report_set_max_transition {*}$args]
}

# Read the layout at one corner
source flow/settings/place.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

set report [open $report_file w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}
say "clock report: $::env(CLOCK_DB) at $corner, parasitics $parasitics"
say "clock report: arrivals are the rising edge at each register and macro clock pin, midway between early and late"

# Collect each clock's sinks, leaving out clock gates, whose outputs are clocks themselves
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach name $clock_names {
    set arrivals($name) {}
}
foreach pin [all_registers -clock_pins] {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {1 in [lmap output $outputs {get_property $output is_clock}]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        continue
    }
    lappend arrivals([get_name [lindex $clocks 0]]) [expr {($early + $late) / 2.0}]
}

# Insertion and skew of each clock
set failures 0
proc fail {text} {
    global failures
    say "FAIL $text"
    incr failures
}
say [format "%-9s %6s %7s %7s %7s %7s" clock sinks min mean max skew]
foreach name $clock_names {
    set times $arrivals($name)
    if {![llength $times]} {
        fail "$name reaches no register"
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean($name) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew($name) [expr {$high - $low}]
    set lowest($name) $low
    set highest($name) $high
    say [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f" $name [llength $times] $low $mean($name) $high $skew($name)]
}

# Hold the clocks to the specification's targets
if {[info exists mean(clk_core)]} {
    lassign $core_window floor ceiling
    if {$lowest(clk_core) < $floor || $highest(clk_core) > $ceiling} {
        fail [format "clk_core insertion %.3f to %.3f ns, outside %.1f to %.1f ns" $lowest(clk_core) $highest(clk_core) $floor $ceiling]
    } else {
        say [format "PASS clk_core insertion %.3f to %.3f ns, within %.1f to %.1f ns" $lowest(clk_core) $highest(clk_core) $floor $ceiling]
    }
    foreach name $divided_clocks {
        if {![info exists mean($name)]} {
            continue
        }
        if {$highest($name) > $divided_max} {
            fail [format "%s insertion up to %.3f ns, over %.1f ns" $name $highest($name) $divided_max]
        } else {
            say [format "PASS %s insertion up to %.3f ns, at most %.1f ns" $name $highest($name) $divided_max]
        }
        set offset [expr {$mean($name) - $mean(clk_core)}]
        if {abs($offset) > $divided_mean_offset} {
            fail [format "%s mean %.3f ns lies %+.3f ns from clk_core's, over %.1f ns" $name $mean($name) $offset $divided_mean_offset]
        } else {
            say [format "PASS %s mean %.3f ns lies %+.3f ns from clk_core's, within %.1f ns" $name $mean($name) $offset $divided_mean_offset]
        }
    }
}
foreach name $clock_names {
    if {![info exists skew($name)]} {
        continue
    }
    if {$skew($name) > $skew_max} {
        fail [format "%s skew %.3f ns, over %.1f ns" $name $skew($name) $skew_max]
    } else {
        say [format "PASS %s skew %.3f ns, at most %.1f ns" $name $skew($name) $skew_max]
    }
}

# Walk a clock network from its source, listing every pin on its nets
proc clock_network_pins {source_net} {
    set block [ord::get_db_block]
    set pending [list $source_net]
    set seen {}
    set pins {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst findITerm SCD] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $pins
}

# Clock-pin slew, held to the constraints' limit on clock networks where they set one
set block [ord::get_db_block]
foreach name {clk_core clk_rx hclk} {
    set pins [clock_network_pins [[$block findBTerm $name] getNet]]
    set worst 0.0
    set worst_pin ""
    set over 0
    set limit ""
    foreach clock [dict keys $clock_slew_limits] {
        if {$clock eq $name || ($name eq "clk_core" && $clock in $divided_clocks)} {
            set value [dict get $clock_slew_limits $clock]
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    foreach pin_name $pins {
        set pin [get_pins [string map {\\ {}} $pin_name]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
        if {$limit ne ""} {
            say [format "slew %-8s %7.3f %s" $name $slew $pin_name]
            if {$slew > $limit} {
                incr over
            }
        }
    }
    if {$limit eq ""} {
        say [format "clock report: %s network, %d pins, largest slew %.3f ns at %s; the constraints set no clock-path slew limit" \
            $name [llength $pins] $worst $worst_pin]
    } elseif {$over} {
        fail [format "%s network, %d of %d pins over the clock-path slew limit of %.3f ns, largest %.3f ns at %s" \
            $name $over [llength $pins] $limit $worst $worst_pin]
    } else {
        say [format "PASS %s network, %d pins within the clock-path slew limit of %.3f ns, largest %.3f ns" \
            $name [llength $pins] $limit $worst]
    }
}

say "clock report: $corner, $failures failed"
close $report
exit [expr {$failures ? 1 : 0}]
