# Iasi-RIBS shared constraints

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
# The SRAM views are typical-only and flat across their slew index, so they model no dependence
# on the input edge and SRAM timing is an estimate. Their own limit is the views' default of
# 0.5 ns, which the flow's run-time copies state on every SRAM input pin; the kit's copies also
# write the index's last point on the address and mask pins, which no cell meets.
set_max_transition 1.5 [current_design]

# The kit's cells are characterized on their clock pins up to 1.5 ns at tt and ff (5 ns at ss), the
# clock gates' sdlclkp included, so the clock paths are held to that at every corner.
set_max_transition -clock_path 1.5 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have only a typical view, so they take twice the derate.
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}
