# Iasi-RIBS hand-off views

set step $::env(HANDOFF_STEP)
set folder $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)
read_db $::env(HANDOFF_DB)
puts "handoff: $step from $::env(HANDOFF_DB)"

# Read a corner's libraries, the hand-off parasitics and the constraints, with the trees built
proc read_timing {} {
    foreach lib $::env(HANDOFF_LIBERTY) {
        read_liberty $lib
    }
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    puts "handoff: parasitics $::env(HANDOFF_SPEF), constraints $::env(HANDOFF_SDC)"
}

if {$step eq "abstract"} {
    # Block every layer that the block uses over the whole die, since no chip wire may cross it
    write_abstract_lef -bloat_occupied_layers $folder/$top.lef
    puts "handoff: wrote $folder/$top.lef"

    # Leave out the cells that carry no signal
    # The router's antenna repair fills its gaps with fill masters that the flow's list does not
    # name (FILLER_ANT_4, a fill_4, on the ECO layout), so every fill master in the block goes too.
    source flow/settings/taps.tcl
    source flow/settings/route.tcl
    set physical [concat $decap_cells $fill_cells $tap_master]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__fill_* $master] && $master ni $physical} {
            lappend physical $master
            puts "handoff: $master left out of the netlist too, first placed as [$inst getName]"
        }
    }
    write_verilog -remove_cells $physical $folder/$top.v
    puts "handoff: wrote $folder/$top.v"

    # Write the database back as DEF, so that make can hold it to the DEF that sign-off reads
    write_def $::env(HANDOFF_LAYOUT_DEF)
    puts "handoff: wrote $::env(HANDOFF_LAYOUT_DEF)"

} elseif {$step eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
    read_timing
    puts [format "handoff: %s without port drivers, worst setup slack %.4f ns, worst hold slack %.4f ns" $corner \
        [worst_slack -max] [worst_slack -min]]

    # Write the block as one cell
    set lib $folder/${top}_$corner.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $lib
    puts "handoff: wrote $lib"

    # Raise clk_core's minimum period to what the divided clocks need
    # The model writer counts the paths of clk_core itself, but clk_div2 and clk_div4 come from the
    # same pin, and where their own paths are the tighter, each scaled to clk_core sets the period.
    set core_period [get_property [get_clocks clk_core] period]
    set needed [sta::time_sta_ui [sta::find_clk_min_period [get_clocks clk_core] 0]]
    foreach name {clk_div2 clk_div4} {
        set clock [get_clocks $name]
        set scaled [expr {[sta::time_sta_ui [sta::find_clk_min_period $clock 0]] * $core_period \
            / [get_property $clock period]}]
        puts [format "handoff: %s needs a clk_core period of %.5f ns" $name $scaled]
        set needed [expr {max($needed, $scaled)}]
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern {(related_pin : "clk_core";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);)}
    if {![regexp $pattern $text -> head rise middle fall tail]} {
        error "handoff: no minimum period of clk_core in $lib"
    }
    if {$needed > $rise} {
        set value [format %.5f $needed]
        regsub $pattern $text "\\1$value\\3$value\\5" text
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
        puts [format "handoff: clk_core minimum period raised from %.5f to %s ns" $rise $value]
    } else {
        puts [format "handoff: clk_core minimum period %.5f ns, set by clk_core's own paths" $rise]
    }

    # Time the block again with the source constraints' port drivers, as sign-off does
    # The model leaves them out because the chip brings its own drivers. Without them an input port
    # switches with an ideal edge, which reads a hold path from that port tens of ps early at ss.
    read_sdc $::env(HANDOFF_DRIVERS)
    puts [format "handoff: %s with the port drivers, worst setup slack %.4f ns, worst hold slack %.4f ns" $corner \
        [worst_slack -max] [worst_slack -min]]

} else {
    error "handoff: unknown step $step"
}
