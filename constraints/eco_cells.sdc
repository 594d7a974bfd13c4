# Switch record modules, synthesized alone

# Clocks
# Each module has one of the two clocks, so a clock is made only where its port exists.
foreach {clock period setup} {clk_div4 50.0 1.5 hclk 20.0 0.6} {
    set port [get_ports -quiet $clock]
    if {[llength $port] == 0} {
        continue
    }
    create_clock -name $clock -period $period $port
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

source [file join [file dirname [info script]] common.sdc]
