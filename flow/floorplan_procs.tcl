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
