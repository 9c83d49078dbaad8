set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
source $flow_dir/$level.settings.tcl
source $flow_dir/read_libraries.tcl
source $::env(LAYOUT_HOOKS)
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_db $::env(ROUTED_DB)
set report_dir $::env(STAGE_DIR)

# LAYOUT AND NETLIST
# Fillers have no pins and stay out of the netlist; taps stay, as in the
# placed netlist.
write_db $report_dir/$design.odb
write_def $report_dir/$design.def
write_verilog -remove_cells $filler_cells $report_dir/$design.v
file copy -force $::env(ROUTED_SPEF) $report_dir/$design.spef

# GDS
# The cells' and blocks' layouts are copied in as cells of their own, and the
# kit's memories, which have no layout, stay empty.
set layouts $cell_gds
if {[info exists ::env(BLOCK_GDS)]} {
  lappend layouts {*}$::env(BLOCK_GDS)
}
write_layout_gds $platform_dir/KLayout/asap7.lyt $layouts {fake.*} $report_dir/$design.gds
