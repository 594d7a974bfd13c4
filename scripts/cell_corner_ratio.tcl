# Cell delay by corner

# Read the options
set wire 0.005
set fixed_slew ""
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -wire {set wire $value}
        -slew {set fixed_slew $value}
        default {error "cell ratio: unknown option $option"}
    }
}
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/cell_corner_ratio.tcl \[-wire PF\] \[-slew NS\] SLOW.lib TYPICAL.lib FAST.lib"
    exit 2
}
lassign $argv slow_lib typical_lib fast_lib

# Cells that can carry a clock edge: buffers, delay cells, inverters, and small gates whose other
# inputs are tied
set cell_patterns {
    buf_* bufbuf_* bufinv_* clkbuf_* clkdlybuf4s* dlygate4sd* dlymetal6s* probe_p_* probec_p_*
    inv_* clkinv_* clkinvlp_* lpflow_clkbufkapwr_* lpflow_clkinvkapwr_*
    and2_* and2b_* or2_* or2b_* nand2_* nand2b_* nor2_* nor2b_* xor2_* xnor2_* mux2_* mux2i_*
    ebufn_* einvn_* einvp_*
}

# Input that carries the edge, where it is not A
set edge_inputs {mux2 A0 mux2i A0 and2b B nand2b B}

proc candidate {cell} {
    global cell_patterns
    foreach pattern $cell_patterns {
        if {[string match $pattern $cell]} {
            return 1
        }
    }
    return 0
}

proc numbers {text} {
    return [regexp -all -inline {[-+0-9.eE]+} $text]
}

# Read the delay and slew tables of every candidate cell from one Liberty file
proc read_liberty_tables {file} {
    global edge_inputs
    set channel [open $file r]
    set stack {}
    set cell ""
    set keep 0
    set tables {}
    set line_count 0
    set pending ""
    while {[gets $channel line] >= 0} {
        incr line_count
        set line [string trim $line]

        # Join continued lines of a values list
        if {$pending ne ""} {
            append pending " " $line
            if {[string match *\; $line] || [string match *) $line]} {
                set line $pending
                set pending ""
            } else {
                continue
            }
        } elseif {[string match values(* $line] && ![string match *\; $line]} {
            set pending $line
            continue
        }

        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend stack $group
            if {$group eq "cell"} {
                set cell [regsub {^sky130_fd_sc_hd__} $name ""]
                set keep [candidate $cell]
                set inputs {}
            } elseif {$keep && $group eq "pin"} {
                set pin $name
                set direction ""
                set pin_capacitance ""
            } elseif {$keep && $group eq "timing"} {
                set related ""
                set timing_type combinational
                set arc {}
            } elseif {$keep && $group in {cell_rise cell_fall rise_transition fall_transition}} {
                set index_1 {}
                set index_2 {}
                set values {}
            }
            continue
        }
        if {$line eq "\}"} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {!$keep} {
                continue
            }
            if {$group in {cell_rise cell_fall rise_transition fall_transition}} {
                dict set arc $group [list $index_1 $index_2 $values]
            } elseif {$group eq "timing" && $direction eq "output" && $timing_type eq "combinational" && $related ne ""} {
                dict lappend tables $cell,$pin,$related $arc
            } elseif {$group eq "pin" && $direction eq "input"} {
                dict set tables $cell,cap,$pin $pin_capacitance
            } elseif {$group eq "cell"} {
                set keep 0
            }
            continue
        }
        if {!$keep} {
            continue
        }

        # Attributes of the groups that are kept
        set group [lindex $stack end]
        if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            switch -- $key {
                direction {if {$group eq "pin"} {set direction $value}}
                capacitance {if {$group eq "pin"} {set pin_capacitance $value}}
                related_pin {if {$group eq "timing"} {set related $value}}
                timing_type {if {$group eq "timing"} {set timing_type $value}}
                function {if {$group eq "pin"} {dict set tables $cell,function,$pin $value}}
            }
        } elseif {[regexp {^index_1\s*\((.*)\)\s*;} $line -> text]} {
            set index_1 [numbers $text]
        } elseif {[regexp {^index_2\s*\((.*)\)\s*;} $line -> text]} {
            set index_2 [numbers $text]
        } elseif {[regexp {^values\s*\((.*)\)\s*;?} $line -> text]} {
            set values [numbers [string map {\\ " "} $text]]
        }
    }
    close $channel
    if {[llength $stack]} {
        error "cell ratio: $file ends inside [join $stack /]"
    }
    puts "cell ratio: read $line_count lines of [file tail $file]"
    return $tables
}

# Position of x between two breakpoints of an index, extrapolated beyond its ends
proc bracket {index x} {
    set last [expr {[llength $index] - 1}]
    set low 0
    while {$low < $last - 1 && $x > [lindex $index [expr {$low + 1}]]} {
        incr low
    }
    set x0 [lindex $index $low]
    set x1 [lindex $index [expr {$low + 1}]]
    return [list $low [expr {($x - $x0) / ($x1 - $x0)}]]
}

