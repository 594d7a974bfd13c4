# Scan chain probes for the shift testbench

if {$argc < 2 || $argc > 3} {
    puts stderr "usage: tclsh chain_probes.tcl CHAINS.tsv PROBES.svh \[WATCHED_PREFIX\]"
    exit 2
}
lassign $argv chain_file probe_file watch_prefix
set watched {}

# Read the chain order, flops only; lockup latches hold no bit
set input [open $chain_file]
set lengths {}
set probes {}
set line_number 0
while {[gets $input line] >= 0} {
    incr line_number
    if {$line == "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] chain position kind tree name
    if {$kind ne "flop"} {
        continue
    }
    while {[llength $lengths] <= $chain} {
        lappend lengths 0
    }
    if {$position != [lindex $lengths $chain]} {
        puts stderr "chain_probes: line $line_number: chain $chain position $position out of order"
        exit 1
    }
    lset lengths $chain [expr {$position + 1}]

    # The database escapes brackets, the netlist writes the whole name as an escaped identifier
    set name [string map {\\ {}} $name]
    lappend probes "  assign chain_state\[$chain\]\[$position\] = dut.\\$name .Q;"
    if {$watch_prefix ne "" && [string first $watch_prefix $name] == 0} {
        lappend watched "dut.\\$name .Q"
    }
}
close $input
if {![llength $lengths]} {
    puts stderr "chain_probes: no flops in $chain_file"
    exit 1
}

# Write the chain lengths and one probe a flop
set longest [tcl::mathfunc::max {*}$lengths]
set output [open $probe_file w]
puts $output "  localparam int CHAINS = [llength $lengths];"
puts $output "  localparam int MAX_LENGTH = $longest;"
puts $output "  localparam int LENGTHS \[CHAINS\] = '{[join $lengths {, }]};"
puts $output "  wire \[MAX_LENGTH-1:0\] chain_state \[CHAINS\];"
puts $output [join $probes "\n"]

# Flops watched for a pattern that they must hold together during the shift
puts $output "  localparam int WATCHED = [llength $watched];"
if {[llength $watched]} {
    puts $output "  wire \[WATCHED-1:0\] watched_state = {[join [lreverse $watched] {, }]};"
} else {
    puts $output "  wire watched_state = 1'b0;"
}
close $output
if {$watch_prefix ne ""} {
    puts "chain_probes: [llength $watched] flops watched, named from $watch_prefix"
    if {![llength $watched]} {
        puts stderr "chain_probes: no flop in the chains is named from $watch_prefix"
        exit 1
    }
}
puts "chain_probes: [llength $probes] flops in [llength $lengths] chains, lengths [join $lengths { }]"
