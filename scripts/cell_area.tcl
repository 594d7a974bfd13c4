# Cell area by unit and by master

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(AREA_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "cell area: reading $::env(AREA_DEF)"

# Name each cell's unit
source flow/unit_procs.tcl
set unit [cell_units $block]

# Sum the standard cells as the floorplan check counts them, without taps, decap and macros
set by_unit [dict create]
set by_master [dict create]
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *decap* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$inst getName]
    set owner [expr {[dict exists $unit $name] ? [dict get $unit $name] : "(top)"}]
    set cell [string map {sky130_fd_sc_hd__ {}} [$master getName]]
    foreach {table key} [list by_unit $owner by_master $cell] {
        if {![dict exists [set $table] $key]} {
            dict set $table $key {0 0.0}
        }
        lassign [dict get [set $table] $key] count sum
        dict set $table $key [list [expr {$count + 1}] [expr {$sum + $area}]]
    }
    incr total_cells
    set total_area [expr {$total_area + $area}]
}
if {!$total_cells} {
    error "cell area: no standard cells in $::env(AREA_DEF)"
}

# Write both tables, masters by area
set report [open $::env(AREA_REPORT) w]
puts $report [format "%-14s %8s %12s" unit cells cell_um2]
foreach owner [lsort [dict keys $by_unit]] {
    lassign [dict get $by_unit $owner] count sum
    puts $report [format "%-14s %8d %12.0f" $owner $count $sum]
}
puts $report [format "%-14s %8d %12.0f" total $total_cells $total_area]
puts $report ""
puts $report [format "%-14s %8s %12s" master cells cell_um2]
set masters [lsort -real -decreasing -index 2 [lmap cell [dict keys $by_master] {
    concat $cell [dict get $by_master $cell]
}]]
foreach row $masters {
    lassign $row cell count sum
    puts $report [format "%-14s %8d %12.0f" $cell $count $sum]
}
close $report
puts [format "cell area: %d cells, %.0f um2, written to %s" $total_cells $total_area $::env(AREA_REPORT)]
