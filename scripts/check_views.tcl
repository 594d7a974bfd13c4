# Hand-off view checks

set folder $::env(VIEWS_DIR)
set top $::env(VIEWS_TOP)
set corners $::env(VIEWS_CORNERS)
set modes $::env(VIEWS_MODES)
set failed 0

proc fail {view text} {
    global failed
    puts "views: FAIL $view $text"
    incr failed
}

proc pass {view text} {
    puts "views: PASS $view $text"
}

# Name a few of a long list
proc some {names} {
    set shown [lrange [lsort -dictionary $names] 0 7]
    if {[llength $names] > 8} {
        lappend shown "and [expr {[llength $names] - 8}] more"
    }
    return [join $shown ", "]
}

# Open a view, or fail it when it is missing or empty
proc open_view {view path} {
    if {![file exists $path]} {
        fail $view "missing: $path"
        return ""
    }
    if {[file size $path] == 0} {
        fail $view "empty: $path"
        return ""
    }
    return [open $path]
}

# Compare the ports of a view, bit by bit, with those of the RTL
proc compare_ports {view found} {
    global rtl_ports
    set missing {}
    set wrong {}
    dict for {name direction} $rtl_ports {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend wrong "$name [dict get $found $name]"
        }
    }
    set extra {}
    dict for {name direction} $found {
        if {![dict exists $rtl_ports $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        fail $view "lacks RTL ports ([llength $missing]): [some $missing]"
    }
    if {[llength $wrong]} {
        fail $view "gives ports the wrong direction ([llength $wrong]): [some $wrong]"
    }
    if {[llength $extra]} {
        fail $view "has ports that the RTL lacks ([llength $extra]): [some $extra]"
    }
    return [expr {[llength $missing] + [llength $wrong] + [llength $extra] == 0}]
}

# Read the ports of the RTL top, one bit a name
set rtl_ports [dict create]
set file [open $::env(VIEWS_RTL)]
set inside 0
foreach line [split [read $file] "\n"] {
    if {[regexp "^\\s*module\\s+$top\\M" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*\);} $line]} {
        break
    } elseif {$inside && [regexp {^\s*(input|output)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)} $line \
            -> direction high low name]} {
        if {$high eq ""} {
            dict set rtl_ports $name $direction
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set rtl_ports "$name\[$bit\]" $direction
            }
        }
    }
}
close $file
if {[dict size $rtl_ports] == 0} {
    fail rtl "no ports of $top found in $::env(VIEWS_RTL)"
    exit 1
}
puts "views: $top has [dict size $rtl_ports] port bits in $::env(VIEWS_RTL)"

# Read the die of the routed layout
set die ""
set file [open $::env(VIEWS_DEF)]
while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        break
    }
}
close $file
if {$die eq ""} {
    fail def "no DIEAREA in $::env(VIEWS_DEF)"
}

# GDS: the routing stage's own file
set gds $folder/$top.gds
if {[set file [open_view gds $gds]] ne ""} {
    close $file
    if {[catch {exec cmp -s $gds $::env(VIEWS_GDS)}]} {
        fail gds "differs from $::env(VIEWS_GDS)"
    } else {
        pass gds "[file size $gds] bytes, equal to $::env(VIEWS_GDS)"
    }
}

