# Iasi-RIBS scan and clock tree procs

# Net driver
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Name the tree of a clock net by walking up through gates and buffers
array set tree_of {}
foreach {tree root} $scan_trees {
    if {$root ne ""} {
        set tree_root($root) $tree
    }
}

proc tree_of_net {net} {
    global tree_of tree_root
    set name [$net getName]
    if {[info exists tree_of($name)]} {
        return $tree_of($name)
    }
    set tree ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk_core"} {
            set tree clk_core
        }
    }
    set driver [driver_of $net]
    if {$tree eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        if {[info exists tree_root([$inst getName])]} {
            set tree $tree_root([$inst getName])
        } else {
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set tree [tree_of_net [$input getNet]]
                    break
                }
            }
        }
    }
    if {$tree eq ""} {
        error "no clock tree reaches net $name"
    }
    set tree_of($name) $tree
    return $tree
}
