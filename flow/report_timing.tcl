# Timing summary by clock

# Write the worst setup and hold slack and the total negative slack of every clock
proc report_timing_summary {stem} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $stem.timing.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $stem.timing.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stem.timing.txt
    set summary [open $stem.summary.txt w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + min(0.0, [get_property $path slack])}]
        }
        set hold [find_timing_paths -path_delay min -path_group $name]
        set hold_worst [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 0.0}]
        puts $summary [format "clock %-8s worst %7.3f tns %9.3f hold %7.3f ends %d" \
            $name $worst $total $hold_worst [llength $paths]]
    }
    puts $summary [format "setup worst %.3f" [sta::worst_slack -max]]
    puts $summary [format "hold worst %.3f" [sta::worst_slack -min]]
    puts $summary [format "cell area %.0f" [expr {[rsz::design_area] * 1e12}]]
    close $summary
    puts [exec cat $stem.summary.txt]
}
