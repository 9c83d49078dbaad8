crotone_voq closure, runs place_r13 to route_r9
===============================================

These runs take the top from -268.2 ps after routing (run r6) to -82.5 ps
(run r9), on the partition's runs voq_port_route_r7 to r10. Run r6 missed on
five kinds of path, each with its own cause. All figures are at SS with the
functional SDC; "reg." is register to register.

Causes and fixes
----------------

- Reset to the handshake ports. The partition's ``mac_valid`` gate sat at the
  end of the logic's reset tree, 370 ps from its reset pin, and the top's
  wire from the south-west corner crossed the partition row, where no buffer
  can stand (``noc0_ready`` -265 ps in r13). The partition now gates its
  outputs with the raw reset next to its reset pins, which moved to the west
  end of its north edge, and bounds each gate to its share (constraints notes,
  Reset budgets between the levels). The top's reset pins moved to the north
  end of the west edge. Repair still built the reset as a chain of BUFx6f every
  25 um (routed r8: 440 ps to ``u_port3``, ``mac3_valid`` -124.3 ps), so from
  r20 each reset has a trunk of BUFx12f every 100 um along the north strip,
  kept out of repair. Routed r9: ``mac3_valid`` +34.5 ps.
- Crossbar output registers drawn to the middle of the strip (``u_port0``'s
  ``ing_class`` -160 ps in r6). From r13 each plane's output registers sit in
  a 70 x 16 um region above their partition, from r19 with their pick
  registers and two gate levels. Regions for the channel entries (r13, r14) or
  for the header decode registers (r15) crowded the band above the partitions
  and the channels between them, and global routing overflowed (573 to 4,748
  edges); r16 keeps the plane regions alone. Four gate levels in the regions
  (r18) overflowed 10,233 edges.
- Link inputs timed from the ideal ``clk_link`` edge, which made hold repair
  pad them by 770 ps (``lnk1_valid`` -114.9 ps in r7). They now count from
  their partition's ``clk_link`` pin, and the partition's ``clk_link`` tree has
  no floor (91 ps instead of 240).
- The far chain's scan output crossing the die in ``func`` (-266 ps in r6): each
  top ``scan_out`` is gated by ``scan_en``.
- The statistics counters' select across the row (-156 ps) and the crossbar
  credit update (-88 ps at placement): the counters are sampled at the
  statistics unit, and the credit's two sums are formed ahead of the grant.

Two things tried did not last: the reset pins at mid-height of the west edge
(r13 era), whose buffers crossed the channels between partitions and
overflowed them, and a signal estimate priced like M3, replaced from r18 by
M4 and M5, the layers of the strip's long nets.

Paths left in r9
----------------

::

  Startpoint: noc0_header[1] (input port clocked by clk_core)
  Endpoint: g_channel[0].u_ingress.decoded[0][4]$_DFF_P_
    529.9  clock network delay (propagated)     (reference register, late)
    390.0  919.9 input external delay
    five BUFx12f from the pin                   1117.6
    decode, six gates                           1366.4 data arrival time
    451.9  clock network delay (capture register, early)
    -82.5  slack (VIOLATED)

  u_cfg.cfg_addr[0]$_DFFE_PP_/D   required 1324.0  actual 1345.8  -21.8

The header decode spends about 200 ps in wire from the pin row to the decode
registers and 78 ps in the difference between the late arrival at the
reference register and the early arrival at the capture register, both
derated by 5% on about 500 ps of tree. The configuration unit's choice of a
channel is 25 gates deep.

=============================  ============  ============
figure                         r6            r9
=============================  ============  ============
setup WNS, all paths           -268.2 ps     -82.5 ps
setup WNS, reg.                -160.0 ps     -21.8 ps
setup TNS                      -59,926 ps    -2,014 ps
hold WNS (FF)                  +7.5 ps       +8.7 ps
router violations              0             0
clk_core top mean insertion    509.7 ps      488.4 ps
=============================  ============  ============

A repair on the routed database of r9 (its SPEF at both corners, fill taken
out, setup and hold repair, incremental global route, detailed route, fill)
resized five cells and gained 1.2 ps (-81.3 ps), also at a higher price of
area per period and with wide rules for late nets. Both misses are wire and
logic depth that only placement or the RTL can move, so the flow has no such
stage yet.

Routes r7 and r8 each left six router violations at two pins on the west edge
of the statistics file ``u_stat.g_port[0]`` (M4 end-of-line spacing and a
short to its VSS shape); r9 routed clean and r10 left three. The router's own
repair of markers left all three. Moving the statistics files east by 0.4 um
and by 1.0 um left 362 and 644 violations around their pins, so their place
relative to the tracks matters and they stay where they are; the cause was
not found. A higher price of area per period and more effort in the repairs
gave -84.4 ps (TNS -8,725 ps) and were not kept. From r10 the route stage
leaves router violations to the routed database's check and its pending
list.

Run r10 is r9's layout with the constraints that flat timing called for (the
partitions' clk_link chain inputs and, in shift, the link inputs counted
from the partitions' clock pins, and each scan output keeping its port's
net): -70.5 ps on the header decode alone, TNS -1,537 ps, every register
path met (+2.6 ps at the configuration unit), hold +6.9 ps at FF.

Not checked here: flat timing (the own check of that name), sign-off's slack,
and the fast corner's setup beyond the figures above.
