# Clock insertion, skew and slew report

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set report_file $::env(CLOCK_REPORT)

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

# Read the layout at one corner in one mode
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/clock_procs.tcl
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
    # The estimate takes the clock values above the leaves and the signal values at the leaves.
    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
    set_wire_rc -signal -resistance [lindex $leaf_wire_rc 0] -capacitance [lindex $leaf_wire_rc 1]
    estimate_parasitics -placement
    set parasitics "estimated from the placement on wires scaled to the extraction"
}

set report [open $report_file w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}
say "clock report: $::env(CLOCK_DB) at $corner in $mode, parasitics $parasitics"

set failures 0
proc fail {text} {
    global failures
    say "FAIL $text"
    incr failures
}

# Check that each divider gate is clocked from a trunk net that no register, tree buffer or
# other gate shares
set block [ord::get_db_block]
set divider_faults [divider_net_faults $divider_gates $trunk_prefix]
foreach name $divider_gates {
    set fault [lsearch -inline -index 0 -exact $divider_faults $name]
    if {[llength $fault]} {
        fail [lindex $fault 1]
    } else {
        say "PASS $name clocked from trunk net [[[[$block findInst $name] findITerm CLK] getNet] getName]"
    }
}

# Insertion and skew of the functional clocks at ss and ff, midway between early and late
if {$mode eq "func" && $corner in {ss ff}} {
    say "clock report: arrivals are the rising edge at each register and macro clock pin, midway between early and late"

    # Collect each clock's sinks, leaving out clock gates, whose outputs are clocks themselves
    set clock_names [lmap clock [all_clocks] {get_name $clock}]
    foreach name $clock_names {
        set arrivals($name) {}
    }
    foreach reading [clock_sink_readings] {
        lassign $reading pin name early late
        lappend arrivals($name) [expr {($early + $late) / 2.0}]
    }

    # Insertion and skew of each clock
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
}

# Every pin on the nets of a clock network
proc clock_network_pins {port} {
    set pins {}
    foreach row [clock_nets [list $port]] {
        foreach iterm [[lindex $row 0] getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# Kind of a clock-network pin, for the slew table
proc pin_kind {pin_name} {
    set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
        return register
    }
    if {[string match $::clock_gate_cells [$master getName]]} {
        return gate
    }
    if {[string match $::clock_mux_cells [$master getName]]} {
        return mux
    }
    return buffer
}

# End of the group that opens at a brace
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set index $start} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" {incr depth}
            "\}" {
                incr depth -1
                if {!$depth} {
                    return $index
                }
            }
        }
    }
    error "unbalanced group from character $start"
}

# Text of a group's own attributes, its inner groups taken out
proc group_attributes {body} {
    set inner [string range $body 1 end-1]
    while {[regexp -indices {\{} $inner found]} {
        set open [lindex $found 0]
        set inner [string replace $inner $open [group_end $inner $open]]
    }
    return $inner
}

# A Liberty file's text without comments and line continuations, read once
proc liberty_text {file} {
    global liberty_texts
    if {![info exists liberty_texts($file)]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regsub -all {/\*.*?\*/} $text {} text
        regsub -all {\\\n} $text { } text
        set liberty_texts($file) $text
    }
    return $liberty_texts($file)
}

# Slew limit of a cell's pin in the first of the views that holds the cell: the pin's or its bus's
# own max_transition, else the library's default_max_transition, as {limit where}
proc liberty_pin_limit {files cell pin} {
    global pin_limits
    set bus [regsub {\[[0-9]+\]$} $pin {}]
    if {[info exists pin_limits($cell,$bus)]} {
        return $pin_limits($cell,$bus)
    }
    foreach file $files {
        set text [liberty_text $file]
        if {![regexp -indices [string map [list @ $cell] {cell\s*\(\s*"?@"?\s*\)\s*\{}] $text found]} {
            continue
        }
        set start [lindex $found 1]
        set body [string range $text $start [group_end $text $start]]
        if {![regexp -indices [string map [list @ $bus] {(?:pin|bus)\s*\(\s*"?@"?\s*\)\s*\{}] $body found]} {
            error "no pin $bus of $cell in [file tail $file]"
        }
        set open [lindex $found 1]
        set own [group_attributes [string range $body $open [group_end $body $open]]]
        if {[regexp {(?:^|[\s;])max_transition\s*:\s*([0-9.eE+-]+)\s*;} $own - limit]} {
            set pin_limits($cell,$bus) [list $limit "$bus of [file tail $file]"]
        } elseif {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)\s*;} $text - limit]} {
            set pin_limits($cell,$bus) [list $limit "default of [file tail $file]"]
        } else {
            error "neither $bus of $cell nor [file tail $file] gives a slew limit"
        }
        return $pin_limits($cell,$bus)
    }
    error "no view of $cell among the libraries read"
}

