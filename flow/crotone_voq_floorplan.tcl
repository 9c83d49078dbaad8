set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/crotone_voq.settings.tcl
source $flow_dir/read_libraries.tcl
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
source $flow_dir/floorplan_procs.tcl
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The partitions stand in a row over the south strip and under the north
# strip. Partition origins keep to 0.432 um in x and 2.16 um in y, so that
# their M5 pins and rows fall on the top's tracks and rows.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set partition_pitch [snap_up [expr {$partition_width + $partition_channel}] 0.432]
set core_llx [snap_up $core_margin_x 0.432]
set core_lly $core_margin_y
set row_y [snap_up [expr {$core_lly + $south_strip}] 2.16]
set core_ury [snap_up [expr {$row_y + $partition_height + $north_strip}] 2.16]
set die_ury [expr {$core_ury + $core_margin_y}]
set die_urx [snap_up [expr {$die_aspect * $die_ury}] 0.432]
set core_urx [expr {$die_urx - $core_llx}]
puts [format "die %.3f x %.3f um, partition pitch %.3f um" $die_urx $die_ury $partition_pitch]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# u_port0 to u_port3 stand west to east, flush with the core's west edge.
set ports [find_macros $block $partition_master {^u_port(\d)$}]
if {[llength $ports] != 8} {
  error "expected four partitions, found [expr {[llength $ports] / 2}]"
}
foreach {inst index} $ports {
  set x [expr {$core_llx + $index * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
  set port_x($index) $x
}
set row_end [expr {$port_x(3) + $partition_width}]

# STATISTICS FILES
# Two columns of two in the north strip just beyond the row's east end, out
# of the crossbar's span, with their pins facing west toward the logic. Close
# to the row they keep the statistics events, the reset and the answers short.
set stat_macros [find_macros $block fakeregfile_128x64 {g_port\[(\d)\]}]
set stat_width 8.36
set stat_height 33.6
set stat_x(0) [expr {$row_end + $stat_offset}]
# Column 1 stands four strap pitches east of column 0, which keeps its pins
# in the same place on every track grid and against the supply straps as
# column 0's. At 22.36 um it met the tracks otherwise, and the router left
# 607 faults along its pins.
set stat_x(1) [expr {$stat_x(0) + $stat_column_pitch}]
set stat_y(0) [expr {floor(($core_ury - $stat_height) / 0.048) * 0.048}]
set stat_y(1) [expr {floor(($stat_y(0) - 1.2 - $stat_height) / 0.048) * 0.048}]
foreach {inst index} $stat_macros {
  set column [expr {$index / 2}]
  set slot [expr {$index % 2}]
  place_macro -macro_name [$inst getName] -location [list $stat_x($column) $stat_y($slot)] \
    -orientation R0
}
if {$stat_x(0) < $row_end + 14.0} {
  error "statistics files reach into the partition row"
}

# NORTH PIN BAND
# The channels' pins stand every 0.192 um along the north edge. With cells
# right under them the router left some 450 spacing faults and shorts there,
# and a soft blockage filled up with port and repair buffers all the same. So
# the rows of a band under the edge are removed, which leaves the band to the
# pins' wires.
set band_floor [expr {round(($core_ury - $north_pin_band) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $band_floor} {
    odb::dbRow_destroy $row
  }
}

# PLACEMENT REGIONS
# The placer drew every plane's output register to the middle of the strip,
# 250 um from its partition. The output registers of plane p, with the select
# gates in front of them, are therefore held in a band just above partition
# p's ingress pins. Holding each channel's entries under its pins as well
# left cells crowding the partition channels and the global route overflowed.
set strip_floor [expr {$row_y + $partition_height}]
foreach inst [$block getInsts] {
  if {[string match {u_xbar.ing_*} [$inst getName]]} {
    lappend plane_members([reached_partition $inst $partition_master]) $inst
  }
}

# Each plane's registered pick drives only its own output registers' select
# gates, so it joins the plane that those registers reach.
set plane_of [dict create]
for {set index 0} {$index < 4} {incr index} {
  foreach inst $plane_members($index) {
    dict set plane_of [$inst getName] $index
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_xbar.source*} [$inst getName]]} {
    set plane [reached_key $inst $plane_of]
    if {$plane < 0} {
      error "[$inst getName] reaches no output register"
    }
    lappend plane_picks($plane) $inst
  }
}
for {set index 0} {$index < 4} {incr index} {
  set middle [expr {$port_x($index) + $partition_width / 2.0}]
  set group [make_region $block plane$index [list \
    [expr {$middle - $plane_region_width / 2.0}] $strip_floor \
    [expr {$middle + $plane_region_width / 2.0}] [expr {$strip_floor + $plane_region_height}]]]
  if {![info exists plane_members($index)]} {
    error "no crossbar output register reaches partition $index"
  }
  set count [add_with_drivers $group $plane_members($index) $plane_region_depth]
  incr count [add_with_drivers $group $plane_picks($index) 0]
  puts "plane$index: $count cells"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
fill_tap_gaps $block TAPCELL_ASAP7_75t_R $tap_distance

# PINS
# MAC and link pins lie straight below the partition pins that they feed.
set pin_step 0.192
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(mac|lnk)\d_} $name]} {
    continue
  }
  set partition_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    error "port $name reaches no partition pin"
  }
  set box [$partition_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
}

