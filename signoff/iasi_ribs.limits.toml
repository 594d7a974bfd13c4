# Iasi-RIBS sign-off limits

kind = "block"
kit = "sky130hd"

# Ceiling on synthesized cells: twice the planned 38,000
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Sign-off adds macro power per master; every 512x32 counts at the clk_div2 figure
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 2.5
sky130_sram_1kbyte_1rw1r_32x256_8 = 1.5

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# West: RF interface
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 13.0]

# East: timing events and divider sync on clk_core
[[timing.port]]
name = ["evt_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 5.0]

# East: DPLL port on clk_div4
[[timing.port]]
name = ["dpll_steer*", "dpll_stratum*", "dpll_holdover"]
modes = ["func"]
output_ns = [0.0, 22.5]

[[timing.port]]
name = ["dpll_lock", "dpll_phase_err*"]
modes = ["func"]
input_ns = [0.0, 20.0]

# South: AHB-Lite on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports, where a functional-mode SDC gives them a delay
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
optional = true
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Six SRAM macros: five 512x32 and one 256x32
[[goal]]
figure = "macro_area_um2"
min = 1613000

# Outline of the 2.0 layout revision: 2,011.58 x 1,498.72 um, from 46% starting utilization outside the macros with the spare cells
[[goal]]
figure = "die_area_um2"
max = 3015000

# Rectangle of aspect at most 1.5
[[goal]]
figure = "die_aspect_wide"
value = "die_width_um / die_height_um"
max = 1.5

[[goal]]
figure = "die_aspect_tall"
value = "die_height_um / die_width_um"
max = 1.5

# Lane count within the accepted range
[[goal]]
figure = "bench_lanes"
min = 48
max = 80

# Sustained workload: every 16-source round within 64 x (512 + N) + 1,024 core cycles
[[goal]]
figure = "round_cycle_margin"
value = "64 * (512 + bench_lanes) + 1024 - bench_round_cycles"
min = 0
