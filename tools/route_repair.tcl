# Routed timing repair

# Extract every net with the rules scaled per layer to read as sign-off's extraction does or a little above it
# By default the repair extracts only the nets near the worst slack exactly, and on the unscaled rules the
# router's extractor reads long M6 and M7 wires 5 to 8% below sign-off, and some long clock nets up to 17%.
set repair_rules [write_repair_rules [file join $build_dir repair_rules.rules]]

source [file join [file dirname [info script]] repair_price.tcl]

# Extract, repair setup and hold, and route again, in rounds that are undone where they lose
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $repair_rules -exact] -route_args $route_options
