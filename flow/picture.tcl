# Layout picture

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw it
save_image -width 900 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
