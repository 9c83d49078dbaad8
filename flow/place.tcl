set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
source $flow_dir/$level.settings.tcl
source $flow_dir/read_libraries.tcl
source $flow_dir/scan.tcl
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists signal_rc_layers]} {
  set_wire_rc -signal -layers $signal_rc_layers
}
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal ${min_signal_layer}-${max_routing_layer}

# FIRST PLACEMENT
# A quick placement by wire length only gives the flops the places that the
# chains are cut from.
global_placement -density $place_density -skip_io

# SCAN CHAINS
stitch_scan_chains $block $scan_chains $sync_first_stage $scan_pin_edge
if {[info exists scan_out_gate]} {
  gate_scan_outputs $block scan_en $scan_out_gate
}

# RESET TRUNKS
if {[info exists reset_trunk_ports]} {
  source $flow_dir/reset_trunk.tcl
  set ::reset_trunks [dict create]
  set core_width [expr {[[$block getCoreArea] xMax] / double([$block getDbUnitsPerMicron])}]
  foreach port $reset_trunk_ports {
    build_reset_trunk $block $port $reset_trunk_cell $reset_trunk_y $reset_trunk_step $core_width
  }
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
if {[info exists reset_trunk_ports]} {
  foreach port $reset_trunk_ports {
    restore_reset_trunk $block $port
  }
}

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 30 -cap_margin 20
report_net -connections [get_nets scan_en] > $report_dir/scan_en.rpt

# TIMING REPAIR
repair_timing -setup -skip_gate_cloning

# LEGALIZATION
detailed_placement
optimize_mirroring

# Legalization moves cells off the places that repair timed, so the worst
# paths get a second repair on the legal placement.
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $report_dir/registers.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold.rpt
report_tns > $report_dir/summary.rpt
report_wns >> $report_dir/summary.rpt
report_worst_slack -max >> $report_dir/summary.rpt
report_worst_slack -min >> $report_dir/summary.rpt
report_design_area >> $report_dir/summary.rpt
set slvt 0
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match *WELLTAP [$master getType]]} {
    incr standard
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set file [open $report_dir/summary.rpt a]
puts $file [format "cells %d, SLVT %d (%.1f%%)" $standard $slvt [expr {100.0 * $slvt / $standard}]]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_logic_depth_histogram > $report_dir/logic_depth.rpt

# SUPPLIES
# Buffers and resized cells from the repairs join the supply nets here.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $report_dir/$design.odb
write_def $report_dir/$design.def
write_verilog $report_dir/$design.v

# ROUTABILITY
# A global route on the saved placement shows the overflow; nothing of it is
# kept.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
