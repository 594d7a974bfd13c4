# Iasi-RIBS taps

source flow/settings/taps.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_PREVIOUS).odb

# Place the taps in every row piece
tapcell -tapcell_master $tap_master -distance $tap_distance

# Save the stage
write_db $::env(FLOW_STAGE).odb
write_def $::env(FLOW_STAGE).def
