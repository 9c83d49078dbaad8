# RESET TRUNK
# Left to repair, each reset became a chain of small buffers every 25 um, and
# the core reset reached the far partition 440 ps after its pin. Each reset
# instead gets a chain of large buffers along the north strip, one every
# trunk step, each driving the next and the loads nearest to it. The chain is
# kept out of the repairs. It is built before timing-driven placement, which
# would otherwise buffer the reset first; after that placement the taps go
# back to their places, every load moves to its nearest tap, and taps past
# the last load are taken out.
proc build_reset_trunk {block port cell y step width} {
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
  }
  if {![llength $loads]} {
    error "$port has no loads"
  }
  set taps [expr {int(ceil($width / $step))}]

  # Each new tap goes between the last one and the loads, so every load
  # starts on the far tap.
  set chain {}
  for {set tap 0} {$tap < $taps} {incr tap} {
    set x [expr {($tap + 0.5) * $step}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name ${port}_trunk -net_name ${port}_trunk]
    lappend chain [list [get_full_name $buffer] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  foreach link $chain {
    set name [lindex $link 0]
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
  }
  dict set ::reset_trunks $port $chain
  puts "build_reset_trunk: $port, [llength $loads] loads, $taps taps"
}

proc restore_reset_trunk {block port} {
  set dbu [$block getDbUnitsPerMicron]
  set chain [dict get $::reset_trunks $port]
  set insts {}
  foreach link $chain {
    lassign $link name x y
    set inst [$block findInst $name]
    $inst setLocation $x $y
    lappend insts $inst
  }

  # Loads to their nearest tap, by x
  set outputs [lmap inst $insts {[$inst findITerm Y] getNet}]
  foreach net $outputs {
    $net setDoNotTouch 0
  }
  set moved 0
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [lsearch -exact $insts [$iterm getInst]] >= 0} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set best 0
      for {set tap 0} {$tap < [llength $chain]} {incr tap} {
        if {abs([lindex $chain $tap 1] - $x) < abs([lindex $chain $best 1] - $x)} {
          set best $tap
        }
      }
      set target [lindex $outputs $best]
      if {$target ne $net} {
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
    }
  }

  # Taps past the last load
  set removed 0
  for {set tap [expr {[llength $insts] - 1}]} {$tap > 0} {incr tap -1} {
    set net [lindex $outputs $tap]
    if {[llength [$net getITerms]] > 1} {
      break
    }
    set inst [lindex $insts $tap]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  foreach net [lrange $outputs 0 end-$removed] {
    $net setDoNotTouch 1
  }
  puts "restore_reset_trunk: $port, $moved loads moved, $removed taps removed"
}
