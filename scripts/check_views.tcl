# Hand-off view checks

set folder $::env(VIEWS_DIR)
set top $::env(VIEWS_TOP)
set corners $::env(VIEWS_CORNERS)
# Views of the modes: name, source constraints and clk_core period (none for shift)
set modes $::env(VIEWS_MODES)
set grades [lmap entry $modes {expr {[lindex $entry 2] ne "" ? [lindex $entry 0] : [continue]}}]
set failed 0

proc fail {view text} {
    global failed
    puts "views: FAIL $view $text"
    incr failed
}

proc pass {view text} {
    puts "views: PASS $view $text"
}

# Name a few of a long list
proc some {names} {
    set shown [lrange [lsort -dictionary $names] 0 7]
    if {[llength $names] > 8} {
        lappend shown "and [expr {[llength $names] - 8}] more"
    }
    return [join $shown ", "]
}

# Open a view, or fail it when it is missing or empty
proc open_view {view path} {
    if {![file exists $path]} {
        fail $view "missing: $path"
        return ""
    }
    if {[file size $path] == 0} {
        fail $view "empty: $path"
        return ""
    }
    return [open $path]
}

# Compare the ports of a view, bit by bit, with those of the RTL
proc compare_ports {view found} {
    global rtl_ports
    set missing {}
    set wrong {}
    dict for {name direction} $rtl_ports {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend wrong "$name [dict get $found $name]"
        }
    }
    set extra {}
    dict for {name direction} $found {
        if {![dict exists $rtl_ports $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        fail $view "lacks RTL ports ([llength $missing]): [some $missing]"
    }
    if {[llength $wrong]} {
        fail $view "gives ports the wrong direction ([llength $wrong]): [some $wrong]"
    }
    if {[llength $extra]} {
        fail $view "has ports that the RTL lacks ([llength $extra]): [some $extra]"
    }
    return [expr {[llength $missing] + [llength $wrong] + [llength $extra] == 0}]
}

# Read the ports of the RTL top, one bit a name
set rtl_ports [dict create]
set file [open $::env(VIEWS_RTL)]
set inside 0
foreach line [split [read $file] "\n"] {
    if {[regexp "^\\s*module\\s+$top\\M" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*\);} $line]} {
        break
    } elseif {$inside && [regexp {^\s*(input|output)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)} $line \
            -> direction high low name]} {
        if {$high eq ""} {
            dict set rtl_ports $name $direction
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set rtl_ports "$name\[$bit\]" $direction
            }
        }
    }
}
close $file
if {[dict size $rtl_ports] == 0} {
    fail rtl "no ports of $top found in $::env(VIEWS_RTL)"
    exit 1
}
puts "views: $top has [dict size $rtl_ports] port bits in $::env(VIEWS_RTL)"

