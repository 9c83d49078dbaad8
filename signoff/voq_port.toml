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
