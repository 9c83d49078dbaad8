kind = "block"
kit = "asap7"
cells = 35000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.8696

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8696
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 1.1035
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.026]

[[timing.port]]
name = ["noc*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["mac*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["lnk*"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_port_rate"
min = 0.95

[[goal]]
figure = "bench_grant_to_flit_cycles"
max = 6

[[goal]]
figure = "bench_ingress_to_eligible_cycles"
max = 8
