crotone_voq layout sign-off, run 1
==================================

These runs check the layout of the top's run r6 (final stage of 15:27 UTC,
with the partition views of its run r6), copied into the sign-off folder at
18:37 UTC so that a new layout run could not change them midway. Each group
ran on its own, with four threads. The partition's power comes from its own
IR run on the same partition GDS (`voq_port_signoff_full_1`_).

Power and IR drop
-----------------

The first IR run stopped before any analysis::

  ERROR power        0 of 1 items passed, 456 s
        error run: yosys exited with 1: .../layout/final.v:213181: ERROR: Cannot add cell
        `\clk_core_trunk_channel_1' because a signal with the same name was already created

The clock trunk script creates each trunk buffer and its output net under one
name (``clk_core_trunk_channel_1`` and 28 more), which a Verilog netlist
cannot hold, so every check that reads the top's netlist stops there
(power, ir, and also gatesim, equivalence and structure). The fix is in the
trunk script: name each buffer's output net apart from the buffer (for
example ``${name}_out``), then run the top's flow again. To have a figure
now, IR run 3 ran on a copy of the DEF in which only the 29 buffers were
renamed (``NAME_buffer``, 29 components and 58 pin references). Its figures
are a diagnosis of r6, not a sign-off of it.

IR run 2 was stopped by hand: the partition's IR run 1 had not read the
partition's GDS, so the top could not match it to that run and counted the
partitions at their timing view's power, which is zero. The partition's IR
run 2 added ``lvs``, which reads the GDS, and run 3 then counted each
partition at 156.1 mW::

  PASS  power        4 of 4 items passed, 841 s
        note: each voq_port counts with the 156.1 mW of its own run
  FAIL  ir           0 of 2 items passed, 2966 s
        fail drop/VDD: 9.4159 % (at most 2), 65.9 mV at u_port2 (424.872, 126.717)
        fail drop/VSS: 9.3201 % (at most 2), 65.2 mV at u_port1 (253.368, 126.333)
        note: static, with ideal supplies: VDD at the 150 points of power.sources; VSS at the 150 points of power.sources
  figures: power_mw=728.31

The die is fed at the 150 bumps of each rail described in the specification
(Power and IR drop, Bump array).

=================================  ==========  ==========
worst drop (IR run 3)              VDD         VSS
=================================  ==========  ==========
partitions (solver's pin feed)     65.9 mV     65.2 mV
statistics files                   27.4 mV     31.6 mV
top cells, north strip             23.5 mV     26.4 mV
top cells, south strip             19.2 mV     17.0 mV
top cells, channels                7.9 mV      6.9 mV
limit (2.0%)                       14.0 mV     14.0 mV
=================================  ==========  ==========

The mesh itself is not the limit: cells in the channels between the
partitions read at most 7.9 mV. The worst
figures are those of the partitions, and they come from how the solver feeds
a block: each M6 pin shape of a partition draws its whole share of the
partition's current at its middle (x = 80.6 um in the partition), 9 to 13 um
from the nearest crossing with a top M7 strap, and about 3 mA along 10 um of
0.288 um M6 gives some 43 mV there::

  M6 424.872,237.417 to 414.752,237.417   3.213 mA
  M6 424.872,237.417 to 436.352,237.417   3.053 mA

In the partition the same current spreads along the strap, and its own IR
run already counts those straps from the crossings. The top's own cells miss
in the strips, near the die's north and south edges: the statistics files and
their clock buffers at the east end of the north strip, and the MAC output
buffers in the south strip. We did not find how that drop divides between the
strips' M5 and M6 straps and the mesh.

Proposed changes, not made here because the top's floorplan is being edited
and its flow run again:

- Top floorplan, power grid block: give the ``partition`` grid a pair of M7
  straps over the middle of each partition, with their M7 to M8 vias, for
  example ``add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing
  0.512 -pitch`` (the partition's width) ``-offset`` (its middle less
  0.8 um) and ``add_pdn_connect -grid partition -layers {M7 M8}``, so that the
  middle of every M6 pin lies under a via.
- Top floorplan, power grid block: M6 straps at 2.7 um instead of 5.4 um in
  the strips, and a row of bumps nearer the north edge, whose last row now
  stands 14 um short of the statistics files.
- Clock trunk script: distinct net names, as above.

Placement and macros
--------------------

::

  PASS  placement    4 of 4 items passed, 367 s
  figures: die_area_um2=3.2765e+05 core_area_um2=3.1825e+05 cell_area_um2=9444.9
  PASS  macros       11 of 11 items passed, 1262 s
        note: fakeram_256x64 is not placed at this level, so its views were not compared
        note: fakeram7_256x32 is not placed at this level, so its views were not compared

Routing
-------

::

  ERROR routing      5 of 6 items passed, 1545 s
        error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 136 STEP 2428 ;; see .../routing/tile17-7.log
  figures: wire_length_um=1.345e+06

Opens (0 of 76,401 signal nets), shorts, wires outside the die and the layer
limits (no signal above M7, no supply above M9) pass. The rules item ran the
router's checker in vertical strips, and the machine's out-of-memory killer
ended the strip from x = 806 to 868 um (13 GB), so the item failed. The seven
strips that finished, west of x = 806 um, hold 403 markers, although the
route stage's own check of the same database after fill had found none:

=====================================  =======
marker (seven strips)                  count
=====================================  =======
Lef58EolKeepOut, M2 to M6              252
Lef58SpacingEndOfLine                  45
Corner Spacing                         48
Metal Spacing                          38
Min Width                              20
=====================================  =======

All but 4 lie in the north strip, on signal nets: 187 between y = 290 and
300 um and 104 in the pin band under the north edge (y above 320 um), most
of them between x = 250 and 450 um, where the crossbar's wires are densest.
246 are on M2. The die east of x = 806 um was not checked. That the route
stage's check passes what sign-off's checker flags, with the same
technology LEF, is the first thing to settle: the route stage should end
with OpenROAD's checker on the written database, and the north strip's
wiring then be repaired or given room.

LVS
---

::

  PASS  lvs          7 of 7 items passed, 1697 s
        note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
        note: traced to their pins, and not checked inside: voq_port

The kit has no LVS deck, so this traces the GDS's metal and vias to every
cell's and block's pins, supplies included. The partition's inside was traced
by its own LVS, which passed on the same GDS (`voq_port_signoff_full_1`_, IR
run 2).

Not checked
-----------

The grid group was stopped after 19 minutes, before it gave a verdict, to
leave time for routing and LVS. Its one-piece test was made by the IR run,
which would have stopped on a net in pieces, and the macros group found every
supply pin of the partitions and the statistics files on the grid. Antenna
is N/A, since the kit has no antenna rules. DRC was not run, for lack of time
after the other groups, so the via cut pitches above M6 are not yet checked
at this level.

.. _voq_port_signoff_full_1: voq_port_signoff_full_1.rst
