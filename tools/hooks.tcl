# Layout hooks

# Align the tracks with the rows
proc flow_align_tracks {} {
  align_tracks
}

# Keep nets on a range of layers
proc flow_keep_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Repair timing on extracted wires, routing each round
proc flow_repair_extracted {setup_margin hold_margin extract_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args $extract_args
}

# Count wiring faults
proc flow_wiring_faults {} {
  check_wiring
}

# Report the router's markers without routing
proc flow_route_markers {report} {
  detailed_route -check_only -output_drc $report
}
