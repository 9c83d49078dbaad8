proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc design_area_um2 {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Returns {inst index...} for each macro of the master whose name matches the
# pattern, with the pattern's captures as indices.
proc find_macros {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set match [regexp -inline -- $pattern $name]
    if {$match eq ""} {
      error "macro $name of $master_name does not match $pattern"
    }
    lappend found $inst {*}[lrange $match 1 end]
  }
  return $found
}

# Port names of the given buses and single ports, each bus in bit order.
proc bus_bits {args} {
  set block [ord::get_db_block]
  set names {}
  foreach base $args {
    if {[$block findBTerm $base] ne "NULL"} {
      lappend names $base
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp -- "^[string map {\[ \\\[} $base]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend bits $bit
      }
    }
    if {$bits eq ""} {
      error "no port $base"
    }
    foreach bit [lsort -integer $bits] {
      lappend names "$base\[$bit\]"
    }
  }
  return $names
}

# Places pins in a row on one edge, the pin at the anchor index on the given
# coordinate along the edge, every step um.
proc place_pin_row {pins edge layer step anchor_position anchor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set index 0
  foreach pin $pins {
    set along [expr {$anchor_position + ($index - $anchor) * $step}]
    switch $edge {
      top    { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      bottom { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      left   { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Adds taps to row pieces that have none, every distance um from the piece's
# middle outwards.
proc fill_tap_gaps {block tap_name distance} {
  set dbu [$block getDbUnitsPerMicron]
  set tap_master [[ord::get_db] findMaster $tap_name]
  set tap_width [$tap_master getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  array set tapped {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend tapped([lindex [$inst getLocation] 1]) [lindex [$inst getLocation] 0]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set has_tap 0
    if {[info exists tapped($y)]} {
      foreach x $tapped($y) {
        if {$x >= $x0 && $x < $x1} {
          set has_tap 1
        }
      }
    }
    if {$has_tap} {
      continue
    }
    set width [expr {$x1 - $x0}]
    set count [expr {int(ceil(double($width) / ($distance * $dbu)))}]
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$x0 + ($i + 0.5) * $width / $count - $tap_width / 2}]
      set x [expr {$x0 + int(round(($x - $x0) / $site_width)) * $site_width}]
      set inst [odb::dbInst_create $block $tap_master "TAP_FILL_${added}"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr added
    }
  }
  puts "fill_tap_gaps: $added taps added to untapped row pieces"
}

# Index of the partition that an instance's outputs reach through buffers and
# inverters, or -1.
proc reached_partition {inst partition_master} {
  set frontier [list $inst]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          set master [[$load_inst getMaster] getName]
          if {$master eq $partition_master && [regexp {u_port(\d)} [$load_inst getName] -> index]} {
            return $index
          }
          if {[regexp {^(BUF|INV)} $master]} {
            lappend next $load_inst
          }
        }
      }
    }
    set frontier $next
  }
  return -1
}

# A placement region with one group; box in um.
proc make_region {block name box} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  return [odb::dbGroup_create $region $name]
}

# Adds the instances, the cells that drive their data inputs up to the given
# depth, and the inverters and buffers on their outputs to a group. Cells
# already in a group stay where they are.
proc add_with_drivers {group insts depth} {
  set count 0
  set frontier $insts
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$load_inst getMaster] getName]]} {
          lappend frontier $load_inst
        }
      }
    }
  }
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach inst $frontier {
      if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
        continue
      }
      if {$level > 0 && [is_register $inst]} {
        continue
      }
      $group addInst $inst
      incr count
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend next [$driver getInst]
          }
        }
      }
    }
    set frontier $next
  }
  return $count
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

# The key of the first register in the dict that an instance's outputs reach
# through combinational cells, within five levels, or -1.
proc reached_key {inst keys} {
  set frontier [list $inst]
  for {set level 0} {$level < 5} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          set name [$load_inst getName]
          if {[dict exists $keys $name]} {
            return [dict get $keys $name]
          }
          if {![is_register $load_inst] && [[$load_inst getMaster] isCore]} {
            lappend next $load_inst
          }
        }
      }
    }
    set frontier $next
  }
  return -1
}
