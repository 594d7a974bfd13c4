# Iasi-RIBS hand-off views

set step $::env(HANDOFF_STEP)
set folder $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)
read_db $::env(HANDOFF_DB)
puts "handoff: $step from $::env(HANDOFF_DB)"

if {$step eq "abstract"} {
    # Block every layer that the block uses over the whole die, since no chip wire may cross it
    write_abstract_lef -bloat_occupied_layers $folder/$top.lef
    puts "handoff: wrote $folder/$top.lef"

    # Leave out the cells that carry no signal
    source flow/settings/taps.tcl
    source flow/settings/route.tcl
    write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_master] $folder/$top.v
    puts "handoff: wrote $folder/$top.v"

} elseif {$step eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
    foreach lib $::env(HANDOFF_LIBERTY) {
        read_liberty $lib
    }

    # Extract the routed wires with the kit's rules for this corner
    puts "handoff: $corner, extraction rules $::env(HANDOFF_RULES)"
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    set spef $folder/${top}_$corner.spef
    write_spef $spef
    read_spef $spef
    puts "handoff: wrote $spef"

    # The model's constraints leave out the port drivers, which the chip supplies itself.
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    puts [format "handoff: %s worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [worst_slack -max] [worst_slack -min]]

    # Write the block as one cell
    set lib $folder/${top}_$corner.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $lib
    puts "handoff: wrote $lib"

} elseif {$step eq "mode"} {
    set mode $::env(HANDOFF_MODE)
    foreach lib $::env(HANDOFF_LIBERTY) {
        read_liberty $lib
    }

    # Resolve the port budgets on the routed trees at ss
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    set sdc $folder/${top}_$mode.sdc
    write_sdc -digits 4 $sdc
    puts "handoff: wrote $sdc"

} else {
    error "handoff: unknown step $step"
}
