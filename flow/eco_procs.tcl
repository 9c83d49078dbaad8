# CLOCK BALANCE
# The tree stage balances the partitions' clock pins to the top's registers on
# estimated wires, which give the top's tree about a tenth more delay than the
# routed tree has. On extracted wires the pad buffers at the partitions' clock
# pins therefore go again, one at each pin at a time, while the partitions'
# registers (pin arrival and the view's insertion) stand more than half a pad
# buffer after the top's registers at the slow corner.
proc balance_partition_pads {clock partition_master view_latency} {
  set block [ord::get_db_block]
  set partitions [get_cells -filter "ref_name == $partition_master"]
  set pins [get_pins -of_objects $partitions -filter "name == $clock"]
  set rounds 0
  while {1} {
    set top [mean_clock_arrival $clock SS]
    set below [expr {[mean_pin_arrival $pins $clock SS] + $view_latency}]
    set pads {}
    set step 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $partition_master} {
        continue
      }
      set driver [[[$inst findITerm $clock] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ${clock}_partition_pad* [[$driver getInst] getName]]} {
        continue
      }
      set pad [[$driver getInst] getName]
      set input [lindex [pin_clock_arrival [get_pins $pad/A] $clock SS] 1]
      set output [lindex [pin_clock_arrival [get_pins [$inst getName]/$clock] $clock SS] 1]
      set step [expr {$step + ($output - $input) / [llength $pins]}]
      lappend pads $pad
    }
    puts [format "clock balance: top registers %.1f ps, partition registers %.1f ps, pad step %.1f ps" \
      $top $below $step]
    if {[llength $pads] != [llength $pins] || $below - $top <= $step / 2.0} {
      break
    }
    foreach pad $pads {
      unset_dont_touch [get_cells $pad]
    }
    remove_buffers [get_cells $pads]
    incr rounds
  }
  puts "clock balance: $rounds pad buffers taken out at each partition pin"
  return $rounds
}

# HOLD BUFFERS ON LATE PATHS
# Hold repair ahead of routing pads paths against the estimated tree, whose
# arrivals at the top's registers run up to a fifth later than the routed
# tree's. A hold buffer on a path that misses or nearly misses setup goes again
# where its delay is spare at both corners on extracted wires. Each removal is
# timed before the next, so the buffers of one chain share the slack.
proc remove_spare_hold_buffers {setup_limit hold_margin} {
  set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_limit -sort_by_slack]
  set candidates {}
  set seen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(hold\d+)/Y$} $name -> inst] && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        if {[string match BUF* [get_property [get_cells $inst] ref_name]]} {
          lappend candidates $inst
        }
      }
    }
  }

  set removed 0
  foreach inst $candidates {
    set spare 1
    foreach scene {SS FF} {
      set path [lindex [find_timing_paths -path_delay min -scenes $scene -through [get_pins $inst/Y]] 0]
      if {$path eq ""} {
        continue
      }
      set input ""
      set output ""
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq "$inst/A"} {
          set input [get_property $point arrival]
        } elseif {$name eq "$inst/Y"} {
          set output [get_property $point arrival]
        }
      }
      if {$input eq "" || $output eq "" || [get_property $path slack] - ($output - $input) < $hold_margin} {
        set spare 0
        break
      }
    }
    if {$spare} {
      remove_buffers [get_cells $inst]
      incr removed
    }
  }
  puts "hold buffers on late paths: [llength $candidates], taken out: $removed"
  return $removed
}

# OUTPUT PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic, and the
# repairs take out an output's buffer where a gate can drive the pin itself
# (scan_out[4] in r17). Each output driven by a standard cell other than a
# buffer or a tie gets one, kept out of later repairs.
proc buffer_output_ports {cell} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|TIE)} [$master getName]]} {
      continue
    }
    lassign [iterm_centre $port] x y
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name port_output -net_name port_output]
    set_dont_touch $buffer
    puts "port buffer on [$port getName]"
    incr count
  }
  return $count
}

# HEADER PATHS
# Worst setup slack at the slow corner into and out of each channel's decode
# registers.
proc report_header_paths {file_name} {
  set file [open $file_name w]
  puts $file "channel into_decode_ps onward_ps"
  for {set channel 0} {$channel < 4} {incr channel} {
    set registers [get_cells "g_channel\[$channel\].u_ingress.decoded*"]
    set into [lindex [find_timing_paths -path_delay max -scenes SS -to $registers] 0]
    set onward [lindex [find_timing_paths -path_delay max -scenes SS -from $registers] 0]
    puts $file [format "%d %.1f %.1f" $channel [get_property $into slack] [get_property $onward slack]]
  }
  close $file
}

# Places, routes and extracts the edits of an incremental session.
proc route_edits {spef args} {
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$args
  extract_parasitics
  write_spef $spef
  read_spef $spef
  read_constraints_again
}

