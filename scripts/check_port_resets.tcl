# Iasi-RIBS memory port reset check

# Read the netlist, or the placed or routed DEF
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(SRAM_LEFS)] {
    read_lef $lef
}
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} else {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(DESIGN_TOP)
    set source $::env(CHECK_NETLIST)
}
set block [ord::get_db_block]
puts "check port resets: $source"

# Macros that keep their words through rst_core_n, and the registers that make the ports' reset
set kept_macros {u_srctab.u_srctab.u_macro u_replica.u_replica.u_macro}
set port_reset_sources {u_clkgen.core_ports_n* u_clkgen.u_rst_div2_port_sync.stage2* u_clkgen.u_rst_div4_port_sync.stage2*}
set port_reset_ports {scan_mode}
set divided_gates {u_clkgen.u_div2_gate.* u_clkgen.u_div4_gate.*}

# Registers allowed another reset, each with its reason
# The address registers of a lookup and a chip read only ever address reads, and a clear near an
# edge gives at worst a read of another word.
set read_addresses {u_timing.result_source* u_corr.rep_rd_addr*}
# The target's acknowledge falls with the reset at once, which can only raise start after a
# finished access, while the bridge's held registers equal its target registers, so the gate
# reloads the same bits and a repeated request repeats that access.
set start_terms {u_ahb.u_div2_bridge.acknowledge* u_ahb.u_div4_bridge.acknowledge*}
# A chip read request taken in the window selects a read and holds a host request back, which
# then waits for the ports' reset, so it never writes.
set read_requests {u_corr.rep_rd_en*}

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

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Sort a cell by its master
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        return macro
    }
    if {[regexp {__(s?dlclkp)} $master]} {
        return gate
    }
    if {[regexp {__(s?e?df|dl[xr])} $master]} {
        return register
    }
    return logic
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Registers, gates and ports that start the paths into a pin, through logic alone
proc start_points {iterm} {
    set found {}
    set pending [list $iterm]
    array set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[info exists seen($name)]} {
            continue
        }
        set seen($name) 1
        if {[cell_kind $inst] ne "logic"} {
            lappend found [list cell $name]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pending $input
            }
        }
    }
    return [lsort -unique $found]
}

# Class of a register's reset: none, port (the ports' reset alone) or domain (anything else)
proc reset_class {inst} {
    global port_reset_sources port_reset_ports
    set class none
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set starts [start_points $iterm]
        if {![llength $starts]} {
            continue
        }
        set class port
        foreach start $starts {
            lassign $start kind name
            if {$kind eq "port" && [matches $name $port_reset_ports]} {
                continue
            }
            if {$kind eq "cell" && [matches $name $port_reset_sources]} {
                continue
            }
            return domain
        }
    }
    return $class
}

# The clock gate that clocks a register, through clock buffers, or NULL
proc clock_gate_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm clk0]
    }
    if {$iterm eq "NULL"} {
        return NULL
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set source [$driver getInst]
        set kind [cell_kind $source]
        if {$kind eq "gate"} {
            return $source
        }
        if {$kind ne "logic" || ![regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal|clkdlybuf)} [[$source getMaster] getName]]} {
            return NULL
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

# Clock root of a register: the divider gate or port that its clock comes from
proc clock_root {inst} {
    global divided_gates
    set depth 0
    set current $inst
    while {$depth < 8} {
        set gate [clock_gate_of $current]
        if {$gate eq "NULL"} {
            return clk_core_or_port
        }
        if {[matches [$gate getName] $divided_gates]} {
            return [$gate getName]
        }
        set current $gate
        incr depth
    }
    return unknown
}

# Check one group of start points against the allowed classes
proc check_starts {what starts allowed_patterns} {
    foreach start $starts {
        lassign $start kind name
        if {$kind eq "port"} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {[cell_kind $inst] eq "gate"} {
            continue
        }
        set class [reset_class $inst]
        verdict [expr {$class ne "domain" || [matches $name $allowed_patterns]}] \
            "$what: $name takes the core domain's immediate reset"
    }
}

# Walk each kept macro's input pins
set registers {}
foreach macro_name $kept_macros {
    set macro [$block findInst $macro_name]
    verdict [expr {$macro ne "NULL"}] "no instance $macro_name"
    if {$macro eq "NULL"} {
        continue
    }
    set pins 0
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(csb0|web0|addr0|din0|wmask0)} $pin] || ![$iterm isInputSignal]} {
            continue
        }
        incr pins
        foreach start [start_points $iterm] {
            lassign $start kind name
            if {$kind eq "cell"} {
                lappend registers [list $macro_name $name]
            }
        }
    }
    puts "check port resets: $macro_name, $pins select, write, address, mask and data pins"

    # Rule 0: the macro's clock comes from a divider gate whose enable no reset clears between edges
    set gate [clock_gate_of $macro]
    verdict [expr {$gate ne "NULL" && [matches [$gate getName] $divided_gates]}] "$macro_name is not clocked by a divider gate"
    if {$gate ne "NULL"} {
        check_starts "$macro_name clock gate [$gate getName]" [start_points [$gate findITerm GATE]] {}
    }
}
set registers [lsort -unique $registers]
puts "check port resets: [llength $registers] registers drive the kept macros' ports"

foreach entry $registers {
    lassign $entry macro_name name
    set inst [$block findInst $name]

    # Rule 1: every register at a port keeps its value through the immediate reset
    set class [reset_class $inst]
    if {[info exists ::env(CHECK_VERBOSE)]} {
        set gate [clock_gate_of $inst]
        puts "check port resets: $name, reset $class, gate [expr {$gate eq "NULL" ? "none" : [$gate getName]}], root [clock_root $inst]"
    }
    if {[matches $name $read_addresses]} {
        incr passed
        continue
    }
    verdict [expr {$class ne "domain"}] "$macro_name port: $name takes the core domain's immediate reset"

    # Rule 2: the gate that clocks it opens only on edges
    set gate [clock_gate_of $inst]
    if {$gate ne "NULL" && ![matches [$gate getName] $divided_gates]} {
        check_starts "$name clock gate [$gate getName]" [start_points [$gate findITerm GATE]] \
            [concat $start_terms $read_addresses]
    }

    # Rule 3: a register that the ports' reset clears and that sees two edges before that reset
    # (clk_div2 or clk_core) takes no input that the immediate reset clears
    if {$class eq "port" && ![string match u_clkgen.u_div4_gate* [clock_root $inst]]} {
        set data [$inst findITerm D]
        if {$data ne "NULL" && ![matches $name $read_requests]} {
            check_starts "$name data" [start_points $data] $start_terms
        }
    }
}

puts "check port resets: $passed passed, $failed failed"
if {$failed || !$passed} {
    exit 1
}
