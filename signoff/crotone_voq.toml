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

# Clocked late on purpose, by one to three buffers on each leaf net of these
# registers, to give the NoC header inputs from the channels' pin rows time.
[[timing.offset]]
name = ["g_channel[*].u_ingress.decoded*"]
reason = "the NoC header decode registers are clocked one to three buffers after the tree's mean, set on the routed extraction, so that the header inputs, which cross up to 270 um from the pin rows to the decode, meet setup"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["g_reset[*].u_sync.stage", "u_east_sync.stage"]
reason = "asserted asynchronously, released through the channels' and the east end's synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
reason = "the raw core reset reaches each partition's reset pin, behind which its own synchronizers stand, and lowers the handshake gates of both levels at once; every register that samples a gate is cleared by the core reset at the next edges, and the scan bypass that would hand the raw reset to the logic registers is held off by scan_mode outside test"

[[crossing]]
scheme = "other"
from = ["rst_link_n"]
reason = "the raw link reset reaches only each partition's rst_link_n pin, behind which the link receiver's synchronizers and the credit table's three-stage synchronizer stand; no gate of either level takes it"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["noc0_header", "noc1_header", "noc2_header", "noc3_header"]
reason = "header bits 55:42 and 61:59 carry no field in any kind of packet (Crotone-VOQ interface, NoC channels), so no logic reads them"

