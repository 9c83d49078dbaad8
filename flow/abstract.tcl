set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$::env(LEVEL).settings.tcl
source $flow_dir/read_libraries.tcl
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(BLOCK_LIBS_$corner) {
    read_liberty $lib
  }
}
read_db $::env(FINAL_DB)

# The views carry the built tree: the SDC is read with the tree marked as
# built, so that the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $::env(STAGE_DIR)/${design}_$corner.lib

# ABSTRACT
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
}
