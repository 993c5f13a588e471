# repair on the routed design
# The layout tool's own routed repair fixes setup, hold and limits on extracted parasitics, routes
# each round's changes, extracts again and undoes a round that makes timing worse.
proc repair_on_routed_wires {setup_margin hold_margin bottom top violations} {
    set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $violations]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::extraction_rules] -route_args $route_args
}
