# expect: scan_chains
# The first flop of chain 3 also takes its SI from scan_in[2], so chain 2
# forks and chain 3 starts from nothing.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set load [$iterm getInst]
  }
}
# past the port buffer, to the flop
while {![string match SDFH* [[$load getMaster] getName]]} {
  foreach iterm [$load getITerms] {
    if {[$iterm isOutputSignal]} {
      set next [$iterm getNet]
    }
  }
  foreach iterm [$next getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
    }
  }
}
set si [$load findITerm SI]
$si disconnect
$si connect [[$block findBTerm "scan_in\[2\]"] getNet]
