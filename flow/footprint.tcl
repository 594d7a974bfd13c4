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
