# Crossings among the synchronous clocks

set clocks {clk_core clk_div2 clk_div4}
set corners {ss ff}
set folder $::env(CROSSING_DIR)
file mkdir $folder

# Every ordered pair of these clocks carries data by the design, so each must show paths.
set directions {}
foreach from $clocks {
    foreach to $clocks {
        if {$from ne $to} {
            lappend directions [list $from $to]
        }
    }
}

# Merge the corners into one table once both have been measured
if {![info exists ::env(CROSSING_CORNER)]} {
    set slack [dict create]
    foreach corner $corners {
        set rows 0
        set file [open $folder/$corner.tsv]
        foreach line [split [read $file] "\n"] {
            if {[llength [split $line "\t"]] == 6} {
                lassign [split $line "\t"] from to setup hold setup_end hold_end
                dict set slack $from,$to,$corner [list $setup $hold]
                incr rows
            }
        }
        close $file
        puts "crossings: $rows directions read at $corner"
    }
    set table [open $folder/crossings.rst w]
    puts $table ".. list-table:: Worst slack of each crossing (ns), routed layout with extracted parasitics"
    puts $table "   :header-rows: 1"
    puts $table ""
    puts $table "   * - From"
    puts $table "     - To"
    foreach corner $corners {
        puts $table "     - Setup at $corner"
        puts $table "     - Hold at $corner"
    }
    set missing 0
    foreach direction $directions {
        lassign $direction from to
        puts $table "   * - $from"
        puts $table "     - $to"
        foreach corner $corners {
            if {![dict exists $slack $from,$to,$corner]} {
                puts "crossings: FAIL $from to $to has no row at $corner"
                incr missing
                lassign {n/a n/a} setup hold
            } else {
                lassign [dict get $slack $from,$to,$corner] setup hold
            }
            puts $table "     - $setup"
            puts $table "     - $hold"
        }
    }
    close $table
    puts "crossings: wrote $folder/crossings.rst"

    # Add the named paths, where the caller lists them
    if {[info exists ::env(CROSSING_NAMED)]} {
        set table [open $folder/crossings.rst a]
        puts $table ""
        puts $table ".. list-table:: Worst slack of each named path (ns)"
        puts $table "   :header-rows: 1"
        puts $table ""
        puts $table "   * - From"
        puts $table "     - To"
        foreach corner $corners {
            puts $table "     - Setup at $corner"
            puts $table "     - Hold at $corner"
        }
        foreach {from to} $::env(CROSSING_NAMED) {
            puts $table "   * - ``$from``"
            puts $table "     - ``$to``"
            foreach corner $corners {
                set file [open $folder/$corner.named.tsv]
                set row [lsearch -inline -exact -index 0 [lmap line [split [read $file] "\n"] {split $line "\t"}] $from]
                close $file
                if {![llength $row]} {
                    puts "crossings: FAIL $from to $to has no row at $corner"
                    incr missing
                    set row {- - n/a n/a}
                }
                puts $table "     - [lindex $row 2]"
                puts $table "     - [lindex $row 3]"
            }
        }
        close $table
    }

    # Add the worst clock-gating check of each corner
    set table [open $folder/crossings.rst a]
    puts $table ""
    puts $table ".. list-table:: Worst clock-gating check over every clock gate's enable (ns)"
    puts $table "   :header-rows: 1"
    puts $table ""
    puts $table "   * - Corner"
    puts $table "     - Gates"
    puts $table "     - Setup"
    puts $table "     - At"
    puts $table "     - Hold"
    puts $table "     - At"
    foreach corner $corners {
        if {![file exists $folder/$corner.gating.tsv]} {
            puts "crossings: FAIL no clock-gating row at $corner"
            incr missing
            continue
        }
        set file [open $folder/$corner.gating.tsv]
        lassign [split [string trim [read $file]] "\t"] row_corner gates setup setup_end hold hold_end
        close $file
        puts $table "   * - $corner"
        puts $table "     - $gates"
        puts $table "     - $setup"
        puts $table "     - ``$setup_end``"
        puts $table "     - $hold"
        puts $table "     - ``$hold_end``"
    }
    close $table
    if {$missing > 0} {
        error "crossings: $missing rows missing"
    }
    return
}

# Read the routed layout at one corner, with the wires that sign-off's extraction gives
source flow/report_timing.tcl
set corner $::env(CROSSING_CORNER)
set_thread_count $::env(FLOW_THREADS)
read_db $::env(CROSSING_DB)
if {$corner eq "ss"} {
    set libs [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)]
} else {
    set libs [list $::env(FAST_LIB) {*}$::env(SRAM_LIBS)]
}
foreach lib $libs {
    read_liberty $lib
}
read_spef $::env(CROSSING_SPEF)
puts "crossings: $::env(CROSSING_DB) at $corner, parasitics $::env(CROSSING_SPEF)"
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
report_timing_summary $folder/$corner

# Take the worst setup and hold path of each direction
set tsv [open $folder/$corner.tsv w]
set empty 0
foreach direction $directions {
    lassign $direction from to
    set row [list $from $to]
    set ends {}
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "crossings: FAIL $from to $to shows no $delay path at $corner"
            incr empty
            lappend row n/a
            lappend ends n/a
            continue
        }
        set path [lindex $paths 0]
        lappend row [format %.3f [get_property $path slack]]
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    lassign $row from to setup hold
    puts [format "crossings: %-8s to %-8s at %s setup %8s hold %8s" $from $to $corner $setup $hold]
    puts $tsv [join [concat $row $ends] "\t"]
}
close $tsv
if {$empty > 0} {
    file delete $folder/$corner.tsv
    error "crossings: $empty checks without a path at $corner"
}

# Take the worst setup and hold path of each named pair of pin patterns
if {[info exists ::env(CROSSING_NAMED)]} {
    set named [open $folder/$corner.named.tsv w]
    foreach {from to} $::env(CROSSING_NAMED) {
        set row [list $from $to]
        foreach delay {max min} {
            set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay $delay \
                -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                close $named
                file delete $folder/$corner.named.tsv
                error "crossings: no $delay path from $from to $to at $corner"
            }
            lappend row [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts [format "crossings: %s to %s at %s setup %s hold %s" $from $to $corner [lindex $row 2] [lindex $row 3]]
        puts $named [join $row "\t"]
    }
    close $named
}

# Take the worst clock-gating check over the enable pins of every clock gate
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] -filter "lib_pin_name == GATE"]
set row [list [llength $gate_pins]]
foreach delay {max min} {
    set paths [find_timing_paths -to $gate_pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "crossings: no $delay path to a clock gate enable at $corner"
    }
    set path [lindex $paths 0]
    lappend row [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}
puts [format "crossings: clock-gating checks of %d gates at %s, setup %s (%s), hold %s (%s)" [lindex $row 0] $corner {*}[lrange $row 1 end]]
set gating [open $folder/$corner.gating.tsv w]
puts $gating [join [linsert $row 0 $corner] "\t"]
close $gating