# Bilinear lookup of a table in input slew and load
proc lookup {table slew load} {
    lassign $table index_1 index_2 values
    set columns [llength $index_2]
    if {[llength $index_1] < 2 || $columns < 2 || [llength $values] != [llength $index_1] * $columns} {
        error "cell ratio: table of [llength $values] values for [llength $index_1] x $columns breakpoints"
    }
    lassign [bracket $index_1 $slew] row row_share
    lassign [bracket $index_2 $load] column column_share
    set v00 [lindex $values [expr {$row * $columns + $column}]]
    set v01 [lindex $values [expr {$row * $columns + $column + 1}]]
    set v10 [lindex $values [expr {($row + 1) * $columns + $column}]]
    set v11 [lindex $values [expr {($row + 1) * $columns + $column + 1}]]
    set near [expr {$v00 + ($v01 - $v00) * $column_share}]
    set far [expr {$v10 + ($v11 - $v10) * $column_share}]
    return [expr {$near + ($far - $near) * $row_share}]
}

# Mean of rising and falling delay, and the mean output slew, of the slowest arc from one input
proc arc_delay {arcs slew load} {
    set delay 0.0
    set out_slew 0.0
    foreach arc $arcs {
        foreach key {cell_rise cell_fall rise_transition fall_transition} {
            if {![dict exists $arc $key]} {
                error "cell ratio: an arc has no $key table"
            }
        }
        set arc_delay [expr {([lookup [dict get $arc cell_rise] $slew $load] + [lookup [dict get $arc cell_fall] $slew $load]) / 2.0}]
        set arc_slew [expr {([lookup [dict get $arc rise_transition] $slew $load] + [lookup [dict get $arc fall_transition] $slew $load]) / 2.0}]
        set delay [expr {max($delay, $arc_delay)}]
        set out_slew [expr {max($out_slew, $arc_slew)}]
    }
    return [list $delay $out_slew]
}

# Delay of one stage of a chain of the cell at one corner
# Each cell drives a copy of itself and the wire. Without -slew the input slew is the output slew
# of the stage before it, found at each corner, because a fixed input slew would give the fast
# corner the slow corner's edges and overstate its delay.
proc stage_delay {tables cell output input} {
    global wire fixed_slew
    set load [expr {[dict get $tables $cell,cap,$input] + $wire}]
    set arcs [dict get $tables $cell,$output,$input]
    if {$fixed_slew ne ""} {
        return [lindex [arc_delay $arcs $fixed_slew $load] 0]
    }
    set slew 0.1
    for {set pass 0} {$pass < 30} {incr pass} {
        lassign [arc_delay $arcs $slew $load] delay next_slew
        if {abs($next_slew - $slew) < 1e-6} {
            break
        }
        set slew $next_slew
    }
    return $delay
}

# Read the three corners
set corners {ss tt ff}
foreach corner $corners file [list $slow_lib $typical_lib $fast_lib] {
    if {![file readable $file]} {
        error "cell ratio: cannot read $file"
    }
    set library($corner) [read_liberty_tables $file]
}

# Pick each cell's output and the input that carries the edge
set rows {}
foreach key [dict keys $library(ss) *,function,*] {
    lassign [split $key ,] cell - output
    set family [regsub {_[0-9]+$} $cell ""]
    set input A
    if {[dict exists $edge_inputs $family]} {
        set input [dict get $edge_inputs $family]
    }
    set found 1
    foreach corner $corners {
        if {![dict exists $library($corner) $cell,$output,$input] || ![dict exists $library($corner) $cell,cap,$input]} {
            set found 0
        }
    }
    if {!$found} {
        puts "cell ratio: $cell has no arc from $input to $output at every corner, left out"
        continue
    }
    set delays {}
    foreach corner $corners {
        lappend delays [stage_delay $library($corner) $cell $output $input]
    }
    lassign $delays ss tt ff
    if {$ss <= 0} {
        error "cell ratio: $cell has a delay of $ss ns at ss"
    }
    lappend rows [list $cell $input $output $ss $tt $ff [expr {$tt / $ss}] [expr {$ff / $ss}]]
}
if {![llength $rows]} {
    error "cell ratio: no cell matched"
}

# Report, highest fast-to-slow ratio first
if {$fixed_slew eq ""} {
    set slew_text "the chain's own slew at each corner"
} else {
    set slew_text "$fixed_slew ns"
}
puts [format "cell ratio: %d cells, each driving its own input and %.1f fF of wire, input slew %s" \
    [llength $rows] [expr {$wire * 1000}] $slew_text]
puts [format "%-22s %-3s %-3s %8s %8s %8s %6s %6s" cell in out ss_ns tt_ns ff_ns tt/ss ff/ss]
foreach row [lsort -real -decreasing -index 7 $rows] {
    lassign $row cell input output ss tt ff typical_ratio fast_ratio
    puts [format "%-22s %-3s %-3s %8.4f %8.4f %8.4f %6.3f %6.3f" $cell $input $output $ss $tt $ff $typical_ratio $fast_ratio]
}
