# Clock network readings

# Rising-edge arrival and slew at every register and macro clock pin, clock gates left out,
# as a list of {pin clock early late slew}
proc clock_sink_readings {} {
    set readings {}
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
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        lappend readings [list $pin [get_name [lindex $clocks 0]] $early $late $slew]
    }
    return $readings
}

# Insertion of each clock at its sinks, midway between early and late, as {min mean max slew}
proc clock_insertions {} {
    set found {}
    foreach reading [clock_sink_readings] {
        lassign $reading pin name early late slew
        dict lappend found $name [expr {($early + $late) / 2.0}]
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

# Registers, latches and macros end a clock network
proc is_clock_sink {inst} {
    expr {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"}
}

# Nets of the clock networks below the given ports, breadth first, each as {net depth} with its
# depth in cells below the port
proc clock_nets {ports} {
    set block [ord::get_db_block]
    set pending [lmap port $ports {list [[$block findBTerm $port] getNet] 0}]
    set seen {}
    set nets {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets [list $net $depth]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_sink $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $nets
}

# Divider gates whose clock net carries anything but trunk cells and the gates, as {gate problem}
proc divider_net_faults {divider_gates trunk_prefix} {
    set block [ord::get_db_block]
    set faults {}
    foreach name $divider_gates {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            lappend faults [list $name "no divider gate $name"]
            continue
        }
        set net [[$gate findITerm CLK] getNet]
        set strangers {}
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver [$inst getName]
            } elseif {[$inst getName] ni $divider_gates && ![string match $trunk_prefix* [$inst getName]]} {
                lappend strangers [$inst getName]
            }
        }
        if {![string match $trunk_prefix* $driver] || [llength $strangers]} {
            lappend faults [list $name "$name clocked from [$net getName], driven by $driver and shared with\
                [llength $strangers] other cells: [join [lrange $strangers 0 4] {, }]"]
        }
    }
    return $faults
}
