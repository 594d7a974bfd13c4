# Iasi-RIBS floorplan check

source flow/settings/floorplan.tcl
source flow/settings/place.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set passed 0
set failed 0

proc verdict {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $text"
    } else {
        incr failed
        puts "FAIL $text"
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Collect the die, the core and the macros
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core [$block getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE" && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# Check the starting utilization outside the macros
# It counts the netlist that enters placement, scan twins in, read from the components of that
# stage's DEF. The placed design also holds placement's port buffers, ties and the rebuffering
# that timing-driven placement keeps, which are not part of the starting figure.
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {$core_um2 - $macro_area}]
set target [expr {100 * $util_target}]

set start_area 0.0
set declared -1
set listed 0
set def_file [open $::env(CHECK_START_DEF)]
set in_components 0
while {[gets $def_file line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)} $line -> declared]} {
        set in_components 1
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        break
    }
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        incr listed
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "check: no LEF master $master_name in $::env(CHECK_START_DEF)"
        }
        if {![$master isBlock] && [$master getType] eq "CORE" && ![string match *decap* $master_name]} {
            set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $def_file
if {$declared < 0 || $listed != $declared} {
    error "check: read $listed of $declared components in $::env(CHECK_START_DEF)"
}
set util [expr {100 * $start_area / $free_area}]
set room [expr {($target + $util_tolerance) / 100.0 * $free_area - $start_area}]
verdict [expr {abs($util - $target) <= $util_tolerance}] \
    [format "starting utilization %.2f%% outside the macros, target %.1f%% within %.1f points, %.0f um2 to the upper limit" \
        $util $target $util_tolerance $room]
puts [format "  placed utilization %.2f%% with placement's buffers and ties, not judged" \
    [expr {100 * $cell_area / $free_area}]]

# Check the die and core against the frozen outline
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach {name actual frozen} [list die $die_box $die_area core $core_box $core_area] {
    set equal 1
    foreach a $actual f $frozen {
        if {abs($a - $f) > 0.001} {
            set equal 0
        }
    }
    verdict $equal "$name [join [lmap a $actual {format %.2f $a}]] um, frozen at [join $frozen]"
}

# Check that every macro is there once
set found {}
foreach name [concat $west_column $east_column] {
    set matches {}
    foreach inst $macros {
        if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend matches $inst
        }
    }
    verdict [expr {[llength $matches] == 1}] "macro $name found [llength $matches] times"
    if {[llength $matches] == 1} {
        dict set found $name [lindex $matches 0]
    }
}

# Check that no two macros overlap
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set overlaps 0
foreach first $boxes {
    foreach second $boxes {
        lassign $first a ax1 ay1 ax2 ay2
        lassign $second b bx1 by1 bx2 by2
        if {[string compare $a $b] < 0 && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
            puts "  $a overlaps $b"
            incr overlaps
        }
    }
}
verdict [expr {$overlaps == 0}] "$overlaps macro overlaps"

# Check each column's side, order, orientation and channels
set middle [expr {([lindex $die_box 0] + [lindex $die_box 2]) / 2}]
foreach column [list $west_column $east_column] side {west east} orient [list $west_orient $east_orient] {
    set previous_bottom {}
    foreach name $column {
        if {![dict exists $found $name]} {
            continue
        }
        set inst [dict get $found $name]
        set box [$inst getBBox]
        set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set actual [expr {$centre < $middle ? "west" : "east"}]
        verdict [expr {$actual eq $side}] "macro $name in the $actual column, wanted $side"
        verdict [expr {[$inst getOrient] eq $orient}] "macro $name orientation [$inst getOrient], wanted $orient"
        set top [um [$box yMax]]
        if {$previous_bottom ne ""} {
            set channel [expr {$previous_bottom - $top}]
            verdict [expr {$channel >= $macro_channel}] \
                [format "channel above %s %.2f um, at least %.1f and north to south" $name $channel $macro_channel]
        }
        set previous_bottom [um [$box yMin]]
    }
}

# Check the margin at every macro edge that faces the die boundary
lassign $die_box die_x1 die_y1 die_x2 die_y2
foreach entry $boxes {
    lassign $entry name x1 y1 x2 y2
    set open {west 1 east 1 south 1 north 1}
    foreach other $boxes {
        lassign $other other_name ox1 oy1 ox2 oy2
        if {$other_name eq $name} {
            continue
        }
        set rows_meet [expr {$oy1 < $y2 && $y1 < $oy2}]
        set columns_meet [expr {$ox1 < $x2 && $x1 < $ox2}]
        if {$rows_meet && $ox2 <= $x1} { dict set open west 0 }
        if {$rows_meet && $ox1 >= $x2} { dict set open east 0 }
        if {$columns_meet && $oy2 <= $y1} { dict set open south 0 }
        if {$columns_meet && $oy1 >= $y2} { dict set open north 0 }
    }
    set gaps [dict create west [expr {$x1 - $die_x1}] east [expr {$die_x2 - $x2}] \
        south [expr {$y1 - $die_y1}] north [expr {$die_y2 - $y2}]]
    dict for {edge is_open} $open {
        if {$is_open} {
            set gap [dict get $gaps $edge]
            verdict [expr {$gap >= $core_margin}] \
                [format "%s %s edge %.2f um from the die boundary, at least %.1f" $name $edge $gap $core_margin]
        }
    }
}

