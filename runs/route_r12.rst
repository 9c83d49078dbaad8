Runs voq_port_route_r12 and crotone_voq_route_r12
=================================================

Run r12 is run r11 (`route_r11`_) with the new power grids of both levels
(`voq_port_ir_1`_, `crotone_voq_ir_1`_): strap pairs at the partition's row
ends beside the macro halos, its supply pins cut to the top's M7 columns, and
at the top M7 straps every 10.8 um, wider M8 and M9 and extra straps over the
statistics files. It was built from a clean clone by the CI command, at eight
threads, which is the build that CI makes of this commit.

=================================  ==================  ==================
figure                             voq_port r12        crotone_voq r12
=================================  ==================  ==================
setup WNS (reg.)                   +11.8 (+34.3) ps    -78.1 (-4.7) ps
setup TNS                          0                   -3,349 ps
shift setup, flow's extraction     +37.0 ps            +132.8 ps
hold WNS, FF                       +9.0 ps             -1.2 ps
FF setup                           +51.2 ps            +121.6 ps
router violations                  0                   14
cells (SLVT)                       82,916 (8.5%)       71,482 (12.2%)
area (utilization)                 24,337 um2 (69%)    157,782 um2 (50%)
clk_core mean insertion            233.8 ps            551.6 ps
wall time, tree and route          258 s, 226 s        129 s, 242 s
=================================  ==================  ==================

Against r11 the top's register paths went from -26.7 to -4.7 ps and its
header inputs from -76.4 to -78.1 ps. Two things got worse:

- Router violations at the top rose from 3 to 14, all at the west pins of
  ``u_stat.g_port[0]`` (x = 696.9 um, y = 299 to 321 um): end-of-line
  spacing to the macro's own M4 shapes, cut spacing on V4, and three shorts
  of a signal wire to the macro's VDD or VSS shape on M4, 36 nm inside its
  edge. The grid's build on the layout of r10 had routed clean there; the
  cause at this macro's pins is still not found (moving the files by 0.4 and
  1.0 um in r10 made it worse).
- Hold at FF misses by 1.2 ps on ``noc1_header[62]``, an input whose minimum
  delay is 0 against the top's mean clock arrival.

The partition's shift setup after extraction fell from +75.1 to +37.0 ps.
Sign-off has not been run on r12; the partition's sign-off run 3 and the
top's run 2 are on r11.

.. _route_r11: route_r11.rst
.. _voq_port_ir_1: voq_port_ir_1.rst
.. _crotone_voq_ir_1: crotone_voq_ir_1.rst

Header paths, read again
------------------------

The header misses were traced on the routed database of r12 at SS with its
SPEF (a timing session of the route stage's inputs, not a flow stage). Worst
slack from each channel's header to its decode registers, and from those
registers onward:

=========  ==============  ===============  =====================================
channel    header to       decode to next   header pins to decode logic
           decode (ps)     stage (ps)
=========  ==============  ===============  =====================================
0          -78.1           +73.3            335 um west (x = 77 to 86 um)
1          -24.8           +40.9            160 um west
2          -65.0           +102.1           beside it
3          -10.8           +97.7            166 um east
=========  ==============  ===============  =====================================

Three causes add up:

- The decode registers are clocked at 510 ps (early, with the 5% derate),
  while the input delay counts from the reference register at 596 ps (late).
  About 57 ps of the 86 ps is the derate on the whole tree, which no
  reconvergence credit covers for a port path, and about 30 ps is the
  registers' own place in the tree, below the mean.
- All four channels' decode logic lies at x = 405 to 440 um, next to the
  crossbar, while the plan puts channel i's pins above partition i. Channel 0's
  header crosses 335 um in five BUFx12f (170 ps).
- In channel 2 the decode register of the discard flag has two hold buffers
  on its D pin (51 ps at SS), which serve the short path from the kind bits
  (header bits 63 and 62) but sit on the long path from the destination bits
  too. Without them it would miss like the plane bits, by about 31 ps.

The decode registers' onward paths leave room to clock them later (41 ps in
channel 1, 73 ps and more in the others). Sign-off's clocks check holds
registers on port paths near the mean arrival, so registers clocked apart
for this reason must be listed with their reason in the top's configuration. Moving each channel's pin row toward its logic while it stays
above its partition would shorten channels 0, 1 and 3 by 65 to 90 um. Neither
change has been built yet.
