# Speed grade timing of a routed layout

# Report a failure and stop
proc fail {text} {
    puts "grade timing: FAIL $text"
    exit 1
}

# Take a setting from the environment, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set folder [setting GRADE_DIR ""]
if {$folder eq ""} {
    fail "give GRADE_DIR, the folder for the reports"
}
file mkdir $folder
set corners [setting GRADE_CORNERS "ss ff"]
set sdc [setting GRADE_SDC constraints/func.sdc]
set period [setting CORE_PERIOD 12.5]
set_thread_count 4

# Read the layout
if {[info exists ::env(GRADE_ODB)]} {
    set layout $::env(GRADE_ODB)
    if {[catch {read_db $layout} message]} {
        fail "cannot read $layout: $message"
    }
} else {
    set layout [setting GRADE_DEF ""]
    if {$layout eq ""} {
        fail "give GRADE_ODB, or GRADE_DEF and GRADE_LEFS"
    }
    foreach lef [setting GRADE_LEFS ""] {
        read_lef $lef
    }
    if {[catch {read_def $layout} message]} {
        fail "cannot read $layout: $message"
    }
}
puts "grade timing: $layout at [join $corners " and "], clk_core $period ns, constraints $sdc"

# Read each corner's cells and the SRAMs' typical views
set kit [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref
set cell_lib(ss) [setting SLOW_LIB $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set cell_lib(ff) [setting FAST_LIB $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_libs {}
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend sram_libs $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
define_corners {*}$corners
foreach corner $corners {
    if {![info exists cell_lib($corner)]} {
        fail "no cell library for corner $corner"
    }
    foreach lib [list $cell_lib($corner) {*}$sram_libs] {
        read_liberty -corner $corner $lib
    }
}

# Read each corner's parasitics, which take the corner's name
# A driver whose net has routed wire must be annotated, which catches a truncated or foreign file.
foreach corner $corners {
    set spef [setting GRADE_SPEF_[string toupper $corner] ""]
    if {$spef eq "" || ![file readable $spef]} {
        fail "no readable parasitics for $corner (GRADE_SPEF_[string toupper $corner] '$spef')"
    }
    if {[catch {read_spef -corner $corner $spef} message]} {
        fail "cannot read $spef: $message"
    }
    with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        fail "no annotation count for $spef"
    }
    set wired {}
    foreach line [lrange [split $text "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [sta::sta_to_db_net [$pin net]]
        } else {
            set net [[ord::get_db_block] findNet $name]
        }
        if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
            dict set wired [$net getName] 1
        }
    }
    if {[dict size $wired] > 0} {
        fail "$spef leaves [dict size $wired] routed nets unannotated"
    }
    puts "grade timing: $corner parasitics $spef, $unannotated drivers without wire left unannotated"
}

# Read the functional constraints with propagated clocks
# The port budgets in the constraints count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
if {![file readable $sdc]} {
    fail "cannot read $sdc"
}
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
set core_clock [get_clocks -quiet clk_core]
if {$core_clock eq ""} {
    fail "$sdc defines no clk_core"
}
set read_period [get_property $core_clock period]
if {abs($read_period - $period) > 1e-6} {
    fail "clk_core has a period of $read_period ns, wanted $period"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "grade timing: clocks [join [lmap clock [all_clocks] {format "%s %.3f" [get_name $clock] [get_property $clock period]}] ", "] ns"

# Note that with several corners in one session the divided clocks take the clk_core latency up to
# their gates from every corner at once, early from the fastest and late from the slowest, so a
# path launched or captured on clk_div2 or clk_div4 is too pessimistic. Time each corner alone for those.
if {[llength $corners] > 1} {
    puts "grade timing: generated clocks mix the corners' source latency; paths on them need one corner a session"
}

# Worst slack of a search, n/a where it finds no path
proc worst_of {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return n/a
    }
    return [format %.3f $worst]
}

# Write the worst setup and hold slack of every path group and every clock pair
set summary [open $folder/summary.tsv w]
puts $summary "# corner\tkind\tfrom\tto\tsetup_ns\thold_ns"
foreach corner $corners {
    set found 0
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
            continue
        }
        set setup [worst_of -path_group [list $group] -path_delay max -scenes $corner]
        set hold [worst_of -path_group [list $group] -path_delay min -scenes $corner]
        if {$setup ne "n/a" || $hold ne "n/a"} {
            incr found
        }
        puts $summary [join [list $corner group $group - $setup $hold] "\t"]
        puts [format "grade timing: %s group %-12s setup %8s hold %8s" $corner $group $setup $hold]
    }
    if {$found == 0} {
        close $summary
        fail "no path group has a path at $corner"
    }
    set pairs 0
    foreach from $clocks {
        foreach to $clocks {
            set setup [worst_of -from [get_clocks $from] -to [get_clocks $to] -path_delay max -scenes $corner]
            set hold [worst_of -from [get_clocks $from] -to [get_clocks $to] -path_delay min -scenes $corner]
            if {$setup eq "n/a" && $hold eq "n/a"} {
                continue
            }
            incr pairs
            puts $summary [join [list $corner pair $from $to $setup $hold] "\t"]
            puts [format "grade timing: %s %-8s to %-8s setup %8s hold %8s" $corner $from $to $setup $hold]
        }
    }
    if {$pairs == 0} {
        close $summary
        fail "no clock pair has a path at $corner"
    }
}
close $summary

