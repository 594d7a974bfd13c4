# Scan chain and clock tree steps in the layout tool and the simulator

# The layout tool's own options for the tree and the scan nets
export CTS_HOOKS := tools/cts_hooks.tcl

RUN_SCAN_SIM = $(SIMULATOR) sim --top tb_scan --threads $(CTS_THREADS) -f
