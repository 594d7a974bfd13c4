# Iasi-RIBS ECO routing with held wiring

source flow/settings/place.tcl
source flow/settings/route.tcl
set_thread_count $::env(FLOW_THREADS)
set step $::env(ECO_ROUTE_STEP)
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ECO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Room given back around a marker between routed nets alone, in um, where there are no more
# markers than marker_limit
set marker_room 1.0
set marker_limit 100

# Count the router's markers in a report, and the held nets that they name or that lie beside them
proc read_markers {report} {
    set block [ord::get_db_block]
    set file [open $report]
    set text [read $file]
    close $file
    set held {}
    set boxes {}
    foreach line [split $text "\n"] {
        if {[string match *srcs:* $line]} {
            foreach word [lrange [split [string trim $line] " "] 1 end] {
                regsub {^net:} $word {} name
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    lappend held $name
                }
            }
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * [$block getDefUnits])}}]
        }
    }

    # A few markers that name no held net are given room by the held nets around them instead
    if {![llength $held] && [llength $boxes] && [llength $boxes] <= $::marker_limit} {
        set margin [expr {round($::marker_room * [$block getDefUnits])}]
        foreach net [$block getNets] {
            if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    foreach box $boxes {
                        lassign $box x1 y1 x2 y2
                        if {[$shape xMin] < $x2 + $margin && [$shape xMax] > $x1 - $margin
                            && [$shape yMin] < $y2 + $margin && [$shape yMax] > $y1 - $margin} {
                            lappend held [$net getName]
                        }
                    }
                }
            }
        }
    }
    list [regexp -all {violation type} $text] [lsort -unique $held]
}

if {$step eq "route"} {
    # Route the signal nets that are left, around the held nets' special wiring. A metal-only ECO
    # names its own layers, so that its new wiring stays off the masks that it keeps.
    if {[info exists ::env(ECO_SIGNAL_LAYERS)]} {
        set signal_layers $::env(ECO_SIGNAL_LAYERS)
        set clock_layers $::env(ECO_SIGNAL_LAYERS)
    }
    puts "eco route: signal layers $signal_layers"
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -verbose
    set violations $::env(FLOW_STAGE).drc.rpt
    # A pin that held wiring shuts in stops the router, which names it in the log, and the next
    # round gives back the held nets beside it
    set file [open $::env(ECO_RELEASE) w]
    close $file
    if {[info exists ::env(ECO_SIGNAL_LAYERS)]} {
        lassign [split $::env(ECO_SIGNAL_LAYERS) -] bottom top
        detailed_route -output_drc $violations -droute_end_iter $route_iterations -verbose 1 \
            -bottom_routing_layer $bottom -top_routing_layer $top
    } else {
        detailed_route -output_drc $violations -droute_end_iter $route_iterations -verbose 1
    }
    lassign [read_markers $violations] markers held
    puts "eco route: $markers router violations, [llength $held] held nets among them"

    # Give back the held nets that a violation names, so that the next round routes them too
    set file [open $::env(ECO_RELEASE) w]
    puts -nonewline $file [join $held "\n"]
    close $file
    if {$markers > 0} {
        error "eco route: $markers router violations"
    }
    write_def $::env(ECO_ROUTED_DEF)
}

if {$step eq "load"} {
    # Check the spliced layout with the router's rules and keep it as the stage's database
    check_placement
    set violations $::env(FLOW_STAGE).drc.rpt
    drt::check_drc -output_file $violations
    lassign [read_markers $violations] markers held
    puts "eco route: $markers router violations in the spliced layout"
    set summary [open $::env(FLOW_STAGE).summary.txt a]
    puts $summary "violations $markers"
    close $summary
    if {$markers > 0} {
        error "eco route: $markers router violations"
    }
    write_db $::env(FLOW_STAGE).odb
    write_def $::env(FLOW_STAGE).def
}
