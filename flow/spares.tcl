# Iasi-RIBS spare cells

source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/spares.tcl
source flow/scan_procs.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Cut the core into slabs at every macro edge
set core [$block getCoreArea]
set macros {}
set edges [list [$core xMin] [$core xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend edges [$box xMin] [$box xMax]
    }
}
set edges [lsort -integer -unique $edges]

# Find the free rectangles of each slab between its macros
set min_height [expr {round($spare_min_height * $dbu)}]
set pieces {}
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set x0 [lindex $edges $i]
    set x1 [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach box $macros {
        lassign $box mx0 my0 mx1 my1
        if {$mx0 < $x1 && $mx1 > $x0} {
            lappend spans [list $my0 $my1]
        }
    }
    set y [$core yMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$core yMax] [$core yMax]]]] {
        lassign $span low high
        if {$low - $y >= $min_height} {
            lappend pieces [list $y $low $x0 $x1]
        }
        set y [expr {max($y, $high)}]
    }
}

# Join pieces of equal height that touch across a slab edge
set rectangles {}
foreach piece [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $pieces]]] {
    lassign $piece y0 y1 x0 x1
    set last [lindex $rectangles end]
    if {[llength $last] && [lindex $last 1] == $y0 && [lindex $last 3] == $y1 && [lindex $last 2] == $x0} {
        lset rectangles end 2 $x1
    } else {
        lappend rectangles [list $x0 $y0 $x1 $y1]
    }
}

# Lay a grid of cluster centres over each rectangle
set pitch [expr {$spare_pitch * $dbu}]
set centres {}
foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set lines [expr {max(1, round(($y1 - $y0) / $pitch))}]
    puts [format "spares: free rectangle %.2f %.2f %.2f %.2f um, %d by %d clusters" \
        [um $x0] [um $y0] [um $x1] [um $y1] $columns $lines]
    for {set row 0} {$row < $lines} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list \
                [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}] \
                [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $lines)}]]
        }
    }
}
puts "spares: [llength $centres] clusters"

# Place the logic once to see the flops around each centre, then put every cell back
# The trial places as global placement proper does, timing-driven, so that the flops lie where
# they will; it is not kept, and global placement proper runs with the clusters fixed.
set saved {}
foreach inst [$block getInsts] {
    lappend saved [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
}
foreach lib [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
detailed_placement

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [tree_of_net [[$inst findITerm CLK] getNet]]]
}
# Give each cluster the tree of most flops within reach of it, or clk_core where too few lie so near
# A cluster far from every sink of a tree built from its gate would stretch that whole tree, while
# clk_core's trunk gives a far cluster a root of its own.
set reach [expr {$spare_reach * $dbu}]
set domains {}
foreach centre $centres {
    lassign $centre cx cy
    set near {}
    foreach flop $flops {
        lassign $flop fx fy tree
        set distance [expr {hypot($fx - $cx, $fy - $cy)}]
        if {$distance <= $reach} {
            lappend near [list $distance $tree]
        }
    }
    array unset votes
    set votes(clk_core) 0
    foreach pair $near {
        incr votes([lindex $pair 1])
    }
    set best ""
    foreach {tree root} $scan_trees {
        if {[info exists votes($tree)] && ($best eq "" || $votes($tree) > $votes($best))} {
            set best $tree
        }
    }
    if {$votes($best) < $spare_domain_flops} {
        set best clk_core
    }
    lappend domains $best
}

foreach entry $saved {
    lassign $entry inst status x y
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# Find each tree's root net and the synchronized reset that most of its flops take
foreach {tree root} $scan_trees {
    if {$root eq ""} {
        set clock_net($tree) [[$block findBTerm $tree] getNet]
    } else {
        foreach iterm [[$block findInst $root] getITerms] {
            if {[$iterm isOutputSignal]} {
                set clock_net($tree) [$iterm getNet]
            }
        }
    }
}
array unset reset_votes
foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$reset getNet] eq "NULL"} {
        continue
    }
    set tree [tree_of_net [[$inst findITerm CLK] getNet]]
    incr reset_votes($tree,[[$reset getNet] getName])
}
foreach {tree root} $scan_trees {
    set best ""
    foreach key [array names reset_votes $tree,*] {
        if {$best eq "" || $reset_votes($key) > $reset_votes($best)} {
            set best $key
        }
    }
    if {$best eq ""} {
        error "spares: no flop of $tree has a reset"
    }
    set reset_net($tree) [$block findNet [lindex [split $best ,] 1]]
    puts "spares: $tree clock net [$clock_net($tree) getName], reset net [$reset_net($tree) getName]"
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Mark the sites that taps and macros take, row by row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set ibox [$inst getBBox]
        if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] \
                && [$ibox xMax] > [$box xMin] && [$ibox xMin] < [$box xMax]} {
            lappend taken [list [$ibox xMin] [$ibox xMax]]
        }
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $taken]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {$spare_gap_sites * $site_width}]