# LEF: pins, directions, layers and size
set lef $folder/$top.lef
if {[set file [open_view lef $lef]] ne ""} {
    set pins [dict create]
    set size ""
    set macro ""
    set pin ""
    set in_obs 0
    set obs_layers {}
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
            continue
        }
        if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
            dict set pins $pin [dict create direction "" use "" layers {}]
        } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^  OBS} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^  END} $line]} {
            set in_obs 0
        } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            if {$in_obs} {
                lappend obs_layers $layer
            } elseif {$pin ne ""} {
                dict with pins $pin {
                    lappend layers $layer
                }
            }
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION (\S+) ;} $line -> direction]} {
            dict set pins $pin direction [string tolower $direction]
        } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> use]} {
            dict set pins $pin use $use
        }
    }
    close $file
    set errors $failed
    if {$macro ne $top} {
        fail lef "describes macro '$macro', not $top"
    }

    # Signal pins against the RTL, on met1 to met4 only
    set signals [dict create]
    set off_layers {}
    dict for {name pin} $pins {
        if {[dict get $pin use] in {POWER GROUND}} {
            continue
        }
        dict set signals $name [dict get $pin direction]
        set layers [lsort -unique [dict get $pin layers]]
        if {![llength $layers] || [llength [lsearch -all -inline -not -regexp $layers {^met[1-4]$}]]} {
            lappend off_layers "$name ($layers)"
        }
    }
    compare_ports lef $signals
    if {[llength $off_layers]} {
        fail lef "has signal pins off met1 to met4 ([llength $off_layers]): [some $off_layers]"
    }

    # Supply pins on met5 alone
    foreach {net use} {VPWR POWER VGND GROUND} {
        if {![dict exists $pins $net] || [dict get $pins $net use] ne $use} {
            fail lef "has no $use pin $net"
        } elseif {[lsort -unique [dict get $pins $net layers]] ne "met5"} {
            fail lef "$net lies on [lsort -unique [dict get $pins $net layers]], not on met5 alone"
        }
    }

    # Obstructions and the die of the layout
    foreach layer {met1 met2 met3 met4} {
        if {$layer ni $obs_layers} {
            fail lef "has no obstruction on $layer"
        }
    }
    if {$size eq "" || $die eq ""} {
        fail lef "size '$size' or die '$die' unknown"
    } elseif {abs([lindex $size 0] - [lindex $die 0]) > 0.001 || abs([lindex $size 1] - [lindex $die 1]) > 0.001} {
        fail lef "size [join $size " by "] differs from the die [join $die " by "] um"
    }
    if {$failed == $errors} {
        pass lef "[dict size $signals] signal pins on met1 to met4, VPWR and VGND on met5,\
            size [join $size " by "] um as the die"
    }
}

# Liberty: ports, clocks and the arcs of the port budgets
# Each budgeted port must show these arcs on its own bit. The DPLL ports are timed on clk_div4,
# which the model gives as its source, clk_core.
set budgets {
    rx_*             clk_rx
    div_sync         clk_core
    evt_*            clk_core
    dpll_*           clk_core
    ahb_*            hclk
}
set clock_ports {clk_core clk_rx hclk}
# The slave decodes HTRANS[1] alone, so HTRANS[0] has no path.
set unread {ahb_htrans[0]}
set tree_delay [dict create]