# Port budgets from the signal port table of the interface specification
# Only rows timed on a clock of the functional mode count. The scan ports are timed in shift alone
# and scan_mode is static, so they get no budget here.
set budget_rows {}
set file [open $::env(VIEWS_INTERFACE)]
set lines [split [read $file] "\n"]
close $file
set start [lsearch -regexp $lines {^\.\. list-table:: Signal ports}]
if {$start < 0} {
    fail interface "no signal port table in $::env(VIEWS_INTERFACE)"
} else {
    set rows {}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {$line ne "" && ![string match "   *" $line]} {
            break
        }
        if {[regexp {^   \* - (.*)$} $line -> cell]} {
            lappend rows [list $cell]
        } elseif {[regexp {^     - (.*)$} $line -> cell] && [llength $rows]} {
            set row [lindex $rows end]
            lappend row $cell
            lset rows end $row
        }
    }
    foreach row $rows {
        lassign $row names direction width side clock budget
        set patterns [string map {`` ""} [regexp -all -inline {``[^`]+``} $names]]
        if {[regexp {^(clk_\w+|hclk)$} $clock] && [regexp {([0-9.]+) ns} $budget -> value] && [llength $patterns]} {
            lappend budget_rows [list $patterns $direction $clock $value]
        }
    }
}

# Give each RTL bit the row of its port, if any
set budgets [dict create]
dict for {name direction} $rtl_ports {
    regsub {\[\d+\]$} $name {} base
    foreach entry $budget_rows {
        lassign $entry patterns table_direction clock value
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                dict set budgets $name [list $clock $value]
                break
            }
        }
        if {[dict exists $budgets $name]} {
            break
        }
    }
}
if {[dict size $budgets] == 0} {
    fail interface "no port of the RTL has a budget in $::env(VIEWS_INTERFACE)"
} else {
    puts "views: [dict size $budgets] port bits have a functional budget in $::env(VIEWS_INTERFACE)"
}

# Exceptions of a constraint file, one entry a pair of objects
# The file runs in an interpreter of its own, in which object queries return tagged names and
# every other command does nothing. Files that it sources from its own folder are read too, and
# others, such as the sign-off tool's SDC procedures, are skipped.
proc exceptions {path period} {
    # Run the file at the view's grade
    set saved [expr {[info exists ::env(CORE_PERIOD)] ? [list $::env(CORE_PERIOD)] : {}}]
    if {$period ne ""} {
        set ::env(CORE_PERIOD) $period
    } else {
        unset -nocomplain ::env(CORE_PERIOD)
    }
    set reader [interp create]
    $reader eval {
        set found {}
        rename source read_file
        proc unknown {args} {
            return ""
        }
        foreach {command kind} {get_clocks clock get_ports port get_pins pin get_cells cell get_nets net} {
            proc $command {args} "objects $kind {*}\$args"
        }
        proc all_clocks {} { return "clock:*" }
        proc objects {kind args} {
            set names {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects}} {
                    incr index
                } elseif {![string match -* $word]} {
                    foreach name $word {
                        lappend names $kind:$name
                    }
                }
            }
            return $names
        }
        proc record {command args} {
            global found
            set flags {}
            set ends [dict create -from {} -through {} -to {}]
            set value ""
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
                    incr index
                    set side [string map {-rise_ - -fall_ -} $word]
                    dict lappend ends $side {*}[regexp -all -inline {(?:clock|port|pin|cell|net):[^\s\{\}]+} \
                        [lindex $args $index]]
                } elseif {[string match -* $word]} {
                    lappend flags $word
                } else {
                    set value $word
                }
            }
            lappend found [list $command [lsort $flags] $value $ends]
        }
        foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
            proc $command {args} "record $command {*}\$args"
        }
    }
    set lambda {{reader folder path} {
        if {[file dirname [file normalize $path]] eq $folder} {
            $reader eval [list read_file $path]
        }
    }}
    $reader alias source apply $lambda $reader [file dirname [file normalize $path]]
    $reader eval [list read_file $path]
    set found [$reader eval {set found}]
    interp delete $reader
    if {[llength $saved]} {
        set ::env(CORE_PERIOD) [lindex $saved 0]
    } else {
        unset -nocomplain ::env(CORE_PERIOD)
    }

    # Expand each exception into its pairs of start and end objects
    set pairs {}
    foreach entry $found {
        lassign $entry command flags value ends
        set starts [dict get $ends -from]
        set finishes [dict get $ends -to]
        foreach start [expr {[llength $starts] ? $starts : "*"}] {
            foreach finish [expr {[llength $finishes] ? $finishes : "*"}] {
                lappend pairs [list $command $flags $value $start [lsort [dict get $ends -through]] $finish]
            }
        }
    }
    return $pairs
}

# Whether a pair of the view stands for a pair of the source, whose objects and value may be patterns
proc same_exception {source view} {
    lassign $source command flags value start through finish
    lassign $view view_command view_flags view_value view_start view_through view_finish
    if {$command ne $view_command || $flags ne $view_flags || [llength $through] != [llength $view_through]} {
        return 0
    }
    if {$value ni [list * $view_value] && !([string is double -strict $value] && [string is double -strict $view_value]
            && abs($value - $view_value) < 1e-4)} {
        return 0
    }
    foreach pattern [concat [list $start $finish] $through] name [concat [list $view_start $view_finish] $view_through] {
        if {![string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc exception_text {pair} {
    lassign $pair command flags value start through finish
    set text [concat $command $flags $value]
    if {$start ne "*"} {
        append text " -from $start"
    }
    foreach object $through {
        append text " -through $object"
    }
    if {$finish ne "*"} {
        append text " -to $finish"
    }
    return $text
}

# SDC: clocks, dividers, mode, budgets, exceptions and a delay on every port
# The divided clocks' periods follow from their edges on clk_core.
set expected_clocks {
    func     {clk_core 12.5 clk_div2 25.0 clk_div4 50.0 clk_rx 32.552 hclk 20.0}
    func_100 {clk_core 10.0 clk_div2 20.0 clk_div4 40.0 clk_rx 32.552 hclk 20.0}
    shift    {clk_core 50.0}
}
set expected_dividers {
    func     {clk_div2 {1 2 5} clk_div4 {1 2 9}}
    func_100 {clk_div2 {1 2 5} clk_div4 {1 2 9}}
    shift    {}
}
set expected_cases {
    func     {scan_mode 0 scan_en 0}
    func_100 {scan_mode 0 scan_en 0}
    shift    {scan_mode 1}
}
# Bounds that follow the grade: the Gray-coded core_time into clk_rx and rst_core_n at one clk_core
# period, rst_rx_n and the crossings between clk_rx and clk_div2 at clk_div2's period, the shorter of the two
set expected_bounds {
    func {
        {clock:clk_core clock:clk_rx 12.5} {port:rst_core_n * 12.5} {port:rst_rx_n * 25.0}
        {clock:clk_rx clock:clk_div2 25.0} {clock:clk_div2 clock:clk_rx 25.0}
    }
    func_100 {
        {clock:clk_core clock:clk_rx 10.0} {port:rst_core_n * 10.0} {port:rst_rx_n * 20.0}
        {clock:clk_rx clock:clk_div2 20.0} {clock:clk_div2 clock:clk_rx 20.0}
    }
    shift {}
}
set clock_ports {clk_core clk_rx hclk}
set timing [dict create]
foreach entry $modes {
    lassign $entry mode source_mode period
    set view sdc/$mode
    set sdc $folder/${top}_$mode.sdc
    if {![dict exists $expected_clocks $mode]} {
        fail $view "is a view that this check has no clocks, dividers or bounds for"
        continue
    }
    if {[set file [open_view $view $sdc]] eq ""} {
        continue
    }
    set errors $failed
    set clocks [dict create]
    set clock_names {}
    set sources [dict create]
    set dividers [dict create]
    set cases [dict create]
    set delayed [dict create]
    set delays [dict create]
    set uncertainty [dict create]
    set derates [dict create]
    set loads [dict create]
    set unreferenced {}
    set files {}
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $line -> name clock_period port]} {
            dict set clocks $name $clock_period
            lappend clock_names $name
            dict set sources $name $port
        } elseif {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] .*-edges \{([^\}]*)\}} \
                $line -> name port edges]} {
            dict set dividers $name $edges
            lappend clock_names $name
            dict set sources $name $port
        } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
            dict set cases $port $value
        } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]$} \
                $line -> side value clock rest port]} {
            dict set delayed $port $side
            foreach bound {-max -min} {
                if {[string match "* $bound *" "$rest "] || ![regexp { -(max|min) } "$rest "]} {
                    dict set delays $port $bound [list $clock $value]
                }
            }
            if {![string match "*-reference_pin*" $rest] && [dict exists $budgets $port]} {
                lappend unreferenced $port
            }
        } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
            dict set uncertainty $clock $side $value
        } elseif {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} {
            dict set derates $side $value
        } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
            dict set loads $port $value
        }

        # A stand-alone file runs no other file and names none
        if {[regexp {^\s*(source|read_\w+|open|exec|file)\M} $line]
                || [regexp {(^|[\s\{\"\[])(/|~/|\./|\.\./)[\w.]} $line]
                || [regexp {\w\.(lib|db|sdc|tcl|sv|v|spef|lef|def|odb|gds)(?=$|[\s\}\"\]])} $line]} {
            lappend files "line $number"
        }
    }
    close $file
    if {[llength $files]} {
        fail $view "names or runs other files, so it does not stand alone ([llength $files]): [some $files]"
    }
    set derived $clocks
    dict for {name edges} $dividers {
        foreach {clock port} $sources {
            if {$port eq [dict get $sources $name] && [dict exists $clocks $clock]} {
                dict set derived $name [expr {([lindex $edges end] - [lindex $edges 0]) / 2.0 * [dict get $clocks $clock]}]
            }
        }
    }
    dict for {name wanted_period} [dict get $expected_clocks $mode] {
        if {![dict exists $derived $name] || abs([dict get $derived $name] - $wanted_period) > 0.0001} {
            fail $view "has no clock $name of $wanted_period ns"
        }
    }
    dict for {name edges} [dict get $expected_dividers $mode] {
        if {![dict exists $dividers $name] || [dict get $dividers $name] ne $edges} {
            fail $view "has no divider $name with edges {$edges}"
        }
    }
    dict for {port value} [dict get $expected_cases $mode] {
        if {![dict exists $cases $port] || [dict get $cases $port] != $value} {
            fail $view "does not hold $port at $value"
        }
    }
    set undelayed {}
    dict for {name direction} $rtl_ports {
        if {$name in $clock_ports || [dict exists $cases $name]} {
            continue
        }
        if {![dict exists $delayed $name] || [dict get $delayed $name] ne $direction} {
            lappend undelayed $name
        }
    }
    if {[llength $undelayed]} {
        fail $view "gives ports no delay ([llength $undelayed]): [some $undelayed]"
    }

    # Budgets of the port table, each against the mean clock arrival of its own clock
    if {$source_mode eq "func"} {
        set off_budget {}
        dict for {name entry} $budgets {
            lassign $entry clock value
            if {![dict exists $delays $name -max]} {
                continue
            }
            lassign [dict get $delays $name -max] view_clock view_value
            if {$view_clock ne $clock || abs($view_value - $value) > 0.0001} {
                lappend off_budget "$name ($view_value ns on $view_clock, not $value ns on $clock)"
            }
        }
        if {[llength $off_budget]} {
            fail $view "holds budgets other than the port table's ([llength $off_budget]): [some $off_budget]"
        }
        if {[llength $unreferenced]} {
            fail $view "counts budgets from the clock's source, not from its mean arrival ([llength $unreferenced]):\
                [some $unreferenced]"
        }
    }

    # Every exception of the source constraints, and no other
    set source [file join $::env(VIEWS_SOURCE_SDC) $source_mode.sdc]
    if {[catch {exceptions $source $period} wanted]} {
        fail $view "cannot read the exceptions of $source: $wanted"
        set wanted {}
    }
    if {[catch {exceptions $sdc ""} written]} {
        fail $view "cannot read its own exceptions: $written"
        set written {}
    }
    set lacking {}
    foreach pair $wanted {
        set matched 0
        foreach candidate $written {
            if {[same_exception $pair $candidate]} {
                set matched 1
                break
            }
        }
        if {!$matched} {
            lappend lacking [exception_text $pair]
        }
    }
    set extra {}
    foreach candidate $written {
        set matched 0
        foreach pair $wanted {
            if {[same_exception $pair $candidate]} {
                set matched 1
                break
            }
        }
        if {!$matched} {
            lappend extra [exception_text $candidate]
        }
    }
    if {[llength $lacking]} {
        fail $view "lacks exceptions of $source ([llength $lacking]): [some $lacking]"
    }
    if {[llength $extra]} {
        fail $view "holds exceptions that $source lacks ([llength $extra]): [some $extra]"
    }
    set max_delays [llength [lsearch -all -index 0 $wanted set_max_delay]]
    foreach bound [dict get $expected_bounds $mode] {
        lassign $bound from to value
        set wanted_bound [list set_max_delay -ignore_clock_latency $value $from {} $to]
        if {![llength [lmap pair $written {expr {[same_exception $wanted_bound $pair] ? 1 : [continue]}}]]} {
            fail $view "has no set_max_delay -ignore_clock_latency of $value ns from $from to $to"
        }
    }

    dict set timing $mode [dict create periods $clocks sources $sources uncertainty $uncertainty \
        derates $derates loads $loads]
    if {$failed == $errors} {
        set shown [lmap name $clock_names {
            expr {[dict exists $derived $name] ? [format "%s %g" $name [dict get $derived $name]] : "$name unknown"}
        }]
        pass $view "clocks [join $shown ", "] ns, dividers\
            [expr {[dict size $dividers] ? [join [dict keys $dividers] ", "] : "none"}],\
            delays on [dict size $delayed] ports, [llength $wanted] exception pairs of $source\
            [expr {$period ne "" ? "at $period ns " : ""}]($max_delays set_max_delay,\
            [llength [dict get $expected_bounds $mode]] bounds of the grade), no file named"
    }
}

# Read the die of the routed layout
set die ""
set file [open $::env(VIEWS_DEF)]
while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        break
    }
}
close $file
if {$die eq ""} {
    fail def "no DIEAREA in $::env(VIEWS_DEF)"
}

# GDS: the routing stage's own file
set gds $folder/$top.gds
if {[set file [open_view gds $gds]] ne ""} {
    close $file
    if {[catch {exec cmp -s $gds $::env(VIEWS_GDS)}]} {
        fail gds "differs from $::env(VIEWS_GDS)"
    } else {
        pass gds "[file size $gds] bytes, equal to $::env(VIEWS_GDS)"
    }
}

# LEF: pins, directions, layers and size
set lef $folder/$top.lef
if {[set file [open_view lef $lef]] ne ""} {
    set pins [dict create]
    set size ""
    set macro ""
    set pin ""
    set in_obs 0
    set obs_layers {}
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
            continue
        }
        if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
            dict set pins $pin [dict create direction "" use "" layers {}]
        } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^  OBS} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^  END} $line]} {
            set in_obs 0
        } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            if {$in_obs} {
                lappend obs_layers $layer
            } elseif {$pin ne ""} {
                dict with pins $pin {
                    lappend layers $layer
                }
            }
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION (\S+) ;} $line -> direction]} {
            dict set pins $pin direction [string tolower $direction]
        } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> use]} {
            dict set pins $pin use $use
        }
    }
    close $file
    set errors $failed
    if {$macro ne $top} {
        fail lef "describes macro '$macro', not $top"
    }

    # Signal pins against the RTL, on met1 to met4 only
    set signals [dict create]
    set off_layers {}
    dict for {name pin} $pins {
        if {[dict get $pin use] in {POWER GROUND}} {
            continue
        }
        dict set signals $name [dict get $pin direction]
        set layers [lsort -unique [dict get $pin layers]]
        if {![llength $layers] || [llength [lsearch -all -inline -not -regexp $layers {^met[1-4]$}]]} {
            lappend off_layers "$name ($layers)"
        }
    }
    compare_ports lef $signals
    if {[llength $off_layers]} {
        fail lef "has signal pins off met1 to met4 ([llength $off_layers]): [some $off_layers]"
    }

    # Supply pins on met5 alone
    foreach {net use} {VPWR POWER VGND GROUND} {
        if {![dict exists $pins $net] || [dict get $pins $net use] ne $use} {
            fail lef "has no $use pin $net"
        } elseif {[lsort -unique [dict get $pins $net layers]] ne "met5"} {
            fail lef "$net lies on [lsort -unique [dict get $pins $net layers]], not on met5 alone"
        }
    }

    # Obstructions and the die of the layout
    foreach layer {met1 met2 met3 met4} {
        if {$layer ni $obs_layers} {
            fail lef "has no obstruction on $layer"
        }
    }
    if {$size eq "" || $die eq ""} {
        fail lef "size '$size' or die '$die' unknown"
    } elseif {abs([lindex $size 0] - [lindex $die 0]) > 0.001 || abs([lindex $size 1] - [lindex $die 1]) > 0.001} {
        fail lef "size [join $size " by "] differs from the die [join $die " by "] um"
    }
    if {$failed == $errors} {
        pass lef "[dict size $signals] signal pins on met1 to met4, VPWR and VGND on met5,\
            size [join $size " by "] um as the die"
    }
}

# Liberty: ports, clocks, the arcs of the port budgets and their values against flat timing
# A model holds no credit for a common clock path and no uncertainty. Its output and clock tree
# arcs hold no derate for on-chip variation, which the chip puts on the block's cell as on any
# other. So flat timing is read without the credit and without the uncertainty, and the view's
# derates are put on the model's delays.
set tolerance $::env(VIEWS_TOLERANCE)
# The slave decodes HTRANS[1] alone, so HTRANS[0] has no path.
set unread {ahb_htrans[0]}
set tree_delay [dict create]

# Value of a table at the given variables, interpolated or extrapolated along each index
proc table_value {templates table at} {
    lassign $table template values
    if {$template eq "scalar"} {
        return [lindex $values 0 0]
    }
    set variables [dict get $templates $template variables]
    set indices [dict get $templates $template indices]
    set weights {}
    foreach variable $variables index $indices {
        set x [dict get $at $variable]
        set last [expr {[llength $index] - 1}]
        set low 0
        while {$low < $last - 1 && [lindex $index [expr {$low + 1}]] < $x} {
            incr low
        }
        if {$last == 0} {
            lappend weights [list 0 0 0.0]
            continue
        }
        set x0 [lindex $index $low]
        set x1 [lindex $index [expr {$low + 1}]]
        lappend weights [list $low [expr {$low + 1}] [expr {($x - $x0) / double($x1 - $x0)}]]
    }
    if {[llength $weights] == 1} {
        lassign [lindex $weights 0] a b f
        set row [lindex $values 0]
        return [expr {[lindex $row $a] + $f * ([lindex $row $b] - [lindex $row $a])}]
    }
    lassign [lindex $weights 0] a1 b1 f1
    lassign [lindex $weights 1] a2 b2 f2
    set low [expr {[lindex $values $a1 $a2] + $f2 * ([lindex $values $a1 $b2] - [lindex $values $a1 $a2])}]
    set high [expr {[lindex $values $b1 $a2] + $f2 * ([lindex $values $b1 $b2] - [lindex $values $b1 $a2])}]
    return [expr {$low + $f1 * ($high - $low)}]
}

# Model values of a pin's arcs of one type and table kind: the largest or smallest of all groups
proc arc_value {pins templates pin type kinds at pick} {
    set found {}
    foreach arc [dict get $pins $pin arcs] {
        if {[dict get $arc type] ne $type} {
            continue
        }
        dict for {kind table} [dict get $arc tables] {
            if {$kind in $kinds} {
                lappend found [table_value $templates $table $at]
            }
        }
    }
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$found]
}

# Read the flat timing facts of a corner
proc flat_facts {path} {
    set facts [dict create worst {} period {} clock_period {} input {} output {} arrival {}]
    set arrivals [dict create]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            worst {
                dict set facts worst [lindex $fields 1] [lindex $fields 2]
            }
            period {
                dict set facts period [lindex $fields 1] [lindex $fields 2]
            }
            group {
                dict set facts clock_period [lindex $fields 1] [lindex $fields 2]
            }
            input - output {
                lassign $fields side port delay clock period arrival slack
                dict set facts $side $port $delay [list $clock $period $arrival $slack]
            }
            arrival {
                lassign $fields kind clock sink early late
                dict lappend arrivals $clock [list $early $late]
            }
        }
    }
    close $file
    dict set facts arrival $arrivals
    return $facts
}

# One model serves both grades, so it is held to flat timing at each, with the clocks,
# uncertainty, derates and loads of that grade's functional view
set grade_timing [dict create]
foreach grade $grades {
    if {![dict exists $timing $grade]} {
        fail lib "has no functional SDC view $grade to read clocks, uncertainty, derates and loads from"
        continue
    }
    set func [dict get $timing $grade]
    foreach side {early late} {
        if {![dict exists $func derates $side]} {
            fail lib "the $grade SDC view sets no $side derate"
            dict set func derates $side 1.0
        }
    }
    dict set grade_timing $grade $func
}
if {![dict size $grade_timing]} {
    fail lib "has no functional SDC view to be checked with"
}

foreach corner $corners {
    set view lib/$corner
    set lib $folder/${top}_$corner.lib
    if {[set file [open_view $view $lib]] eq ""} {
        continue
    }
    set errors $failed

    # Parse templates, pins, arcs and their tables
    set templates [dict create]
    set pins [dict create]
    set depth 0
    set pin ""
    set pin_depth 0
    set arc ""
    set template ""
    set table ""
    set library ""
    set cell ""
    set voltage ""
    set temperature ""
    while {[gets $file line] >= 0} {
        regexp {^\s*nom_voltage : (\S+);} $line -> voltage
        regexp {^\s*nom_temperature : (\S+);} $line -> temperature
        regexp {^\s*cell \("?([^")]+)"?\)} $line -> cell
        regexp {^library \("?([^")]+)"?\)} $line -> library
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            dict set templates $template [dict create variables {} indices {}]
        } elseif {$template ne "" && [regexp {^\s*variable_\d : (\w+);} $line -> variable]} {
            dict with templates $template {
                lappend variables $variable
            }
        } elseif {$template ne "" && [regexp {^\s*index_\d\("([^"]*)"\);} $line -> index]} {
            dict with templates $template {
                lappend indices [split $index ,]
            }
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set pin_depth $depth
            dict set pins $pin [dict create direction "" clock 0 capacitance 0.0 arcs {}]
        } elseif {$pin ne ""} {
            if {[regexp {^\s*direction : (\w+);} $line -> direction]} {
                dict set pins $pin direction $direction
            } elseif {[regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
                dict set pins $pin capacitance $capacitance
            } elseif {[regexp {^\s*clock : true;} $line]} {
                dict set pins $pin clock 1
            } elseif {[regexp {^\s*timing\(\)} $line]} {
                set arc [dict create related "" type "" tables {}]
            } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
                dict set arc related $related
            } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
                dict set arc type $type
            } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> kind table_template]} {
                set table [list $kind $table_template]
                set rows {}
            } elseif {$table ne "" && [regexp {"([-0-9.,e]+)"} $line]} {
                foreach {match row} [regexp -all -inline {"([-0-9.,e]+)"} $line] {
                    lappend rows [split $row ,]
                }
            }
        }
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$table ne "" && [regexp {\}} $line] && [llength $rows]} {
            lassign $table kind table_template
            dict set arc tables $kind [list $table_template $rows]
            set table ""
        }
        if {$arc ne "" && $depth <= $pin_depth + 1} {
            dict with pins $pin {
                lappend arcs $arc
            }
            set arc ""
        }
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
        if {$template ne "" && $depth <= 1} {
            set template ""
        }
    }
    close $file

    # Library of this corner alone
    regexp {^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$} $corner -> minus degrees volts hundredths
    set want_temperature [expr {($minus eq "n" ? -1 : 1) * [scan $degrees %d]}]
    if {$voltage eq "" || abs($voltage - "$volts.$hundredths") > 0.001 || $temperature eq "" || abs($temperature - $want_temperature) > 0.01} {
        fail $view "is at ${voltage} V and $temperature C, not at the corner's $volts.$hundredths V and $want_temperature C"
    }
    if {$library ne "${top}_$corner" || $cell ne $top} {
        fail $view "holds library '$library' and cell '$cell', not ${top}_$corner and $top"
    }

    # Ports, with the supplies left out
    set signals [dict create]
    dict for {name entry} $pins {
        if {$name ni {VPWR VGND}} {
            dict set signals $name [dict get $entry direction]
        }
    }
    compare_ports $view $signals

    # Clocks on the three clock ports alone
    set clocks {}
    dict for {name entry} $pins {
        if {[dict get $entry clock]} {
            lappend clocks $name
        }
    }
    if {[lsort $clocks] ne [lsort $clock_ports]} {
        fail $view "has clocks on '[lsort $clocks]', not on [lsort $clock_ports]"
    }

    if {$failed == $errors} {
        pass $view "[dict size $signals] ports, clocks on [join [lsort $clocks] ", "]"
    }

    dict for {grade func} $grade_timing {
        set view lib/$corner/$grade
        set errors $failed
        set periods [dict get $func periods]
        set sources [dict get $func sources]
        set derates [dict get $func derates]

        # Flat timing of the same layout at this corner and grade
        set flat_path [file join $::env(VIEWS_FLAT) $grade $corner.tsv]
        if {![file exists $flat_path]} {
            fail $view "has no flat timing to be checked against: $flat_path"
            set flat [dict create worst {} period {} clock_period {} input {} output {} arrival {}]
        } else {
            set flat [flat_facts $flat_path]
        }

        # Arcs of every budgeted bit on the clock pin that its clock comes from, and their values
        set no_arcs {}
        set crossing {}
        set off {}
        set checked 0
        set worst_gaps [dict create]
        dict for {name entry} $budgets {
            if {$name in $unread || ![dict exists $pins $name]} {
                continue
            }
            lassign $entry clock budget
            set source [expr {[dict exists $sources $clock] ? [dict get $sources $clock] : ""}]
            set direction [dict get $rtl_ports $name]
            set arcs [lmap arc [dict get $pins $name arcs] {list [dict get $arc related] [dict get $arc type]}]
            if {$direction eq "input"} {
                set wanted [list "$source setup_rising" "$source hold_rising"]
            } else {
                set wanted [list "$source rising_edge"]
            }
            foreach arc $wanted {
                if {$arc ni $arcs} {
                    lappend no_arcs "$name ($arc)"
                }
            }
            foreach arc $arcs {
                if {[lindex $arc 0] ne $source} {
                    lappend crossing "$name ($arc)"
                }
            }
            incr checked

            # Compare with the same port's worst paths in flat timing
            if {![dict exists $flat $direction $name]} {
                lappend off "$name (no flat path)"
                continue
            }
            set sides [expr {$direction eq "input" ? {max setup_rising min hold_rising} : {max rising_edge min rising_edge}}]
            foreach {delay type} $sides {
                lassign [dict get $flat $direction $name $delay] flat_clock period arrival slack
                if {$flat_clock ne $clock} {
                    lappend off "$name ($delay path on '$flat_clock' in flat timing, not $clock)"
                    continue
                }
                if {$direction eq "input"} {
                    set at {related_pin_transition 0 constrained_pin_transition 0}
                    set model [arc_value $pins $templates $name $type {rise_constraint fall_constraint} $at max]
                    set side [expr {$delay eq "max" ? "setup" : "hold"}]
                    set margin [dict get $func uncertainty $clock $side]
                    if {$delay eq "max"} {
                        set expected [expr {$period - $arrival - $slack - $margin}]
                    } else {
                        set expected [expr {$arrival - $slack - $margin}]
                    }
                } else {
                    set load [expr {[dict get $func loads $name] + [dict get $pins $name capacitance]}]
                    set at [list input_net_transition 0 total_output_net_capacitance $load]
                    if {$delay eq "max"} {
                        set model [arc_value $pins $templates $name $type {cell_rise cell_fall} $at max]
                        set model [expr {$model eq "" ? "" : $model * [dict get $derates late]}]
                    } else {
                        set model [arc_value $pins $templates $name $type {cell_rise cell_fall} $at min]
                        set model [expr {$model eq "" ? "" : $model * [dict get $derates early]}]
                    }
                    set expected $arrival
                }
                if {$model eq ""} {
                    continue
                }
                set gap [expr {$model - $expected}]
                set kind "$type $delay"
                if {![dict exists $worst_gaps $kind] || abs($gap) > abs([dict get $worst_gaps $kind])} {
                    dict set worst_gaps $kind $gap
                }
                if {abs($gap) > $tolerance} {
                    lappend off [format "%s (%s %.4f ns, flat %.4f ns)" $name $type $model $expected]
                }
            }
        }
        if {[llength $no_arcs]} {
            fail $view "lacks arcs of the port budgets ([llength $no_arcs]): [some $no_arcs]"
        }
        # A budgeted port reaches registers of its own clock alone, so no crossing exception touches it.
        if {[llength $crossing]} {
            fail $view "has arcs to other clocks than the budget's ([llength $crossing]): [some $crossing]"
        }
        if {[llength $off]} {
            fail $view "has budget arcs more than $tolerance ns from flat timing ([llength $off]): [some $off]"
        }

        # Insertion of clk_core, as the chip will balance its tree against it
        set at {input_net_transition 0 related_pin_transition 0}
        set early [arc_value $pins $templates clk_core min_clock_tree_path {cell_rise} $at min]
        set late [arc_value $pins $templates clk_core max_clock_tree_path {cell_rise} $at max]
        set sinks {}
        dict for {clock arrivals} [dict get $flat arrival] {
            if {[dict exists $sources $clock] && [dict get $sources $clock] eq "clk_core"} {
                lappend sinks {*}$arrivals
            }
        }
        if {$early eq "" || $late eq ""} {
            fail $view "has no clock tree path on clk_core"
        } elseif {![llength $sinks]} {
            fail $view "has no flat clock arrivals of clk_core to compare with"
        } else {
            set early [expr {$early * [dict get $derates early]}]
            set late [expr {$late * [dict get $derates late]}]
            set flat_early [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 0}]]
            set flat_late [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
            dict set tree_delay $corner $late
            if {abs($early - $flat_early) > $tolerance || abs($late - $flat_late) > $tolerance} {
                fail $view [format "gives clk_core an insertion of %.4f to %.4f ns, flat timing %.4f to %.4f ns over %d sinks" \
                    $early $late $flat_early $flat_late [llength $sinks]]
            }
            set insertion [format "clk_core insertion %.3f to %.3f ns" $early $late]
        }

        # Minimum period of each clock pin: its clocks' shortest periods, each scaled to the pin's clock
        set periods_text {}
        foreach port $clock_ports {
            set model [arc_value $pins $templates $port minimum_period {rise_constraint fall_constraint} {} max]
            set expected ""
            set port_period ""
            dict for {clock period} $periods {
                if {[dict get $sources $clock] eq $port} {
                    set port_period $period
                }
            }
            dict for {clock source} $sources {
                if {$source eq $port && $port_period ne "" && [dict exists $flat period $clock]} {
                    set scaled [expr {[dict get $flat period $clock] * $port_period / [dict get $flat clock_period $clock]}]
                    set expected [expr {$expected eq "" ? $scaled : max($expected, $scaled)}]
                }
            }
            if {$model eq "" || $expected eq ""} {
                fail $view "has no minimum period of $port, or flat timing none"
            } elseif {abs($model - $expected) > $tolerance} {
                fail $view [format "gives %s a minimum period of %.4f ns, flat timing %.4f ns" $port $model $expected]
            } else {
                lappend periods_text [format "%s %.3f" $port $model]
            }
        }
        if {$failed == $errors} {
            set gaps [lmap {kind gap} $worst_gaps {format "%s %+.4f" $kind $gap}]
            pass $view "against flat timing with clk_core at [format %g [dict get $periods clk_core]] ns: budget arcs on $checked bits,\
                largest gaps [join $gaps ", "] ns, $insertion, minimum period [join $periods_text ", "] ns"
        }
    }
}

# Each corner in a session of its own: the slower the corner, the longer the clk_core tree
set previous ""
foreach corner $corners {
    if {![dict exists $tree_delay $corner]} {
        continue
    }
    if {$previous ne "" && [dict get $tree_delay $corner] >= [dict get $tree_delay $previous]} {
        fail lib/$corner [format "clk_core tree %.4f ns is not shorter than %.4f ns at %s" \
            [dict get $tree_delay $corner] [dict get $tree_delay $previous] $previous]
    }
    set previous $corner
}

# Netlist: ports and the six SRAMs
set netlist $folder/$top.v
if {[set file [open_view netlist $netlist]] ne ""} {
    set errors $failed
    set ports [dict create]
    set cells 0
    set macros {}
    set instances {}
    set nets [dict create]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp "^module $top\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line \
                -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+);} $line -> name]} {
            dict set nets [string trimleft $name \\] 1
        } elseif {[regexp {^\s*(sky130_\w+)\s+(\S+)} $line -> master name]} {
            incr cells
            lappend instances [string trimleft $name \\]
            if {[string match sky130_sram_* $master]} {
                lappend macros $name
            }
        }
    }
    close $file
    compare_ports netlist $ports

    # A SPEF reader takes a node NET:N of such a net for a pin of the instance, and drops its wires.
    set clashing {}
    foreach name $instances {
        if {[dict exists $nets $name]} {
            lappend clashing $name
        }
    }
    if {[llength $clashing]} {
        fail netlist "has nets named as instances, whose SPEF nodes read as instance pins ([llength $clashing]): [some $clashing]"
    }
    foreach macro {u_window0 u_window1 u_replica u_log0 u_log1 u_srctab} {
        if {[llength [lsearch -all $macros "*.$macro.u_macro"]] != 1} {
            fail netlist "has no single SRAM $macro"
        }
    }
    if {[llength $macros] != 6} {
        fail netlist "has [llength $macros] SRAMs, not 6"
    }
    if {$failed == $errors} {
        pass netlist "[dict size $ports] ports, $cells cells with [llength $macros] SRAMs"
    }
}

# SPEF: design, ports and nets of each corner
foreach corner $corners {
    set view spef/$corner
    set spef $folder/${top}_$corner.spef
    if {[set file [open_view $view $spef]] eq ""} {
        continue
    }
    set errors $failed
    set design ""
    set names [dict create]
    set ports [dict create]
    set nets 0
    set section ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\*D_NET } $line]} {
            incr nets
            set section ""
        } elseif {[regexp {^\*DESIGN "([^"]*)"} $line -> design]} {
        } elseif {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} {
        } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+) (\S+)} $line -> key name]} {
            dict set names $key $name
        } elseif {$section eq "PORTS" && [regexp {^(\S+) ([IOB])} $line -> name direction]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            dict set ports [string map {\\ ""} $name] [dict get {I input O output B inout} $direction]
        } elseif {$line eq ""} {
            set section ""
        }
    }
    close $file
    if {$design ne $top} {
        fail $view "is of design '$design', not $top"
    }
    compare_ports $view $ports
    if {$nets < 1000} {
        fail $view "holds only $nets nets"
    }
    if {$failed == $errors} {
        pass $view "[dict size $ports] ports, $nets nets"
    }
}

puts "views: $failed checks failed"
exit [expr {$failed > 0}]
