# Clock tree and scan net hooks

# Build the trees on the given nets, with skew and register clock-pin slew bounded
proc build_clock_trees {nets max_skew max_slew} {
    clock_tree_synthesis -clk_nets $nets -max_skew $max_skew -max_slew $max_slew
}

# Repair slew and load, on the nets of the scan ports under case analysis too
proc repair_scan_nets {slew_margin cap_margin} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}
