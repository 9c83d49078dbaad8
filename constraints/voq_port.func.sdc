# CLOCKS
create_clock -name clk_core -period 869.5 [get_ports clk_core]
create_clock -name clk_link -period 1103.4 [get_ports clk_link]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan shift is off and the reset synchronizers are in circuit.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The memories have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set link [at_mean_arrival clk_link]

# Crossbar lane: from and to the top's crossbar output register above the partition.
set ing_inputs [get_ports -filter "direction == input" ing_*]
set_input_delay {*}$core -max 300 $ing_inputs
set_input_delay {*}$core -min 0 $ing_inputs
set_output_delay {*}$core -max 300 [get_ports ing_credit]
set_output_delay {*}$core -min 0 [get_ports ing_credit]

# Configuration and statistics: from and to the east end of the top's north strip.
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$core -max 500 $cfg_inputs
set_input_delay {*}$core -min 0 $cfg_inputs
set far_outputs [get_ports {cfg_ready stat_*}]
set_output_delay {*}$core -max 500 $far_outputs
set_output_delay {*}$core -min 0 $far_outputs

# MAC port: the top's 350 ps plus its port buffer and strip wire.
set_input_delay {*}$core -max 390 [get_ports mac_ready]
set_input_delay {*}$core -min 0 [get_ports mac_ready]
set mac_outputs [get_ports -filter "direction == output" mac_*]
set_output_delay {*}$core -max 390 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# Link updates: the top's 500 ps plus its port buffer and strip wire.
set lnk_inputs [get_ports lnk_*]
set_input_delay {*}$link -max 540 $lnk_inputs
set_input_delay {*}$link -min 0 $lnk_inputs

# Scan ports: idle in this mode, timed against their chain's clock with a fifth of
# its period, as in shift, so that every scan path stays timed.
# Chain 7 holds the clk_link registers and chains 0 to 6 the clk_core ones.
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_link [get_ports scan_in[7]]
set scan_link_out [get_ports scan_out[7]]
set_input_delay {*}$core -max 174 $scan_core
set_input_delay {*}$core -min 0 $scan_core
set_output_delay {*}$core -max 174 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$link -max 221 $scan_link
set_input_delay {*}$link -min 0 $scan_link
set_output_delay {*}$link -max 221 $scan_link_out
set_output_delay {*}$link -min 0 $scan_link_out

# CLOCK CROSSINGS
# clk_core and clk_link are asynchronous. The link FIFO's Gray write pointer enters a
# synchronizer and its words are held still until that pointer passes, so a bound of
# one core period keeps the pointer bits together and no hold check applies. Nothing
# crosses the other way, since the FIFO has no back-pressure.
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# RESETS
# The core reset is asserted asynchronously and released through a synchronizer. The
# link reset clears the link side the same way and reaches the core side through a
# three-stage synchronizer. Neither path gets a removal or hold check. The top's reset
# trunk takes up to 310 ps of the core period to reach this partition's reset pins, so
# the paths from them get the other 560 ps.
set_max_delay 560 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# The top's reset reaches the far partition's reset pin, on its north edge, about
# 300 ps after the top's own port, and must leave the top's MAC port within 519.5 ps.
# From the reset pin to mac_valid on the south edge this partition gets 210 ps.
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports mac_valid]

# The north handshakes feed the top's credit counters and configuration unit,
# which lie up to 700 um away along the strip, so their gates stand beside the
# reset pins and get 110 ps, the two port buffers and two gates.
set far_gates [get_ports {cfg_ready stat_valid}]
set_max_delay 610 -ignore_clock_latency -from [get_ports rst_core_n] -to $far_gates
set_max_delay 410 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports ing_credit]
