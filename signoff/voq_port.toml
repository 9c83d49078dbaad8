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

# LOGIC
# Scan is stitched in layout, so the synthesized netlist has none.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched by location after global placement"

# The configuration bus is 32 bits wide at every partition, and its registers
# take only the low bits.
[[allow]]
what = "unread_input"
names = ["cfg_data"]
reason = "the partition's registers are 12 bits wide or less; the upper bits of the 32-bit configuration word are reserved"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.write_gray"]
reason = "Gray-coded write pointer of the link FIFO, one synchronizer a bit"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
to = ["u_core_reset.stage", "u_table_reset.stage", "u_link_rx.u_core_reset.stage", "u_link_rx.u_link_reset.stage", "u_link_rx.g_sync[*].u_sync.stage"]
reason = "asserted asynchronously, released through each domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
reason = "the raw resets lower the handshake gates at once; a register that samples a gate as it falls is itself reset by the same reset at the next edges"
