# Stand-alone reading of the hand-off views

set top $::env(STANDALONE_TOP)
set mode $::env(STANDALONE_MODE)
set corner $::env(STANDALONE_CORNER)
puts "standalone: reading the $mode views at $corner in [pwd]"

# Read the kit's Liberty and the copied views alone
foreach lib $::env(STANDALONE_LIBERTY) {
    read_liberty $lib
}
read_verilog $top.v
link_design $top
read_spef ${top}_$corner.spef
read_sdc ${top}_$mode.sdc

# Report each clock's worst setup and hold slack
foreach clock [all_clocks] {
    set name [get_name $clock]
    set slack {}
    foreach delay {max min} {
        set paths [find_timing_paths -path_group $name -path_delay $delay]
        lappend slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts [format "standalone: %s %s clock %-8s period %7.3f setup %9s hold %9s" $mode $corner $name \
        [get_property $clock period] {*}$slack]
}
puts [format "standalone: %s %s worst setup %.4f hold %.4f" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Fail on any endpoint that no constraint times
set problems 0
set report ${mode}_${corner}.check_setup.txt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set text [read $file]
close $file
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
    puts "standalone: $mode $corner has $count unconstrained endpoints, listed in $report"
    incr problems
}

if {$problems == 0} {
    puts "standalone: $mode $corner passed"
} else {
    puts "standalone: $mode $corner failed"
}
