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

# Repair on extracted parasitics of a routed design, with rerouting
proc repair_routed {setup_margin hold_margin} {
  global platform
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

# Mends the router's last markers
proc route_cleanup {} {
  finish_route
}

# Evens out the built clock trees on their present wires
proc even_clock_tree {} {
  repair_clock_tree
}