# Check that a soft blockage covers every channel between two macros, from its mouth to the core edge
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
foreach column [list $west_column $east_column] side {west east} {
    set names [lmap name $column {expr {[dict exists $found $name] ? $name : [continue]}}]
    foreach upper [lrange $names 0 end-1] lower [lrange $names 1 end] {
        set upper_box [[dict get $found $upper] getBBox]
        set lower_box [[dict get $found $lower] getBBox]
        set low [um [$lower_box yMax]]
        set high [um [$upper_box yMin]]
        if {$side eq "west"} {
            set left [um [$core xMin]]
            set right [um [expr {min([$upper_box xMax], [$lower_box xMax])}]]
        } else {
            set left [um [expr {max([$upper_box xMin], [$lower_box xMin])}]]
            set right [um [$core xMax]]
        }
        set covered 0
        foreach box $blockages {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 <= $left + 1 && $bx2 >= $right - 1 && $by1 <= $low + 1 && $by2 >= $high - 1} {
                set covered 1
            }
        }
        verdict $covered [format "soft blockage over the channel between %s and %s, %.2f to %.2f um" \
            $upper $lower $left $right]
    }
}

# Check the side of every pin
set groups [list west $west_pins east [concat $east_upper_pins $east_lower_pins] south $south_pins]
set wrong 0
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set wanted {}
    foreach {side patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend wanted $side
            }
        }
    }
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [dict create west [expr {$x - $die_x1}] east [expr {$die_x2 - $x}] \
        south [expr {$y - $die_y1}] north [expr {$die_y2 - $y}]]
    set actual [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    if {[llength [lsort -unique $wanted]] != 1 || [lindex $wanted 0] ne $actual} {
        puts "  pin $name on the $actual edge, wanted [join [lsort -unique $wanted] { or }]"
        incr wrong
    }
}
verdict [expr {$wrong == 0}] "$wrong of $pins signal pins on the wrong side"

# Check the routing layers of signals
regexp {met(\d)-met(\d)} $signal_layers -> lowest highest
set limit [[[ord::get_db] getTech] findLayer met4]
set limit_level [$limit getRoutingLevel]
verdict [expr {$highest <= 4}] "signal layers $signal_layers end at met4 or below"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $limit_level} {
                incr high_pins
            }
        }
    }
}
verdict [expr {$high_pins == 0}] "$high_pins signal pin shapes above met4"
set high_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit_level} {
        lappend high_layers [$layer getName]
    }
}
set def_file [open $::env(CHECK_DEF)]
set def_text [read $def_file]
close $def_file
set nets_start [string first "\nNETS " $def_text]
set nets_section [string range $def_text $nets_start [string first "\nEND NETS" $def_text $nets_start]]
set high_wires 0
foreach layer $high_layers {
    foreach word {ROUTED FIXED COVER NEW} {
        incr high_wires [llength [regexp -all -inline -indices "$word $layer " $nets_section]]
    }
}
verdict [expr {$high_wires == 0}] "$high_wires signal wire shapes above met4"

# Check the footprint against the frozen table, moved east by the central channel's widening:
# die, pin shapes, macro places and supply straps
# The widening may add met4 straps of the core grid inside the added band, and nothing else.
source flow/footprint.tcl
set widening [expr {round($footprint_widening * $dbu)}]
set frozen [footprint_read $footprint_table]
set band_low [footprint_east_edge $frozen]
set band_high [expr {$band_low + $widening}]
set frozen [footprint_widened $frozen $widening]
set actual [footprint_rows]
foreach kind {die pin macro strap} {
    array unset want
    array unset have
    foreach row [lsearch -all -inline -index 0 $frozen $kind] {
        set want($row) 1
    }
    foreach row [lsearch -all -inline -index 0 $actual $kind] {
        set have($row) 1
    }
    set missing [lsort [lmap row [array names want] {expr {[info exists have($row)] ? [continue] : $row}}]]
    set extra {}
    set added 0
    foreach row [lsort [array names have]] {
        if {[info exists want($row)]} {
            continue
        }
        lassign $row row_kind net layer x0 y0 x1 y1
        if {$row_kind eq "strap" && $layer eq "met4" && $x0 >= $band_low && $x1 <= $band_high} {
            incr added
        } else {
            lappend extra $row
        }
    }
    set text "[array size want] $kind rows of $footprint_table moved [format %.2f $footprint_widening] um east of the east column's edge, [llength $missing] missing, [llength $extra] not in it"
    if {$added} {
        append text ", $added met4 straps in the added band"
    }
    if {[llength $missing]} {
        append text ", first missing: [lindex $missing 0]"
    }
    if {[llength $extra]} {
        append text ", first not in it: [lindex $extra 0]"
    }
    verdict [expr {[array size want] > 0 && ![llength $missing] && ![llength $extra]}] $text
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
