# Iasi-RIBS congestion probe

source flow/settings/place.tcl
source flow/settings/route.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb
foreach lib [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer resistance capacitance} $route_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer

# Route globally and report the overflow of each layer from the router's table
proc probe_route {capacity adjustments report} {
    foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    file delete $report
    with_output_to_variable text {
        global_route -congestion_report_file $report -allow_congestion -verbose
    }
    set start [string last "Final congestion report" $text]
    if {$start < 0} {
        error "congestion: the router printed no congestion report on the $capacity capacity"
    }
    set table [string range $text $start end]
    set layers 0
    foreach line [split $table \n] {
        if {[regexp {^(met\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) / +(\d+) / +(\d+)} $line -> \
                layer resource demand usage horizontal vertical total]} {
            puts [format "congestion: %s capacity, %s usage %5.2f%%, %d edges over" $capacity $layer $usage $total]
            incr layers
        }
    }
    if {$layers == 0} {
        error "congestion: no layer lines in the router's report on the $capacity capacity"
    }

    # The router writes no report where no edge is over capacity.
    set edges 0
    if {[file exists $report]} {
        set file [open $report]
        set edges [regexp -all {violation type} [read $file]]
        close $file
    }
    puts "congestion: $edges gcell edges over the $capacity capacity"
}

# Route on the real tracks, then with the router's adjustments
set no_adjustments {}
foreach {layer adjustment} $route_adjustments {
    lappend no_adjustments $layer 0.0
}
probe_route real $no_adjustments $::env(FLOW_PREVIOUS).real.rpt
probe_route adjusted $route_adjustments $::env(FLOW_PREVIOUS).congestion.rpt
