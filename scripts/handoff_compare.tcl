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

# Read sign-off's figures and the DEF that it judged
set report [json::json2dict [slurp $::env(COMPARE_REPORT)]]
set figures [dict get $report figures]
set judged {}
dict for {path sum} [dict get $report inputs] {
    if {[string match *.def $path]} {
        lappend judged $path $sum
    }
}
set ours [lindex [exec sha256sum $::env(COMPARE_DEF)] 0]
if {[llength $judged] != 2} {
    fail "sign-off's report names [expr {[llength $judged] / 2}] DEF files, not one"
} elseif {[lindex $judged 1] ne $ours} {
    fail "sign-off judged [lindex $judged 0] ([string range [lindex $judged 1] 0 15]),\
        not the hand-off layout $::env(COMPARE_DEF) ([string range $ours 0 15])"
} else {
    puts "compare: sign-off ([dict get $report verdict]) judged [lindex $judged 0], the same DEF as $::env(COMPARE_DEF),\
        sha256 [string range $ours 0 15]"
}

# Collect the worst slack of each session: session, mode, corner, setup, hold
# The model sessions and flat timing read the model constraints without port drivers. Their rows
# take the slack that each timed again with the source constraints' drivers, as sign-off times the block.
set rows {}
foreach corner $::env(COMPARE_CORNERS) {
    set pattern "^handoff: $corner with the port drivers, worst setup slack (\\S+) ns, worst hold slack (\\S+) ns$"
    if {[regexp -line $pattern [slurp $folder/logs/$corner.log] -> setup hold]} {
        lappend rows [list "model session" func $corner $setup $hold]
    } else {
        fail "no slack line with the port drivers in $folder/logs/$corner.log"
    }
    set facts [slurp $folder/flat/$corner.tsv]
    if {[regexp -line {^driven\tsetup\t(\S+)$} $facts -> setup] && [regexp -line {^driven\thold\t(\S+)$} $facts -> hold]} {
        lappend rows [list "flat timing" func $corner $setup $hold]
    } else {
        fail "no worst slack with the port drivers in $folder/flat/$corner.tsv"
    }
}
foreach mode $::env(COMPARE_MODES) {
    set pattern "^handoff: $mode at ss, worst setup slack (\\S+) ns, worst hold slack (\\S+) ns$"
    if {[regexp -line $pattern [slurp $folder/logs/$mode.log] -> setup hold]} {
        lappend rows [list "mode session" $mode ss_100C_1v60 $setup $hold]
    } else {
        fail "no slack line in $folder/logs/$mode.log"
    }
}

# Hold each to sign-off's figure of the same mode and corner
set table [open $folder/compare.txt w]
set heading [format "%-14s %-5s %-13s %9s %9s %8s %9s %9s %8s" session mode corner setup sign-off diff hold sign-off diff]
puts $table $heading
puts "compare: $heading"
foreach row $rows {
    lassign $row session mode corner setup hold
    set line [format "%-14s %-5s %-13s" $session $mode $corner]
    set differs {}
    foreach side {setup hold} value [list $setup $hold] {
        set key ${side}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} {
            fail "sign-off's report has no $key"
            append line [format " %9.4f %9s %8s" $value n/a n/a]
            continue
        }
        set theirs [dict get $figures $key]
        set diff [expr {$value - $theirs}]
        append line [format " %9.4f %9.4f %+8.4f" $value $theirs $diff]
        if {abs($diff) > $tolerance} {
            lappend differs $side
        }
    }
    puts $table $line
    puts "compare: $line"
    if {[llength $differs]} {
        fail "$session, $mode at $corner: [join $differs " and "] slack differs from sign-off's by more than $tolerance ns"
    }
}
close $table
puts "compare: [llength $rows] sessions against sign-off, $failed checks failed, table in $folder/compare.txt"
exit [expr {$failed > 0}]
