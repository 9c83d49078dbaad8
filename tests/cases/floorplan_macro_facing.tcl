# expect: macro_orientation
# A bank 0 data macro turned back to R0, so that its pins face the west edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_bank\[0\]\.g_slice\[5\]} [string map {\\ ""} [$inst getName]]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
  }
}
