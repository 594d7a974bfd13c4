# Iasi-RIBS congestion probe

source flow/settings/place.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb

# Route globally on met1 to met4, as the router will
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report $::env(FLOW_PREVIOUS).congestion.rpt
global_route -congestion_report_file $report

# Count the gcell edges over their adjusted capacity
set file [open $report]
set edges [regexp -all {violation type} [read $file]]
close $file
puts "congestion: $edges gcell edges over the adjusted capacity"
