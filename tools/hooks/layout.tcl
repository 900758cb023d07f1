# the place-and-route tool's own commands, behind procs that the flow's
# stage scripts call, so that the scripts keep to OpenROAD's commands

# clock tree with the tool's slew and skew bounds
proc build_clock_tree {max_slew max_skew args} {
  clock_tree_synthesis -max_slew $max_slew -max_skew $max_skew {*}$args
}

# repair on extracted wires, routing and extracting again after each round
proc repair_routed {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
}

# markers and rings of wire that reroutes left
proc finish_routing {} {
  return [finish_route]
}

proc wiring_faults {} {
  return [check_wiring]
}

# plain timing, without the margins that the stages keep for sign-off, for views that others add
# their own margins to
proc plain_timing {} {
  set_signoff_aim -off
}
