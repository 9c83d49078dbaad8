# expect: supplies
# One scan flop loses its VDD connection, as a cell made after the last
# global connection would.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
