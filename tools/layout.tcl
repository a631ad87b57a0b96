# Steps of the layout tool that OpenROAD has no command for. The flow calls
# them by these names, so that another tool can give its own.

# Effort of placement, repair and routing for the rest of the session
proc layout_effort {level} {
  set_effort $level
}

# Repair closes every end that can meet, where a few cannot
proc close_reachable_ends {} {
  set_opt_config -close_reachable 1
}

# Every input and output port keeps a buffer of its own through all repairs
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Repair on extracted parasitics of a routed design, with rerouting. Setup
# repair copies no gates and rebuilds no logic, since either can add sinks to
# a register that the copy steps already hold at the sink limit. In a narrow
# miss, rounds are also made for small gains, and late registers' clocks may
# move.
proc repair_routed {setup_margin hold_margin} {
  global platform
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -repair_args {-skip_gate_cloning -skip_remap} -all_gains
}

# Mends the router's last markers
proc route_cleanup {} {
  finish_route
}

# Evens out the built clock trees on their present wires
proc even_clock_tree {} {
  repair_clock_tree
}

# Takes the clock tree as it stands for the one that was built, after the
# flow's own edits to it, so that setup repair may still move register
# clocks within the skew limit. The spacing rule is given again, because the
# step rules the clock nets anew.
proc adopt_clock_tree {skew} {
  clock_tree_synthesis -keep_tree -max_skew $skew -apply_ndr full
  assign_ndr -ndr clock_spacing -all_clocks
}

# From here on no repair rebuilds logic, swaps pins or copies gates, since
# each of these can add sinks to a register
proc keep_register_sinks {} {
  set_opt_config -keep_logic 1
}
