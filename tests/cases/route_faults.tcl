# Three faults of a routed database: one signal net loses its wires, one cell
# its VDD connection, and the second macro is moved onto the first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [$net getITermCount] >= 2} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 1]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 0] getLocation]
$moved setPlacementStatus $status
