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

[[allow]]
what = "unread_input"
names = ["lnk_data"]
reason = "a link update is 64 bits wide and its credit and acknowledgement formats leave fields reserved, which the receiver does not read"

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
to = ["u_core_reset.stage", "u_link_sync.stage", "u_link_rx.u_core_reset.stage", "u_link_rx.u_link_reset.stage", "u_link_rx.g_sync[*].u_sync.stage"]
reason = "asserted asynchronously, released through each domain's synchronizer; on the core side the link reset also asserts through u_link_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
reason = "the raw core reset lowers the handshake gates at once; the one register here that samples a gate, cfg_write, is cleared by the core reset at the next edges"

# POWER
# The top feeds the partition only where its M7 straps cross the M6 supply
# pins, so those crossings over u_port0 are the sources, not the whole pins.
# The list is written by scripts/power_sources.py from both routed DEFs.
[power]
# the top's M7 straps over u_port0 cross the M6 pins at 630 VDD and 630 VSS points (15 and 15 columns)
sources.VDD = [
  ["M6", 154.256, 224.457],
  ["M6", 143.456, 224.457],
  ["M6", 132.656, 224.457],
  ["M6", 121.856, 224.457],
  ["M6", 111.056, 224.457],
  ["M6", 100.256, 224.457],
  ["M6", 89.456, 224.457],
  ["M6", 78.656, 224.457],
  ["M6", 67.856, 224.457],
  ["M6", 57.056, 224.457],
  ["M6", 46.256, 224.457],
  ["M6", 35.456, 224.457],
  ["M6", 24.656, 224.457],
  ["M6", 13.856, 224.457],
  ["M6", 3.056, 224.457],
  ["M6", 154.256, 219.057],
  ["M6", 143.456, 219.057],
  ["M6", 132.656, 219.057],
  ["M6", 121.856, 219.057],
  ["M6", 111.056, 219.057],
  ["M6", 100.256, 219.057],
  ["M6", 89.456, 219.057],
  ["M6", 78.656, 219.057],
  ["M6", 67.856, 219.057],
  ["M6", 57.056, 219.057],
  ["M6", 46.256, 219.057],
  ["M6", 35.456, 219.057],
  ["M6", 24.656, 219.057],
  ["M6", 13.856, 219.057],
  ["M6", 3.056, 219.057],
  ["M6", 154.256, 213.657],
  ["M6", 143.456, 213.657],
  ["M6", 132.656, 213.657],
  ["M6", 121.856, 213.657],
  ["M6", 111.056, 213.657],
  ["M6", 100.256, 213.657],
  ["M6", 89.456, 213.657],
  ["M6", 78.656, 213.657],
  ["M6", 67.856, 213.657],
  ["M6", 57.056, 213.657],
  ["M6", 46.256, 213.657],
  ["M6", 35.456, 213.657],
  ["M6", 24.656, 213.657],
  ["M6", 13.856, 213.657],
  ["M6", 3.056, 213.657],
  ["M6", 154.256, 208.257],
  ["M6", 143.456, 208.257],
  ["M6", 132.656, 208.257],
  ["M6", 121.856, 208.257],
  ["M6", 111.056, 208.257],
  ["M6", 100.256, 208.257],
  ["M6", 89.456, 208.257],
  ["M6", 78.656, 208.257],
  ["M6", 67.856, 208.257],
  ["M6", 57.056, 208.257],
  ["M6", 46.256, 208.257],
  ["M6", 35.456, 208.257],
  ["M6", 24.656, 208.257],
  ["M6", 13.856, 208.257],
  ["M6", 3.056, 208.257],
  ["M6", 154.256, 202.857],
  ["M6", 143.456, 202.857],
  ["M6", 132.656, 202.857],
  ["M6", 121.856, 202.857],
  ["M6", 111.056, 202.857],
  ["M6", 100.256, 202.857],
  ["M6", 89.456, 202.857],
  ["M6", 78.656, 202.857],
  ["M6", 67.856, 202.857],
  ["M6", 57.056, 202.857],
  ["M6", 46.256, 202.857],
  ["M6", 35.456, 202.857],
  ["M6", 24.656, 202.857],
  ["M6", 13.856, 202.857],
  ["M6", 3.056, 202.857],
  ["M6", 154.256, 197.457],
  ["M6", 143.456, 197.457],
  ["M6", 132.656, 197.457],
  ["M6", 121.856, 197.457],
  ["M6", 111.056, 197.457],
  ["M6", 100.256, 197.457],
  ["M6", 89.456, 197.457],
  ["M6", 78.656, 197.457],
  ["M6", 67.856, 197.457],
  ["M6", 57.056, 197.457],
  ["M6", 46.256, 197.457],
  ["M6", 35.456, 197.457],
  ["M6", 24.656, 197.457],
  ["M6", 13.856, 197.457],
  ["M6", 3.056, 197.457],
  ["M6", 154.256, 192.057],
  ["M6", 143.456, 192.057],
  ["M6", 132.656, 192.057],
  ["M6", 121.856, 192.057],
  ["M6", 111.056, 192.057],
  ["M6", 100.256, 192.057],
  ["M6", 89.456, 192.057],
  ["M6", 78.656, 192.057],
  ["M6", 67.856, 192.057],
  ["M6", 57.056, 192.057],
  ["M6", 46.256, 192.057],
  ["M6", 35.456, 192.057],
  ["M6", 24.656, 192.057],
  ["M6", 13.856, 192.057],
  ["M6", 3.056, 192.057],
  ["M6", 154.256, 186.657],
  ["M6", 143.456, 186.657],
  ["M6", 132.656, 186.657],
  ["M6", 121.856, 186.657],
  ["M6", 111.056, 186.657],
  ["M6", 100.256, 186.657],
  ["M6", 89.456, 186.657],
  ["M6", 78.656, 186.657],
  ["M6", 67.856, 186.657],
  ["M6", 57.056, 186.657],
  ["M6", 46.256, 186.657],
  ["M6", 35.456, 186.657],
  ["M6", 24.656, 186.657],
  ["M6", 13.856, 186.657],
  ["M6", 3.056, 186.657],
  ["M6", 154.256, 181.257],
  ["M6", 143.456, 181.257],
  ["M6", 132.656, 181.257],
  ["M6", 121.856, 181.257],
  ["M6", 111.056, 181.257],
  ["M6", 100.256, 181.257],
  ["M6", 89.456, 181.257],
  ["M6", 78.656, 181.257],
  ["M6", 67.856, 181.257],
  ["M6", 57.056, 181.257],
  ["M6", 46.256, 181.257],
  ["M6", 35.456, 181.257],
  ["M6", 24.656, 181.257],
  ["M6", 13.856, 181.257],
  ["M6", 3.056, 181.257],
  ["M6", 154.256, 175.857],
  ["M6", 143.456, 175.857],
  ["M6", 132.656, 175.857],
  ["M6", 121.856, 175.857],
  ["M6", 111.056, 175.857],
  ["M6", 100.256, 175.857],
  ["M6", 89.456, 175.857],
  ["M6", 78.656, 175.857],
  ["M6", 67.856, 175.857],
  ["M6", 57.056, 175.857],
  ["M6", 46.256, 175.857],
  ["M6", 35.456, 175.857],
  ["M6", 24.656, 175.857],
  ["M6", 13.856, 175.857],
  ["M6", 3.056, 175.857],
  ["M6", 154.256, 170.457],
  ["M6", 143.456, 170.457],
  ["M6", 132.656, 170.457],
  ["M6", 121.856, 170.457],
  ["M6", 111.056, 170.457],
  ["M6", 100.256, 170.457],
  ["M6", 89.456, 170.457],
  ["M6", 78.656, 170.457],
  ["M6", 67.856, 170.457],
  ["M6", 57.056, 170.457],
  ["M6", 46.256, 170.457],
  ["M6", 35.456, 170.457],
  ["M6", 24.656, 170.457],
  ["M6", 13.856, 170.457],
  ["M6", 3.056, 170.457],
  ["M6", 154.256, 165.057],
  ["M6", 143.456, 165.057],
  ["M6", 132.656, 165.057],
  ["M6", 121.856, 165.057],
  ["M6", 111.056, 165.057],
  ["M6", 100.256, 165.057],
  ["M6", 89.456, 165.057],
  ["M6", 78.656, 165.057],
  ["M6", 67.856, 165.057],
  ["M6", 57.056, 165.057],
  ["M6", 46.256, 165.057],
  ["M6", 35.456, 165.057],
  ["M6", 24.656, 165.057],
  ["M6", 13.856, 165.057],
  ["M6", 3.056, 165.057],
  ["M6", 154.256, 159.657],
  ["M6", 143.456, 159.657],
  ["M6", 132.656, 159.657],
  ["M6", 121.856, 159.657],
  ["M6", 111.056, 159.657],
  ["M6", 100.256, 159.657],
  ["M6", 89.456, 159.657],
  ["M6", 78.656, 159.657],
  ["M6", 67.856, 159.657],
  ["M6", 57.056, 159.657],
  ["M6", 46.256, 159.657],
  ["M6", 35.456, 159.657],
  ["M6", 24.656, 159.657],
  ["M6", 13.856, 159.657],
  ["M6", 3.056, 159.657],
  ["M6", 154.256, 154.257],
  ["M6", 143.456, 154.257],
  ["M6", 132.656, 154.257],
  ["M6", 121.856, 154.257],
  ["M6", 111.056, 154.257],
  ["M6", 100.256, 154.257],
  ["M6", 89.456, 154.257],
  ["M6", 78.656, 154.257],
  ["M6", 67.856, 154.257],
  ["M6", 57.056, 154.257],
  ["M6", 46.256, 154.257],
  ["M6", 35.456, 154.257],
  ["M6", 24.656, 154.257],
  ["M6", 13.856, 154.257],
  ["M6", 3.056, 154.257],
  ["M6", 154.256, 148.857],
  ["M6", 143.456, 148.857],
  ["M6", 132.656, 148.857],
  ["M6", 121.856, 148.857],
  ["M6", 111.056, 148.857],
  ["M6", 100.256, 148.857],
  ["M6", 89.456, 148.857],
  ["M6", 78.656, 148.857],
  ["M6", 67.856, 148.857],
  ["M6", 57.056, 148.857],
  ["M6", 46.256, 148.857],
  ["M6", 35.456, 148.857],
  ["M6", 24.656, 148.857],
  ["M6", 13.856, 148.857],
  ["M6", 3.056, 148.857],
  ["M6", 154.256, 143.457],
  ["M6", 143.456, 143.457],
  ["M6", 132.656, 143.457],
  ["M6", 121.856, 143.457],
  ["M6", 111.056, 143.457],
  ["M6", 100.256, 143.457],
  ["M6", 89.456, 143.457],
  ["M6", 78.656, 143.457],
  ["M6", 67.856, 143.457],
  ["M6", 57.056, 143.457],
  ["M6", 46.256, 143.457],
  ["M6", 35.456, 143.457],
  ["M6", 24.656, 143.457],
  ["M6", 13.856, 143.457],
  ["M6", 3.056, 143.457],
  ["M6", 154.256, 138.057],
  ["M6", 143.456, 138.057],
  ["M6", 132.656, 138.057],
  ["M6", 121.856, 138.057],
  ["M6", 111.056, 138.057],
  ["M6", 100.256, 138.057],
  ["M6", 89.456, 138.057],
  ["M6", 78.656, 138.057],
  ["M6", 67.856, 138.057],
  ["M6", 57.056, 138.057],
  ["M6", 46.256, 138.057],
  ["M6", 35.456, 138.057],
  ["M6", 24.656, 138.057],
  ["M6", 13.856, 138.057],
  ["M6", 3.056, 138.057],
  ["M6", 154.256, 132.657],
  ["M6", 143.456, 132.657],
  ["M6", 132.656, 132.657],
  ["M6", 121.856, 132.657],
  ["M6", 111.056, 132.657],
  ["M6", 100.256, 132.657],
  ["M6", 89.456, 132.657],
  ["M6", 78.656, 132.657],
  ["M6", 67.856, 132.657],
  ["M6", 57.056, 132.657],
  ["M6", 46.256, 132.657],
  ["M6", 35.456, 132.657],
  ["M6", 24.656, 132.657],
  ["M6", 13.856, 132.657],
  ["M6", 3.056, 132.657],
  ["M6", 154.256, 127.257],
  ["M6", 143.456, 127.257],
  ["M6", 132.656, 127.257],
  ["M6", 121.856, 127.257],
  ["M6", 111.056, 127.257],
  ["M6", 100.256, 127.257],
  ["M6", 89.456, 127.257],
  ["M6", 78.656, 127.257],
  ["M6", 67.856, 127.257],
  ["M6", 57.056, 127.257],
  ["M6", 46.256, 127.257],
  ["M6", 35.456, 127.257],
  ["M6", 24.656, 127.257],
  ["M6", 13.856, 127.257],
  ["M6", 3.056, 127.257],
  ["M6", 154.256, 121.857],
  ["M6", 143.456, 121.857],
  ["M6", 132.656, 121.857],
  ["M6", 121.856, 121.857],
  ["M6", 111.056, 121.857],
  ["M6", 100.256, 121.857],
  ["M6", 89.456, 121.857],
  ["M6", 78.656, 121.857],
  ["M6", 67.856, 121.857],
  ["M6", 57.056, 121.857],
  ["M6", 46.256, 121.857],
  ["M6", 35.456, 121.857],
  ["M6", 24.656, 121.857],
  ["M6", 13.856, 121.857],
  ["M6", 3.056, 121.857],
  ["M6", 154.256, 116.457],
  ["M6", 143.456, 116.457],
  ["M6", 132.656, 116.457],
  ["M6", 121.856, 116.457],
  ["M6", 111.056, 116.457],
  ["M6", 100.256, 116.457],
  ["M6", 89.456, 116.457],
  ["M6", 78.656, 116.457],
  ["M6", 67.856, 116.457],
  ["M6", 57.056, 116.457],
  ["M6", 46.256, 116.457],
  ["M6", 35.456, 116.457],
  ["M6", 24.656, 116.457],
  ["M6", 13.856, 116.457],
  ["M6", 3.056, 116.457],
  ["M6", 154.256, 111.057],
  ["M6", 143.456, 111.057],
  ["M6", 132.656, 111.057],
  ["M6", 121.856, 111.057],
  ["M6", 111.056, 111.057],
  ["M6", 100.256, 111.057],
  ["M6", 89.456, 111.057],
  ["M6", 78.656, 111.057],
  ["M6", 67.856, 111.057],
  ["M6", 57.056, 111.057],
  ["M6", 46.256, 111.057],
  ["M6", 35.456, 111.057],
  ["M6", 24.656, 111.057],
  ["M6", 13.856, 111.057],
  ["M6", 3.056, 111.057],
  ["M6", 154.256, 105.657],
  ["M6", 143.456, 105.657],
  ["M6", 132.656, 105.657],
  ["M6", 121.856, 105.657],
  ["M6", 111.056, 105.657],
  ["M6", 100.256, 105.657],
  ["M6", 89.456, 105.657],
  ["M6", 78.656, 105.657],
  ["M6", 67.856, 105.657],
  ["M6", 57.056, 105.657],
  ["M6", 46.256, 105.657],
  ["M6", 35.456, 105.657],
  ["M6", 24.656, 105.657],
  ["M6", 13.856, 105.657],
  ["M6", 3.056, 105.657],
  ["M6", 154.256, 100.257],
  ["M6", 143.456, 100.257],
  ["M6", 132.656, 100.257],
  ["M6", 121.856, 100.257],
  ["M6", 111.056, 100.257],
  ["M6", 100.256, 100.257],
  ["M6", 89.456, 100.257],
  ["M6", 78.656, 100.257],
  ["M6", 67.856, 100.257],
  ["M6", 57.056, 100.257],
  ["M6", 46.256, 100.257],
  ["M6", 35.456, 100.257],
  ["M6", 24.656, 100.257],
  ["M6", 13.856, 100.257],
  ["M6", 3.056, 100.257],
  ["M6", 154.256, 94.857],
  ["M6", 143.456, 94.857],
  ["M6", 132.656, 94.857],
  ["M6", 121.856, 94.857],
  ["M6", 111.056, 94.857],
  ["M6", 100.256, 94.857],
  ["M6", 89.456, 94.857],
  ["M6", 78.656, 94.857],
  ["M6", 67.856, 94.857],
  ["M6", 57.056, 94.857],
  ["M6", 46.256, 94.857],
  ["M6", 35.456, 94.857],
  ["M6", 24.656, 94.857],
  ["M6", 13.856, 94.857],
  ["M6", 3.056, 94.857],
  ["M6", 154.256, 89.457],
  ["M6", 143.456, 89.457],
  ["M6", 132.656, 89.457],
  ["M6", 121.856, 89.457],
  ["M6", 111.056, 89.457],
  ["M6", 100.256, 89.457],
  ["M6", 89.456, 89.457],
  ["M6", 78.656, 89.457],
  ["M6", 67.856, 89.457],
  ["M6", 57.056, 89.457],
  ["M6", 46.256, 89.457],
  ["M6", 35.456, 89.457],
  ["M6", 24.656, 89.457],
  ["M6", 13.856, 89.457],
  ["M6", 3.056, 89.457],
  ["M6", 154.256, 84.057],
  ["M6", 143.456, 84.057],
  ["M6", 132.656, 84.057],
  ["M6", 121.856, 84.057],
  ["M6", 111.056, 84.057],
  ["M6", 100.256, 84.057],
  ["M6", 89.456, 84.057],
  ["M6", 78.656, 84.057],
  ["M6", 67.856, 84.057],
  ["M6", 57.056, 84.057],
  ["M6", 46.256, 84.057],
  ["M6", 35.456, 84.057],
  ["M6", 24.656, 84.057],
  ["M6", 13.856, 84.057],
  ["M6", 3.056, 84.057],
  ["M6", 154.256, 78.657],
  ["M6", 143.456, 78.657],
  ["M6", 132.656, 78.657],
  ["M6", 121.856, 78.657],
  ["M6", 111.056, 78.657],
  ["M6", 100.256, 78.657],
  ["M6", 89.456, 78.657],
  ["M6", 78.656, 78.657],
  ["M6", 67.856, 78.657],
  ["M6", 57.056, 78.657],
  ["M6", 46.256, 78.657],
  ["M6", 35.456, 78.657],
  ["M6", 24.656, 78.657],
  ["M6", 13.856, 78.657],
  ["M6", 3.056, 78.657],
  ["M6", 154.256, 73.257],
  ["M6", 143.456, 73.257],
  ["M6", 132.656, 73.257],
  ["M6", 121.856, 73.257],
  ["M6", 111.056, 73.257],
  ["M6", 100.256, 73.257],
  ["M6", 89.456, 73.257],
  ["M6", 78.656, 73.257],
  ["M6", 67.856, 73.257],
  ["M6", 57.056, 73.257],
  ["M6", 46.256, 73.257],
  ["M6", 35.456, 73.257],
  ["M6", 24.656, 73.257],
  ["M6", 13.856, 73.257],
  ["M6", 3.056, 73.257],
  ["M6", 154.256, 67.857],
  ["M6", 143.456, 67.857],
  ["M6", 132.656, 67.857],
  ["M6", 121.856, 67.857],
  ["M6", 111.056, 67.857],
  ["M6", 100.256, 67.857],
  ["M6", 89.456, 67.857],
  ["M6", 78.656, 67.857],
  ["M6", 67.856, 67.857],
  ["M6", 57.056, 67.857],
  ["M6", 46.256, 67.857],
  ["M6", 35.456, 67.857],
  ["M6", 24.656, 67.857],
  ["M6", 13.856, 67.857],
  ["M6", 3.056, 67.857],
  ["M6", 154.256, 62.457],
  ["M6", 143.456, 62.457],
  ["M6", 132.656, 62.457],
  ["M6", 121.856, 62.457],
  ["M6", 111.056, 62.457],
  ["M6", 100.256, 62.457],
  ["M6", 89.456, 62.457],
  ["M6", 78.656, 62.457],
  ["M6", 67.856, 62.457],
  ["M6", 57.056, 62.457],
  ["M6", 46.256, 62.457],
  ["M6", 35.456, 62.457],
  ["M6", 24.656, 62.457],
  ["M6", 13.856, 62.457],
  ["M6", 3.056, 62.457],
  ["M6", 154.256, 57.057],
  ["M6", 143.456, 57.057],
  ["M6", 132.656, 57.057],
  ["M6", 121.856, 57.057],
  ["M6", 111.056, 57.057],
  ["M6", 100.256, 57.057],
  ["M6", 89.456, 57.057],
  ["M6", 78.656, 57.057],
  ["M6", 67.856, 57.057],
  ["M6", 57.056, 57.057],
  ["M6", 46.256, 57.057],
  ["M6", 35.456, 57.057],
  ["M6", 24.656, 57.057],
  ["M6", 13.856, 57.057],
  ["M6", 3.056, 57.057],
  ["M6", 154.256, 51.657],
  ["M6", 143.456, 51.657],
  ["M6", 132.656, 51.657],
  ["M6", 121.856, 51.657],
  ["M6", 111.056, 51.657],
  ["M6", 100.256, 51.657],
  ["M6", 89.456, 51.657],
  ["M6", 78.656, 51.657],
  ["M6", 67.856, 51.657],
  ["M6", 57.056, 51.657],
  ["M6", 46.256, 51.657],
  ["M6", 35.456, 51.657],
  ["M6", 24.656, 51.657],
  ["M6", 13.856, 51.657],
  ["M6", 3.056, 51.657],
  ["M6", 154.256, 46.257],
  ["M6", 143.456, 46.257],
  ["M6", 132.656, 46.257],
  ["M6", 121.856, 46.257],
  ["M6", 111.056, 46.257],
  ["M6", 100.256, 46.257],
  ["M6", 89.456, 46.257],
  ["M6", 78.656, 46.257],
  ["M6", 67.856, 46.257],
  ["M6", 57.056, 46.257],
  ["M6", 46.256, 46.257],
  ["M6", 35.456, 46.257],
  ["M6", 24.656, 46.257],
  ["M6", 13.856, 46.257],
  ["M6", 3.056, 46.257],
  ["M6", 154.256, 40.857],
  ["M6", 143.456, 40.857],
  ["M6", 132.656, 40.857],
  ["M6", 121.856, 40.857],
  ["M6", 111.056, 40.857],
  ["M6", 100.256, 40.857],
  ["M6", 89.456, 40.857],
  ["M6", 78.656, 40.857],
  ["M6", 67.856, 40.857],
  ["M6", 57.056, 40.857],
  ["M6", 46.256, 40.857],
  ["M6", 35.456, 40.857],
  ["M6", 24.656, 40.857],
  ["M6", 13.856, 40.857],
  ["M6", 3.056, 40.857],
  ["M6", 154.256, 35.457],
  ["M6", 143.456, 35.457],
  ["M6", 132.656, 35.457],
  ["M6", 121.856, 35.457],
  ["M6", 111.056, 35.457],
  ["M6", 100.256, 35.457],
  ["M6", 89.456, 35.457],
  ["M6", 78.656, 35.457],
  ["M6", 67.856, 35.457],
  ["M6", 57.056, 35.457],
  ["M6", 46.256, 35.457],
  ["M6", 35.456, 35.457],
  ["M6", 24.656, 35.457],
  ["M6", 13.856, 35.457],
  ["M6", 3.056, 35.457],
  ["M6", 154.256, 30.057],
  ["M6", 143.456, 30.057],
  ["M6", 132.656, 30.057],
  ["M6", 121.856, 30.057],
  ["M6", 111.056, 30.057],
  ["M6", 100.256, 30.057],
  ["M6", 89.456, 30.057],
  ["M6", 78.656, 30.057],
  ["M6", 67.856, 30.057],
  ["M6", 57.056, 30.057],
  ["M6", 46.256, 30.057],
  ["M6", 35.456, 30.057],
  ["M6", 24.656, 30.057],
  ["M6", 13.856, 30.057],
  ["M6", 3.056, 30.057],
  ["M6", 154.256, 24.657],
  ["M6", 143.456, 24.657],
  ["M6", 132.656, 24.657],
  ["M6", 121.856, 24.657],
  ["M6", 111.056, 24.657],
  ["M6", 100.256, 24.657],
  ["M6", 89.456, 24.657],
  ["M6", 78.656, 24.657],
  ["M6", 67.856, 24.657],
  ["M6", 57.056, 24.657],
  ["M6", 46.256, 24.657],
  ["M6", 35.456, 24.657],
  ["M6", 24.656, 24.657],
  ["M6", 13.856, 24.657],
  ["M6", 3.056, 24.657],
  ["M6", 154.256, 19.257],
  ["M6", 143.456, 19.257],
  ["M6", 132.656, 19.257],
  ["M6", 121.856, 19.257],
  ["M6", 111.056, 19.257],
  ["M6", 100.256, 19.257],
  ["M6", 89.456, 19.257],
  ["M6", 78.656, 19.257],
  ["M6", 67.856, 19.257],
  ["M6", 57.056, 19.257],
  ["M6", 46.256, 19.257],
  ["M6", 35.456, 19.257],
  ["M6", 24.656, 19.257],
  ["M6", 13.856, 19.257],
  ["M6", 3.056, 19.257],
  ["M6", 154.256, 13.857],
  ["M6", 143.456, 13.857],
  ["M6", 132.656, 13.857],
  ["M6", 121.856, 13.857],
  ["M6", 111.056, 13.857],
  ["M6", 100.256, 13.857],
  ["M6", 89.456, 13.857],
  ["M6", 78.656, 13.857],
  ["M6", 67.856, 13.857],
  ["M6", 57.056, 13.857],
  ["M6", 46.256, 13.857],
  ["M6", 35.456, 13.857],
  ["M6", 24.656, 13.857],
  ["M6", 13.856, 13.857],
  ["M6", 3.056, 13.857],
  ["M6", 154.256, 8.457],
  ["M6", 143.456, 8.457],
  ["M6", 132.656, 8.457],
  ["M6", 121.856, 8.457],
  ["M6", 111.056, 8.457],
  ["M6", 100.256, 8.457],
  ["M6", 89.456, 8.457],
  ["M6", 78.656, 8.457],
  ["M6", 67.856, 8.457],
  ["M6", 57.056, 8.457],
  ["M6", 46.256, 8.457],
  ["M6", 35.456, 8.457],
  ["M6", 24.656, 8.457],
  ["M6", 13.856, 8.457],
  ["M6", 3.056, 8.457],
  ["M6", 154.256, 3.057],
  ["M6", 143.456, 3.057],
  ["M6", 132.656, 3.057],
  ["M6", 121.856, 3.057],
  ["M6", 111.056, 3.057],
  ["M6", 100.256, 3.057],
  ["M6", 89.456, 3.057],
  ["M6", 78.656, 3.057],
  ["M6", 67.856, 3.057],
  ["M6", 57.056, 3.057],
  ["M6", 46.256, 3.057],
  ["M6", 35.456, 3.057],
  ["M6", 24.656, 3.057],
  ["M6", 13.856, 3.057],
  ["M6", 3.056, 3.057],
]
sources.VSS = [
  ["M6", 153.2, 224.073],
  ["M6", 142.4, 224.073],
  ["M6", 131.6, 224.073],
  ["M6", 120.8, 224.073],
  ["M6", 110, 224.073],
  ["M6", 99.2, 224.073],
  ["M6", 88.4, 224.073],
  ["M6", 77.6, 224.073],
  ["M6", 66.8, 224.073],
  ["M6", 56, 224.073],
  ["M6", 45.2, 224.073],
  ["M6", 34.4, 224.073],
  ["M6", 23.6, 224.073],
  ["M6", 12.8, 224.073],
  ["M6", 2, 224.073],
  ["M6", 153.2, 218.673],
  ["M6", 142.4, 218.673],
  ["M6", 131.6, 218.673],
  ["M6", 120.8, 218.673],
  ["M6", 110, 218.673],
  ["M6", 99.2, 218.673],
  ["M6", 88.4, 218.673],
  ["M6", 77.6, 218.673],
  ["M6", 66.8, 218.673],
  ["M6", 56, 218.673],
  ["M6", 45.2, 218.673],
  ["M6", 34.4, 218.673],
  ["M6", 23.6, 218.673],
  ["M6", 12.8, 218.673],
  ["M6", 2, 218.673],
  ["M6", 153.2, 213.273],
  ["M6", 142.4, 213.273],
  ["M6", 131.6, 213.273],
  ["M6", 120.8, 213.273],
  ["M6", 110, 213.273],
  ["M6", 99.2, 213.273],
  ["M6", 88.4, 213.273],
  ["M6", 77.6, 213.273],
  ["M6", 66.8, 213.273],
  ["M6", 56, 213.273],
  ["M6", 45.2, 213.273],
  ["M6", 34.4, 213.273],
  ["M6", 23.6, 213.273],
  ["M6", 12.8, 213.273],
  ["M6", 2, 213.273],
  ["M6", 153.2, 207.873],
  ["M6", 142.4, 207.873],
  ["M6", 131.6, 207.873],
  ["M6", 120.8, 207.873],
  ["M6", 110, 207.873],
  ["M6", 99.2, 207.873],
  ["M6", 88.4, 207.873],
  ["M6", 77.6, 207.873],
  ["M6", 66.8, 207.873],
  ["M6", 56, 207.873],
  ["M6", 45.2, 207.873],
  ["M6", 34.4, 207.873],
  ["M6", 23.6, 207.873],
  ["M6", 12.8, 207.873],
  ["M6", 2, 207.873],
  ["M6", 153.2, 202.473],
  ["M6", 142.4, 202.473],
  ["M6", 131.6, 202.473],
  ["M6", 120.8, 202.473],
  ["M6", 110, 202.473],
  ["M6", 99.2, 202.473],
  ["M6", 88.4, 202.473],
  ["M6", 77.6, 202.473],
  ["M6", 66.8, 202.473],
  ["M6", 56, 202.473],
  ["M6", 45.2, 202.473],
  ["M6", 34.4, 202.473],
  ["M6", 23.6, 202.473],
  ["M6", 12.8, 202.473],
  ["M6", 2, 202.473],
  ["M6", 153.2, 197.073],
  ["M6", 142.4, 197.073],
  ["M6", 131.6, 197.073],
  ["M6", 120.8, 197.073],
  ["M6", 110, 197.073],
  ["M6", 99.2, 197.073],
  ["M6", 88.4, 197.073],
  ["M6", 77.6, 197.073],
  ["M6", 66.8, 197.073],
  ["M6", 56, 197.073],
  ["M6", 45.2, 197.073],
  ["M6", 34.4, 197.073],
  ["M6", 23.6, 197.073],
  ["M6", 12.8, 197.073],
  ["M6", 2, 197.073],
  ["M6", 153.2, 191.673],
  ["M6", 142.4, 191.673],
  ["M6", 131.6, 191.673],
  ["M6", 120.8, 191.673],
  ["M6", 110, 191.673],
  ["M6", 99.2, 191.673],
  ["M6", 88.4, 191.673],
  ["M6", 77.6, 191.673],
  ["M6", 66.8, 191.673],
  ["M6", 56, 191.673],
  ["M6", 45.2, 191.673],
  ["M6", 34.4, 191.673],
  ["M6", 23.6, 191.673],
  ["M6", 12.8, 191.673],
  ["M6", 2, 191.673],
  ["M6", 153.2, 186.273],
  ["M6", 142.4, 186.273],
  ["M6", 131.6, 186.273],
  ["M6", 120.8, 186.273],
  ["M6", 110, 186.273],
  ["M6", 99.2, 186.273],
  ["M6", 88.4, 186.273],
  ["M6", 77.6, 186.273],
  ["M6", 66.8, 186.273],
  ["M6", 56, 186.273],
  ["M6", 45.2, 186.273],
  ["M6", 34.4, 186.273],
  ["M6", 23.6, 186.273],
  ["M6", 12.8, 186.273],
  ["M6", 2, 186.273],
  ["M6", 153.2, 180.873],
  ["M6", 142.4, 180.873],
  ["M6", 131.6, 180.873],
  ["M6", 120.8, 180.873],
  ["M6", 110, 180.873],
  ["M6", 99.2, 180.873],
  ["M6", 88.4, 180.873],
  ["M6", 77.6, 180.873],
  ["M6", 66.8, 180.873],
  ["M6", 56, 180.873],
  ["M6", 45.2, 180.873],
  ["M6", 34.4, 180.873],
  ["M6", 23.6, 180.873],
  ["M6", 12.8, 180.873],
  ["M6", 2, 180.873],
  ["M6", 153.2, 175.473],
  ["M6", 142.4, 175.473],
  ["M6", 131.6, 175.473],
  ["M6", 120.8, 175.473],
  ["M6", 110, 175.473],
  ["M6", 99.2, 175.473],
  ["M6", 88.4, 175.473],
  ["M6", 77.6, 175.473],
  ["M6", 66.8, 175.473],
  ["M6", 56, 175.473],
  ["M6", 45.2, 175.473],
  ["M6", 34.4, 175.473],
  ["M6", 23.6, 175.473],
  ["M6", 12.8, 175.473],
  ["M6", 2, 175.473],
  ["M6", 153.2, 170.073],
  ["M6", 142.4, 170.073],
  ["M6", 131.6, 170.073],
  ["M6", 120.8, 170.073],
  ["M6", 110, 170.073],
  ["M6", 99.2, 170.073],
  ["M6", 88.4, 170.073],
  ["M6", 77.6, 170.073],
  ["M6", 66.8, 170.073],
  ["M6", 56, 170.073],
  ["M6", 45.2, 170.073],
  ["M6", 34.4, 170.073],
  ["M6", 23.6, 170.073],
  ["M6", 12.8, 170.073],
  ["M6", 2, 170.073],
  ["M6", 153.2, 164.673],
  ["M6", 142.4, 164.673],
  ["M6", 131.6, 164.673],
  ["M6", 120.8, 164.673],
  ["M6", 110, 164.673],
  ["M6", 99.2, 164.673],
  ["M6", 88.4, 164.673],
  ["M6", 77.6, 164.673],
  ["M6", 66.8, 164.673],
  ["M6", 56, 164.673],
  ["M6", 45.2, 164.673],
  ["M6", 34.4, 164.673],
  ["M6", 23.6, 164.673],
  ["M6", 12.8, 164.673],
  ["M6", 2, 164.673],
  ["M6", 153.2, 159.273],
  ["M6", 142.4, 159.273],
  ["M6", 131.6, 159.273],
  ["M6", 120.8, 159.273],
  ["M6", 110, 159.273],
  ["M6", 99.2, 159.273],
  ["M6", 88.4, 159.273],
  ["M6", 77.6, 159.273],
  ["M6", 66.8, 159.273],
  ["M6", 56, 159.273],
  ["M6", 45.2, 159.273],
  ["M6", 34.4, 159.273],
  ["M6", 23.6, 159.273],
  ["M6", 12.8, 159.273],
  ["M6", 2, 159.273],
  ["M6", 153.2, 153.873],
  ["M6", 142.4, 153.873],
  ["M6", 131.6, 153.873],
  ["M6", 120.8, 153.873],
  ["M6", 110, 153.873],
  ["M6", 99.2, 153.873],
  ["M6", 88.4, 153.873],
  ["M6", 77.6, 153.873],
  ["M6", 66.8, 153.873],
  ["M6", 56, 153.873],
  ["M6", 45.2, 153.873],
  ["M6", 34.4, 153.873],
  ["M6", 23.6, 153.873],
  ["M6", 12.8, 153.873],
  ["M6", 2, 153.873],
  ["M6", 153.2, 148.473],
  ["M6", 142.4, 148.473],
  ["M6", 131.6, 148.473],
  ["M6", 120.8, 148.473],
  ["M6", 110, 148.473],
  ["M6", 99.2, 148.473],
  ["M6", 88.4, 148.473],
  ["M6", 77.6, 148.473],
  ["M6", 66.8, 148.473],
  ["M6", 56, 148.473],
  ["M6", 45.2, 148.473],
  ["M6", 34.4, 148.473],
  ["M6", 23.6, 148.473],
  ["M6", 12.8, 148.473],
  ["M6", 2, 148.473],
  ["M6", 153.2, 143.073],
  ["M6", 142.4, 143.073],
  ["M6", 131.6, 143.073],
  ["M6", 120.8, 143.073],
  ["M6", 110, 143.073],
  ["M6", 99.2, 143.073],
  ["M6", 88.4, 143.073],
  ["M6", 77.6, 143.073],
  ["M6", 66.8, 143.073],
  ["M6", 56, 143.073],
  ["M6", 45.2, 143.073],
  ["M6", 34.4, 143.073],
  ["M6", 23.6, 143.073],
  ["M6", 12.8, 143.073],
  ["M6", 2, 143.073],
  ["M6", 153.2, 137.673],
  ["M6", 142.4, 137.673],
  ["M6", 131.6, 137.673],
  ["M6", 120.8, 137.673],
  ["M6", 110, 137.673],
  ["M6", 99.2, 137.673],
  ["M6", 88.4, 137.673],
  ["M6", 77.6, 137.673],
  ["M6", 66.8, 137.673],
  ["M6", 56, 137.673],
  ["M6", 45.2, 137.673],
  ["M6", 34.4, 137.673],
  ["M6", 23.6, 137.673],
  ["M6", 12.8, 137.673],
  ["M6", 2, 137.673],
  ["M6", 153.2, 132.273],
  ["M6", 142.4, 132.273],
  ["M6", 131.6, 132.273],
  ["M6", 120.8, 132.273],
  ["M6", 110, 132.273],
  ["M6", 99.2, 132.273],
  ["M6", 88.4, 132.273],
  ["M6", 77.6, 132.273],
  ["M6", 66.8, 132.273],
  ["M6", 56, 132.273],
  ["M6", 45.2, 132.273],
  ["M6", 34.4, 132.273],
  ["M6", 23.6, 132.273],
  ["M6", 12.8, 132.273],
  ["M6", 2, 132.273],
  ["M6", 153.2, 126.873],
  ["M6", 142.4, 126.873],
  ["M6", 131.6, 126.873],
  ["M6", 120.8, 126.873],
  ["M6", 110, 126.873],
  ["M6", 99.2, 126.873],
  ["M6", 88.4, 126.873],
  ["M6", 77.6, 126.873],
  ["M6", 66.8, 126.873],
  ["M6", 56, 126.873],
  ["M6", 45.2, 126.873],
  ["M6", 34.4, 126.873],
  ["M6", 23.6, 126.873],
  ["M6", 12.8, 126.873],
  ["M6", 2, 126.873],
  ["M6", 153.2, 121.473],
  ["M6", 142.4, 121.473],
  ["M6", 131.6, 121.473],
  ["M6", 120.8, 121.473],
  ["M6", 110, 121.473],
  ["M6", 99.2, 121.473],
  ["M6", 88.4, 121.473],
  ["M6", 77.6, 121.473],
  ["M6", 66.8, 121.473],
  ["M6", 56, 121.473],
  ["M6", 45.2, 121.473],
  ["M6", 34.4, 121.473],
  ["M6", 23.6, 121.473],
  ["M6", 12.8, 121.473],
  ["M6", 2, 121.473],
  ["M6", 153.2, 116.073],
  ["M6", 142.4, 116.073],
  ["M6", 131.6, 116.073],
  ["M6", 120.8, 116.073],
  ["M6", 110, 116.073],
  ["M6", 99.2, 116.073],
  ["M6", 88.4, 116.073],
  ["M6", 77.6, 116.073],
  ["M6", 66.8, 116.073],
  ["M6", 56, 116.073],
  ["M6", 45.2, 116.073],
  ["M6", 34.4, 116.073],
  ["M6", 23.6, 116.073],
  ["M6", 12.8, 116.073],
  ["M6", 2, 116.073],
  ["M6", 153.2, 110.673],
  ["M6", 142.4, 110.673],
  ["M6", 131.6, 110.673],
  ["M6", 120.8, 110.673],
  ["M6", 110, 110.673],
  ["M6", 99.2, 110.673],
  ["M6", 88.4, 110.673],
  ["M6", 77.6, 110.673],
  ["M6", 66.8, 110.673],
  ["M6", 56, 110.673],
  ["M6", 45.2, 110.673],
  ["M6", 34.4, 110.673],
  ["M6", 23.6, 110.673],
  ["M6", 12.8, 110.673],
  ["M6", 2, 110.673],
  ["M6", 153.2, 105.273],
  ["M6", 142.4, 105.273],
  ["M6", 131.6, 105.273],
  ["M6", 120.8, 105.273],
  ["M6", 110, 105.273],
  ["M6", 99.2, 105.273],
  ["M6", 88.4, 105.273],
  ["M6", 77.6, 105.273],
  ["M6", 66.8, 105.273],
  ["M6", 56, 105.273],
  ["M6", 45.2, 105.273],
  ["M6", 34.4, 105.273],
  ["M6", 23.6, 105.273],
  ["M6", 12.8, 105.273],
  ["M6", 2, 105.273],
  ["M6", 153.2, 99.873],
  ["M6", 142.4, 99.873],
  ["M6", 131.6, 99.873],
  ["M6", 120.8, 99.873],
  ["M6", 110, 99.873],
  ["M6", 99.2, 99.873],
  ["M6", 88.4, 99.873],
  ["M6", 77.6, 99.873],
  ["M6", 66.8, 99.873],
  ["M6", 56, 99.873],
  ["M6", 45.2, 99.873],
  ["M6", 34.4, 99.873],
  ["M6", 23.6, 99.873],
  ["M6", 12.8, 99.873],
  ["M6", 2, 99.873],
  ["M6", 153.2, 94.473],
  ["M6", 142.4, 94.473],
  ["M6", 131.6, 94.473],
  ["M6", 120.8, 94.473],
  ["M6", 110, 94.473],
  ["M6", 99.2, 94.473],
  ["M6", 88.4, 94.473],
  ["M6", 77.6, 94.473],
  ["M6", 66.8, 94.473],
  ["M6", 56, 94.473],
  ["M6", 45.2, 94.473],
  ["M6", 34.4, 94.473],
  ["M6", 23.6, 94.473],
  ["M6", 12.8, 94.473],
  ["M6", 2, 94.473],
  ["M6", 153.2, 89.073],
  ["M6", 142.4, 89.073],
  ["M6", 131.6, 89.073],
  ["M6", 120.8, 89.073],
  ["M6", 110, 89.073],
  ["M6", 99.2, 89.073],
  ["M6", 88.4, 89.073],
  ["M6", 77.6, 89.073],
  ["M6", 66.8, 89.073],
  ["M6", 56, 89.073],
  ["M6", 45.2, 89.073],
  ["M6", 34.4, 89.073],
  ["M6", 23.6, 89.073],
  ["M6", 12.8, 89.073],
  ["M6", 2, 89.073],
  ["M6", 153.2, 83.673],
  ["M6", 142.4, 83.673],
  ["M6", 131.6, 83.673],
  ["M6", 120.8, 83.673],
  ["M6", 110, 83.673],
  ["M6", 99.2, 83.673],
  ["M6", 88.4, 83.673],
  ["M6", 77.6, 83.673],
  ["M6", 66.8, 83.673],
  ["M6", 56, 83.673],
  ["M6", 45.2, 83.673],
  ["M6", 34.4, 83.673],
  ["M6", 23.6, 83.673],
  ["M6", 12.8, 83.673],
  ["M6", 2, 83.673],
  ["M6", 153.2, 78.273],
  ["M6", 142.4, 78.273],
  ["M6", 131.6, 78.273],
  ["M6", 120.8, 78.273],
  ["M6", 110, 78.273],
  ["M6", 99.2, 78.273],
  ["M6", 88.4, 78.273],
  ["M6", 77.6, 78.273],
  ["M6", 66.8, 78.273],
  ["M6", 56, 78.273],
  ["M6", 45.2, 78.273],
  ["M6", 34.4, 78.273],
  ["M6", 23.6, 78.273],
  ["M6", 12.8, 78.273],
  ["M6", 2, 78.273],
  ["M6", 153.2, 72.873],
  ["M6", 142.4, 72.873],
  ["M6", 131.6, 72.873],
  ["M6", 120.8, 72.873],
  ["M6", 110, 72.873],
  ["M6", 99.2, 72.873],
  ["M6", 88.4, 72.873],
  ["M6", 77.6, 72.873],
  ["M6", 66.8, 72.873],
  ["M6", 56, 72.873],
  ["M6", 45.2, 72.873],
  ["M6", 34.4, 72.873],
  ["M6", 23.6, 72.873],
  ["M6", 12.8, 72.873],
  ["M6", 2, 72.873],
  ["M6", 153.2, 67.473],
  ["M6", 142.4, 67.473],
  ["M6", 131.6, 67.473],
  ["M6", 120.8, 67.473],
  ["M6", 110, 67.473],
  ["M6", 99.2, 67.473],
  ["M6", 88.4, 67.473],
  ["M6", 77.6, 67.473],
  ["M6", 66.8, 67.473],
  ["M6", 56, 67.473],
  ["M6", 45.2, 67.473],
  ["M6", 34.4, 67.473],
  ["M6", 23.6, 67.473],
  ["M6", 12.8, 67.473],
  ["M6", 2, 67.473],
  ["M6", 153.2, 62.073],
  ["M6", 142.4, 62.073],
  ["M6", 131.6, 62.073],
  ["M6", 120.8, 62.073],
  ["M6", 110, 62.073],
  ["M6", 99.2, 62.073],
  ["M6", 88.4, 62.073],
  ["M6", 77.6, 62.073],
  ["M6", 66.8, 62.073],
  ["M6", 56, 62.073],
  ["M6", 45.2, 62.073],
  ["M6", 34.4, 62.073],
  ["M6", 23.6, 62.073],
  ["M6", 12.8, 62.073],
  ["M6", 2, 62.073],
  ["M6", 153.2, 56.673],
  ["M6", 142.4, 56.673],
  ["M6", 131.6, 56.673],
  ["M6", 120.8, 56.673],
  ["M6", 110, 56.673],
  ["M6", 99.2, 56.673],
  ["M6", 88.4, 56.673],
  ["M6", 77.6, 56.673],
  ["M6", 66.8, 56.673],
  ["M6", 56, 56.673],
  ["M6", 45.2, 56.673],
  ["M6", 34.4, 56.673],
  ["M6", 23.6, 56.673],
  ["M6", 12.8, 56.673],
  ["M6", 2, 56.673],
  ["M6", 153.2, 51.273],
  ["M6", 142.4, 51.273],
  ["M6", 131.6, 51.273],
  ["M6", 120.8, 51.273],
  ["M6", 110, 51.273],
  ["M6", 99.2, 51.273],
  ["M6", 88.4, 51.273],
  ["M6", 77.6, 51.273],
  ["M6", 66.8, 51.273],
  ["M6", 56, 51.273],
  ["M6", 45.2, 51.273],
  ["M6", 34.4, 51.273],
  ["M6", 23.6, 51.273],
  ["M6", 12.8, 51.273],
  ["M6", 2, 51.273],
  ["M6", 153.2, 45.873],
  ["M6", 142.4, 45.873],
  ["M6", 131.6, 45.873],
  ["M6", 120.8, 45.873],
  ["M6", 110, 45.873],
  ["M6", 99.2, 45.873],
  ["M6", 88.4, 45.873],
  ["M6", 77.6, 45.873],
  ["M6", 66.8, 45.873],
  ["M6", 56, 45.873],
  ["M6", 45.2, 45.873],
  ["M6", 34.4, 45.873],
  ["M6", 23.6, 45.873],
  ["M6", 12.8, 45.873],
  ["M6", 2, 45.873],
  ["M6", 153.2, 40.473],
  ["M6", 142.4, 40.473],
  ["M6", 131.6, 40.473],
  ["M6", 120.8, 40.473],
  ["M6", 110, 40.473],
  ["M6", 99.2, 40.473],
  ["M6", 88.4, 40.473],
  ["M6", 77.6, 40.473],
  ["M6", 66.8, 40.473],
  ["M6", 56, 40.473],
  ["M6", 45.2, 40.473],
  ["M6", 34.4, 40.473],
  ["M6", 23.6, 40.473],
  ["M6", 12.8, 40.473],
  ["M6", 2, 40.473],
  ["M6", 153.2, 35.073],
  ["M6", 142.4, 35.073],
  ["M6", 131.6, 35.073],
  ["M6", 120.8, 35.073],
  ["M6", 110, 35.073],
  ["M6", 99.2, 35.073],
  ["M6", 88.4, 35.073],
  ["M6", 77.6, 35.073],
  ["M6", 66.8, 35.073],
  ["M6", 56, 35.073],
  ["M6", 45.2, 35.073],
  ["M6", 34.4, 35.073],
  ["M6", 23.6, 35.073],
  ["M6", 12.8, 35.073],
  ["M6", 2, 35.073],
  ["M6", 153.2, 29.673],
  ["M6", 142.4, 29.673],
  ["M6", 131.6, 29.673],
  ["M6", 120.8, 29.673],
  ["M6", 110, 29.673],
  ["M6", 99.2, 29.673],
  ["M6", 88.4, 29.673],
  ["M6", 77.6, 29.673],
  ["M6", 66.8, 29.673],
  ["M6", 56, 29.673],
  ["M6", 45.2, 29.673],
  ["M6", 34.4, 29.673],
  ["M6", 23.6, 29.673],
  ["M6", 12.8, 29.673],
  ["M6", 2, 29.673],
  ["M6", 153.2, 24.273],
  ["M6", 142.4, 24.273],
  ["M6", 131.6, 24.273],
  ["M6", 120.8, 24.273],
  ["M6", 110, 24.273],
  ["M6", 99.2, 24.273],
  ["M6", 88.4, 24.273],
  ["M6", 77.6, 24.273],
  ["M6", 66.8, 24.273],
  ["M6", 56, 24.273],
  ["M6", 45.2, 24.273],
  ["M6", 34.4, 24.273],
  ["M6", 23.6, 24.273],
  ["M6", 12.8, 24.273],
  ["M6", 2, 24.273],
  ["M6", 153.2, 18.873],
  ["M6", 142.4, 18.873],
  ["M6", 131.6, 18.873],
  ["M6", 120.8, 18.873],
  ["M6", 110, 18.873],
  ["M6", 99.2, 18.873],
  ["M6", 88.4, 18.873],
  ["M6", 77.6, 18.873],
  ["M6", 66.8, 18.873],
  ["M6", 56, 18.873],
  ["M6", 45.2, 18.873],
  ["M6", 34.4, 18.873],
  ["M6", 23.6, 18.873],
  ["M6", 12.8, 18.873],
  ["M6", 2, 18.873],
  ["M6", 153.2, 13.473],
  ["M6", 142.4, 13.473],
  ["M6", 131.6, 13.473],
  ["M6", 120.8, 13.473],
  ["M6", 110, 13.473],
  ["M6", 99.2, 13.473],
  ["M6", 88.4, 13.473],
  ["M6", 77.6, 13.473],
  ["M6", 66.8, 13.473],
  ["M6", 56, 13.473],
  ["M6", 45.2, 13.473],
  ["M6", 34.4, 13.473],
  ["M6", 23.6, 13.473],
  ["M6", 12.8, 13.473],
  ["M6", 2, 13.473],
  ["M6", 153.2, 8.073],
  ["M6", 142.4, 8.073],
  ["M6", 131.6, 8.073],
  ["M6", 120.8, 8.073],
  ["M6", 110, 8.073],
  ["M6", 99.2, 8.073],
  ["M6", 88.4, 8.073],
  ["M6", 77.6, 8.073],
  ["M6", 66.8, 8.073],
  ["M6", 56, 8.073],
  ["M6", 45.2, 8.073],
  ["M6", 34.4, 8.073],
  ["M6", 23.6, 8.073],
  ["M6", 12.8, 8.073],
  ["M6", 2, 8.073],
  ["M6", 153.2, 2.673],
  ["M6", 142.4, 2.673],
  ["M6", 131.6, 2.673],
  ["M6", 120.8, 2.673],
  ["M6", 110, 2.673],
  ["M6", 99.2, 2.673],
  ["M6", 88.4, 2.673],
  ["M6", 77.6, 2.673],
  ["M6", 66.8, 2.673],
  ["M6", 56, 2.673],
  ["M6", 45.2, 2.673],
  ["M6", 34.4, 2.673],
  ["M6", 23.6, 2.673],
  ["M6", 12.8, 2.673],
  ["M6", 2, 2.673],
]
