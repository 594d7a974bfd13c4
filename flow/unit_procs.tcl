# Iasi-RIBS unit of each cell

# Map every cell of the block to its unit, by its path where synthesis kept one, and otherwise by
# the unit of a cell that it drives
proc cell_units {block} {
    set unit [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(u_[^./]+)[./]} [$inst getName] -> name]} {
            dict set unit [$inst getName] $name
        }
    }

    # Give each made-up cell the unit of a cell that it drives, working back from the named ones
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $unit $name]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set reader [[$load getInst] getName]
                    if {[dict exists $unit $reader]} {
                        dict set unit $name [dict get $unit $reader]
                        set changed 1
                        break
                    }
                }
                if {[dict exists $unit $name]} {
                    break
                }
            }
        }
    }
    return $unit
}
