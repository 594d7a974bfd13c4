# Iasi-RIBS do-not-use stratum ECO

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]
puts "eco: do-not-use stratum on $::env(FLOW_PREVIOUS).odb, [llength [$block getInsts]] cells"

# Queries that stop the ECO unless they find exactly what they expect
proc fail {message} {
    error "eco: $message"
}

proc only {items what} {
    if {[llength $items] != 1} {
        fail "expected one $what, found [llength $items]: [lrange $items 0 5]"
    }
    lindex $items 0
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no cell $name"
    }
    return $inst
}

proc master_of {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}
}

proc driver_of {net} {
    only [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] "driver of [$net getName]"
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc input_nets {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        [$iterm getNet] getName
    }
}

proc output_net {inst} {
    only [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}] \
        "output net of [$inst getName]"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A register is found by the net on its Q, and must be a flop whose name starts with that net's
proc register {net_name} {
    set net [find_net $net_name]
    set inst [[driver_of $net] getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {![string match sdf* [master_of $inst]] || [string first "[string map {\\ {}} [$net getName]]\$" $name] != 0} {
        fail "$net_name is driven by [$inst getName] ([master_of $inst]), not by its register"
    }
    return $inst
}

# Registers whose D input a pin reaches through logic alone, by name without the flop suffix
proc registers_reached {iterm} {
    set reached {}
    set pending [list [$iterm getInst]]
    set seen {}
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set net [output_net $inst]
        foreach load [loads_of $net] {
            set cell [$load getInst]
            if {[string match sdf* [master_of $cell]]} {
                lappend reached "[regsub {\$.*} [string map {\\ {}} [$cell getName]] {}]/[[$load getMTerm] getName]"
            } else {
                lappend pending $cell
            }
        }
    }
    lsort -unique $reached
}

# Clock gate, clock mux or port at the root of a register's tree, through the tree's buffers and inverters
proc tree_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]} {
            return "port [[only [$net getBTerms] "port of [$net getName]"] getName]"
        }
        set driver [[driver_of $net] getInst]
        if {[regexp {^(sdlclkp|mux2)} [master_of $driver]]} {
            return [$driver getName]
        }
        if {![regexp {^(clkbuf|clkinv|clkdlybuf|buf|inv)} [master_of $driver]]} {
            fail "the clock of [$inst getName] passes [$driver getName] ([master_of $driver])"
        }
        set net [[only [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] "input of [$driver getName]"] getNet]
    }
    fail "no clock gate within 20 cells above [$inst getName]"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare clusters on a tree, each with its cells by role and its centre
proc clusters_on {root} {
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_[0-9]+)_(\w+)$} [$inst getName] -> cluster role]} {
            dict set clusters $cluster $role $inst
        }
    }
    set result {}
    dict for {cluster cells} $clusters {
        if {[tree_root [dict get $cells flop0]] ne $root} {
            continue
        }
        set xs [lmap inst [dict values $cells] {lindex [center $inst] 0}]
        set ys [lmap inst [dict values $cells] {lindex [center $inst] 1}]
        dict set cells centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        dict set result $cluster $cells
    }
    return $result
}

# Nearest cluster to a set of cells, by the sum of distances from its centre
proc nearest_cluster {clusters insts roles} {
    set best ""
    foreach {cluster cells} $clusters {
        if {[llength [lmap role $roles {expr {[dict exists $::used $cluster $role] ? $role : [continue]}}]]} {
            continue
        }
        lassign [dict get $cells centre] cx cy
        set distance 0
        foreach inst $insts {
            lassign [center $inst] x y
            incr distance [expr {abs($x - $cx) + abs($y - $cy)}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no free cluster with $roles"
    }
    puts "eco: cluster $best, [format %.1f [expr {$best_distance / 1000.0 / [llength $insts]}]] um on average from [llength $insts] cells"
    return $best
}

# Wire a spare cell: cut its inputs from the tie cell, then join each pin to its net. The spare
# cells and their tie nets are dont_touch, which is lifted for the edit and set again after it.
set used {}
proc use_spare {clusters cluster role connections} {
    set inst [dict get $clusters $cluster $role]
    $inst setDoNotTouch 0
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "no pin $pin on [$inst getName]"
        }
        set old [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$old eq "NULL" || ![string match "${cluster}_tie_*" [$old getName]]} {
                fail "[pin_name $iterm] is not on its cluster's tie"
            }
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch 1
        } elseif {$old ne "NULL"} {
            fail "[pin_name $iterm] already drives [$old getName]"
        }
        $iterm connect [find_net $net_name]
    }
    $inst setDoNotTouch 1
    dict set ::used $cluster $role [$inst getName]
    puts "eco: [$inst getName] ([master_of $inst]) wired: $connections"
}

proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        fail "the net $name is taken"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc move_pin {iterm net_name} {
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [find_net $net_name]
    puts "eco: [pin_name $iterm] moved from $old to $net_name"
}

# Note each net's pins, to find the nets that the change alters
proc net_pins {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
        }
    }
    return $state
}
set before [net_pins]
set cells_before [lsort [lmap inst [$block getInsts] {list [$inst getName] [master_of $inst] {*}[$inst getLocation] [$inst getOrient]}]]

# Find the qualification's nets: the enabled register, whose only load outside its own hold path and
# scan chain is the selection's gate with result_found and tr_valid, and the four stratum registers
set enabled [register u_timing.enabled]
set enabled_net [output_net $enabled]
set enabled_loads [loads_of $enabled_net]
if {[llength $enabled_loads] != 3} {
    fail "u_timing.enabled has [llength $enabled_loads] loads, not its own hold path, the scan chain and the selection"
}
set selection_load [only [lmap iterm $enabled_loads {
    set others [lsort [lsearch -all -inline -not [input_nets [$iterm getInst]] [$enabled_net getName]]]
    expr {$others eq [lsort {u_timing.result_found u_timing.tr_valid}] ? $iterm : [continue]}
}] "load of u_timing.enabled beside u_timing.result_found and u_timing.tr_valid"]
puts "eco: selection load of u_timing.enabled is [pin_name $selection_load] ([master_of [$selection_load getInst]])"
set stratum_nets {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend stratum_nets [[output_net [register "u_timing.tr_stratum\[$bit\]"]] getName]
}

# Find the holdover rule's nets: the loads of round_end and candidate_valid that restart
# quiet_rounds, the one that gives enter_holdover, and the steering update at the round's end
set candidate_net [output_net [register u_select.candidate_valid]]
set quiet_registers [lmap bit {0 1 2 3} {expr {"u_select.quiet_rounds\[$bit\]/D"}}]
set restart_nets [lmap iterm [loads_of $candidate_net] {
    set inst [$iterm getInst]
    expr {[master_of $inst] eq "nand2_1" ? [output_net $inst] : [continue]}
}]
set restart_net [only $restart_nets "nand2 on u_select.candidate_valid"]
set quiet_loads {}
foreach iterm [loads_of $restart_net] {
    set reached [registers_reached $iterm]
    if {[llength $reached] == 1 && [lindex $reached 0] in $quiet_registers} {
        lappend quiet_loads $iterm
    }
}
if {[lsort [concat {*}[lmap iterm $quiet_loads {registers_reached $iterm}]]] ne [lsort $quiet_registers]} {
    fail "the loads of [$restart_net getName] that reach only quiet_rounds do not reach each bit once"
}
set inverse_net [only [lmap iterm [loads_of $candidate_net] {
    set inst [$iterm getInst]
    expr {[string match inv* [master_of $inst]] ? [output_net $inst] : [continue]}
}] "inverter on u_select.candidate_valid"]
set holdover_load [only [lmap iterm [loads_of $inverse_net] {
    expr {[registers_reached $iterm] eq {u_select.holdover/D u_select.sel_valid/D} ? $iterm : [continue]}
}] "load of [$inverse_net getName] that reaches only holdover and sel_valid"]

