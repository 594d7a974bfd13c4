# Iasi-RIBS cells by unit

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
set block [ord::get_db_block]

# Name each cell's unit
source flow/unit_procs.tcl
set unit [cell_units $block]

# Count cells and standard-cell area by unit; cells that reach only ports count to the top
set counts [dict create]
set areas [dict create]
set macros [dict create]
set total_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set owner [expr {[dict exists $unit $name] ? [dict get $unit $name] : "(top)"}]
    set master [$inst getMaster]
    if {![dict exists $counts $owner]} {
        dict set counts $owner 0
        dict set areas $owner 0.0
        dict set macros $owner 0
    }
    dict incr counts $owner
    incr total_cells
    if {[$master isBlock]} {
        dict incr macros $owner
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDefUnits], 2)}]
    dict set areas $owner [expr {[dict get $areas $owner] + $area}]
}
set report [open $::env(UNITS_REPORT) w]
puts $report [format "%-10s %8s %7s %12s" unit cells macros cell_um2]
set total_area 0.0
foreach owner [lsort [dict keys $counts]] {
    puts $report [format "%-10s %8d %7d %12.0f" $owner [dict get $counts $owner] [dict get $macros $owner] [dict get $areas $owner]]
    set total_area [expr {$total_area + [dict get $areas $owner]}]
}
puts $report [format "%-10s %8d %7s %12.0f" total $total_cells "" $total_area]
close $report
puts [exec cat $::env(UNITS_REPORT)]
