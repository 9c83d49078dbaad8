# Steps of the layout that use laypnr's own commands. The stage scripts in
# flow/ source this file through LAYOUT_HOOKS and call these procedures.

# Repair rounds on the routed design's own extraction, each routing and
# extracting its changed nets again and kept only if it gains; the router's
# markers left at the end are mended. Late registers' clocks may move.
proc repair_routed_design {rounds setup_margin hold_margin route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -route_args $route_args
  set markers [finish_route]
  puts "router markers after the ECO: $markers"
}

# Opens and dangling wires of the routed design.
proc count_wiring_faults {} {
  check_wiring
}

# The GDS, with the cells' and blocks' layouts copied in as cells of their
# own; cells whose names match the pattern may stay empty.
proc write_layout_gds {tech_file layouts empty file_name} {
  write_gds -tech $tech_file -cells $layouts -allow_empty $empty $file_name
}
