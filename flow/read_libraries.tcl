# LIBRARIES
# Cells and macros come from the technology set-up's run-time lists, which
# leave out the withdrawn memory shapes.
source $::env(TECH_DIR)/cells.tcl
source $::env(TECH_DIR)/macros.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach name $level_macros {
  read_lef $macro_lef($name)
}
foreach vt {LVT RVT SLVT} {
  foreach lib $cell_libs($vt,$corner) {
    read_liberty $lib
  }
}
foreach name $level_macros {
  read_liberty $macro_lib($name,$corner)
}
