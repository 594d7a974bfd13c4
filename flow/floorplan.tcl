# Iasi-RIBS floorplan

source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
set_thread_count $::env(FLOW_THREADS)

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Find the macros by master and instance name
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

set macro_area 0.0
foreach name [concat $west_column $east_column] {
    set master [[find_macro $name] getMaster]
    set macro_width($name) [expr {[$master getWidth] / double($dbu)}]
    set macro_height($name) [expr {[$master getHeight] / double($dbu)}]
    set macro_area [expr {$macro_area + $macro_width($name) * $macro_height($name)}]
}

# Count the standard-cell area with every flop already in its scan twin
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regsub {^sky130_fd_sc_hd__(e?df)} [$master getName] {sky130_fd_sc_hd__s\1} twin]} {
        set master [$db findMaster $twin]
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Take the frozen outline, which must lie on the site and row grid
lassign $die_area die_left die_bottom die_right die_top
lassign $core_area core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
foreach {length step name} [list [expr {$core_left - $die_left}] $site_width "west core inset" \
        $core_width $site_width "core width" [expr {$core_bottom - $die_bottom}] $row_height "south core inset" \
        $core_height $row_height "core height"] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        error "floorplan: $name of $length um is not a whole number of $step um steps"
    }
}

# Stack each column down from the core top, each SRAM top edge on the 6.9 um grid
proc top_on_grid {limit grid offset} {
    expr {floor(($limit - $offset) / $grid) * $grid + $offset}
}

proc stack_column {names core_top} {
    global macro_height macro_channel sram_top_grid sram_top_offset
    set top [top_on_grid $core_top $sram_top_grid $sram_top_offset]
    set places {}
    foreach name $names {
        set bottom [expr {$top - $macro_height($name)}]
        lappend places $name $bottom
        set top [top_on_grid [expr {$bottom - $macro_channel}] $sram_top_grid $sram_top_offset]
    }
    return $places
}

set west_places [stack_column $west_column $core_top]
set east_places [stack_column $east_column $core_top]
foreach places [list $west_places $east_places] {
    set below [expr {[lindex $places end] - $core_bottom}]
    if {$below < $south_channel} {
        error [format "floorplan: %.2f um below %s, under the %.1f um channel" $below [lindex $places end-1] $south_channel]
    }
}

set west_width 0.0
foreach name $west_column {
    set west_width [expr {max($west_width, $macro_width($name))}]
}
set east_width 0.0
foreach name $east_column {
    set east_width [expr {max($east_width, $macro_width($name))}]
}
set central [expr {$core_width - $west_width - $east_width}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]

# Report the starting utilization and the room that its tolerance leaves
set free_area [expr {$core_width * $core_height - $macro_area}]
set util [expr {$cell_area / $free_area}]
set cells [expr {[llength [$block getInsts]] - [llength $west_column] - [llength $east_column]}]
set room [expr {($util_target + $util_tolerance / 100.0) * $free_area - $cell_area}]

puts [format "floorplan: %d cells outside the macros, %d flops, %.0f um2 with scan twins" $cells $flops $cell_area]
puts [format "floorplan: macros %.0f um2" $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
    $core_width $core_height $die_width $die_height $aspect]
puts [format "floorplan: central channel %.2f um, utilization outside the macros %.2f%%, target %.1f%% within %.1f points" \
    $central [expr {100 * $util}] [expr {100 * $util_target}] $util_tolerance]
puts [format "floorplan: %.0f um2 of cells to the upper limit, %.0f cells of the mean %.2f um2" \
    $room [expr {$room / ($cell_area / $cells)}] [expr {$cell_area / $cells}]]
if {$aspect > $aspect_max} {
    error "floorplan: aspect [format %.3f $aspect] over $aspect_max"
}

# Make the die, rows and tracks
initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area
make_tracks

# Place the macros, the west column mirrored and flush with the west core edge
foreach {name bottom} $west_places {
    place_macro -macro_name [[find_macro $name] getName] -location [list $core_left $bottom] \
        -orientation $west_orient -exact
}
foreach {name bottom} $east_places {
    set left [expr {$core_right - $macro_width($name)}]
    place_macro -macro_name [[find_macro $name] getName] -location [list $left $bottom] \
        -orientation $east_orient -exact
}
foreach name [concat $west_column $east_column] {
    set inst [find_macro $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-10s %-4s %8.2f %8.2f %8.2f %8.2f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Cut the rows at the macros and drop pieces too short for taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_height 14

# Block the macro channels softly so that global placement leaves them for routing
proc soft_blockage {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDefUnits]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# Each channel runs under a macro, or between two, and opens where the narrower one ends
proc column_gaps {places core_bottom} {
    global macro_height macro_width
    set gaps {}
    set above {}
    foreach {name bottom} $places {
        if {$above ne ""} {
            lappend gaps [expr {$bottom + $macro_height($name)}] $above \
                [expr {min($macro_width($name), $macro_width($above_name))}]
        }
        set above $bottom
        set above_name $name
    }
    lappend gaps $core_bottom $above $macro_width($above_name)
}

set west_gaps [column_gaps $west_places $core_bottom]
set east_gaps [column_gaps $east_places $core_bottom]
foreach {low high width} $west_gaps {
    set mouth [expr {$core_left + $width}]
    set depth [expr {$low > $core_bottom ? $width : $mouth_depth}]
    soft_blockage [expr {$mouth - $depth}] $low $mouth $high
    puts [format "floorplan: west channel %.2f to %.2f um, mouth at %.2f um, blocked for %.2f um" $low $high $mouth $depth]
}
foreach {low high width} $east_gaps {
    set mouth [expr {$core_right - $width}]
    set depth [expr {$low > $core_bottom ? $width : $mouth_depth}]
    soft_blockage $mouth $low [expr {$mouth + $depth}] $high
    puts [format "floorplan: east channel %.2f to %.2f um, mouth at %.2f um, blocked for %.2f um" $low $high $mouth $depth]
}

# Place every pin on its frozen shape
# The chip floorplan takes release 1.1's footprint, so each pin keeps the layer and box of the
# footprint table, moved east with the east column by the central channel's widening, not a
# place that the pin placer would choose for this netlist. The supply pins are the met5 straps,
# which the power grid stage draws.
source flow/footprint.tcl
set tech [[ord::get_db] getTech]
set widening [expr {round($footprint_widening * $dbu)}]
set placed_pins 0
foreach row [footprint_widened [footprint_read $footprint_table] $widening] {
    lassign $row kind name layer x0 y0 x1 y1
    if {$kind ne "pin" || $name in [list $power_net $ground_net]} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: the footprint table names pin $name, which the netlist lacks"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    incr placed_pins
}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "floorplan: pin [$bterm getName] has no shape in $footprint_table"
    }
}
puts [format "floorplan: %d pins placed from %s, the east ones %.2f um east" $placed_pins $footprint_table $footprint_widening]

# Save the stage
write_db $::env(FLOW_STAGE).odb
write_def $::env(FLOW_STAGE).def
