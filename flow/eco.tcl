set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
source $flow_dir/$level.settings.tcl
source $flow_dir/read_corners.tcl
source $flow_dir/report_procs.tcl
source $flow_dir/clock_procs.tcl
source $flow_dir/repair_procs.tcl
source $flow_dir/eco_procs.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

# DECODE MARGINS
# The decode registers get more clock uncertainty in this stage than the
# constraints give them (26 ps setup, 8 ps hold), and lose it again before the
# stage's own timing reports. On r18, sign-off's extraction read the header
# paths into them 17 ps slower than this flow's, and flat timing counts the
# header inputs from the whole design's mean clock, which stood 16 ps ahead of
# this level's at FF and left hold 4 ps short there.
set decode_clock_pins [register_clock_pins [lindex $late_clock_registers 0]]
set_clock_uncertainty -setup 43 $decode_clock_pins
set_clock_uncertainty -hold 24 $decode_clock_pins

# INGRESS MARGINS
# Flat timing counts the NoC inputs from the mean clock of both levels, which
# read channel 0's data inputs of r21 16 ps worse at SS than this level's
# constraints do (+10.7 ps here, -5.1 ps flat). The ingress registers get
# 16 ps more setup uncertainty in this stage alone.
set ingress_clock_pins [register_clock_pins {^g_channel\[\d\]\.u_ingress\.(data|header)\[}]
set_clock_uncertainty -setup 42 $ingress_clock_pins

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal ${min_signal_layer}-${max_routing_layer} -clock $clock_layers

# ECO ON THE ROUTED DESIGN
# Repair ahead of routing times the top's clock tree on estimated wires, about
# a tenth slower than it routes (r17: registers 605 ps estimated, 548 ps
# extracted), so the partitions' pad buffers, the hold buffers and the late
# clocks were all sized against that tree. On the routed design's own
# extraction the pads are set again, hold buffers on late paths whose delay is
# spare go, the late clocks are set again, and repair rounds follow. The
# fillers leave first, so that new and larger cells find room.
remove_fillers
set route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer]
extract_parasitics
write_spef $report_dir/routed.spef
read_spef $report_dir/routed.spef
read_constraints_again
report_header_paths $report_dir/header_routed.rpt

# CLOCK BALANCE
global_route -start_incremental
balance_partition_pads clk_core $partition_master [block_clock_latency $::env(BLOCK_LIBS_SS) clk_core]
route_edits $report_dir/balanced.spef {*}$route_args

# HOLD BUFFERS, SLEWS AND PORTS
# The slew limit gets a margin of 30% here because sign-off's extraction gave
# a 234 um scan output wire 0.434 ns where this one gave 0.232 ns.
global_route -start_incremental
remove_spare_hold_buffers $late_path_limit [expr {$hold_margin + 5}]
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 $scan_controls
buffer_output_ports $port_buffer
route_edits $report_dir/cleaned.spef {*}$route_args
report_header_paths $report_dir/header_cleaned.rpt

# LATE CLOCKS
# Flat timing allows 650 ps of insertion and 120 ps of skew across both
# levels, and the top's earliest registers stood at 527 ps at SS in r21, when
# late clocks of 661 ps broke both. No group's clock goes past 640 ps.
set late_clock_latest 640
global_route -start_incremental
foreach {pattern lateness} $late_clock_registers {
  adjust_late_clocks $pattern $clock_pad_buffer clk_core $late_clock_latest
}
route_edits $report_dir/late.spef {*}$route_args
report_header_paths $report_dir/header_late.rpt

# REPAIR ROUNDS
# The rounds pad hold against the clocks as the late clock step left them, and
# later setup moves leave some of those buffers spare on late paths (on r18,
# 444 hold buffers on paths within 40 ps of setup, one of 30 ps on channel 0's
# worst header path with 20 ps of hold to spare). They go, and two rounds more
# follow.
repair_routed_design $eco_rounds $setup_margin $hold_margin $route_args
global_route -start_incremental
remove_spare_hold_buffers $late_path_limit [expr {$hold_margin + 5}]
route_edits $report_dir/spared.spef {*}$route_args
report_header_paths $report_dir/header_spared.rpt
repair_routed_design 2 $setup_margin $hold_margin $route_args

# HOLD ON BRANCHES
set hold_branch_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
global_route -start_incremental
repair_hold_branches $hold_branch_cells $setup_margin $hold_margin
route_edits $report_dir/branched.spef {*}$route_args
report_header_paths $report_dir/header_branched.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
detailed_route -check_only -output_drc $report_dir/drc_filled.rpt
set violations [count_router_violations $report_dir/drc_filled.rpt]
puts "router violations after fill: $violations"
set faults [count_wiring_faults]
puts "wiring faults: $faults"
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antennas"

write_db $report_dir/$design.odb
write_def $report_dir/$design.def

# EXTRACTED TIMING
unset_clock_uncertainty -setup -hold $decode_clock_pins
unset_clock_uncertainty -setup $ingress_clock_pins
if {$violations == 0} {
  extract_parasitics
} else {
  extract_parasitics -allow_connection_faults
}
write_spef $report_dir/$design.spef
read_spef $report_dir/$design.spef
read_constraints_again
report_stage_timing $report_dir
report_header_paths $report_dir/header.rpt
report_clock_tree $report_dir/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
unset_case_analysis $scan_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_scan.rpt
report_checks -path_delay max -scenes SS_shift -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -digits 1 > $report_dir/shift_setup.rpt

if {$faults > 0} {
  error "the ECO left $faults wiring faults"
}
