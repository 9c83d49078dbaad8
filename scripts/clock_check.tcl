# Sourced by flat_timing.tcl on its flat session, or run alone on the
# partition's final netlist and parasitics.
set partition_skew_limit 60.0
set hierarchy_skew_limit 120.0
set insertion_limit 650.0

if {![info exists clock_scope]} {
  set clock_scope partition
  set corner $::env(CORNER)
  set report_dir $::env(REPORT_DIR)
  file mkdir $report_dir
  source [file join [file dirname [info script]] check_procs.tcl]
  sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  suppress_msg 1212
  foreach name {TECH_DIR PORT_NETLIST PORT_SPEF PORT_SDC} {
    if {![info exists ::env($name)]} {
      cannot "clock_check $corner" "$name is not set"
    }
  }
  foreach name {PORT_NETLIST PORT_SPEF PORT_SDC} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
      cannot "clock_check $corner" "$::env($name) is missing or empty"
    }
  }

  # PARTITION SESSION
  if {[catch {
    source $::env(TECH_DIR)/cells.tcl
    source $::env(TECH_DIR)/macros.tcl
    source flow/voq_port.settings.tcl
    foreach vt {LVT RVT SLVT} {
      foreach lib $cell_libs($vt,$corner) {
        read_liberty $lib
      }
    }
    foreach name $level_macros {
      read_liberty $macro_lib($name,$corner)
    }
    read_verilog $::env(PORT_NETLIST)
    link_design voq_port
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(PORT_SPEF)
  } message]} {
    cannot "clock_check $corner" "partition session: $message"
  }
}

# ARRIVALS
# A register's arrival is taken midway between its early and late clock
# arrival, which takes the 5% derates back out, so skew and insertion are
# those of the tree itself. Memories and clock gates are no registers here;
# the memories are listed apart.
set clock_lines {}
set clock_misses {}
set registers_seen 0
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set groups [dict create]
  set macro_pins {}
  set latest_late 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      cannot "clock_check $corner" "no $clock arrival at [get_full_name $pin]"
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      lappend macro_pins [list [get_full_name $pin] $early $late]
      continue
    }
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set name [get_full_name $pin]
    set group top
    if {$clock_scope eq "partition"} {
      set group voq_port
    } elseif {[regexp {^(u_port[0-9]+)/} $name -> instance]} {
      set group $instance
    }
    dict lappend groups $group [expr {($early + $late) / 2.0}]
    set latest_late [expr {max($latest_late, $late)}]
    incr registers_seen
  }
  if {[dict size $groups] == 0} {
    cannot "clock_check $corner" "$clock reaches no register"
  }

  # Skew inside each partition, and the insertion and skew of all levels.
  set all {}
  dict for {group times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend all $low $high
    set skew [expr {$high - $low}]
    set line [format "%s %s %s: %d registers, arrival %.1f to %.1f ps, skew %.1f ps" \
      $corner $clock $group [llength $times] $low $high $skew]
    if {$group ne "top"} {
      append line [format " (at most %.0f)" $partition_skew_limit]
      if {$skew > $partition_skew_limit} {
        lappend clock_misses [format "%s %s skew %.1f ps" $clock $group $skew]
      }
    }
    lappend clock_lines $line
  }
  if {$clock_scope eq "flat"} {
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set skew [expr {$high - $low}]
    lappend clock_lines [format "%s %s all levels: skew %.1f ps (at most %.0f), insertion %.1f ps (at most %.0f), latest late arrival %.1f ps" \
      $corner $clock $skew $hierarchy_skew_limit $high $insertion_limit $latest_late]
    if {$skew > $hierarchy_skew_limit} {
      lappend clock_misses [format "%s skew across the hierarchy %.1f ps" $clock $skew]
    }
    if {$high > $insertion_limit} {
      lappend clock_misses [format "%s insertion %.1f ps" $clock $high]
    }
  }
  foreach entry $macro_pins {
    lassign $entry name early late
    lappend clock_lines [format "%s %s memory %s: early %.1f late %.1f ps" $corner $clock $name $early $late]
  }
}

set file [open $report_dir/clock_${clock_scope}_$corner.rpt w]
puts $file [join $clock_lines \n]
close $file
foreach line $clock_lines {
  if {![string match "* memory *" $line]} {
    puts $line
  }
}

# VERDICT
set clock_key [expr {$clock_scope eq "flat" ? "clock_flat" : "clock_partition"}]
puts "$clock_key $corner: $registers_seen registers"
set clock_failed [judge $clock_key $clock_misses]

if {$clock_scope eq "partition"} {
  exit $clock_failed
}