# Class of a setup endpoint: a merged pattern where one matches, else its pin with every index
# written as [*] and synthesis's cell suffix taken off
set merged_classes [setting GRADE_CLASSES {u_corr.*lane*.sum_*}]
proc endpoint_class {name} {
    foreach pattern $::merged_classes {
        if {[string match $pattern $name]} {
            return $pattern
        }
    }
    regsub {\$_[^/]*} $name "" name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# Collect every setup endpoint below the limit, by launching and capturing clock and class
set limit [setting GRADE_LIMIT 0.5]
set classes {}
set endpoints [open $folder/endpoints.tsv w]
puts $endpoints "# corner\tlaunch\tcapture\tclass\tendpoint\tslack_ns"
foreach corner $corners {
    set count 0
    foreach from $clocks {
        foreach to $clocks {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -scenes $corner \
                -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
            foreach path $paths {
                set pin [get_full_name [get_property $path endpoint]]
                set class [endpoint_class $pin]
                set slack [get_property $path slack]
                dict set classes [list $from $to $class] members $pin 1
                dict set classes [list $from $to $class] below $corner $pin $slack
                puts $endpoints [join [list $corner $from $to $class $pin [format %.3f $slack]] "\t"]
            }
            incr count [llength $paths]
        }
    }
    puts "grade timing: $corner $count setup endpoints below +$limit ns"
}
close $endpoints

# Add the classes of another session's endpoints, to time them at this session's corners
foreach file [setting GRADE_ENDPOINTS ""] {
    set input [open $file]
    set added 0
    foreach line [split [read $input] "\n"] {
        if {[string match #* $line] || [llength [split $line "\t"]] != 6} {
            continue
        }
        lassign [split $line "\t"] corner from to class pin
        if {$from in $clocks && $to in $clocks && [get_pins -quiet $pin] ne ""} {
            dict set classes [list $from $to $class] members $pin 1
            incr added
        }
    }
    close $input
    puts "grade timing: $added endpoints added from $file"
}

# Take each class's endpoints below the limit and below zero, worst slack and worst endpoint at
# every corner
set table [open $folder/classes.tsv w]
puts $table "# launch\tcapture\tclass[join [lmap corner $corners {format "\t%s_below\t%s_failing\t%s_worst_ns\t%s_endpoint" $corner $corner $corner $corner}] ""]"
set rows {}
dict for {key class} $classes {
    lassign $key from to pattern
    set pins [get_pins [dict keys [dict get $class members]]]
    set row $key
    foreach corner $corners {
        set below 0
        set failing 0
        if {[dict exists $class below $corner]} {
            dict for {pin slack} [dict get $class below $corner] {
                incr below
                incr failing [expr {$slack < 0}]
            }
        }
        set paths [find_timing_paths -from [get_clocks $from] -to $pins -path_delay max -scenes $corner \
            -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            close $table
            fail "class $pattern from $from to $to has no path at $corner"
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        set worst_pin [get_full_name [get_property $worst endpoint]]
        lappend row $below $failing [format %.3f [get_property $worst slack]] $worst_pin
        dict set worst_end $key $corner $worst_pin
    }
    lappend rows $row
}
set rows [lsort -real -index 5 $rows]
foreach row $rows {
    puts $table [join $row "\t"]
    set text [format "grade timing: %-8s to %-8s %-44s" {*}[lrange $row 0 2]]
    set at 3
    foreach corner $corners {
        lassign [lrange $row $at [expr {$at + 2}]] below failing worst
        append text [format " %s %5d below, %5d failing, worst %8s" $corner $below $failing $worst]
        incr at 4
    }
    puts $text
}
close $table
if {![llength $rows]} {
    puts "grade timing: no setup endpoint below +$limit ns at any corner"
}

# Write the worst path of each class in full at every corner
foreach corner $corners {
    set report [open $folder/$corner.paths.txt w]
    puts $report "Worst setup path of each class below +$limit ns, $layout at $corner, clk_core $period ns"
    foreach row $rows {
        lassign $row from to pattern
        set pin [dict get $worst_end [list $from $to $pattern] $corner]
        with_output_to_variable text [list report_checks -from [get_clocks $from] -to [get_pins $pin] -path_delay max \
            -scenes $corner -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 4]
        if {![string match *slack* $text]} {
            close $report
            fail "no full path for class $pattern at $corner"
        }
        puts $report "\nClass $pattern, $from to $to\n$text"
    }
    close $report
}

puts "grade timing: reports in $folder"