foreach corner $corners {
    set view lib/$corner
    set lib $folder/${top}_$corner.lib
    if {[set file [open_view $view $lib]] eq ""} {
        continue
    }
    set errors $failed
    set pins [dict create]
    set depth 0
    set pin ""
    set pin_depth 0
    set related ""
    set library ""
    set cell ""
    set voltage ""
    set temperature ""
    set take_tree 0
    while {[gets $file line] >= 0} {
        regexp {^\s*nom_voltage : (\S+);} $line -> voltage
        regexp {^\s*nom_temperature : (\S+);} $line -> temperature
        regexp {^\s*cell \("?([^")]+)"?\)} $line -> cell
        regexp {^library \("?([^")]+)"?\)} $line -> library
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set pin_depth $depth
            dict set pins $pin [dict create direction "" clock 0 arcs {}]
        } elseif {$pin ne ""} {
            if {[regexp {^\s*direction : (\w+);} $line -> direction]} {
                dict set pins $pin direction $direction
            } elseif {[regexp {^\s*clock : true;} $line]} {
                dict set pins $pin clock 1
            } elseif {[regexp {^\s*timing\(\)} $line]} {
                set related ""
            } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
            } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
                dict with pins $pin {
                    lappend arcs "$related $type"
                }
                set take_tree [expr {$pin eq "clk_core" && $type eq "max_clock_tree_path"}]
            } elseif {$take_tree && [regexp {values\("([-0-9.]+)} $line -> value]} {
                dict set tree_delay $corner $value
                set take_tree 0
            }
        }
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
    }
    close $file

    # Library of this corner alone
    regexp {^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$} $corner -> minus degrees volts hundredths
    set want_temperature [expr {($minus eq "n" ? -1 : 1) * [scan $degrees %d]}]
    if {$voltage eq "" || abs($voltage - "$volts.$hundredths") > 0.001 || $temperature eq "" || abs($temperature - $want_temperature) > 0.01} {
        fail $view "is at ${voltage} V and $temperature C, not at the corner's $volts.$hundredths V and $want_temperature C"
    }
    if {$library ne "${top}_$corner" || $cell ne $top} {
        fail $view "holds library '$library' and cell '$cell', not ${top}_$corner and $top"
    }

    # Ports, with the supplies left out
    set signals [dict create]
    dict for {name entry} $pins {
        if {$name ni {VPWR VGND}} {
            dict set signals $name [dict get $entry direction]
        }
    }
    compare_ports $view $signals

    # Clocks on the three clock ports alone
    set clocks {}
    dict for {name entry} $pins {
        if {[dict get $entry clock]} {
            lappend clocks $name
        }
    }
    if {[lsort $clocks] ne [lsort $clock_ports]} {
        fail $view "has clocks on '[lsort $clocks]', not on [lsort $clock_ports]"
    }

    # Arcs of every budgeted bit
    set no_arcs {}
    set crossing {}
    set checked 0
    dict for {name direction} $rtl_ports {
        if {$name in $unread || ![dict exists $pins $name]} {
            continue
        }
        set clock ""
        foreach {pattern budget_clock} $budgets {
            if {[string match $pattern $name]} {
                set clock $budget_clock
                break
            }
        }
        if {$clock eq ""} {
            continue
        }
        set arcs [dict get $pins $name arcs]
        if {$direction eq "input"} {
            set wanted [list "$clock setup_rising" "$clock hold_rising"]
        } else {
            set wanted [list "$clock rising_edge"]
        }
        foreach arc $wanted {
            if {$arc ni $arcs} {
                lappend no_arcs "$name ($arc)"
            }
        }
        foreach arc $arcs {
            if {[lindex $arc 0] ne $clock} {
                lappend crossing "$name ($arc)"
            }
        }
        incr checked
    }
    if {[llength $no_arcs]} {
        fail $view "lacks arcs of the port budgets ([llength $no_arcs]): [some $no_arcs]"
    }
    # A budgeted port reaches registers of its own clock alone, so no crossing exception touches it.
    if {[llength $crossing]} {
        fail $view "has arcs to other clocks than the budget's ([llength $crossing]): [some $crossing]"
    }
    if {$failed == $errors} {
        pass $view "[dict size $signals] ports, clocks on [join [lsort $clocks] ", "],\
            budget arcs on $checked bits, clk_core tree up to [dict get $tree_delay $corner] ns"
    }
}

# Each corner in a session of its own: the slower the corner, the longer the clk_core tree
set previous ""
foreach corner $corners {
    if {![dict exists $tree_delay $corner]} {
        fail lib/$corner "has no max_clock_tree_path on clk_core"
        continue
    }
    if {$previous ne "" && [dict get $tree_delay $corner] >= [dict get $tree_delay $previous]} {
        fail lib/$corner "clk_core tree [dict get $tree_delay $corner] ns is not shorter than\
            [dict get $tree_delay $previous] ns at $previous"
    }
    set previous $corner
}

# Netlist: ports and the six SRAMs
set netlist $folder/$top.v
if {[set file [open_view netlist $netlist]] ne ""} {
    set errors $failed
    set ports [dict create]
    set cells 0
    set macros {}
    set instances {}
    set nets [dict create]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp "^module $top\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line \
                -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+);} $line -> name]} {
            dict set nets [string trimleft $name \\] 1
        } elseif {[regexp {^\s*(sky130_\w+)\s+(\S+)} $line -> master name]} {
            incr cells
            lappend instances [string trimleft $name \\]
            if {[string match sky130_sram_* $master]} {
                lappend macros $name
            }
        }
    }
    close $file
    compare_ports netlist $ports

    # A SPEF reader takes a node NET:N of such a net for a pin of the instance, and drops its wires.
    set clashing {}
    foreach name $instances {
        if {[dict exists $nets $name]} {
            lappend clashing $name
        }
    }
    if {[llength $clashing]} {
        fail netlist "has nets named as instances, whose SPEF nodes read as instance pins ([llength $clashing]): [some $clashing]"
    }
    foreach macro {u_window0 u_window1 u_replica u_log0 u_log1 u_srctab} {
        if {[llength [lsearch -all $macros "*.$macro.u_macro"]] != 1} {
            fail netlist "has no single SRAM $macro"
        }
    }
    if {[llength $macros] != 6} {
        fail netlist "has [llength $macros] SRAMs, not 6"
    }
    if {$failed == $errors} {
        pass netlist "[dict size $ports] ports, $cells cells with [llength $macros] SRAMs"
    }
}

