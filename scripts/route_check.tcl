set level $::env(LEVEL)
set route_dir $::env(ROUTE_DIR)
source [file join [file dirname [info script]] check_procs.tcl]
set check "route_check $level"
set failed 0

# A case under tests/cases may stand in for either report.
set drc_report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "$route_dir/drc_filled.rpt"}]
set summary_report [expr {[info exists ::env(SUMMARY_REPORT)] ? $::env(SUMMARY_REPORT) : "$route_dir/summary.rpt"}]
foreach report [list $drc_report $summary_report] {
  if {![file readable $report]} {
    cannot $check "$report is missing"
  }
}
if {![file readable $route_dir/$level.def] || [file size $route_dir/$level.def] == 0} {
  cannot $check "$route_dir/$level.def is missing or empty"
}

# ROUTER VIOLATIONS
# The router's check after fill writes one entry a violation; an empty
# report is a clean route.
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "$level: $violations router violations after fill"
set misses {}
if {$violations > 0} {
  lappend misses "$violations router violations in $drc_report"
}
incr failed [judge route_drc_$level $misses]

# SLACK AFTER ROUTING
# The route stage's summary gives setup and hold at both corners from the
# extracted parasitics. Both corners' lines must be there.
set file [open $summary_report]
set summary [read $file]
close $file
set misses {}
foreach corner {SS FF} {
  if {![regexp -line "^$corner setup wns (\\S+) tns (\\S+), hold wns (\\S+) tns (\\S+)\$" $summary \
      -> setup_wns setup_tns hold_wns hold_tns]} {
    cannot $check "no $corner line in $summary_report"
  }
  foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
      cannot $check "unparsed $corner figure '$value' in $summary_report"
    }
  }
  puts "$level $corner: setup wns $setup_wns tns $setup_tns, hold wns $hold_wns tns $hold_tns"
  if {$setup_wns < 0} {
    lappend misses "$corner setup $setup_wns ps (tns $setup_tns)"
  }
  if {$hold_wns < 0} {
    lappend misses "$corner hold $hold_wns ps (tns $hold_tns)"
  }
}
incr failed [judge route_slack_$level $misses]

# ROUTED DATABASE
if {[catch {
  source $::env(TECH_DIR)/cells.tcl
  source $::env(TECH_DIR)/macros.tcl
  source flow/$level.settings.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach name $level_macros {
    read_lef $macro_lef($name)
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
  read_def $route_dir/$level.def
} message]} {
  cannot $check "routed database: $message"
}
set block [ord::get_db_block]

# The routing netlist, for the withdrawn-shape check.
if {[info exists ::env(ROUTE_NETLIST)]} {
  file mkdir [file dirname $::env(ROUTE_NETLIST)]
  write_verilog -remove_cells $filler_cells $::env(ROUTE_NETLIST)
}

# A case under tests/cases edits the design here to show that the checks
# below fail.
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# UNROUTED NETS
# Every signal net with two or more pins must carry wires. Nets of one pin
# (an unused output) have nothing to route.
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
puts "$level: $routed routed nets, [llength $unrouted] without wires"
set misses {}
if {[llength $unrouted] > 0} {
  lappend misses "[llength $unrouted] nets without wires, first [lrange $unrouted 0 4]"
}
incr failed [judge route_unrouted_$level $misses]

# SUPPLIES
# Every supply pin of every instance, taps, fill and memories included, must
# sit on a supply net, and each supply net must reach all of them through the
# grid.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set misses {}
if {[llength $floating] > 0} {
  lappend misses "[llength $floating] supply pins on no net, first [lrange $floating 0 4]"
}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
if {[lsort $supply_nets] ne {VDD VSS}} {
  lappend misses "supply nets are '$supply_nets', not VDD and VSS"
}
# The route stage runs the same grid check and stops on a break. At the top
# it takes some 13 minutes and 17 GB here, so only the partition repeats it.
if {$level eq "voq_port"} {
  foreach net $supply_nets {
    if {[catch {check_power_grid -net $net} message]} {
      lappend misses "$net: $message"
    }
  }
}
puts "$level: supply nets $supply_nets, [llength $floating] supply pins on no net"
incr failed [judge route_supply_$level $misses]

# MACROS
# Every memory and partition is placed inside the die and on the
# manufacturing grid, and overlaps no other; the cells pass the placement
# check.
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set misses {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misses "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
      || [$box yMax] > [$die yMax]} {
    lappend misses "$name lies outside the die"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend misses "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend misses "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend misses "placement check: $message"
}
puts "$level: [llength $macros] macros"
incr failed [judge route_macros_$level $misses]

exit [expr {$failed > 0}]
