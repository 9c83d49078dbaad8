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
set log $report_dir/${level}_$mode.unconstrained.log
log_begin $log
check_setup -verbose -unconstrained_endpoints
log_end
set file [open $log]
set text [read $file]
close $file
set count 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count] == 0 && [string trim $text] ne ""} {
  cannot $check "unparsed check_setup report in $log"
}
puts "$level $mode: $count unconstrained endpoints"
set misses {}
if {$count > 0} {
  lappend misses "$count unconstrained endpoints, listed in $log"
}
incr failed [judge constraints_endpoints_$level $misses]

exit [expr {$failed > 0}]
