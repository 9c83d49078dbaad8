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
# Supply straps and taps are hidden so that the placement shows.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Cells are too small to draw at this scale, so their density is shown.
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true

# The die fills the given width in pixels.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
set area [list 0 0 $microns [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]]
gui::fit
save_image -area $area -resolution [expr {$microns / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
exit
