kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.0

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_grant_to_flit_cycles"
max = 6

[[goal]]
figure = "bench_ingress_to_eligible_cycles"
max = 8

[[goal]]
figure = "bench_port_rate"
min = 0.95
