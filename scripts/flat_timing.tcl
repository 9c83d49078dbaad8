set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set annotation_limit [expr {[info exists ::env(ANNOTATION_LIMIT)] ? $::env(ANNOTATION_LIMIT) : 10}]
set partitions {u_port0 u_port1 u_port2 u_port3}
file mkdir $report_dir
source [file join [file dirname [info script]] check_procs.tcl]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

foreach name {TECH_DIR TOP_NETLIST TOP_SPEF PORT_NETLIST PORT_SPEF SDC} {
  if {![info exists ::env($name)]} {
    cannot "flat_timing $corner" "$name is not set"
  }
}
foreach name {TOP_NETLIST TOP_SPEF PORT_NETLIST PORT_SPEF SDC} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    cannot "flat_timing $corner" "$::env($name) is missing or empty"
  }
}
if {$corner ni {SS FF}} {
  cannot "flat_timing $corner" "corner $corner is not SS or FF"
}

# LIBRARIES
# One corner a session: with both loaded, a view or a generated clock can
# take the other corner's delays.
suppress_msg 1212
if {[catch {
  source $::env(TECH_DIR)/cells.tcl
  source $::env(TECH_DIR)/macros.tcl
  set macros {}
  foreach level {voq_port crotone_voq} {
    source flow/$level.settings.tcl
    lappend macros {*}$level_macros
  }
  foreach vt {LVT RVT SLVT} {
    foreach lib $cell_libs($vt,$corner) {
      read_liberty $lib
    }
  }
  foreach name [lsort -unique $macros] {
    read_liberty $macro_lib($name,$corner)
  }
} message]} {
  cannot "flat_timing $corner" "libraries: $message"
}

# NETLISTS
# The partition's final netlist defines voq_port, which the top's netlist
# instantiates four times, so the design is linked flat.
if {[catch {
  read_verilog $::env(PORT_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design crotone_voq
} message]} {
  cannot "flat_timing $corner" "netlists: $message"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "voq_port"} {
    cannot "flat_timing $corner" "$instance is not a voq_port instance"
  }
}

# CONSTRAINTS
# The SDC is read as sign-off reads it, with the tree built, so that the port
# budgets count from the mean arrival at all registers of both levels. Every
# warning of the read is taken as a fault: an object that matches nothing
# leaves a constraint out.
#
# The top's constraints hold no path between the two clocks, so the bound
# that the partition's own constraints put on its link FIFO (Constraints,
# section Exceptions) is added for the flat design: the Gray write pointer
# gets one core period and no hold check. Both are read with the top's file,
# so that the warning check covers them too.
set ::clock_tree_built 1
set flat_sdc $report_dir/flat_$corner.sdc
set file [open $flat_sdc w]
puts $file "source [file normalize $::env(SDC)]"
puts $file "set_max_delay 869.5 -ignore_clock_latency -from \[get_clocks clk_link\] -to \[get_clocks clk_core\]"
puts $file "set_false_path -hold -from \[get_clocks clk_link\] -to \[get_clocks clk_core\]"
close $file
log_begin $report_dir/sdc_$corner.log
set sdc_error [catch {read_sdc $flat_sdc} message]
log_end
if {$sdc_error} {
  cannot "flat_timing $corner" "constraints: $message"
}
set file [open $report_dir/sdc_$corner.log]
set sdc_warnings [regexp -all -line -inline {^Warning.*$} [read $file]]
close $file
if {[llength $sdc_warnings] > 0} {
  cannot "flat_timing $corner" "[llength $sdc_warnings] warnings reading $::env(SDC): [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]

# PARASITICS
# The top's SPEF holds its own nets, and the partition's SPEF is read once for
# each copy under its instance path.
if {[catch {
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PORT_SPEF)
  }
} message]} {
  cannot "flat_timing $corner" "parasitics: $message"
}
# Drivers that the SPEFs leave without parasitics, or with part of their net
# missing. An unannotated driver whose net has no load (an unused full-adder
# carry, an unused memory output) times nothing and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $report_dir/annotation_$corner.rpt w]
puts $file $annotation
close $file
set sections 0
set section ""
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "full" : "partial"}]
    incr sections
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$section eq "partial" || $pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net \
        -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0)} {
      lappend unannotated $name
    }
  }
}
if {$sections != 2} {
  cannot "flat_timing $corner" "no driver counts in the parasitic annotation report"
}
set annotation_fault [expr {[llength $unannotated] > $annotation_limit}]

# TIMING
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
  cannot "flat_timing $corner" "no slack computed (setup '$setup_wns', hold '$hold_wns')"
}

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_$corner.rpt

# Paths that cross a partition's boundary, for the skew that they see.
set boundary {}
foreach instance $partitions {
  lappend boundary {*}[get_pins $instance/*]
}
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -digits 1 > $report_dir/boundary_hold_$corner.rpt
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -digits 1 > $report_dir/boundary_setup_$corner.rpt

# VERDICT
set misses {}
if {$setup_wns < 0} {
  lappend misses [format "setup %.1f ps at %s" $setup_wns $corner]
}
if {$hold_wns < 0} {
  lappend misses [format "hold %.1f ps at %s" $hold_wns $corner]
}
set summary [format "flat_timing %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f, unannotated drivers %d" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated]]
set file [open $report_dir/summary_$corner.rpt w]
puts $file $summary
close $file
puts $summary
set flat_failed [judge flat_timing $misses]

# CLOCKS
# The clock checks read the same session.
set clock_scope flat
source [file join [file dirname [info script]] clock_check.tcl]

# A shortfall of parasitics leaves the figures above on estimated wires, so
# the run fails as unread, whatever signoff/pending lists.
if {$annotation_fault} {
  cannot "flat_timing $corner" "[llength $unannotated] loaded drivers without full parasitics\
    (at most $annotation_limit), first [lrange $unannotated 0 4]"
}
exit [expr {$flat_failed || $clock_failed}]
