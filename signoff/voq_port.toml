include = "signoff/voq_port.limits.toml"
design = "designs/voq_port.json"
patience = 3

[files]
synth = "build/voq_port/synth/voq_port.v"
def = "build/voq_port/final/voq_port.def"
gds = "build/voq_port/final/voq_port.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/voq_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_port.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# PORT BUDGETS
# The partition's share of the top's budgets, derived in the constraints notes.
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["cfg_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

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
