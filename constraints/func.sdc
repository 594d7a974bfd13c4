# Iasi-RIBS functional mode

# Speed grade
# The 80 MHz grade is the default. The 100 MHz grade sets CORE_PERIOD to 10.0, and every clock
# period and every bound below that is a period follows it. Uncertainties, port budgets and the
# clk_rx and hclk periods are those of the 80 MHz grade in both.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 12.5
}
set rx_period 32.552
set hclk_period 20.0
set div2_period [expr {2 * $core_period}]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clkgen.u_div2_gate.g_cell.u_cell/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins u_clkgen.u_div4_gate.g_cell.u_cell/GCLK]
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_div2]
set_clock_uncertainty -setup 1.5 [get_clocks clk_div4]
set_clock_uncertainty -setup 0.977 [get_clocks clk_rx]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Functional mode holds scan_mode low, so the clock muxes pass clk_rx and hclk from their ports
# and the divider gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode also holds scan_en low, so every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# West: RF interface on clk_rx
source /opt/signoff/sdc.tcl
set rx_inputs [get_ports {rx_i* rx_q* rx_valid}]
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -max 13.0 $rx_inputs
set_input_delay {*}$outside -min 0.0 $rx_inputs

# East: timing events and divider sync on clk_core
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 5.6 [get_ports evt_*]
set_output_delay {*}$outside -min 0.0 [get_ports evt_*]
set_input_delay {*}$outside -max 5.0 [get_ports div_sync]
set_input_delay {*}$outside -min 0.0 [get_ports div_sync]

# East: DPLL port on clk_div4
set dpll_outputs [get_ports {dpll_steer* dpll_stratum* dpll_holdover}]
set dpll_inputs [get_ports {dpll_lock dpll_phase_err*}]
set outside [at_mean_arrival clk_div4]
set_output_delay {*}$outside -max 22.5 $dpll_outputs
set_output_delay {*}$outside -min 0.0 $dpll_outputs
set_input_delay {*}$outside -max 20.0 $dpll_inputs
set_input_delay {*}$outside -min 0.0 $dpll_inputs

# South: AHB-Lite on hclk
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 9.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 9.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# South: scan ports, idle in this mode but timed on clk_core
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# South: resets
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_rx [get_ports rst_rx_n]
set_input_delay 0.0 -clock hclk [get_ports rst_hclk_n]

# The resets assert asynchronously and reach only their synchronizers, so each is bounded by the
# fastest clock that it clears and has no hold check. rst_core_n clears clk_core, both divided
# clocks and the FIFO's clk_rx side, and is the data of a clk_core synchronizer that stops the
# divider and clears the memory ports' logic from a register, whose paths are timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_rx_n clears clk_rx, and reaches clk_div2 as the data of a synchronizer that clears the FIFO's
# read side and the window fill on clk_div2 edges.
set_max_delay [expr {min($rx_period, $div2_period)}] -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]
# rst_hclk_n clears hclk only.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports rst_hclk_n]
set_false_path -hold -from [get_ports rst_hclk_n]

# Asynchronous crossings
# Each crossing is bounded by the shorter of its two periods, which keeps the bits of a Gray
# pointer or a held word within one destination cycle of each other, and has no hold check
# between unrelated clocks.
# Gray-pointer FIFO samples and write pointer from clk_rx into clk_div2
set_max_delay [expr {min($rx_period, $div2_period)}] -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_div2]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_div2]
# FIFO read pointer back into clk_rx
set_max_delay [expr {min($rx_period, $div2_period)}] -ignore_clock_latency -from [get_clocks clk_div2] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks clk_rx]
# Gray-coded core_time from its clk_core register into the first stages of its clk_rx
# synchronizers. One clk_core period, not the clk_rx period, is the bound, so the bits that one
# clk_rx edge samples are never more than one count apart.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
# AHB bridge request and held write data from hclk into clk_div2
set_max_delay [expr {min($hclk_period, $div2_period)}] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_div2]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_div2]
# AHB bridge acknowledge, ready flag and held read data from clk_div2 back into hclk
set_max_delay [expr {min($hclk_period, $div2_period)}] -ignore_clock_latency -from [get_clocks clk_div2] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks hclk]
# AHB bridge request and held write data from hclk into clk_div4
set_max_delay [expr {min($hclk_period, 4 * $core_period)}] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_div4]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_div4]
# AHB bridge acknowledge, ready flag and held read data from clk_div4 back into hclk
set_max_delay [expr {min($hclk_period, 4 * $core_period)}] -ignore_clock_latency -from [get_clocks clk_div4] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_div4] -to [get_clocks hclk]
