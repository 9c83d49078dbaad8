# Slack of one corner, in ps, for the summary.
proc corner_slack {side corner} {
  format %.1f [worst_slack -$side -scene $corner]
}

proc corner_tns {side corner} {
  format %.1f [total_negative_slack -$side -scene $corner]
}

# The router's report holds one entry a violation; an empty file is a clean
# route.
proc count_router_violations {file_name} {
  set file [open $file_name]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Setup at the slow corner and hold at both, with the summary that the run
# table takes its figures from.
proc report_stage_timing {report_dir} {
  file mkdir $report_dir
  report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
  report_checks -path_delay max -scenes SS -from [all_registers] -to [all_registers] \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 \
    > $report_dir/registers.rpt
  foreach corner {SS FF} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -digits 1 > $report_dir/hold_$corner.rpt
  }

  set file [open $report_dir/summary.rpt w]
  foreach corner {SS FF} {
    puts $file [format "%s setup wns %s tns %s, hold wns %s tns %s" $corner \
      [corner_slack max $corner] [corner_tns max $corner] \
      [corner_slack min $corner] [corner_tns min $corner]]
  }
  set block [ord::get_db_block]
  set standard 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isCore] && ![string match *WELLTAP [$master getType]] \
      && ![string match FILLER* [$master getName]]} {
      incr standard
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  puts $file [format "cells %d, SLVT %d (%.1f%%)" $standard $slvt [expr {100.0 * $slvt / $standard}]]
  close $file
  report_design_area
}
