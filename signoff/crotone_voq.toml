include = "signoff/crotone_voq.limits.toml"
design = "designs/crotone_voq.json"
patience = 3

[files]
synth = "build/crotone_voq/synth/crotone_voq.v"
def = "build/crotone_voq/final/crotone_voq.def"
gds = "build/crotone_voq/final/crotone_voq.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/crotone_voq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crotone_voq.shift.sdc"]

# PORT BUDGETS
# Scan ports are idle in func and keep a fifth of their chain's period, as in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Partition views come from its own run.
[[macro]]
name = "voq_port"
lef = "build/voq_port/abstract/voq_port.lef"
gds = "build/voq_port/final/voq_port.gds"
lib = { slow = "build/voq_port/abstract/voq_port_SS.lib", typical = "build/voq_port/abstract/voq_port_TT.lib", fast = "build/voq_port/abstract/voq_port_FF.lib" }

# LOGIC
# Scan is stitched in layout, so the synthesized netlist has none.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped, the chains stitched by location after global placement and each scan output gated by scan_en"
