# Iasi-RIBS scan shift mode

# Clock
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.5 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Mode
# Shift holds scan_mode high: the divider gates pass every pulse, both clock muxes select
# clk_core and every reset is held off, so each flop is clocked from the clk_core pin.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Tester timing, 40% of the shift period each way
source /opt/signoff/sdc.tcl
set tester_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core clk_rx hclk scan_mode}} {
        lappend tester_inputs $port
    }
}
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 20.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
