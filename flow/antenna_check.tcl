# Iasi-RIBS antenna check

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)

# Check every routed net by the technology LEF's rules
set report $::env(ANTENNA_REPORT)
set nets [check_antennas -report_file $report]

# List each gate pin that breaks a rule, with the worst ratio over its limit
set file [open $report]
set text [read $file]
close $file
set pins [dict create]
set net ""
set pin ""
set ratio 0.0
foreach line [split $text "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {area ratio:\s+([\d.]+)} $line -> ratio]} {
        continue
    }
    if {[regexp {Required ratio:\s+([\d.]+) .*VIOLATED} $line -> limit]} {
        set excess [expr {$ratio / $limit}]
        if {![dict exists $pins $net,$pin] || [lindex [dict get $pins $net,$pin] 2] < $excess} {
            dict set pins $net,$pin [list $net $pin $excess]
        }
    }
}
set list [open $::env(ANTENNA_LIST) w]
dict for {key row} $pins {
    lassign $row net pin excess
    puts $list [format "%s\t%s\t%.2f" $net $pin $excess]
}
close $list
puts "antenna check: $nets nets and [dict size $pins] gate pins over a limit, listed in $::env(ANTENNA_LIST)"

# A report that lists violations must be read to the end
if {$nets > 0 && [dict size $pins] == 0} {
    error "antenna check: $nets nets reported, but no pin could be read from $report"
}
