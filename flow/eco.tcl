set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
source $flow_dir/$level.settings.tcl
source $flow_dir/read_corners.tcl
source $flow_dir/report_procs.tcl
source $flow_dir/clock_procs.tcl
source $flow_dir/repair_procs.tcl
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal ${min_signal_layer}-${max_routing_layer} -clock $clock_layers

# ECO ON THE ROUTED DESIGN
# Repair on global routes cannot see every long wire as the detailed route
# lays it: three nets of 88 to 130 um in the routed top broke the slew limit
# (by up to 25 ps at SS) on extracted parasitics. The routed design is
# repaired on its own extraction, a few rounds of changed nets routed again,
# and the router's markers left at the end are mended. The fillers leave
# first, so that new and larger cells find room, and come back after. The
# repair takes any gain and may move the clocks of late registers: the header
# decode registers, clocked after the mean by the tree stage's estimate, came
# out of the route 49 ps ahead of it on extracted wires.
remove_fillers
repair_routed_timing -rounds $eco_rounds -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
  -route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer]
set markers [finish_route]
puts "router markers after the ECO: $markers"

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
detailed_route -check_only -output_drc $report_dir/drc_filled.rpt
set violations [count_router_violations $report_dir/drc_filled.rpt]
puts "router violations after fill: $violations"
set faults [check_wiring]
puts "wiring faults: $faults"
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antennas"

write_db $report_dir/$design.odb
write_def $report_dir/$design.def

# EXTRACTED TIMING
if {$violations == 0} {
  extract_parasitics
} else {
  extract_parasitics -allow_connection_faults
}
write_spef $report_dir/$design.spef
read_spef $report_dir/$design.spef
report_stage_timing $report_dir
report_clock_tree $report_dir/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_scan.rpt
report_checks -path_delay max -scenes SS_shift -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -digits 1 > $report_dir/shift_setup.rpt

if {$faults > 0} {
  error "the ECO left $faults wiring faults"
}
