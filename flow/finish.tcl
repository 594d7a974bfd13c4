# Iasi-RIBS finishing

source flow/settings/pdn.tcl
source flow/settings/taps.tcl
source flow/settings/route.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]

# Count the gate pins that the antenna check found over a limit after the ECO
set file [open $::env(FINAL_ANTENNA_LIST)]
set antenna_pins [llength [lsearch -all -inline -not [split [read $file] "\n"] {}]]
close $file
puts "finish: $antenna_pins gate pins over an antenna limit"

# Fill the gaps in the rows
filler_placement [concat $decap_cells $fill_cells]
check_placement
set decaps 0
set fillers 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $decap_cells} {
        incr decaps
    } elseif {$name in $fill_cells} {
        incr fillers
    }
}
puts "finish: $decaps decap and $fillers filler cells placed"

# Join every supply pin, the new cells included
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts "finish: $unconnected supply pins left unconnected"

# Check the filled layout with the router's rules
set markers_file $::env(FLOW_STAGE).drc.rpt
drt::check_drc -output_file $markers_file
set file [open $markers_file]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "finish: $markers router violations after fill"

# Keep a failed layout for study, under a name that no later stage reads
if {$unconnected > 0 || $markers > 0 || $antenna_pins > 0} {
    write_db $::env(FLOW_STAGE).failed.odb
    error "finish: $unconnected unconnected supply pins, $markers router violations, $antenna_pins antenna pins"
}

# Write the final database, DEF and netlists
file mkdir [file dirname $::env(FINAL)]
write_def $::env(FINAL).def
set physical [concat $decap_cells $fill_cells $tap_master]
write_verilog -remove_cells $physical $::env(FINAL).v
write_verilog -include_pwr_gnd $::env(FINAL).pwr.v
write_db $::env(FLOW_STAGE).odb
