# Iasi-RIBS shared constraints

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
# The SRAMs' own 0.04 ns limit on address and mask pins is met by no cell, so the flow reads their
# Liberty without it and holds those pins to this limit instead.
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have only a typical view, so they take twice the derate.
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}