# POWER
# The die is fed from its bump array (specification, Power and IR drop): each
# bump is held at every M8 to M9 via array of its net that lies wholly under
# its pad, 3 for each bump. The list is written from the routed DEF by
#   scripts/power_sources.py bumps DEF --pitch 32.4 --pad 16 --via 2.0
#     --x0 27.896 --y0 19.01 --odd-row-shift -10.8 --columns 30 --rows 10
[power]
# Each partition draws the power of its own sign-off run (156.48 mW, the
# workload on its final netlist), whether or not that run's report lies in
# this build folder.
macro_mw.voq_port = 156.48
# 30 x 10 bumps at 32.4 um from (27.896, 19.01), odd rows shifted -10.8 um, 16 um pads, 150 VDD and 150 VSS
sources.VDD = [
  ["M9", 17.096, 44.66],
  ["M9", 17.096, 52.76],
  ["M9", 17.096, 55.46],
  ["M9", 17.096, 109.46],
  ["M9", 17.096, 117.56],
  ["M9", 17.096, 120.26],
  ["M9", 17.096, 174.26],
  ["M9", 17.096, 182.36],
  ["M9", 17.096, 185.06],
  ["M9", 17.096, 239.06],
  ["M9", 17.096, 247.16],
  ["M9", 17.096, 249.86],
  ["M9", 17.096, 303.86],
  ["M9", 17.096, 311.96],
  ["M9", 17.096, 314.66],
  ["M9", 60.296, 12.26],
  ["M9", 60.296, 20.36],
  ["M9", 60.296, 23.06],
  ["M9", 60.296, 77.06],
  ["M9", 60.296, 85.16],
  ["M9", 60.296, 87.86],
  ["M9", 60.296, 141.86],
  ["M9", 60.296, 149.96],
  ["M9", 60.296, 152.66],
  ["M9", 60.296, 206.66],
  ["M9", 60.296, 214.76],
  ["M9", 60.296, 217.46],
  ["M9", 60.296, 271.46],
  ["M9", 60.296, 279.56],
  ["M9", 60.296, 282.26],
  ["M9", 81.896, 44.66],
  ["M9", 81.896, 52.76],
  ["M9", 81.896, 55.46],
  ["M9", 81.896, 109.46],
  ["M9", 81.896, 117.56],
  ["M9", 81.896, 120.26],
  ["M9", 81.896, 174.26],
  ["M9", 81.896, 182.36],
  ["M9", 81.896, 185.06],
  ["M9", 81.896, 239.06],
  ["M9", 81.896, 247.16],
  ["M9", 81.896, 249.86],
  ["M9", 81.896, 303.86],
  ["M9", 81.896, 311.96],
  ["M9", 81.896, 314.66],
  ["M9", 125.096, 12.26],
  ["M9", 125.096, 20.36],
  ["M9", 125.096, 23.06],
  ["M9", 125.096, 77.06],
  ["M9", 125.096, 85.16],
  ["M9", 125.096, 87.86],
  ["M9", 125.096, 141.86],
  ["M9", 125.096, 149.96],
  ["M9", 125.096, 152.66],
  ["M9", 125.096, 206.66],
  ["M9", 125.096, 214.76],
  ["M9", 125.096, 217.46],
  ["M9", 125.096, 271.46],
  ["M9", 125.096, 279.56],
  ["M9", 125.096, 282.26],
  ["M9", 146.696, 44.66],
  ["M9", 146.696, 52.76],
  ["M9", 146.696, 55.46],
  ["M9", 146.696, 109.46],
  ["M9", 146.696, 117.56],
  ["M9", 146.696, 120.26],
  ["M9", 146.696, 174.26],
  ["M9", 146.696, 182.36],
  ["M9", 146.696, 185.06],
  ["M9", 146.696, 239.06],
  ["M9", 146.696, 247.16],
  ["M9", 146.696, 249.86],
  ["M9", 146.696, 303.86],
  ["M9", 146.696, 311.96],
  ["M9", 146.696, 314.66],
  ["M9", 189.896, 12.26],
  ["M9", 189.896, 20.36],
  ["M9", 189.896, 23.06],
  ["M9", 189.896, 77.06],
  ["M9", 189.896, 85.16],
  ["M9", 189.896, 87.86],
  ["M9", 189.896, 141.86],
  ["M9", 189.896, 149.96],
  ["M9", 189.896, 152.66],
  ["M9", 189.896, 206.66],
  ["M9", 189.896, 214.76],
  ["M9", 189.896, 217.46],
  ["M9", 189.896, 271.46],
  ["M9", 189.896, 279.56],
  ["M9", 189.896, 282.26],
  ["M9", 211.496, 44.66],
  ["M9", 211.496, 52.76],
  ["M9", 211.496, 55.46],
  ["M9", 211.496, 109.46],
  ["M9", 211.496, 117.56],
  ["M9", 211.496, 120.26],
  ["M9", 211.496, 174.26],
  ["M9", 211.496, 182.36],
  ["M9", 211.496, 185.06],
  ["M9", 211.496, 239.06],
  ["M9", 211.496, 247.16],
  ["M9", 211.496, 249.86],
  ["M9", 211.496, 303.86],
  ["M9", 211.496, 311.96],
  ["M9", 211.496, 314.66],
  ["M9", 254.696, 12.26],
  ["M9", 254.696, 20.36],
  ["M9", 254.696, 23.06],
  ["M9", 254.696, 77.06],
  ["M9", 254.696, 85.16],
  ["M9", 254.696, 87.86],
  ["M9", 254.696, 141.86],
  ["M9", 254.696, 149.96],
  ["M9", 254.696, 152.66],
  ["M9", 254.696, 206.66],
  ["M9", 254.696, 214.76],
  ["M9", 254.696, 217.46],
  ["M9", 254.696, 271.46],
  ["M9", 254.696, 279.56],
  ["M9", 254.696, 282.26],
  ["M9", 276.296, 44.66],
  ["M9", 276.296, 52.76],
  ["M9", 276.296, 55.46],
  ["M9", 276.296, 109.46],
  ["M9", 276.296, 117.56],
  ["M9", 276.296, 120.26],
  ["M9", 276.296, 174.26],
  ["M9", 276.296, 182.36],
  ["M9", 276.296, 185.06],
  ["M9", 276.296, 239.06],
  ["M9", 276.296, 247.16],
  ["M9", 276.296, 249.86],
  ["M9", 276.296, 303.86],
  ["M9", 276.296, 311.96],
  ["M9", 276.296, 314.66],
  ["M9", 319.496, 12.26],
  ["M9", 319.496, 20.36],
  ["M9", 319.496, 23.06],
  ["M9", 319.496, 77.06],
  ["M9", 319.496, 85.16],
  ["M9", 319.496, 87.86],
  ["M9", 319.496, 141.86],
  ["M9", 319.496, 149.96],
  ["M9", 319.496, 152.66],
  ["M9", 319.496, 206.66],
  ["M9", 319.496, 214.76],
  ["M9", 319.496, 217.46],
  ["M9", 319.496, 271.46],
  ["M9", 319.496, 279.56],
  ["M9", 319.496, 282.26],
  ["M9", 341.096, 44.66],
  ["M9", 341.096, 52.76],
  ["M9", 341.096, 55.46],
  ["M9", 341.096, 109.46],
  ["M9", 341.096, 117.56],
  ["M9", 341.096, 120.26],
  ["M9", 341.096, 174.26],
  ["M9", 341.096, 182.36],
  ["M9", 341.096, 185.06],
  ["M9", 341.096, 239.06],
  ["M9", 341.096, 247.16],
  ["M9", 341.096, 249.86],
  ["M9", 341.096, 303.86],
  ["M9", 341.096, 311.96],
  ["M9", 341.096, 314.66],
  ["M9", 384.296, 12.26],
  ["M9", 384.296, 20.36],
  ["M9", 384.296, 23.06],
  ["M9", 384.296, 77.06],
  ["M9", 384.296, 85.16],
  ["M9", 384.296, 87.86],
  ["M9", 384.296, 141.86],
  ["M9", 384.296, 149.96],
  ["M9", 384.296, 152.66],
  ["M9", 384.296, 206.66],
  ["M9", 384.296, 214.76],
  ["M9", 384.296, 217.46],
  ["M9", 384.296, 271.46],
  ["M9", 384.296, 279.56],
  ["M9", 384.296, 282.26],
  ["M9", 405.896, 44.66],
  ["M9", 405.896, 52.76],
  ["M9", 405.896, 55.46],
  ["M9", 405.896, 109.46],
  ["M9", 405.896, 117.56],
  ["M9", 405.896, 120.26],
  ["M9", 405.896, 174.26],
  ["M9", 405.896, 182.36],
  ["M9", 405.896, 185.06],
  ["M9", 405.896, 239.06],
  ["M9", 405.896, 247.16],
  ["M9", 405.896, 249.86],
  ["M9", 405.896, 303.86],
  ["M9", 405.896, 311.96],
  ["M9", 405.896, 314.66],
  ["M9", 449.096, 12.26],
  ["M9", 449.096, 20.36],
  ["M9", 449.096, 23.06],
  ["M9", 449.096, 77.06],
  ["M9", 449.096, 85.16],
  ["M9", 449.096, 87.86],
  ["M9", 449.096, 141.86],
  ["M9", 449.096, 149.96],
  ["M9", 449.096, 152.66],
  ["M9", 449.096, 206.66],
  ["M9", 449.096, 214.76],
  ["M9", 449.096, 217.46],
  ["M9", 449.096, 271.46],
  ["M9", 449.096, 279.56],
  ["M9", 449.096, 282.26],
  ["M9", 470.696, 44.66],
  ["M9", 470.696, 52.76],
  ["M9", 470.696, 55.46],
  ["M9", 470.696, 109.46],
  ["M9", 470.696, 117.56],
  ["M9", 470.696, 120.26],
  ["M9", 470.696, 174.26],
  ["M9", 470.696, 182.36],
  ["M9", 470.696, 185.06],
  ["M9", 470.696, 239.06],
  ["M9", 470.696, 247.16],
  ["M9", 470.696, 249.86],
  ["M9", 470.696, 303.86],
  ["M9", 470.696, 311.96],
  ["M9", 470.696, 314.66],
  ["M9", 513.896, 12.26],
  ["M9", 513.896, 20.36],
  ["M9", 513.896, 23.06],
  ["M9", 513.896, 77.06],
  ["M9", 513.896, 85.16],
  ["M9", 513.896, 87.86],
  ["M9", 513.896, 141.86],
  ["M9", 513.896, 149.96],
  ["M9", 513.896, 152.66],
  ["M9", 513.896, 206.66],
  ["M9", 513.896, 214.76],
  ["M9", 513.896, 217.46],
  ["M9", 513.896, 271.46],
  ["M9", 513.896, 279.56],
  ["M9", 513.896, 282.26],
  ["M9", 535.496, 44.66],
  ["M9", 535.496, 52.76],
  ["M9", 535.496, 55.46],
  ["M9", 535.496, 109.46],
  ["M9", 535.496, 117.56],
  ["M9", 535.496, 120.26],
  ["M9", 535.496, 174.26],
  ["M9", 535.496, 182.36],
  ["M9", 535.496, 185.06],
  ["M9", 535.496, 239.06],
  ["M9", 535.496, 247.16],
  ["M9", 535.496, 249.86],
  ["M9", 535.496, 303.86],
  ["M9", 535.496, 311.96],
  ["M9", 535.496, 314.66],
  ["M9", 578.696, 12.26],
  ["M9", 578.696, 20.36],
  ["M9", 578.696, 23.06],
  ["M9", 578.696, 77.06],
  ["M9", 578.696, 85.16],
  ["M9", 578.696, 87.86],
  ["M9", 578.696, 141.86],
  ["M9", 578.696, 149.96],
  ["M9", 578.696, 152.66],
  ["M9", 578.696, 206.66],
  ["M9", 578.696, 214.76],
  ["M9", 578.696, 217.46],
  ["M9", 578.696, 271.46],
  ["M9", 578.696, 279.56],
  ["M9", 578.696, 282.26],
  ["M9", 600.296, 44.66],
  ["M9", 600.296, 52.76],
  ["M9", 600.296, 55.46],
  ["M9", 600.296, 109.46],
  ["M9", 600.296, 117.56],
  ["M9", 600.296, 120.26],
  ["M9", 600.296, 174.26],
  ["M9", 600.296, 182.36],
  ["M9", 600.296, 185.06],
  ["M9", 600.296, 239.06],
  ["M9", 600.296, 247.16],
  ["M9", 600.296, 249.86],
  ["M9", 600.296, 303.86],
  ["M9", 600.296, 311.96],
  ["M9", 600.296, 314.66],
  ["M9", 643.496, 12.26],
  ["M9", 643.496, 20.36],
  ["M9", 643.496, 23.06],
  ["M9", 643.496, 77.06],
  ["M9", 643.496, 85.16],
  ["M9", 643.496, 87.86],
  ["M9", 643.496, 141.86],
  ["M9", 643.496, 149.96],
  ["M9", 643.496, 152.66],
  ["M9", 643.496, 206.66],
  ["M9", 643.496, 214.76],
  ["M9", 643.496, 217.46],
  ["M9", 643.496, 271.46],
  ["M9", 643.496, 279.56],
  ["M9", 643.496, 282.26],
  ["M9", 665.096, 44.66],
  ["M9", 665.096, 52.76],
  ["M9", 665.096, 55.46],
  ["M9", 665.096, 109.46],
  ["M9", 665.096, 117.56],
  ["M9", 665.096, 120.26],
  ["M9", 665.096, 174.26],
  ["M9", 665.096, 182.36],
  ["M9", 665.096, 185.06],
  ["M9", 665.096, 239.06],
  ["M9", 665.096, 247.16],
  ["M9", 665.096, 249.86],
  ["M9", 665.096, 303.86],
  ["M9", 665.096, 311.96],
  ["M9", 665.096, 314.66],
  ["M9", 708.296, 12.26],
  ["M9", 708.296, 20.36],
  ["M9", 708.296, 23.06],
  ["M9", 708.296, 77.06],
  ["M9", 708.296, 85.16],
  ["M9", 708.296, 87.86],
  ["M9", 708.296, 141.86],
  ["M9", 708.296, 149.96],
  ["M9", 708.296, 152.66],
  ["M9", 708.296, 206.66],
  ["M9", 708.296, 214.76],
  ["M9", 708.296, 217.46],
  ["M9", 708.296, 271.46],
  ["M9", 708.296, 279.56],
  ["M9", 708.296, 282.26],
  ["M9", 729.896, 44.66],
  ["M9", 729.896, 52.76],
  ["M9", 729.896, 55.46],
  ["M9", 729.896, 109.46],
  ["M9", 729.896, 117.56],
  ["M9", 729.896, 120.26],
  ["M9", 729.896, 174.26],
  ["M9", 729.896, 182.36],
  ["M9", 729.896, 185.06],
  ["M9", 729.896, 239.06],
  ["M9", 729.896, 247.16],
  ["M9", 729.896, 249.86],
  ["M9", 729.896, 303.86],
  ["M9", 729.896, 311.96],
  ["M9", 729.896, 314.66],
  ["M9", 773.096, 12.26],
  ["M9", 773.096, 20.36],
  ["M9", 773.096, 23.06],
  ["M9", 773.096, 77.06],
  ["M9", 773.096, 85.16],
  ["M9", 773.096, 87.86],
  ["M9", 773.096, 141.86],
  ["M9", 773.096, 149.96],
  ["M9", 773.096, 152.66],
  ["M9", 773.096, 206.66],
  ["M9", 773.096, 214.76],
  ["M9", 773.096, 217.46],
  ["M9", 773.096, 271.46],
  ["M9", 773.096, 279.56],
  ["M9", 773.096, 282.26],
  ["M9", 794.696, 44.66],
  ["M9", 794.696, 52.76],
  ["M9", 794.696, 55.46],
  ["M9", 794.696, 109.46],
  ["M9", 794.696, 117.56],
  ["M9", 794.696, 120.26],
  ["M9", 794.696, 174.26],
  ["M9", 794.696, 182.36],
  ["M9", 794.696, 185.06],
  ["M9", 794.696, 239.06],
  ["M9", 794.696, 247.16],
  ["M9", 794.696, 249.86],
  ["M9", 794.696, 303.86],
  ["M9", 794.696, 311.96],
  ["M9", 794.696, 314.66],
  ["M9", 837.896, 12.26],
  ["M9", 837.896, 20.36],
  ["M9", 837.896, 23.06],
  ["M9", 837.896, 77.06],
  ["M9", 837.896, 85.16],
  ["M9", 837.896, 87.86],
  ["M9", 837.896, 141.86],
  ["M9", 837.896, 149.96],
  ["M9", 837.896, 152.66],
  ["M9", 837.896, 206.66],
  ["M9", 837.896, 214.76],
  ["M9", 837.896, 217.46],
  ["M9", 837.896, 271.46],
  ["M9", 837.896, 279.56],
  ["M9", 837.896, 282.26],
  ["M9", 859.496, 44.66],
  ["M9", 859.496, 52.76],
  ["M9", 859.496, 55.46],
  ["M9", 859.496, 109.46],
  ["M9", 859.496, 117.56],
  ["M9", 859.496, 120.26],
  ["M9", 859.496, 174.26],
  ["M9", 859.496, 182.36],
  ["M9", 859.496, 185.06],
  ["M9", 859.496, 239.06],
  ["M9", 859.496, 247.16],
  ["M9", 859.496, 249.86],
  ["M9", 859.496, 303.86],
  ["M9", 859.496, 311.96],
  ["M9", 859.496, 314.66],
  ["M9", 902.696, 12.26],
  ["M9", 902.696, 20.36],
  ["M9", 902.696, 23.06],
  ["M9", 902.696, 77.06],
  ["M9", 902.696, 85.16],
  ["M9", 902.696, 87.86],
  ["M9", 902.696, 141.86],
  ["M9", 902.696, 149.96],
  ["M9", 902.696, 152.66],
  ["M9", 902.696, 206.66],
  ["M9", 902.696, 214.76],
  ["M9", 902.696, 217.46],
  ["M9", 902.696, 271.46],
  ["M9", 902.696, 279.56],
  ["M9", 902.696, 282.26],
  ["M9", 924.296, 44.66],
  ["M9", 924.296, 52.76],
  ["M9", 924.296, 55.46],
  ["M9", 924.296, 109.46],
  ["M9", 924.296, 117.56],
  ["M9", 924.296, 120.26],
  ["M9", 924.296, 174.26],
  ["M9", 924.296, 182.36],
  ["M9", 924.296, 185.06],
  ["M9", 924.296, 239.06],
  ["M9", 924.296, 247.16],
  ["M9", 924.296, 249.86],
  ["M9", 924.296, 303.86],
  ["M9", 924.296, 311.96],
  ["M9", 924.296, 314.66],
  ["M9", 967.496, 12.26],
  ["M9", 967.496, 20.36],
  ["M9", 967.496, 23.06],
  ["M9", 967.496, 77.06],
  ["M9", 967.496, 85.16],
  ["M9", 967.496, 87.86],
  ["M9", 967.496, 141.86],
  ["M9", 967.496, 149.96],
  ["M9", 967.496, 152.66],
  ["M9", 967.496, 206.66],
  ["M9", 967.496, 214.76],
  ["M9", 967.496, 217.46],
  ["M9", 967.496, 271.46],
  ["M9", 967.496, 279.56],
  ["M9", 967.496, 282.26],
]
sources.VSS = [
  ["M9", 27.896, 14.96],
  ["M9", 27.896, 17.66],
  ["M9", 27.896, 25.76],
  ["M9", 27.896, 79.76],
  ["M9", 27.896, 82.46],
  ["M9", 27.896, 90.56],
  ["M9", 27.896, 144.56],
  ["M9", 27.896, 147.26],
  ["M9", 27.896, 155.36],
  ["M9", 27.896, 209.36],
  ["M9", 27.896, 212.06],
  ["M9", 27.896, 220.16],
  ["M9", 27.896, 274.16],
  ["M9", 27.896, 276.86],
  ["M9", 27.896, 284.96],
  ["M9", 49.496, 47.36],
  ["M9", 49.496, 50.06],
  ["M9", 49.496, 58.16],
  ["M9", 49.496, 112.16],
  ["M9", 49.496, 114.86],
  ["M9", 49.496, 122.96],
  ["M9", 49.496, 176.96],
  ["M9", 49.496, 179.66],
  ["M9", 49.496, 187.76],
  ["M9", 49.496, 241.76],
  ["M9", 49.496, 244.46],
  ["M9", 49.496, 252.56],
  ["M9", 49.496, 306.56],
  ["M9", 49.496, 309.26],
  ["M9", 49.496, 317.36],
  ["M9", 92.696, 14.96],
  ["M9", 92.696, 17.66],
  ["M9", 92.696, 25.76],
  ["M9", 92.696, 79.76],
  ["M9", 92.696, 82.46],
  ["M9", 92.696, 90.56],
  ["M9", 92.696, 144.56],
  ["M9", 92.696, 147.26],
  ["M9", 92.696, 155.36],
  ["M9", 92.696, 209.36],
  ["M9", 92.696, 212.06],
  ["M9", 92.696, 220.16],
  ["M9", 92.696, 274.16],
  ["M9", 92.696, 276.86],
  ["M9", 92.696, 284.96],
  ["M9", 114.296, 47.36],
  ["M9", 114.296, 50.06],
  ["M9", 114.296, 58.16],
  ["M9", 114.296, 112.16],
  ["M9", 114.296, 114.86],
  ["M9", 114.296, 122.96],
  ["M9", 114.296, 176.96],
  ["M9", 114.296, 179.66],
  ["M9", 114.296, 187.76],
  ["M9", 114.296, 241.76],
  ["M9", 114.296, 244.46],
  ["M9", 114.296, 252.56],
  ["M9", 114.296, 306.56],
  ["M9", 114.296, 309.26],
  ["M9", 114.296, 317.36],
  ["M9", 157.496, 14.96],
  ["M9", 157.496, 17.66],
  ["M9", 157.496, 25.76],
  ["M9", 157.496, 79.76],
  ["M9", 157.496, 82.46],
  ["M9", 157.496, 90.56],
  ["M9", 157.496, 144.56],
  ["M9", 157.496, 147.26],
  ["M9", 157.496, 155.36],
  ["M9", 157.496, 209.36],
  ["M9", 157.496, 212.06],
  ["M9", 157.496, 220.16],
  ["M9", 157.496, 274.16],
  ["M9", 157.496, 276.86],
  ["M9", 157.496, 284.96],
  ["M9", 179.096, 47.36],
  ["M9", 179.096, 50.06],
  ["M9", 179.096, 58.16],
  ["M9", 179.096, 112.16],
  ["M9", 179.096, 114.86],
  ["M9", 179.096, 122.96],
  ["M9", 179.096, 176.96],
  ["M9", 179.096, 179.66],
  ["M9", 179.096, 187.76],
  ["M9", 179.096, 241.76],
  ["M9", 179.096, 244.46],
  ["M9", 179.096, 252.56],
  ["M9", 179.096, 306.56],
  ["M9", 179.096, 309.26],
  ["M9", 179.096, 317.36],
  ["M9", 222.296, 14.96],
  ["M9", 222.296, 17.66],
  ["M9", 222.296, 25.76],
  ["M9", 222.296, 79.76],
  ["M9", 222.296, 82.46],
  ["M9", 222.296, 90.56],
  ["M9", 222.296, 144.56],
  ["M9", 222.296, 147.26],
  ["M9", 222.296, 155.36],
  ["M9", 222.296, 209.36],
  ["M9", 222.296, 212.06],
  ["M9", 222.296, 220.16],
  ["M9", 222.296, 274.16],
  ["M9", 222.296, 276.86],
  ["M9", 222.296, 284.96],
  ["M9", 243.896, 47.36],
  ["M9", 243.896, 50.06],
  ["M9", 243.896, 58.16],
  ["M9", 243.896, 112.16],
  ["M9", 243.896, 114.86],
  ["M9", 243.896, 122.96],
  ["M9", 243.896, 176.96],
  ["M9", 243.896, 179.66],
  ["M9", 243.896, 187.76],
  ["M9", 243.896, 241.76],
  ["M9", 243.896, 244.46],
  ["M9", 243.896, 252.56],
  ["M9", 243.896, 306.56],
  ["M9", 243.896, 309.26],
  ["M9", 243.896, 317.36],
  ["M9", 287.096, 14.96],
  ["M9", 287.096, 17.66],
  ["M9", 287.096, 25.76],
  ["M9", 287.096, 79.76],
  ["M9", 287.096, 82.46],
  ["M9", 287.096, 90.56],
  ["M9", 287.096, 144.56],
  ["M9", 287.096, 147.26],
  ["M9", 287.096, 155.36],
  ["M9", 287.096, 209.36],
  ["M9", 287.096, 212.06],
  ["M9", 287.096, 220.16],
  ["M9", 287.096, 274.16],
  ["M9", 287.096, 276.86],
  ["M9", 287.096, 284.96],
  ["M9", 308.696, 47.36],
  ["M9", 308.696, 50.06],
  ["M9", 308.696, 58.16],
  ["M9", 308.696, 112.16],
  ["M9", 308.696, 114.86],
  ["M9", 308.696, 122.96],
  ["M9", 308.696, 176.96],
  ["M9", 308.696, 179.66],
  ["M9", 308.696, 187.76],
  ["M9", 308.696, 241.76],
  ["M9", 308.696, 244.46],
  ["M9", 308.696, 252.56],
  ["M9", 308.696, 306.56],
  ["M9", 308.696, 309.26],
  ["M9", 308.696, 317.36],
  ["M9", 351.896, 14.96],
  ["M9", 351.896, 17.66],
  ["M9", 351.896, 25.76],
  ["M9", 351.896, 79.76],
  ["M9", 351.896, 82.46],
  ["M9", 351.896, 90.56],
  ["M9", 351.896, 144.56],
  ["M9", 351.896, 147.26],
  ["M9", 351.896, 155.36],
  ["M9", 351.896, 209.36],
  ["M9", 351.896, 212.06],
  ["M9", 351.896, 220.16],
  ["M9", 351.896, 274.16],
  ["M9", 351.896, 276.86],
  ["M9", 351.896, 284.96],
  ["M9", 373.496, 47.36],
  ["M9", 373.496, 50.06],
  ["M9", 373.496, 58.16],
  ["M9", 373.496, 112.16],
  ["M9", 373.496, 114.86],
  ["M9", 373.496, 122.96],
  ["M9", 373.496, 176.96],
  ["M9", 373.496, 179.66],
  ["M9", 373.496, 187.76],
  ["M9", 373.496, 241.76],
  ["M9", 373.496, 244.46],
  ["M9", 373.496, 252.56],
  ["M9", 373.496, 306.56],
  ["M9", 373.496, 309.26],
  ["M9", 373.496, 317.36],
  ["M9", 416.696, 14.96],
  ["M9", 416.696, 17.66],
  ["M9", 416.696, 25.76],
  ["M9", 416.696, 79.76],
  ["M9", 416.696, 82.46],
  ["M9", 416.696, 90.56],
  ["M9", 416.696, 144.56],
  ["M9", 416.696, 147.26],
  ["M9", 416.696, 155.36],
  ["M9", 416.696, 209.36],
  ["M9", 416.696, 212.06],
  ["M9", 416.696, 220.16],
  ["M9", 416.696, 274.16],
  ["M9", 416.696, 276.86],
  ["M9", 416.696, 284.96],
  ["M9", 438.296, 47.36],
  ["M9", 438.296, 50.06],
  ["M9", 438.296, 58.16],
  ["M9", 438.296, 112.16],
  ["M9", 438.296, 114.86],
  ["M9", 438.296, 122.96],
  ["M9", 438.296, 176.96],
  ["M9", 438.296, 179.66],
  ["M9", 438.296, 187.76],
  ["M9", 438.296, 241.76],
  ["M9", 438.296, 244.46],
  ["M9", 438.296, 252.56],
  ["M9", 438.296, 306.56],
  ["M9", 438.296, 309.26],
  ["M9", 438.296, 317.36],
  ["M9", 481.496, 14.96],
  ["M9", 481.496, 17.66],
  ["M9", 481.496, 25.76],
  ["M9", 481.496, 79.76],
  ["M9", 481.496, 82.46],
  ["M9", 481.496, 90.56],
  ["M9", 481.496, 144.56],
  ["M9", 481.496, 147.26],
  ["M9", 481.496, 155.36],
  ["M9", 481.496, 209.36],
  ["M9", 481.496, 212.06],
  ["M9", 481.496, 220.16],
  ["M9", 481.496, 274.16],
  ["M9", 481.496, 276.86],
  ["M9", 481.496, 284.96],
  ["M9", 503.096, 47.36],
  ["M9", 503.096, 50.06],
  ["M9", 503.096, 58.16],
  ["M9", 503.096, 112.16],
  ["M9", 503.096, 114.86],
  ["M9", 503.096, 122.96],
  ["M9", 503.096, 176.96],
  ["M9", 503.096, 179.66],
  ["M9", 503.096, 187.76],
  ["M9", 503.096, 241.76],
  ["M9", 503.096, 244.46],
  ["M9", 503.096, 252.56],
  ["M9", 503.096, 306.56],
  ["M9", 503.096, 309.26],
  ["M9", 503.096, 317.36],
  ["M9", 546.296, 14.96],
  ["M9", 546.296, 17.66],
  ["M9", 546.296, 25.76],
  ["M9", 546.296, 79.76],
  ["M9", 546.296, 82.46],
  ["M9", 546.296, 90.56],
  ["M9", 546.296, 144.56],
  ["M9", 546.296, 147.26],
  ["M9", 546.296, 155.36],
  ["M9", 546.296, 209.36],
  ["M9", 546.296, 212.06],
  ["M9", 546.296, 220.16],
  ["M9", 546.296, 274.16],
  ["M9", 546.296, 276.86],
  ["M9", 546.296, 284.96],
  ["M9", 567.896, 47.36],
  ["M9", 567.896, 50.06],
  ["M9", 567.896, 58.16],
  ["M9", 567.896, 112.16],
  ["M9", 567.896, 114.86],
  ["M9", 567.896, 122.96],
  ["M9", 567.896, 176.96],
  ["M9", 567.896, 179.66],
  ["M9", 567.896, 187.76],
  ["M9", 567.896, 241.76],
  ["M9", 567.896, 244.46],
  ["M9", 567.896, 252.56],
  ["M9", 567.896, 306.56],
  ["M9", 567.896, 309.26],
  ["M9", 567.896, 317.36],
  ["M9", 611.096, 14.96],
  ["M9", 611.096, 17.66],
  ["M9", 611.096, 25.76],
  ["M9", 611.096, 79.76],
  ["M9", 611.096, 82.46],
  ["M9", 611.096, 90.56],
  ["M9", 611.096, 144.56],
  ["M9", 611.096, 147.26],
  ["M9", 611.096, 155.36],
  ["M9", 611.096, 209.36],
  ["M9", 611.096, 212.06],
  ["M9", 611.096, 220.16],
  ["M9", 611.096, 274.16],
  ["M9", 611.096, 276.86],
  ["M9", 611.096, 284.96],
  ["M9", 632.696, 47.36],
  ["M9", 632.696, 50.06],
  ["M9", 632.696, 58.16],
  ["M9", 632.696, 112.16],
  ["M9", 632.696, 114.86],
  ["M9", 632.696, 122.96],
  ["M9", 632.696, 176.96],
  ["M9", 632.696, 179.66],
  ["M9", 632.696, 187.76],
  ["M9", 632.696, 241.76],
  ["M9", 632.696, 244.46],
  ["M9", 632.696, 252.56],
  ["M9", 632.696, 306.56],
  ["M9", 632.696, 309.26],
  ["M9", 632.696, 317.36],
  ["M9", 675.896, 14.96],
  ["M9", 675.896, 17.66],
  ["M9", 675.896, 25.76],
  ["M9", 675.896, 79.76],
  ["M9", 675.896, 82.46],
  ["M9", 675.896, 90.56],
  ["M9", 675.896, 144.56],
  ["M9", 675.896, 147.26],
  ["M9", 675.896, 155.36],
  ["M9", 675.896, 209.36],
  ["M9", 675.896, 212.06],
  ["M9", 675.896, 220.16],
  ["M9", 675.896, 274.16],
  ["M9", 675.896, 276.86],
  ["M9", 675.896, 284.96],
  ["M9", 697.496, 47.36],
  ["M9", 697.496, 50.06],
  ["M9", 697.496, 58.16],
  ["M9", 697.496, 112.16],
  ["M9", 697.496, 114.86],
  ["M9", 697.496, 122.96],
  ["M9", 697.496, 176.96],
  ["M9", 697.496, 179.66],
  ["M9", 697.496, 187.76],
  ["M9", 697.496, 241.76],
  ["M9", 697.496, 244.46],
  ["M9", 697.496, 252.56],
  ["M9", 697.496, 306.56],
  ["M9", 697.496, 309.26],
  ["M9", 697.496, 317.36],
  ["M9", 740.696, 14.96],
  ["M9", 740.696, 17.66],
  ["M9", 740.696, 25.76],
  ["M9", 740.696, 79.76],
  ["M9", 740.696, 82.46],
  ["M9", 740.696, 90.56],
  ["M9", 740.696, 144.56],
  ["M9", 740.696, 147.26],
  ["M9", 740.696, 155.36],
  ["M9", 740.696, 209.36],
  ["M9", 740.696, 212.06],
  ["M9", 740.696, 220.16],
  ["M9", 740.696, 274.16],
  ["M9", 740.696, 276.86],
  ["M9", 740.696, 284.96],
  ["M9", 762.296, 47.36],
  ["M9", 762.296, 50.06],
  ["M9", 762.296, 58.16],
  ["M9", 762.296, 112.16],
  ["M9", 762.296, 114.86],
  ["M9", 762.296, 122.96],
  ["M9", 762.296, 176.96],
  ["M9", 762.296, 179.66],
  ["M9", 762.296, 187.76],
  ["M9", 762.296, 241.76],
  ["M9", 762.296, 244.46],
  ["M9", 762.296, 252.56],
  ["M9", 762.296, 306.56],
  ["M9", 762.296, 309.26],
  ["M9", 762.296, 317.36],
  ["M9", 805.496, 14.96],
  ["M9", 805.496, 17.66],
  ["M9", 805.496, 25.76],
  ["M9", 805.496, 79.76],
  ["M9", 805.496, 82.46],
  ["M9", 805.496, 90.56],
  ["M9", 805.496, 144.56],
  ["M9", 805.496, 147.26],
  ["M9", 805.496, 155.36],
  ["M9", 805.496, 209.36],
  ["M9", 805.496, 212.06],
  ["M9", 805.496, 220.16],
  ["M9", 805.496, 274.16],
  ["M9", 805.496, 276.86],
  ["M9", 805.496, 284.96],
  ["M9", 827.096, 47.36],
  ["M9", 827.096, 50.06],
  ["M9", 827.096, 58.16],
  ["M9", 827.096, 112.16],
  ["M9", 827.096, 114.86],
  ["M9", 827.096, 122.96],
  ["M9", 827.096, 176.96],
  ["M9", 827.096, 179.66],
  ["M9", 827.096, 187.76],
  ["M9", 827.096, 241.76],
  ["M9", 827.096, 244.46],
  ["M9", 827.096, 252.56],
  ["M9", 827.096, 306.56],
  ["M9", 827.096, 309.26],
  ["M9", 827.096, 317.36],
  ["M9", 870.296, 14.96],
  ["M9", 870.296, 17.66],
  ["M9", 870.296, 25.76],
  ["M9", 870.296, 79.76],
  ["M9", 870.296, 82.46],
  ["M9", 870.296, 90.56],
  ["M9", 870.296, 144.56],
  ["M9", 870.296, 147.26],
  ["M9", 870.296, 155.36],
  ["M9", 870.296, 209.36],
  ["M9", 870.296, 212.06],
  ["M9", 870.296, 220.16],
  ["M9", 870.296, 274.16],
  ["M9", 870.296, 276.86],
  ["M9", 870.296, 284.96],
  ["M9", 891.896, 47.36],
  ["M9", 891.896, 50.06],
  ["M9", 891.896, 58.16],
  ["M9", 891.896, 112.16],
  ["M9", 891.896, 114.86],
  ["M9", 891.896, 122.96],
  ["M9", 891.896, 176.96],
  ["M9", 891.896, 179.66],
  ["M9", 891.896, 187.76],
  ["M9", 891.896, 241.76],
  ["M9", 891.896, 244.46],
  ["M9", 891.896, 252.56],
  ["M9", 891.896, 306.56],
  ["M9", 891.896, 309.26],
  ["M9", 891.896, 317.36],
  ["M9", 935.096, 14.96],
  ["M9", 935.096, 17.66],
  ["M9", 935.096, 25.76],
  ["M9", 935.096, 79.76],
  ["M9", 935.096, 82.46],
  ["M9", 935.096, 90.56],
  ["M9", 935.096, 144.56],
  ["M9", 935.096, 147.26],
  ["M9", 935.096, 155.36],
  ["M9", 935.096, 209.36],
  ["M9", 935.096, 212.06],
  ["M9", 935.096, 220.16],
  ["M9", 935.096, 274.16],
  ["M9", 935.096, 276.86],
  ["M9", 935.096, 284.96],
  ["M9", 956.696, 47.36],
  ["M9", 956.696, 50.06],
  ["M9", 956.696, 58.16],
  ["M9", 956.696, 112.16],
  ["M9", 956.696, 114.86],
  ["M9", 956.696, 122.96],
  ["M9", 956.696, 176.96],
  ["M9", 956.696, 179.66],
  ["M9", 956.696, 187.76],
  ["M9", 956.696, 241.76],
  ["M9", 956.696, 244.46],
  ["M9", 956.696, 252.56],
  ["M9", 956.696, 306.56],
  ["M9", 956.696, 309.26],
  ["M9", 956.696, 317.36],
]


