# gatesyn tools/synth.tcl LEVEL OUTDIR TECHDIR THREADS SOURCES...

lassign $argv level out tech threads
set sources [lrange $argv 4 end]
if {$level eq "" || $out eq "" || $tech eq "" || ![string is integer -strict $threads] || ![llength $sources]} {
  error "usage: gatesyn tools/synth.tcl LEVEL OUTDIR TECHDIR THREADS SOURCES..."
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# LVT first: it sets the units and gives the flops and clock buffers. The RVT
# buffers are read only for the port drivers that the constraints name.
source $tech/cells.tcl
source $tech/macros.tcl
read_liberty {*}$cell_libs(LVT,SS)
read_liberty {*}$cell_libs(SLVT,SS)
read_liberty [lsearch -inline -glob $cell_libs(RVT,SS) *INVBUF*]
foreach name $macro_names {
  read_liberty $macro_lib($name,SS)
}
read_lef $tech_lef {*}$cell_lefs
flow_source $platform_dir/setRC.tcl

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which layout swaps for SDFH.
# Sequential cells stay LVT, and the small x1p and xp cells and every RVT cell
# stay out as in the platform.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL *_ASAP7_75t_R}

# SOURCES
# The partition is a hardened block, so the top sees it as a black box.
if {$level eq "crotone_voq"} {
  read_rtl -top $level -blackbox voq_port {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# REGISTERS
# Registers keep their names and polarity, so the sign-off RTL check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$level.v.new

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt

set count(all) 0
set count(LVT) 0
set count(SLVT) 0
set count(RVT) 0
set count(macro) 0
set count(block) 0
set count(DFFHQx4) 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(all)
  switch -glob -- $master {
    *_ASAP7_75t_SL { incr count(SLVT) }
    *_ASAP7_75t_L { incr count(LVT) }
    *_ASAP7_75t_R { incr count(RVT) }
    fake* { incr count(macro) }
    default { incr count(block) }
  }
  # Black boxes have no area until their views exist.
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  if {[string match DFFHQx4_* $master]} {
    incr count(DFFHQx4)
  }
}
set logic [expr {$count(all) - $count(macro) - $count(block)}]
set share [expr {$logic ? 100.0 * $count(SLVT) / $logic : 0.0}]

set report [open $out/$level.report.txt w]
puts $report "level            $level"
puts $report "cells            $count(all)"
puts $report "standard cells   $logic"
puts $report "macros           $count(macro)"
puts $report "hardened blocks  $count(block)"
puts $report "LVT cells        $count(LVT)"
puts $report "SLVT cells       $count(SLVT)"
puts $report "RVT cells        $count(RVT)"
puts $report [format "SLVT share       %.1f %%" $share]
puts $report [format "area             %.1f um2 (cells and macros, blocks left out)" $area]
puts $report [format "worst slack      %s ps (SS, estimated wires, ideal clocks)" [worst_slack -max]]
puts $report [format "total negative   %s ps" [total_negative_slack -max]]
puts $report "self check       [report_self_check]"
puts $report ""
puts $report "worst path"
close $report
report_checks -path_count 1 >> $out/$level.report.txt

# A netlist that breaks the library rules is not handed on.
if {$count(DFFHQx4) || $count(RVT)} {
  error "$level: $count(DFFHQx4) DFFHQx4 and $count(RVT) RVT cells in the netlist"
}
if {$share > 25.0} {
  error [format "%s: SLVT share %.1f%% is above 25%%" $level $share]
}
file rename -force $out/$level.v.new $out/$level.v
