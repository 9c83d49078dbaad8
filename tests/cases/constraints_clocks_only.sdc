# Clocks alone: the MAC, crossbar and statistics outputs have no output delay.
create_clock -name clk_core -period 869.5 [get_ports clk_core]
create_clock -name clk_link -period 1103.4 [get_ports clk_link]
