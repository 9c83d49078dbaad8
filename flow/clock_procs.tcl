proc iterm_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_clock_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# The buffers that the tree hangs from a net, level by level; a leaf drives
# register clock pins.
proc clock_tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set leaf 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![is_clock_buffer [$load getInst]]} {
          set leaf 1
        }
      }
      lappend found $inst $leaf
      lappend nets $output
    }
  }
  return $found
}

proc nearest_leaf_buffer {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_distance 1e30
  foreach {inst leaf} [clock_tree_buffers $net] {
    if {!$leaf} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix / double($dbu) - $x) + abs($iy / double($dbu) - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer under [$net getName]"
  }
  return $best
}

# Early and late clock arrival at a pin, less the clock edge; empty where the
# clock does not reach it.
proc pin_clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  list $early $late
}

# Insertion and skew of each clock at both corners, and each macro's clock pin
# against the mean of the registers.
proc report_clock_tree {file_name} {
  set file [open $file_name w]
  foreach corner {SS FF} {
    foreach clock [lmap object [all_clocks] {get_name $object}] {
      set mean [mean_clock_arrival $clock $corner]
      puts $file [format "%s %s mean insertion %.1f" $corner $clock $mean]
      set early {}
      set late {}
      set middle {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
          continue
        }
        set arrival [pin_clock_arrival $pin $clock $corner]
        if {[llength $arrival]} {
          lappend early [lindex $arrival 0]
          lappend late [lindex $arrival 1]
          lappend middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
        }
      }
      if {[llength $middle]} {
        set low [tcl::mathfunc::min {*}$middle]
        set high [tcl::mathfunc::max {*}$middle]
        puts $file [format "%s %s registers %d, early %.1f to late %.1f, midway %.1f to %.1f (spread %.1f)" \
          $corner $clock [llength $middle] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
          $low $high [expr {$high - $low}]]
      }
      with_output_to_variable text {report_clock_latency -clocks $clock -scenes $corner -digits 1}
      puts $file $text
      with_output_to_variable text {report_clock_skew -clocks $clock -scenes $corner -digits 1}
      puts $file $text
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      foreach pin [get_pins -quiet $name/*clk*] {
        foreach clock [lmap object [all_clocks] {get_name $object}] {
          set arrival [pin_clock_arrival $pin $clock $corner]
          if {[llength $arrival]} {
            lassign $arrival early late
            puts $file [format "%s %s %s %.1f %.1f (mean %+.1f)" $corner [get_full_name $pin] \
              $clock $early $late [expr {($early + $late) / 2 - [mean_clock_arrival $clock $corner]}]]
          }
        }
      }
    }
  }
  close $file
}

# Buffers at a point of a clock until the mean insertion of the clock's
# registers at the slow corner reaches the floor; place is given as
# insert_buffer's -net or -load_pins. The chain is kept out of later repairs.
proc pad_clock {clock floor cell location args} {
  set count 0
  while {[mean_clock_arrival $clock SS] < $floor} {
    set buffer [insert_buffer -buffer_cell $cell -location $location {*}$args \
      -buffer_name ${clock}_pad -net_name ${clock}_pad]
    set_dont_touch $buffer
    incr count
    if {$count > 40} {
      error "$clock: no floor of $floor ps after $count buffers"
    }
  }
  puts [format "%s: %d buffers, mean insertion %.1f ps" $clock $count [mean_clock_arrival $clock SS]]
}

# The mean of a block's early and late clock tree paths from its Liberty view.
proc block_clock_latency {lib_file pin} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {values\("([-0-9.eE]+)} $text -> value]} {
      error "$lib_file: no $kind on $pin"
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Mean arrival of a clock at the given pins, midway between early and late.
proc mean_pin_arrival {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    lassign [pin_clock_arrival $pin $clock $corner] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  expr {$sum / [llength $pins]}
}
