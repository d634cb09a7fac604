# router checks and repairs of the place-and-route tool's own, which the
# layout scripts call by these names

# open or unconnected wiring, by a trace of the routed metal
proc wiring_faults {} {
  check_wiring
}

proc finish_routing {} {
  finish_route
}

# setup repair on a routed database, which extracts, repairs and reroutes
proc repair_routed_setup {margin extraction_rules top_layer} {
  repair_routed_timing -setup_margin $margin -skip_hold \
    -extract_args [list -ext_model_file $extraction_rules] -repair_args {-skip_cell_moves} \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}
