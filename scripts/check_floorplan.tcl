set level $::env(LEVEL)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$level.settings.tcl
source $::env(TECH_DIR)/cells.tcl
source $::env(TECH_DIR)/macros.tcl

# TARGETS
# Outline, scan and layer targets of the specification for each level, and
# the edge that each port prefix belongs to, first match first.
set targets(voq_port) {
  aspect 1.4 aspect_of core utilization 0.62 chains 8 layers {M1 M6}
  edges {ing_* top cfg_* top stat_* top mac_* bottom lnk_* bottom
         clk_* bottom rst_* top scan_* bottom}
}
set targets(crotone_voq) {
  aspect 3.0 aspect_of die utilization {} chains 4 layers {M1 M7}
  edges {noc* top mac* bottom lnk* bottom clk_* left rst_* left scan_* left}
}
set target [dict create {*}$targets($level)]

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A case under tests/cases edits the design here to show that the check fails.
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set failures 0
proc result {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc clean {name} {
  return [string map {\\ ""} $name]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_cx [expr {([$core xMin] + [$core xMax]) / 2.0}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![string match *WELLTAP [$master getType]]} {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells and macros over the core; taps, end caps and fill are left out.
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
set floor [dict get $target utilization]
if {$floor ne ""} {
  set ok [expr {$core_utilization == $floor && $utilization >= $floor - 0.005 && $utilization <= $max_utilization}]
  result utilization $ok [format "%.1f%% of the core, started at %.0f%%, at most %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $max_utilization}]]
} else {
  result utilization [expr {$utilization <= $max_utilization}] [format "%.1f%% of the core, at most %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# OUTLINE
if {[dict get $target aspect_of] eq "core"} {
  set aspect [expr {double([$core dy]) / [$core dx]}]
  set tolerance 0.02
  set settings_ok [expr {$core_aspect == [dict get $target aspect]}]
} else {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set tolerance 0.1
  set settings_ok [expr {$die_aspect == [dict get $target aspect]}]
}
set outline [expr {[dict get $target aspect_of] eq "core" ? $core : $die}]
result aspect [expr {$settings_ok && abs($aspect - [dict get $target aspect]) <= $tolerance}] \
  [format "%s %.3f x %.3f um, ratio %.3f against %.1f" [dict get $target aspect_of] \
    [um [$outline dx]] [um [$outline dy]] $aspect [dict get $target aspect]]

# KEEP-OUTS
# No cell may stand within a macro's halo.
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell [$inst getBBox]
    lappend boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax] [$inst getName]]
  }
}
set intruders {}
set halo [expr {int(round($macro_halo * $dbu))}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $boxes {
    lassign $cell cx0 cy0 cx1 cy1 name
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      lappend intruders "[clean $name] in [clean [$macro getName]]"
    }
  }
}
result keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a ${macro_halo} um halo [lrange $intruders 0 4]"

# PIN SIDES
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} { return [list top $layer] }
      if {[$box yMin] == [$die yMin]} { return [list bottom $layer] }
      if {[$box xMin] == [$die xMin]} { return [list left $layer] }
      if {[$box xMax] == [$die xMax]} { return [list right $layer] }
      return [list inside $layer]
    }
  }
  return [list unplaced none]
}
if {![info exists side_pin_layer]} {
  set side_pin_layer $pin_layer
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_edge $bterm] edge layer
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      lappend misplaced "$name on $layer"
    }
    continue
  }
  incr signal_pins
  set expected none
  foreach {pattern side} [dict get $target edges] {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set expected_layer [expr {$expected in {top bottom} ? $pin_layer : $side_pin_layer}]
  if {$edge ne $expected || $layer ne $expected_layer} {
    lappend misplaced "$name on $edge $layer, wants $expected $expected_layer"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "$signal_pins signal pins, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# MACRO ORIENTATION
# Every memory faces its pins toward the core's centre line; partitions stand R0.
set wrong {}
set memories 0
foreach macro $macros {
  set master [$macro getMaster]
  set name [clean [$macro getName]]
  if {[info exists partition_master] && [$master getName] eq $partition_master} {
    if {[$macro getOrient] ne "R0"} {
      lappend wrong "$name [$macro getOrient]"
    }
    continue
  }
  incr memories
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
  }
  set pins [expr {$sum / $count}]
  if {($pins - $centre) * ($core_cx - $centre) <= 0} {
    lappend wrong "$name [$macro getOrient] faces away"
  }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
  "$memories memories, [llength $wrong] wrong [lrange $wrong 0 4]"

# SCAN CHAINS
# Each chain is traced from scan_in[k] through buffers, inverters and the
# scan output gates, SI to QN, to scan_out[k]. It must hold flops of one clock domain, and no
# synchronizer's first stage.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
# The layout's AND on each scan output (scan_out_gate_N, enabled by scan_en)
# passes the chain in shift.
proc is_scan_gate {inst} {
  return [string match scan_out_gate_* [$inst getName]]
}
proc next_links {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst] || [is_scan_gate $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return none
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set end ""
  while {$end eq ""} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend chain_faults "chain $chain splits or stops after $length flops ([llength $links] links)"
      break
    }
    lassign [lindex $links 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    set name [clean [$item getName]]
    if {[dict get $scan_flops [$item getName]]} {
      lappend chain_faults "chain $chain loops at $name"
      break
    }
    dict set scan_flops [$item getName] 1
    foreach pattern $sync_first_stage {
      if {[regexp -- $pattern $name]} {
        lappend chain_faults "chain $chain passes synchronizer stage $name"
      }
    }
    set domain [clock_root $item]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end"
  }
  if {[llength $domains] != 1} {
    lappend chain_faults "chain $chain mixes clocks $domains"
  }
  lappend chain_lengths "$chain:[join $domains ,]:$length"
}
set off_chain 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} {
    incr off_chain
  }
}
if {$off_chain > 0} {
  lappend chain_faults "$off_chain scan flops on no chain"
}
set settings_ok [expr {$scan_chains == [dict get $target chains]}]
result scan_chains [expr {$settings_ok && [llength $chain_faults] == 0}] \
  "[dict get $target chains] chains ($chain_lengths) [lrange $chain_faults 0 4]"

# ROUTING LAYERS
# The flow's layer range must be the level's, and no signal pin or wire may
# lie outside it.
set tech [ord::get_db_tech]
lassign [dict get $target layers] low high
set high_level [[$tech findLayer $high] getRoutingLevel]
set outside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] edge layer
  if {$layer ne "none" && [[$tech findLayer $layer] getRoutingLevel] > $high_level} {
    lappend outside "[$bterm getName] on $layer"
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $high_level} {
      lappend outside "[$net getName] wired on [$layer getName]"
      break
    }
  }
}
set low_level [[$tech findLayer $low] getRoutingLevel]
set settings_ok [expr {$max_routing_layer eq $high && [[$tech findLayer $min_signal_layer] getRoutingLevel] >= $low_level}]
result routing_layers [expr {$settings_ok && [llength $outside] == 0}] \
  "flow $min_signal_layer-$max_routing_layer within $low-$high, [llength $outside] outside [lrange $outside 0 4]"

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[clean [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {[llength $floating] == 0}] \
  "[llength $floating] supply pins on no net [lrange $floating 0 4]"

if {$failures > 0} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: passed"
