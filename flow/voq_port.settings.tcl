# FLOORPLAN
set design              voq_port
set level_macros        {fakeram_256x64 fakeram7_256x32}

set core_utilization    0.62
set core_aspect         1.4
set core_margin_x       1.08
set core_margin_y       2.16
set macro_halo          2.0
set bank_channel        14.0
set macro_pitch_y       43.2
set channel_density     50
set max_utilization     0.80

# PINS
set pin_layer           M5

# TAPS AND GRID
set tap_distance        25
set supply_pin_layer    M6
# Columns where the top's M7 straps cross the supply pins. The partitions
# stand 171.504 um apart, 1.296 um short of sixteen 10.8 um strap pitches, so
# the first crossing shifts by 1.296 um from u_port0 to u_port3.
set feed_pitch          10.8
set feed_columns        15
set feed_strap_width    0.544
set feed_span(VSS)      {2.0 5.888}
set feed_span(VDD)      {3.056 6.944}

# ROUTING
set max_routing_layer   M6
set min_signal_layer    M2
set route_time_limit    2400
set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                         FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
set scan_pin_edge       bottom
set scan_chains         8
# first flop of each reset and bit synchronizer
set sync_first_stage    {{(_reset|_sync)\.stage\[0\]}}

# PLACEMENT
set place_density       0.70

# CLOCK TREE
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      30
set clock_max_slew      60
set clock_layers        M4-M6
set clock_insertion_floor 235
# Only clk_core meets the top's registers. clk_link feeds the link FIFOs alone, and
# the top times its link inputs from the ideal edge, so a short tree is best there.
set clock_floor_clocks  {clk_core}
set clock_pad_buffer    BUFx4_ASAP7_75t_L

# REPAIR
set port_buffer         BUFx4_ASAP7_75t_L
set port_buffer_large   BUFx12f_ASAP7_75t_SL
set setup_margin        5
set hold_margin         10
