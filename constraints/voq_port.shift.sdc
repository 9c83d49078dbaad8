# CLOCKS
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_link -period 5000 [get_ports clk_link]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: the chains are enabled and scan_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# Every port gets a fifth of the shift period, 1000 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set link [at_mean_arrival clk_link]

set core_inputs [get_ports -filter "direction == input" {ing_* cfg_* mac_*}]
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {ing_* cfg_* stat_* mac_*}]
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$link -max 1000 [get_ports lnk_*]
set_input_delay {*}$link -min 0 [get_ports lnk_*]

# Scan ports, each against the clock of its chain
# Chain 7 holds the clk_link registers and chains 0 to 6 the clk_core ones.
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_link [get_ports scan_in[7]]
set scan_link_out [get_ports scan_out[7]]
set_input_delay {*}$core -max 1000 $scan_core
set_input_delay {*}$core -min 0 $scan_core
set_output_delay {*}$core -max 1000 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$link -max 1000 $scan_link
set_input_delay {*}$link -min 0 $scan_link
set_output_delay {*}$link -max 1000 $scan_link_out
set_output_delay {*}$link -min 0 $scan_link_out

# CLOCK CROSSINGS
# clk_core and clk_link are asynchronous. The link FIFO's Gray write pointer enters a
# synchronizer and its words are held still until that pointer passes, so a bound of
# one core period keeps the pointer bits together and no hold check applies. Nothing
# crosses the other way, since the FIFO has no back-pressure.
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# RESETS
# Both resets are asserted asynchronously and, with scan_mode high, reach the logic
# directly, except that the link reset reaches the credit table through its
# synchronizer. Their paths get one core period and no removal or hold check.
set_max_delay 869.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]
