# Iasi-RIBS scan flop swap

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its scan twin, keeping its name and connections
set swapped 0
set looped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^sky130_fd_sc_hd__(e?df)} $name {sky130_fd_sc_hd__s\1} twin]} {
        continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "scan swap: [$inst getName] has no scan twin for $name"
    }

    # Rebuild the instance, since the twin has more pins than swapMaster accepts
    set inst_name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    incr swapped

    # Hold the scan enable on scan_en and feed each flop its own output until the chains are stitched
    [$inst findITerm SCE] connect $scan_enable
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan_loop"]
        [$inst findITerm Q] connect $output
        incr looped
    }
    [$inst findITerm SCD] connect $output
}
puts "scan swap: $swapped flops in their scan twins, $looped with an unread output"

# Join the new instances to the supplies
global_connect

# Save the stage
write_db $::env(FLOW_STAGE).odb
write_def $::env(FLOW_STAGE).def
