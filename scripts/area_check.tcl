set level $::env(LEVEL)
source [file join [file dirname [info script]] check_procs.tcl]
set check "area_check $level"
set slvt_limit 0.25
array set planned_macros {
  voq_port {fakeram_256x64 16 fakeram7_256x32 2}
  crotone_voq {fakeregfile_128x64 4 voq_port 4}
}

foreach name {NETLIST DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    cannot $check "[expr {[info exists ::env($name)] ? $::env($name) : $name}] is missing or empty"
  }
}

# SLVT SHARE
# Counted over the standard cells of the final netlist. Taps and decaps are
# no logic and stay out of the count; fill is not in the netlist.
set file [open $::env(NETLIST)]
set text [read $file]
close $file
set cells 0
set slvt 0
set masters [dict create]
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$.]*)\s*\(} $text] {
  if {$master ne "module"} {
    dict incr masters $master
  }
}
if {[dict size $masters] == 0} {
  cannot $check "no instance found in $::env(NETLIST)"
}
dict for {master count} $masters {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    continue
  }
  if {[string match TAPCELL* $master] || [string match DECAP* $master]} {
    continue
  }
  incr cells $count
  if {$flavour eq "SL"} {
    incr slvt $count
  }
}
if {$cells == 0} {
  cannot $check "no standard cell found in $::env(NETLIST)"
}
set share [expr {double($slvt) / $cells}]
puts [format "%s: %d cells, %d SLVT (%.1f%%, at most %.0f%%)" $level $cells $slvt \
  [expr {100 * $share}] [expr {100 * $slvt_limit}]]
set misses {}
if {$share > $slvt_limit} {
  lappend misses [format "SLVT %.1f%% of %d cells" [expr {100 * $share}] $cells]
}
set failed [judge area_slvt_$level $misses]

# MACROS
set misses {}
foreach {master planned} $planned_macros($level) {
  set count [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
  puts "$level: $count $master, $planned planned"
  if {$count != $planned} {
    lappend misses "$count $master against $planned"
  }
}
incr failed [judge area_macros_$level $misses]

# UTILIZATION
# Cells and macros over the core of the final layout, as the floorplan check
# counts them on the placed one, so that the growth through the clock tree,
# repair and routing shows against the start.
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
  read_def $::env(DEF)
} message]} {
  cannot $check "final layout: $message"
}
set block [ord::get_db_block]

# A case under tests/cases adds cells here to show that the check fails.
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isCore] && ![string match *WELLTAP [$master getType]] \
      && ![string match FILLER* [$master getName]])} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$area / $core_area}]
set start [expr {[info exists core_utilization] ? [format "%.0f%%" [expr {100 * $core_utilization}]] : "none"}]
puts [format "%s: %.0f um2 of cells and macros in a core of %.0f um2, %.1f%% (start %s, at most %.0f%%)" \
  $level $area $core_area [expr {100 * $utilization}] $start [expr {100 * $max_utilization}]]
set misses {}
if {$utilization > $max_utilization} {
  lappend misses [format "utilization %.1f%%" [expr {100 * $utilization}]]
}
incr failed [judge area_utilization_$level $misses]

exit [expr {$failed > 0}]