# SPEF: design, ports and nets of each corner
foreach corner $corners {
    set view spef/$corner
    set spef $folder/${top}_$corner.spef
    if {[set file [open_view $view $spef]] eq ""} {
        continue
    }
    set errors $failed
    set design ""
    set names [dict create]
    set ports [dict create]
    set nets 0
    set section ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\*D_NET } $line]} {
            incr nets
            set section ""
        } elseif {[regexp {^\*DESIGN "([^"]*)"} $line -> design]} {
        } elseif {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} {
        } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+) (\S+)} $line -> key name]} {
            dict set names $key $name
        } elseif {$section eq "PORTS" && [regexp {^(\S+) ([IOB])} $line -> name direction]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            dict set ports [string map {\\ ""} $name] [dict get {I input O output B inout} $direction]
        } elseif {$line eq ""} {
            set section ""
        }
    }
    close $file
    if {$design ne $top} {
        fail $view "is of design '$design', not $top"
    }
    compare_ports $view $ports
    if {$nets < 1000} {
        fail $view "holds only $nets nets"
    }
    if {$failed == $errors} {
        pass $view "[dict size $ports] ports, $nets nets"
    }
}

# SDC: clocks, dividers, mode and a delay on every port
set expected_clocks {
    func  {clk_core 12.5 clk_rx 32.552 hclk 20.0}
    shift {clk_core 50.0}
}
set expected_dividers {
    func  {clk_div2 {1 2 5} clk_div4 {1 2 9}}
    shift {}
}
set expected_cases {
    func  {scan_mode 0 scan_en 0}
    shift {scan_mode 1}
}
foreach mode $modes {
    set view sdc/$mode
    set sdc $folder/${top}_$mode.sdc
    if {[set file [open_view $view $sdc]] eq ""} {
        continue
    }
    set errors $failed
    set clocks [dict create]
    set dividers [dict create]
    set cases [dict create]
    set delayed [dict create]
    set sources 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> name period]} {
            dict set clocks $name $period
        } elseif {[regexp {^create_generated_clock -name (\S+) .*-edges \{([^\}]*)\}} $line -> name edges]} {
            dict set dividers $name $edges
        } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
            dict set cases $port $value
        } elseif {[regexp {^set_(input|output)_delay .*\[get_ports \{(\S+)\}\]} $line -> side port]} {
            dict set delayed $port $side
        } elseif {[regexp {^\s*source } $line]} {
            incr sources
        }
    }
    close $file
    if {$sources} {
        fail $view "sources $sources other files, so it does not stand alone"
    }
    dict for {name period} [dict get $expected_clocks $mode] {
        if {![dict exists $clocks $name] || abs([dict get $clocks $name] - $period) > 0.0001} {
            fail $view "has no clock $name of $period ns"
        }
    }
    dict for {name edges} [dict get $expected_dividers $mode] {
        if {![dict exists $dividers $name] || [dict get $dividers $name] ne $edges} {
            fail $view "has no divider $name with edges {$edges}"
        }
    }
    dict for {port value} [dict get $expected_cases $mode] {
        if {![dict exists $cases $port] || [dict get $cases $port] != $value} {
            fail $view "does not hold $port at $value"
        }
    }
    set undelayed {}
    dict for {name direction} $rtl_ports {
        if {$name in $clock_ports || [dict exists $cases $name]} {
            continue
        }
        if {![dict exists $delayed $name] || [dict get $delayed $name] ne $direction} {
            lappend undelayed $name
        }
    }
    if {[llength $undelayed]} {
        fail $view "gives ports no delay ([llength $undelayed]): [some $undelayed]"
    }
    if {$failed == $errors} {
        pass $view "clocks [join [dict keys $clocks] ", "], dividers\
            [expr {[dict size $dividers] ? [join [dict keys $dividers] ", "] : "none"}],\
            delays on [dict size $delayed] ports"
    }
}

puts "views: $failed checks failed"
exit [expr {$failed > 0}]
