source $::env(TECH_DIR)/cells.tcl
source $::env(TECH_DIR)/macros.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach name $macro_names {
  read_lef $macro_lef($name)
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# CELLS AND MACROS
# Taps, fill and instance names are hidden.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Supply straps are hidden so that the placement or the signal wires show.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  # A routed layout: macros, partitions and the signal wires as drawn.
  gui::set_display_controls "Instances/StdCells/*" visible false
} else {
  # A placement: cells, too small to draw at this scale, are shown by their
  # density.
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# The die fills the given width in pixels.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
set area [list 0 0 $microns [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]]
gui::fit
save_image -area $area -resolution [expr {$microns / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
exit
