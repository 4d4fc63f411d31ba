# Layout tool commands of the metal-only ECO (flow/eco_metal.tcl, ECO_ROUTE_HOOK): the
# route of the changed nets as a trial that can be undone, and the wiring check

proc eco_route_begin {} {
  begin_trial
}

# The new wiring keeps to Metal1 to $top, while the router may reach $route_top, so that
# a changed net keeps an old jog above $top instead of being routed again from scratch.
proc eco_route_nets {nets top route_top report} {
  set_net_routing -layers Metal1-$top $nets
  global_route -allow_congestion
  detailed_route -output_drc $report -bottom_routing_layer Metal1 -top_routing_layer $route_top \
    -bridge_antennas -no_timing
}

proc eco_route_keep {} {
  end_trial -keep
}

proc eco_route_undo {} {
  end_trial -undo
}

proc eco_wiring_faults {{verbose 0}} {
  if {$verbose} {
    return [check_wiring -verbose]
  }
  return [check_wiring]
}