# Slew at every pin of the clock networks, buffers, gates, muxes and clock pins alike, held to
# the smaller of the constraints' clock-path limit of each clock that reaches the pin and the
# pin's own limit in its Liberty view
set macro_pins {}
say [format "%-9s %-9s %6s %9s %9s  %s" network kind pins limit largest pin]
foreach port {clk_core clk_rx hclk} {
    set pins [clock_network_pins $port]
    set timed 0
    set worst 0.0
    set worst_pin ""
    set over {}
    array unset kind_worst
    foreach pin_name $pins {
        set pin [get_pins [string map {\\ {}} $pin_name]]
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            continue
        }
        set limit ""
        foreach clock $clocks {
            set name [get_name $clock]
            if {[dict exists $clock_slew_limits $name] && ($limit eq "" || [dict get $clock_slew_limits $name] < $limit)} {
                set limit [dict get $clock_slew_limits $name]
            }
        }
        set inst [$block findInst [file dirname $pin_name]]
        if {[catch {liberty_pin_limit $::env(CLOCK_LIBS) [[$inst getMaster] getName] [file tail $pin_name]} own]} {
            fail "$pin_name: $own"
            continue
        }
        set own_limit [lindex $own 0]
        if {$limit eq "" || $own_limit < $limit} {
            set limit $own_limit
        }
        incr timed
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set kind [pin_kind $pin_name]
        if {![info exists kind_worst($kind)] || $slew > [lindex $kind_worst($kind) 1]} {
            set kind_worst($kind) [list [expr {[info exists kind_worst($kind)] ? [lindex $kind_worst($kind) 0] + 1 : 1}] \
                $slew $pin_name $limit]
        } else {
            lset kind_worst($kind) 0 [expr {[lindex $kind_worst($kind) 0] + 1}]
        }
        if {$kind eq "macro"} {
            lappend macro_pins [list $pin_name $slew $limit [lindex $own 1]]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
        if {$slew > $limit} {
            lappend over [list $pin_name $slew $limit]
        }
    }
    foreach kind {buffer gate mux register macro} {
        if {[info exists kind_worst($kind)]} {
            lassign $kind_worst($kind) count slew pin_name limit
            say [format "%-9s %-9s %6d %9.3f %9.3f  %s" $port $kind $count $limit $slew $pin_name]
        }
    }
    if {!$timed} {
        continue
    }
    if {![dict size $clock_slew_limits]} {
        fail "$port network: the constraints set no clock-path slew limit in $mode"
    } elseif {[llength $over]} {
        foreach row [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
            say [format "slew %-8s %7.3f over %.3f at %s" $port [lindex $row 1] [lindex $row 2] [lindex $row 0]]
        }
        fail [format "%s network at %s in %s, %d of %d pins over their slew limit, largest %.3f ns at %s" \
            $port $corner $mode [llength $over] $timed $worst $worst_pin]
    } else {
        say [format "PASS %s network at %s in %s, %d pins within their slew limits, largest %.3f ns" \
            $port $corner $mode $timed $worst]
    }
}

# Every SRAM clock pin, with the limit that it was held to above
foreach row $macro_pins {
    lassign $row pin_name slew limit where
    say [format "sram clock pin %s at %s in %s, slew %.3f ns, limit %.3f ns (%s)" $pin_name $corner $mode $slew $limit $where]
}
if {![llength $macro_pins]} {
    fail "no SRAM clock pin on the clock networks"
}

# Every other SRAM input pin, held to its own limit in the view, with the worst of each bus
say [format "%-28s %-8s %5s %9s %9s  %s" macro bus pins limit largest pin]
set sram_pins 0
set sram_over {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    array unset bus_worst
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins [string map {\\ {}} $pin_name]]
        if {[llength [get_property $pin clocks]]} {
            continue
        }
        if {[catch {liberty_pin_limit $::env(CLOCK_LIBS) [[$inst getMaster] getName] [[$iterm getMTerm] getName]} own]} {
            fail "$pin_name: $own"
            continue
        }
        set limit [lindex $own 0]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr sram_pins
        set bus [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]
        if {![info exists bus_worst($bus)]} {
            set bus_worst($bus) [list 0 -1.0 "" $limit]
        }
        lset bus_worst($bus) 0 [expr {[lindex $bus_worst($bus) 0] + 1}]
        if {$slew > [lindex $bus_worst($bus) 1]} {
            set bus_worst($bus) [list [lindex $bus_worst($bus) 0] $slew $pin_name $limit]
        }
        if {$slew > $limit} {
            lappend sram_over [list $pin_name $slew $limit]
        }
    }
    foreach bus [lsort [array names bus_worst]] {
        lassign $bus_worst($bus) count slew pin_name limit
        say [format "%-28s %-8s %5d %9.3f %9.3f  %s" [$inst getName] $bus $count $limit $slew $pin_name]
    }
}
if {!$sram_pins} {
    fail "no SRAM input pin read"
} elseif {[llength $sram_over]} {
    foreach row [lrange [lsort -real -decreasing -index 1 $sram_over] 0 19] {
        say [format "slew sram %7.3f over %.3f at %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
    }
    fail [format "SRAM input pins at %s in %s, %d of %d over their own limit" $corner $mode [llength $sram_over] $sram_pins]
} else {
    say [format "PASS SRAM input pins at %s in %s, %d pins within their own limits" $corner $mode $sram_pins]
}

say "clock report: $corner in $mode, $failures failed"
close $report
exit [expr {$failures ? 1 : 0}]
