# Routed timing repair

# Extract, repair setup and hold, and route again, in rounds that are undone where they lose
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file [file join $platform rcx_patterns.rules]] -route_args $route_options
