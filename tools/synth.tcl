# Iasi-RIBS synthesis

source flow/settings/synth.tcl
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read the libraries, standard cells first for the units
read_liberty -dont_use [concat $dont_use_cells $synth_dont_use_cells] $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [list $::env(SC_LEF) {*}$::env(SRAM_LEFS)]

# Keep registers by name and polarity for the sign-off register check and eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $reset_inputs
set_tie_cells -high $tie_high -low $tie_low

# Read the design and its functional constraints
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)
set_timing_derate -late $synth_late_derate -cell_delay

# Build at the highest effort, keeping the stages and hints for eqcheck
# Max effort searches the sized cells longer and keeps the best of its builds at high and medium
# effort, which took 330 um2 more off the high-effort netlist in 30 s.
synthesize -effort max -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv

# Report
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