# The steering word's hold term is the one net from an inverter that every steer_arrival
# register's next state reads; its input is round_end && steer_update
set hold_candidates {}
for {set bit 0} {$bit < 32} {incr bit} {
    set d_driver [[driver_of [[[register "u_select.steer_arrival\[$bit\]"] findITerm D] getNet]] getInst]
    foreach name [lsort -unique [input_nets $d_driver]] {
        if {[string match inv* [master_of [[driver_of [find_net $name]] getInst]]]} {
            dict incr hold_candidates $name
        }
    }
}
set hold_net [find_net [only [dict keys [dict filter $hold_candidates value 32]] "inverter net into every steer_arrival register"]]
set update_net [[only [lmap iterm [[[driver_of $hold_net] getInst] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] \
    "input of the steering hold inverter"] getName]
puts "eco: quiet restart on [$restart_net getName] ([llength $quiet_loads] loads), enter_holdover on [pin_name $holdover_load],\
    steering update at round end on $update_net"

# Pick the clk_div4 clusters nearest the cells that each change wires
set root [tree_root $enabled]
set clusters [clusters_on $root]
puts "eco: [dict size $clusters] spare clusters on the tree of $root"
set qualify_cells [list [$selection_load getInst] $enabled {*}[lmap name $stratum_nets {[driver_of [find_net $name]] getInst}]]
set qualify_cluster [nearest_cluster $clusters $qualify_cells {nand0 nand1 o21ai inv0}]

# Qualify: enabled && !(stratum == 15), as o21ai(nand(s0, s1), nand(s2, s3), enabled) inverted
foreach name {eco_stratum_low_n eco_stratum_high_n eco_qualified_n eco_qualified} {
    new_net $name
}
use_spare $clusters $qualify_cluster nand0 [list A [lindex $stratum_nets 0] B [lindex $stratum_nets 1] Y eco_stratum_low_n]
use_spare $clusters $qualify_cluster nand1 [list A [lindex $stratum_nets 2] B [lindex $stratum_nets 3] Y eco_stratum_high_n]
use_spare $clusters $qualify_cluster o21ai [list A1 eco_stratum_low_n A2 eco_stratum_high_n B1 [$enabled_net getName] Y eco_qualified_n]
use_spare $clusters $qualify_cluster inv0 [list A eco_qualified_n Y eco_qualified]
move_pin $selection_load eco_qualified

# Restart and holdover from the steering update: its inverse on a spare inverter takes the
# quiet_rounds loads and the enter_holdover load, since the hold net itself carries met4
set holdover_cells [list {*}[lmap iterm [concat $quiet_loads [list $holdover_load]] {$iterm getInst}] [[driver_of [find_net $update_net]] getInst]]
set holdover_cluster [nearest_cluster $clusters $holdover_cells {inv1}]
new_net eco_quiet_restart_n
use_spare $clusters $holdover_cluster inv1 [list A $update_net Y eco_quiet_restart_n]
foreach iterm [concat $quiet_loads [list $holdover_load]] {
    move_pin $iterm eco_quiet_restart_n
}

# Check that no cell was added, removed, moved or resized
set cells_after [lsort [lmap inst [$block getInsts] {list [$inst getName] [master_of $inst] {*}[$inst getLocation] [$inst getOrient]}]]
if {$cells_after ne $cells_before} {
    fail "the cells changed"
}

# List the nets whose pins changed and take away their wiring, for the held routing
set after [net_pins]
set route {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend route $name
    }
}
foreach name $route {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $route] nets to route: [join $route { }]"
set file [open $::env(FLOW_STAGE).route.txt w]
puts $file [join $route "\n"]
close $file

# List the spare cells in use, for the spare check
set file [open $::env(FLOW_STAGE).used.txt w]
foreach cluster [dict keys $used] {
    foreach role [dict keys [dict get $used $cluster]] {
        puts $file [dict get $used $cluster $role]
    }
}
close $file

set summary [open $::env(FLOW_STAGE).summary.txt w]
set count [tcl::mathop::+ {*}[lmap cluster [dict keys $used] {dict size [dict get $used $cluster]}]]
puts $summary "spare cells used $count: [join [lmap cluster [dict keys $used] {expr {"$cluster [dict keys [dict get $used $cluster]]"}}] {, }]"
puts $summary "nets [llength $route] to route"
close $summary
write_def $::env(FLOW_STAGE).patched.def
