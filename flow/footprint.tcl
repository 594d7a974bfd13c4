# Iasi-RIBS block footprint

# List the footprint of the loaded block, one row a shape, in database units
# Rows: the die, each pin shape (layer and box), each macro (master, place, orientation) and each
# supply strap on met4 and met5 (net, layer and box).
proc footprint_rows {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set rows [list [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rows [list pin [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend rows [list macro [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni {met4 met5}} {
                    continue
                }
                lappend rows [list strap [$net getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -unique $rows]
}

# Read the rows of a footprint table
proc footprint_read {path} {
    set rows {}
    set table [open $path]
    while {[gets $table line] >= 0} {
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend rows [split $line "\t"]
        }
    }
    close $table
    return $rows
}

# West edge of the east macro column in a table's rows, in database units
proc footprint_east_edge {rows} {
    set die [lindex [lsearch -inline -index 0 $rows die] 3]
    set edge $die
    foreach row [lsearch -all -inline -index 0 $rows macro] {
        set x [lindex $row 3]
        if {$x > $die / 2 && $x < $edge} {
            set edge $x
        }
    }
    return $edge
}

# Move the east part of a footprint east by a widening of the central channel, in database units
# Every pin, macro and strap that starts at or beyond the east column's west edge moves, and the
# die and every strap that crosses that edge grow by the widening.
proc footprint_widened {rows widening} {
    set edge [footprint_east_edge $rows]
    set moved {}
    foreach row $rows {
        switch [lindex $row 0] {
            die {
                lset row 3 [expr {[lindex $row 3] + $widening}]
            }
            macro {
                if {[lindex $row 3] >= $edge} {
                    lset row 3 [expr {[lindex $row 3] + $widening}]
                }
            }
            pin - strap {
                if {[lindex $row 3] >= $edge} {
                    lset row 3 [expr {[lindex $row 3] + $widening}]
                    lset row 5 [expr {[lindex $row 5] + $widening}]
                } elseif {[lindex $row 5] > $edge} {
                    lset row 5 [expr {[lindex $row 5] + $widening}]
                }
            }
        }
        lappend moved $row
    }
    return [lsort -unique $moved]
}
