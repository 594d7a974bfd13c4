# Flat timing of the hand-off layout

set corner $::env(FLAT_CORNER)
source flow/clock_procs.tcl
set_thread_count $::env(FLAT_THREADS)

# Read the routed DEF, this corner's libraries and the hand-off parasitics
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
read_def $::env(FLAT_DEF)
foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}
read_spef $::env(FLAT_SPEF)
set ::clock_tree_built 1
# Silence the warning that clk_rx shares no period with the other clocks, which every query repeats.
suppress_message STA 1010
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat: $corner, $::env(FLAT_DEF) with $::env(FLAT_SPEF) and $::env(FLAT_SDC)"

# Write one fact a line, its fields apart by tabs
set facts [open $::env(FLAT_FACTS) w]
proc fact {args} {
    global facts
    puts $facts [join $args "\t"]
}
proc ns {seconds} {
    format %.5f [sta::time_sta_ui $seconds]
}

# Write the worst slack of the design and of each clock
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
fact worst setup [format %.5f $setup]
fact worst hold [format %.5f $hold]
puts [format "flat: %s without port drivers, worst setup slack %.4f ns, worst hold slack %.4f ns" $corner $setup $hold]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set row [list group $name [get_property $clock period]]
    foreach delay {max min} {
        set paths [find_timing_paths -path_group $name -path_delay $delay]
        lappend row [expr {[llength $paths] ? [format %.5f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    fact {*}$row
}

# Write each clock's shortest period on paths between registers, as report_clock_min_period gives it
foreach clock [all_clocks] {
    fact period [get_name $clock] [ns [sta::find_clk_min_period $clock 0]]
}

# Write the clock arrival at every register and macro clock pin, clock gates left out
foreach reading [clock_sink_readings] {
    lassign $reading pin name early late
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    set kind [expr {[string match sky130_sram_* $master] ? "macro" : "register"}]
    fact arrival $name $kind [format %.5f $early] [format %.5f $late]
}

# Time the port paths without the credit for a common clock path, which a model of the block cannot give
sta::set_crpr_enabled 0
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach delay {max min} {
        set paths [find_timing_paths -from $port -path_delay $delay]
        if {![llength $paths]} {
            fact input $name $delay none
            continue
        }
        set path [lindex $paths 0]
        set clock [$path target_clk]
        set arrival [ns [[[$path path] start_path] arrival]]
        fact input $name $delay [get_name $clock] [get_property $clock period] $arrival \
            [format %.5f [get_property $path slack]]
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach delay {max min} {
        set paths [find_timing_paths -to $port -path_delay $delay]
        if {![llength $paths]} {
            fact output $name $delay none
            continue
        }
        set path [lindex $paths 0]
        set clock [$path target_clk]
        fact output $name $delay [get_name $clock] [get_property $clock period] [ns [$path data_arrival_time]] \
            [format %.5f [get_property $path slack]]
    }
}

# Time the block again as sign-off does, with the common clock path's credit and the source
# constraints' port drivers
sta::set_crpr_enabled 1
read_sdc $::env(FLAT_DRIVERS)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
fact driven setup [format %.5f $setup]
fact driven hold [format %.5f $hold]
puts [format "flat: %s with the port drivers, worst setup slack %.4f ns, worst hold slack %.4f ns" $corner $setup $hold]
close $facts
puts "flat: wrote $::env(FLAT_FACTS)"
