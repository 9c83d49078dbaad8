voq_port clock tree, runs r1 to r3
==================================

The first clock tree of the partition was built from run voq_port_place_r7's
placement with a skew limit of 40 ps, a 60 ps slew aim and the estimate of
clock wires taken from M5. Setup and hold were repaired at the slow and fast
corners after the SDC was read again with the tree built. Three runs decided
the shape of the stage.

Link clock below the floor (r1)
-------------------------------

``clk_core`` came out at 230.6 to 244.3 ps by the tree builder's estimate,
inside the partition's 230 to 270 ps window. ``clk_link`` reaches only 242
registers and came out at 107 ps::

  [INFO CTS-0901]  Latency 230.6 - 244.3 ps, skew 13.7 ps, largest slew at a register 59.9 ps, wire 16523 um
  [INFO CTS-0901]  Latency 107.2 - 108.2 ps, skew 1.0 ps, largest slew at a register 38.8 ps, wire 320 um

The top balances its trunk to the partition's registers, and both clocks run
the same trunk there, so a link clock 130 ps short of the floor would leave
the top to pad four branches. The stage now puts BUFx4 buffers at the root of
each clock, next to its pin, until the mean insertion at SS reaches 235 ps:
one for ``clk_core`` (250.7 ps) and six for ``clk_link`` (242.8 ps).

SRAM clocks and the bank channels (r2, r3)
------------------------------------------

The SRAM clock pins are taken off the clock net before the tree, and each
gets a buffer of its own after it, driven from the input net of the leaf
buffer nearest to the pin. In r2 the SRAMs of both outer columns were
clocked 13 to 16 ps after the registers' mean::

  SS u_buf_mgr.g_bank[0].g_slice[2].u_data.u_macro/clk clk_core 247.6 283.7 (mean +16.1)
  sram_clock14702 (BUFx8_ASAP7_75t_L) at x = 50.65 um, its pin at x = 17.79 um

The legalizer had moved each of their buffers about 30 um out of the bank
channel, because it takes the channels' partial placement blockages (50%
density, from the floorplan) for full ones. The channels held nothing but
their taps (34 of 1,600 um2), so no hold buffer of the outer columns' pins
could stand there either. From r3 the clock tree stage removes the
blockages before anything is added, which has served placement by then.

======  =============  ==============  ==============  ===========  ===============
run     SS setup ps    SS hold ps      FF hold ps      cells        SRAM clock ps
======  =============  ==============  ==============  ===========  ===============
r1      +26.7          +15.2           +10.0           81,761       -4 to +17
r2      +28.3          +17.8           +9.8            81,896       -2 to +16
r3      +32.5          +12.6           +10.0           81,477       -4 to +7
======  =============  ==============  ==============  ===========  ===============

The SRAM column gives each SRAM clock pin's midway arrival at SS against the
registers' mean. All three runs are on estimated wires, and hold repair put
in about 3,300 buffers, almost all on scan inputs at the fast corner. Not
checked in these runs: routing, and the skew limit against sign-off.

The placement of the bank channels is unchanged: the placer still leaves
them empty, so the read registers do not stand in them as the floorplan
intends.
