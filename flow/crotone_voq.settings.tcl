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
set stat_channel        14.0
set stat_offset         20.0
set max_utilization     0.80

# PINS
set pin_layer           M5
set side_pin_layer      M4

# TAPS AND GRID
set tap_distance        25
set supply_pin_layer    M9

# ROUTING
set max_routing_layer   M7
set min_signal_layer    M2

# SCAN
set scan_pin_edge       left
set scan_chains         4
# first flop of each reset and bit synchronizer
set sync_first_stage    {{(_reset|u_sync)\.stage\[0\]}}

# PLACEMENT
set place_density       0.60
