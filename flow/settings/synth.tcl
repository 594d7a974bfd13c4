# Synthesis settings

# Probe and low-power cells serve no step of this block.
set dont_use_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# Scan flops come from the scan swap and clock gates from the RTL's wrappers. Enable flops are
# left out because their scan twin, sedfxtp, is much slower than a mux before sdfxtp.
set synth_dont_use_cells {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlclkp*}

set reset_inputs {rst_core_n rst_rx_n rst_hclk_n}
set tie_high {sky130_fd_sc_hd__conb_1 HI}
set tie_low {sky130_fd_sc_hd__conb_1 LO}

# Synthesis times late paths at the layout's own 5% derate. Its estimate of the lane accumulate,
# the only cone within 3 ns of its clock after placement, is already 1.4 ns slower than the placed
# path, so a further 5% only bought area that the routed layout did not need.
set synth_late_derate 1.05
