# CLOCK TRUNK
# Each clock runs from its west pin along the south strip to the middle of the
# row, splits there in two and again in two to the partitions' clock pins, so
# that every pin sees the same buffers and the same length of wire. clk_core
# also climbs the centre channel from the middle to the north strip, where the
# tree of the top's own registers hangs from it.

proc trunk_buffer {name x y input} {
  global block dbu trunk_buffer_cell
  set master [[ord::get_db] findMaster $trunk_buffer_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Buffers every trunk step or less from one point to the next along x or y;
# returns the net at the far end.
proc trunk_run {name from_x from_y to_x to_y input} {
  global trunk_step
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / double($steps)}]
    set net [trunk_buffer ${name}_$step $x $y $net]
  }
  return $net
}

proc box_centre_x {box} {
  global dbu
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_llx [expr {[$core_box xMin] / double($dbu)}]

# PARTITIONS AND THE CENTRE CHANNEL
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [expr {[[$inst getBBox] xMin]}] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set row_west [expr {[[[lindex $partitions 0] getBBox] xMin] / double($dbu)}]
set row_east [expr {[[[lindex $partitions 3] getBBox] xMax] / double($dbu)}]
set row_north [expr {[[[lindex $partitions 0] getBBox] yMax] / double($dbu)}]
set row_middle [expr {($row_west + $row_east) / 2.0}]
set channel_x [expr {([[[lindex $partitions 1] getBBox] xMax] + [[[lindex $partitions 2] getBBox] xMin]) \
  / 2.0 / $dbu}]

# Sinks leave the clock nets: the partitions' pins go to the trunk, the
# registers to the north strip's net.
set trunk_clk_nets {}
set trunk_buffers {}
foreach clock {clk_core clk_link} {
  set net [[$block findBTerm $clock] getNet]
  set pins {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend pins [list [box_centre_x [$iterm getBBox]] $iterm]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  set pins [lmap entry [lsort -real -index 0 $pins] {lindex $entry 1}]
  foreach iterm [concat $pins $registers] {
    $iterm disconnect
  }

  # south strip to the middle of the row
  set y $trunk_y($clock)
  set entry [trunk_buffer ${clock}_trunk_entry [expr {$core_llx + 1.0}] $y $net]
  set middle [trunk_run ${clock}_trunk_south [expr {$core_llx + 1.0}] $y $row_middle $y $entry]

  # halves, quarters and the pins
  foreach half {west east} first {0 2} {
    set pin_a [lindex $pins $first]
    set pin_b [lindex $pins [expr {$first + 1}]]
    set a_x [box_centre_x [$pin_a getBBox]]
    set b_x [box_centre_x [$pin_b getBBox]]
    set split_x [expr {($a_x + $b_x) / 2.0}]
    set split [trunk_run ${clock}_trunk_$half $row_middle $y $split_x $y $middle]
    foreach pin [list $pin_a $pin_b] pin_x [list $a_x $b_x] side {a b} {
      set feed [trunk_run ${clock}_trunk_${half}_$side $split_x $y $pin_x $y $split]
      $pin connect $feed
    }
  }

  # centre channel to the north strip
  if {[llength $registers]} {
    set strip [trunk_run ${clock}_trunk_channel $channel_x $y $channel_x \
      [expr {$row_north + 2.0}] $middle]
    foreach iterm $registers {
      $iterm connect $strip
    }
    lappend trunk_clk_nets [get_nets [$strip getName]]
    set strip_net($clock) $strip
  }
}

foreach inst [$block getInsts] {
  if {[string match *_trunk_* [$inst getName]]} {
    lappend trunk_buffers $inst
  }
}
detailed_placement
foreach inst $trunk_buffers {
  set_dont_touch [get_cells [$inst getName]]
  $inst setPlacementStatus FIRM
}
puts "clock trunk: [llength $trunk_buffers] buffers"
