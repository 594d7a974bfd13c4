# Hand-off slack against sign-off

package require json

set folder $::env(COMPARE_DIR)
set tolerance $::env(COMPARE_TOLERANCE)
set failed 0

proc fail {text} {
    global failed
    puts "compare: FAIL $text"
    incr failed
}

# Read a file, or fail when it is missing
proc slurp {path} {
    if {![file exists $path]} {
        fail "missing: $path"
        return ""
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Read sign-off's figures at each grade, its period and the DEF that it judged
set periods [dict create]
foreach entry $::env(COMPARE_MODES) {
    lassign $entry view mode period
    dict set periods $view $period
}
set ours [lindex [exec sha256sum $::env(COMPARE_DEF)] 0]
set figures [dict create]
foreach {grade path} $::env(COMPARE_REPORTS) {
    set text [slurp $path]
    if {$text eq ""} {
        dict set figures $grade {}
        continue
    }
    set report [json::json2dict $text]
    dict set figures $grade [dict get $report figures]
    set judged {}
    dict for {input sum} [dict get $report inputs] {
        if {[string match *.def $input]} {
            lappend judged $input $sum
        }
    }
    if {[llength $judged] != 2} {
        fail "sign-off's report $path names [expr {[llength $judged] / 2}] DEF files, not one"
    } elseif {[lindex $judged 1] ne $ours} {
        fail "sign-off at $grade judged [lindex $judged 0] ([string range [lindex $judged 1] 0 15]),\
            not the hand-off layout $::env(COMPARE_DEF) ([string range $ours 0 15])"
    } else {
        puts "compare: sign-off at $grade ([dict get $report verdict]) judged [lindex $judged 0], the same DEF as\
            $::env(COMPARE_DEF), sha256 [string range $ours 0 15]"
    }
    set period [expr {[dict exists $report figures period_ns] ? [dict get $report figures period_ns] : "none"}]
    if {![string is double -strict $period] || abs($period - [dict get $periods $grade]) > 1e-4} {
        fail "sign-off at $grade timed clk_core at a period of $period ns, not [dict get $periods $grade] ns"
    } else {
        puts "compare: sign-off at $grade timed clk_core at $period ns"
    }
}
set first_grade [lindex $::env(COMPARE_REPORTS) 0]

# Collect the worst slack of each session: session, view, grade, sign-off mode, corner, setup, hold
# The model sessions and flat timing read the model constraints without port drivers. Their rows
# take the slack that each timed again with the source constraints' drivers, as sign-off times the block.
# The models are made at the first grade alone, and flat timing runs at every grade.
set rows {}
foreach corner $::env(COMPARE_CORNERS) {
    set pattern "^handoff: $corner with the port drivers, worst setup slack (\\S+) ns, worst hold slack (\\S+) ns$"
    if {[regexp -line $pattern [slurp $folder/logs/$corner.log] -> setup hold]} {
        lappend rows [list "model session" $first_grade $first_grade func $corner $setup $hold]
    } else {
        fail "no slack line with the port drivers in $folder/logs/$corner.log"
    }
    foreach {grade path} $::env(COMPARE_REPORTS) {
        set facts [slurp $folder/flat/$grade/$corner.tsv]
        if {[regexp -line {^driven\tsetup\t(\S+)$} $facts -> setup] && [regexp -line {^driven\thold\t(\S+)$} $facts -> hold]} {
            lappend rows [list "flat timing" $grade $grade func $corner $setup $hold]
        } else {
            fail "no worst slack with the port drivers in $folder/flat/$grade/$corner.tsv"
        }
    }
}

# Each mode view against its own grade's sign-off, and shift against the first grade's
foreach entry $::env(COMPARE_MODES) {
    lassign $entry view mode
    set grade [expr {[dict exists $figures $view] ? $view : $first_grade}]
    set pattern "^handoff: $view at ss, worst setup slack (\\S+) ns, worst hold slack (\\S+) ns$"
    if {[regexp -line $pattern [slurp $folder/logs/$view.log] -> setup hold]} {
        lappend rows [list "mode session" $view $grade $mode ss_100C_1v60 $setup $hold]
    } else {
        fail "no slack line in $folder/logs/$view.log"
    }
}

# Hold each to sign-off's figure of the same grade, mode and corner
set table [open $folder/compare.txt w]
set heading [format "%-14s %-9s %-9s %-13s %9s %9s %8s %9s %9s %8s" session view sign-off corner setup sign-off diff \
    hold sign-off diff]
puts $table $heading
puts "compare: $heading"
foreach row $rows {
    lassign $row session view grade mode corner setup hold
    set line [format "%-14s %-9s %-9s %-13s" $session $view $grade $corner]
    set differs {}
    foreach side {setup hold} value [list $setup $hold] {
        set key ${side}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $grade $key]} {
            fail "sign-off's report at $grade has no $key"
            append line [format " %9.4f %9s %8s" $value n/a n/a]
            continue
        }
        set theirs [dict get $figures $grade $key]
        set diff [expr {$value - $theirs}]
        append line [format " %9.4f %9.4f %+8.4f" $value $theirs $diff]
        if {abs($diff) > $tolerance} {
            lappend differs $side
        }
    }
    puts $table $line
    puts "compare: $line"
    if {[llength $differs]} {
        fail "$session of $view at $corner: [join $differs " and "] slack differs from sign-off's at $grade by more than\
            $tolerance ns"
    }
}
close $table
puts "compare: [llength $rows] sessions against sign-off, $failed checks failed, table in $folder/compare.txt"
exit [expr {$failed > 0}]
