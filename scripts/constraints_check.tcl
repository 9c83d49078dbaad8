set level $::env(LEVEL)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
source [file join [file dirname [info script]] check_procs.tcl]
set check "constraints_check $level $mode"
file mkdir $report_dir
suppress_msg 1212

foreach name {NETLIST SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    cannot $check "[expr {[info exists ::env($name)] ? $::env($name) : $name}] is missing or empty"
  }
}

# DESIGN
# The level's last netlist at the slow corner; the top takes the partition
# as a cell of its timing view.
if {[catch {
  source $::env(TECH_DIR)/cells.tcl
  source $::env(TECH_DIR)/macros.tcl
  source flow/$level.settings.tcl
  foreach vt {LVT RVT SLVT} {
    foreach lib $cell_libs($vt,SS) {
      read_liberty $lib
    }
  }
  foreach name $level_macros {
    read_liberty $macro_lib($name,SS)
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty $lib
    }
  }
  read_verilog $::env(NETLIST)
  link_design $level
} message]} {
  cannot $check "design: $message"
}

# CONSTRAINTS
# Read with the tree built, as sign-off reads them. Every warning of the read
# is a miss: an object that matches nothing drops its constraint.
set ::clock_tree_built 1
set log $report_dir/${level}_$mode.sdc.log
log_begin $log
set sdc_error [catch {read_sdc $::env(SDC)} message]
log_end
if {$sdc_error} {
  cannot $check "reading $::env(SDC): $message"
}
set_propagated_clock [all_clocks]
set file [open $log]
set warnings [regexp -all -line -inline {^Warning.*$} [read $file]]
close $file
puts "$level $mode: [llength $warnings] warnings reading $::env(SDC)"
set misses [lmap warning [lrange $warnings 0 4] {string trim $warning}]
set failed [judge constraints_sdc_$level $misses]

# UNCONSTRAINED ENDPOINTS
# The timer's check counts an endpoint as unconstrained unless a clocked
# arrival reaches it, so it also lists the ends of paths from an input
# without an input delay that set_max_delay bounds (the reset pins). Each
# endpoint that it lists is timed again here: it is bounded when its paths
# include a set_max_delay path and no unconstrained one, and unconstrained
# otherwise.
set log $report_dir/${level}_$mode.unconstrained.log
log_begin $log
check_setup -verbose -unconstrained_endpoints
log_end
set file [open $log]
set text [read $file]
close $file
set count 0
set names {}
if {[string trim $text] ne ""} {
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?\.?\n((?:  \S+\n?)*)} $text -> count list]} {
    cannot $check "unparsed check_setup report in $log"
  }
  set names [regexp -all -inline {\S+} $list]
  if {[llength $names] != $count} {
    cannot $check "$log names [llength $names] endpoints for a count of $count"
  }
}
set bounded {}
set unconstrained {}
foreach name $names {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    cannot $check "endpoint $name of $log matches no single pin or port"
  }
  set ends [find_timing_paths -to $object -path_delay max -unconstrained \
    -group_path_count 10 -endpoint_path_count 10]
  set path_delay 0
  set open 0
  foreach end $ends {
    if {[$end is_unconstrained]} {
      set open 1
    } elseif {[$end is_path_delay]} {
      set path_delay 1
    }
  }
  if {$path_delay && !$open} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
set file [open $log a]
puts $file "\nBounded by set_max_delay only ([llength $bounded]):"
foreach name $bounded {
  puts $file "  $name"
}
puts $file "Unconstrained ([llength $unconstrained]):"
foreach name $unconstrained {
  puts $file "  $name"
}
close $file
puts "$level $mode: $count endpoints without a clocked check, [llength $bounded] of them bounded by set_max_delay, [llength $unconstrained] unconstrained"
set misses {}
if {[llength $unconstrained] > 0} {
  lappend misses "[llength $unconstrained] unconstrained endpoints, listed in $log"
}
incr failed [judge constraints_endpoints_$level $misses]

exit [expr {$failed > 0}]