# PORT BUDGETS ON EXTRACTED WIRES
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Read ahead of extraction, they
# picked one that stood off the extracted mean: on r18 the header paths read
# 6 ps better in setup and 10 ps worse in hold at FF than with the register
# that sign-off picks. Each mode's constraints are read again once the clocks
# have changed and been extracted.
proc read_constraints_again {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# LATE CLOCKS ON EXTRACTED WIRES
# The tree stage set the lateness of the header decode registers on estimated
# wires, before routing and the removal of spare hold buffers moved the slack
# around them. Each group of such registers on one clock net gets one more
# buffer on its clock pins while that raises the lesser of its worst setup
# slacks in and out and leaves the group's clock no later than the given
# arrival at SS; a buffer that does not is taken out again.
proc adjust_late_clocks {pattern cell clock latest} {
  set groups [dict create]
  foreach iterm [register_clock_iterms $pattern] {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set added 0
  dict for {net iterms} $groups {
    set pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
    set registers [get_cells -of_objects $pins]
    lassign [iterm_centre [lindex $iterms 0]] x y
    set count 0
    while {$count < 3} {
      set before [late_group_slack $registers]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name late_clock -net_name late_clock]
      set after [late_group_slack $registers]
      if {$after <= $before || [latest_pin_arrival $pins $clock SS] > $latest} {
        remove_buffers [list $buffer]
        break
      }
      set_dont_touch $buffer
      incr count
    }
    puts [format "late clock: %d registers on %s, %d more buffers, slack %.1f ps, clock %.1f ps" \
      [llength $pins] $net $count [late_group_slack $registers] [latest_pin_arrival $pins $clock SS]]
    incr added $count
  }
  return $added
}

# Latest arrival of a clock at the given pins, midway between early and late.
proc latest_pin_arrival {pins clock corner} {
  set latest -1e9
  foreach pin $pins {
    lassign [pin_clock_arrival $pin $clock $corner] early late
    set latest [expr {max($latest, ($early + $late) / 2.0)}]
  }
  return $latest
}

# The lesser of the worst setup slacks into and out of a group of registers.
proc late_group_slack {registers} {
  set into [lindex [find_timing_paths -path_delay max -scenes SS -to $registers] 0]
  set onward [lindex [find_timing_paths -path_delay max -scenes SS -from $registers] 0]
  expr {min([get_property $into slack], [get_property $onward slack])}
}

# Clock pins of the registers whose names match the pattern.
proc register_clock_iterms {pattern} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend iterms [$inst findITerm CLK]
    }
  }
  return $iterms
}

proc register_clock_pins {pattern} {
  lmap iterm [register_clock_iterms $pattern] {sta::db_to_sta_pin $iterm}
}

# HOLD ON BRANCHES
# Hold repair pads a path where all the paths through the point share its
# setup slack, and leaves an end that misses where no such point has room
# (r21: the kind bits of channel 2's header, 11 ps short at FF, into decode
# registers whose other header bits leave 26 ps of setup). On each such path
# a delay cell goes on the load pin with the most setup slack, the slowest of
# the cells that leaves that pin its setup margin, one cell at a time. A pin
# that takes none of them is passed over for the next.
proc repair_hold_branches {cells setup_margin hold_margin} {
  set paths [find_timing_paths -path_delay min -scenes FF -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  set ends [lmap path $paths {get_full_name [get_property $path endpoint]}]
  set added 0
  set full [dict create]
  foreach end $ends {
    for {set step 0} {$step < 20} {incr step} {
      set path [lindex [find_timing_paths -path_delay min -scenes FF -to [get_pins $end]] 0]
      if {[get_property $path slack] >= $hold_margin} {
        break
      }
      set best ""
      set best_slack $setup_margin
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [llength [get_cells -quiet -of_objects $pin]] == 0
            || [dict exists $full [get_full_name $pin]]} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best $pin
          set best_slack $slack
        }
      }
      if {$best eq ""} {
        break
      }
      set name [get_full_name $best]
      set iterm [sta::sta_to_db_pin $best]
      if {$iterm eq "NULL"} {
        dict set full $name 1
        continue
      }
      lassign [iterm_centre $iterm] x y
      set placed 0
      foreach cell $cells {
        # a kept cell, such as a port buffer, takes no buffer ahead of it
        if {[catch {insert_buffer -buffer_cell $cell -load_pins [list [get_pins $name]] -location [list $x $y] \
              -buffer_name hold_branch -net_name hold_branch} buffer]} {
          break
        }
        if {[get_property [get_pins $name] slack_max] >= $setup_margin} {
          set placed 1
          break
        }
        remove_buffers [list $buffer]
      }
      if {$placed} {
        incr added
      } else {
        dict set full $name 1
      }
    }
    set slack [get_property [lindex [find_timing_paths -path_delay min -scenes FF -to [get_pins $end]] 0] slack]
    puts [format "hold on branches: %s %.1f ps" $end $slack]
  }
  puts "hold on branches: [llength $ends] ends, $added delay cells"
  return $added
}
