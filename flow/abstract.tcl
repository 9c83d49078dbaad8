set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$::env(LEVEL).settings.tcl
source $flow_dir/read_libraries.tcl
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $::env(STAGE_DIR)/${design}_$corner.lib

# ABSTRACT
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
}
