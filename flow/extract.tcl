# Iasi-RIBS parasitic extraction

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_DEF) with [file tail $::env(EXTRACT_RULES)] into $::env(EXTRACT_SPEF)"