# Channel I's pins lie above partition I, three M5 tracks apart, so that each
# channel's 1,154 pins span 166 um, about the partition's width. Every
# channel's header decode stands beside the crossbar over partition 2, so the
# handshake and the header stand at the end of the row nearest to it: the
# east end for channels 0 and 1, the west end for channel 3, and the middle
# for channel 2. The row's end stays within the half channel beside its
# partition (pin_row_overhang). Each bus is in bit order.
for {set channel 0} {$channel < 4} {incr channel} {
  set data [bus_bits noc${channel}_data]
  set control [bus_bits noc${channel}_valid noc${channel}_ready noc${channel}_header]
  if {$channel == 2} {
    set pins [concat [lrange $data 0 255] $control [lrange $data 256 end]]
    set middle [expr {$port_x($channel) + $partition_width / 2.0}]
    place_pin_row $pins top $pin_layer $channel_pin_step $middle [expr {[llength $pins] / 2}]
  } elseif {$channel < 2} {
    set pins [concat $data $control]
    set east [expr {$port_x($channel) + $partition_width + $pin_row_overhang}]
    place_pin_row $pins top $pin_layer $channel_pin_step $east [expr {[llength $pins] - 1}]
  } else {
    set pins [lreverse [concat $data $control]]
    set west [expr {$port_x($channel) - $pin_row_overhang}]
    place_pin_row $pins top $pin_layer $channel_pin_step $west 0
  }
}

# Statistics answers leave above the statistics files.
set pins [bus_bits noc_rsp_valid noc_rsp_tag noc_rsp_data]
place_pin_row $pins top $pin_layer $pin_step [expr {$stat_x(0) - 20.0}] [expr {[llength $pins] / 2}]

# Clocks and scan enter on the west edge next to the south-west corner, where
# the clock spine ends; the clocks come first.
set pins {}
foreach pin [bus_bits clk_core clk_link scan_en scan_mode scan_in scan_out] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction bit] || $bit >= $scan_chains} {
    lappend pins $pin
  }
}
place_pin_row $pins left $side_pin_layer $pin_step [expr {$core_lly + 2.0}] 0

# The top's own chains run in stripes across the north strip, chain 0 the
# lowest, so each chain's pins stand on the west edge at its stripe's height.
# From the corner its wires would run 240 um along partition 0, where no
# repeater can stand.
set strip_floor [expr {$row_y + $partition_height}]
set stripe_height [expr {($core_ury - $north_pin_band - $strip_floor) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] left $side_pin_layer $pin_step \
    [expr {$strip_floor + ($chain + 0.5) * $stripe_height}] 0
}

# The resets enter at the north end of the west edge. Every gate that the core
# reset must reach within a period less the port budget (the channels' ready
# gates and the partitions' reset pins) lies along the north strip, and no
# buffer can stand on the partition row that a wire from the south-west corner
# would cross.
place_pin_row [list rst_core_n rst_link_n] left $side_pin_layer $pin_step \
  [expr {$core_ury - $north_pin_band - 4.0}] 0

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps cross the partitions' M6 straps and take their supply up to the
# M8/M9 mesh. Direct M6 to M8 vias would lie along the whole length of each
# overlap and leave the top no vertical M7 track over the partitions. At a
# 10.8 um pitch they meet the pin pieces of every partition in 15 columns,
# and no cell in the strips is more than 5.4 um of M6 away from one.
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
# The M8 and M9 straps carry the die's current from the bumps across the
# partitions and out to the strips beyond the first and last bump rows. M8
# takes its maximum width. M9 is as wide as a 16 um pad allows with 0.8 um to
# the straps of the other net, which stand 10.8 um from its centre. The strap
# centres, and so the bumps' vias, stay where the bump array expects them.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 6.8 -pitch 21.6 -offset 5.0
# Straps of 0.5 um between the M8 straps add a quarter to each net's M8. The
# grid builder drops any wider ones there.
add_pdn_stripe -grid core -layer M8 -width 0.5 -spacing 4.9 -pitch 10.8 -offset 4.7

# The statistics files draw about 9 mW each through a column 8.36 um wide,
# several times the strip's density, which the regular grid crosses with two
# M5 straps and no M7 strap of each net. Each column of files gets an M5 pair
# midway between the regular pairs, 1 um clear of its pin edge, and an M7
# pair over its middle, on the regular straps' track grid.
set stat_columns [dict create]
foreach {inst index} $stat_macros {
  set box [$inst getBBox]
  dict set stat_columns [$box xMin] [$box xMax]
}
dict for {x_min x_max} $stat_columns {
  set x_min [expr {double($x_min) / $dbu}]
  set x_max [expr {double($x_max) / $dbu}]
  set m5_first [expr {$core_llx + 0.3 + $strap_pitch / 2.0}]
  set x [expr {$m5_first + ceil(($x_min + 1.0 - $m5_first) / $strap_pitch) * $strap_pitch}]
  for {} {$x + 0.252 < $x_max} {set x [expr {$x + $strap_pitch}]} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
      -offset [expr {$x - $core_llx}] -number_of_straps 1
  }
  set middle [expr {($x_min + $x_max) / 2.0}]
  set m7_first [expr {$core_llx + 2.0}]
  set x [expr {$m7_first + round(($middle - 0.528 - $m7_first) / 0.064) * 0.064}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 \
    -offset [expr {$x - $core_llx}] -number_of_straps 1
  puts [format "statistics column %.3f to %.3f um: M7 pair at %.3f um" $x_min $x_max $x]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts above M5 keep wider pitches than the grid's default arrays, which
# break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name stat -voltage_domains CORE -macro -cells {fakeregfile.*} -halo $macro_halo
add_pdn_connect -grid stat -layers {M4 M5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ROUTING LAYERS
set_routing_layers -signal ${min_signal_layer}-${max_routing_layer}

# SCAN FLOPS
swap_scan_flops $block scan_en $sync_first_stage
global_connect

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
report_design_area
