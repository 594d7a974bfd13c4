# Correlator unit alone

# Clock
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 10.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_case_analysis 0 [get_ports scan_en]

# Port drive, load and derate as in the block
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Inputs
# Every input leaves a register of clk_core or of a divided clock, whose rising edges meet
# clk_core's, so each arrives after a clock-to-output delay and a wire across the channel.
set unit_inputs [get_ports {rst_core_n div2_next div2_first cfg_run win_full win_rd_data* rep_rd_data* par_*}]
set_input_delay -clock clk_core -max 1.0 $unit_inputs
set_input_delay -clock clk_core -min 0.0 $unit_inputs

# Outputs
# Each output reaches a register or a macro pin of the window, replica, source table, peak unit
# or register block through a select or a compare, so 2.0 ns stays for that logic and setup.
set_output_delay -clock clk_core -max 2.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]
