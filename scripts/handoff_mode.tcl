# Constraints view of one mode

set mode $::env(MODE_NAME)
set sdc $::env(MODE_VIEW)
set_thread_count $::env(MODE_THREADS)

# Read the routed DEF, the slow corner's libraries and the hand-off parasitics
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MODE_LEFS) {
    read_lef $lef
}
read_def $::env(MODE_DEF)
foreach lib $::env(MODE_LIBERTY) {
    read_liberty $lib
}
read_spef $::env(MODE_SPEF)

# Resolve the source constraints on the routed trees, as sign-off's timing does
set ::clock_tree_built 1
suppress_message STA 1010
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set core_period [format %g [get_property [get_clocks clk_core] period]]
puts "handoff: parasitics $::env(MODE_SPEF), constraints $::env(MODE_SDC), clk_core at $core_period ns"
puts [format "handoff: %s at ss, worst setup slack %.4f ns, worst hold slack %.4f ns" $mode \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the resolved constraints
write_sdc -digits 4 $sdc.new

# Replace the writer's heading, which names the libraries read, so that the file names no file
set file [open $sdc.new]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set first [lsearch -not -regexp $lines {^\s*(#.*)?$}]
set file [open $sdc w]
puts $file "# Iasi-RIBS $mode constraints with clk_core at $core_period ns, resolved on the routed clock trees at ss"
puts $file [join [lrange $lines $first end] "\n"]
close $file
file delete $sdc.new
puts "handoff: wrote $sdc, [expr {[llength $lines] - $first}] lines"
