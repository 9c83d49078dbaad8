# FLOORPLAN
set design              crotone_voq
set level_macros        {fakeregfile_128x64}
set partition_master    voq_port

set die_aspect          3.0
set core_margin_x       1.08
set core_margin_y       2.16
set south_strip         10.0
set north_strip         85.0
set partition_channel   10.0
set macro_halo          2.0
set stat_column_pitch   21.6
set north_pin_band      4.32
set stat_offset         20.0
set max_utilization     0.80

# ESTIMATES
# The platform prices signal wires between M3 and M4. The top's nets that
# matter run hundreds of um along the strip on M4 to M7, and priced like M3
# they drew a buffer every 30 um.
set signal_rc_layers    {M4 M5}

# PLACEMENT REGIONS
set plane_region_width    70.0
set plane_region_height   16.0
# gate levels in front of the output registers that join them
set plane_region_depth    2

# PINS
set pin_layer           M5
set channel_pin_step    0.144
# how far a channel's pin row may reach past its partition's edge, within
# half the 10 um channel
set pin_row_overhang    4.0
set side_pin_layer      M4

# TAPS AND GRID
set tap_distance        25
set supply_pin_layer    M9

# ROUTING
set max_routing_layer   M7
set min_signal_layer    M2
set route_time_limit    3600
# most rounds of repair on the routed design's own extraction (ECO stage)
set eco_rounds          3
set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                         FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
set scan_pin_edge       left
set scan_chains         4
set scan_out_gate      AND2x2_ASAP7_75t_R
# first flop of each reset and bit synchronizer
set sync_first_stage    {{(_reset|u_sync)\.stage\[0\]}}

# PLACEMENT
# reset trunks along the north strip, buffer every step um
set reset_trunk_ports   {rst_core_n rst_link_n}
set reset_trunk_cell    BUFx12f_ASAP7_75t_SL
set reset_trunk_y       282.0
set reset_trunk_step    100.0
set place_density       0.60

# CLOCK TREE
set clock_trunk         crotone_voq_trunk.tcl
set trunk_buffer_cell   BUFx16f_ASAP7_75t_L
set trunk_step          90.0
# trunk heights in the south strip, one track group for each clock
array set trunk_y       {clk_core 4.5 clk_link 8.5}
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      30
set clock_max_slew      60
set clock_layers        M4-M7
set clock_pad_buffer    BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10
# Registers clocked later than the mean of the tree for pin timing: a name
# pattern and the least time, in ps at the slow corner, by which the group's
# mean arrival on each leaf net must follow the mean of all registers (one
# buffer, the smallest step, gives about 35 ps). The NoC header meets a 32-way select of the
# destination table before the decode registers, from pins that lie up to
# 270 um away (see the floorplan's pin rows), and the register from which the
# input budget counts stands at the mean.
set late_clock_registers {{^g_channel\[\d\]\.u_ingress\.decoded} 20}

# REPAIR
set port_buffer         BUFx4_ASAP7_75t_L
set port_buffer_large   BUFx12f_ASAP7_75t_SL
set setup_margin        5
set hold_margin         10
# setup slack under which the ECO looks for spare hold buffers
set late_path_limit     40