# Find the row piece at a point, counting from the row that holds it
proc row_at {x y step} {
    global rows
    set found -1
    for {set i 0} {$i < [llength $rows]} {incr i} {
        lassign [lindex $rows $i] row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set found $i
        }
    }
    if {$found < 0} {
        return -1
    }
    if {$step == 0} {
        return $found
    }
    lassign [lindex $rows $found] row x0 y0 x1 y1
    for {set i 0} {$i < [llength $rows]} {incr i} {
        lassign [lindex $rows $i] other ox0 oy0 ox1 oy1
        if {$oy0 == $y1 && $x >= $ox0 && $x < $ox1} {
            return $i
        }
    }
    return -1
}

# Build each cluster: two rows of cells on legal sites, fixed, with a tie cell of its own
set cluster 0
set cells 0
set area 0.0
set table [open $::env(FLOW_STAGE).spares.tsv w]
puts $table "# cluster\tx_um\ty_um\ttree\tclock_net\treset_net\tcells"
foreach centre $centres tree $domains {
    lassign $centre cx cy
    set prefix [format "spare_%02d" $cluster]
    set made {}
    for {set line 0} {$line < [llength $spare_rows]} {incr line} {
        set index [row_at $cx $cy $line]
        if {$index < 0} {
            error "spares: no row for $prefix line $line at [um $cx] [um $cy] um"
        }
        lassign [lindex $rows $index] row rx0 ry0 rx1 ry1 taken
        set width 0
        foreach {role master_name} [lindex $spare_rows $line] {
            set width [expr {$width + [[$db findMaster sky130_fd_sc_hd__$master_name] getWidth] + $gap}]
        }
        set x [expr {$cx - $width / 2}]
        foreach {role master_name} [lindex $spare_rows $line] {
            set master [$db findMaster sky130_fd_sc_hd__$master_name]
            set cell_width [$master getWidth]
            set x [expr {$rx0 + (($x - $rx0 + $site_width - 1) / $site_width) * $site_width}]
            set moved 1
            while {$moved} {
                set moved 0
                foreach span $taken {
                    lassign $span low high
                    if {$x - $gap < $high && $x + $cell_width + $gap > $low} {
                        set x [expr {$rx0 + (($high + $gap - $rx0 + $site_width - 1) / $site_width) * $site_width}]
                        set moved 1
                    }
                }
            }
            if {$x + $cell_width > $rx1} {
                error "spares: $prefix runs off its row at [um $x] um"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $ry0
            $inst setPlacementStatus FIRM
            lappend taken [list $x [expr {$x + $cell_width}]]
            lappend made $role $inst
            set area [expr {$area + [um $cell_width] * [um [$master getHeight]]}]
            set x [expr {$x + $cell_width + $gap}]
            incr cells
        }
        lset rows $index 5 $taken
    }

    # Tie every gate input and flop data input, and leave the gate outputs open
    # A cell's inputs alternate between the tie's low and high outputs, since the router left two
    # inputs of one xor2 on one net with their mcons 0.17 um apart, under the 0.19 um rule.
    array set member $made
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$member(tie) findITerm LO] connect $tie_net
    set tie_high_net [odb::dbNet_create $block ${prefix}_tie_hi]
    [$member(tie) findITerm HI] connect $tie_high_net
    foreach {role inst} $made {
        if {$role eq "tie"} {
            continue
        }
        if {[string match flop* $role]} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm CLK] connect $clock_net($tree)
            [$inst findITerm RESET_B] connect $reset_net($tree)
            set output [odb::dbNet_create $block ${prefix}_${role}_q]
            [$inst findITerm Q] connect $output
            [$inst findITerm SCD] connect $output
            continue
        }
        set input 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {$input % 2 ? $tie_high_net : $tie_net}]
                incr input
            }
        }
        $inst setDoNotTouch 1
    }
    $member(tie) setDoNotTouch 1
    $tie_net setDoNotTouch 1
    $tie_high_net setDoNotTouch 1
    array unset member
    puts $table [format "%s\t%.2f\t%.2f\t%s\t%s\t%s\t%d" $prefix [um $cx] [um $cy] $tree \
        [$clock_net($tree) getName] [$reset_net($tree) getName] [expr {[llength $made] / 2}]]
    puts [format "spares: %s at %.1f %.1f um on %s" $prefix [um $cx] [um $cy] $tree]
    incr cluster
}
close $table
puts [format "spares: %d clusters, %d cells, %.0f um2" $cluster $cells $area]

# Join the new cells to the supplies
global_connect

# Save the stage
write_db $::env(FLOW_STAGE).odb
write_def $::env(FLOW_STAGE).def
