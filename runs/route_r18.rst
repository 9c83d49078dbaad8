Run crotone_voq_route_r18 and its ECO
=====================================

Run r18 is the top's layout of r17 (`route_r17`_) with a new ECO stage. It
was built by ``make final-crotone_voq THREADS=8`` from commit 1e72b03. The
settings file gained one value, so every stage of the top ran again: the
floorplan, placement, tree and route stages gave r17's databases again (route
summary equal to r17's to the tenth of a picosecond), and only the ECO
differs. The partition is r15.

What r17 showed
---------------

The header paths of r17 were read again on its routed database with its
own extraction. Four things stood in their way.

- The clock figure of 533.8 ps at the decode registers is their early
  arrival with the 5% early derate, against the reference register's late
  arrival (582.7 ps). An input path shares no clock path that the timer can
  credit back, so at SS it pays about 49 ps of derate on the tree. At equal
  derates the decode registers stood 33.5 ps after the reference, as
  planned.
- The tree and route stages time the top's tree on estimated wires, which
  run slower than the routed tree. The mean arrival of the top's registers
  at SS was 605.2 ps in the tree stage and 548.3 ps on the routed
  extraction, and the partitions' pins 369.9 and 328.1 ps. The tree stage
  therefore hung two pad buffers in front of each partition's clock pin, and
  the partitions' registers (pin arrival plus the view's 239.4 ps) came out
  19 ps after the top's. Sign-off times the design flat and counts the port
  budgets from the mean of all registers, which the partitions' registers
  set, so it read the header paths 17 ps worse than the flow (-48.7 ps
  against -31.6 ps).
- On global routes the estimate put the top's registers at 471 to 475 ps at
  FF, against 388 ps extracted. Hold repair there found 1,949 endpoints short
  by up to 40.6 ps (TNS -37.5 ns) and added 3,008 buffers until it reached
  its limit. The top held 10,925 hold buffers after the route stage.
- Of those, 3,399 stood on paths within 40 ps of setup, many at the D pins of
  the decode and send registers: 47 ps on channel 2's header paths and 100 ps
  on the decode registers' next stage (``send_class[1]`` of channel 1), both
  with 38 to 55 ps of hold slack left at FF.

The ECO
-------

The ECO stage (``flow/eco.tcl``) now reworks the routed design on its own
extraction before its repair rounds:

1. Clock balance: one pad buffer goes at each partition's clock pin while
   the partitions' registers stand more than half a pad buffer (26.9 ps)
   after the top's. One went, which leaves the partitions at 543.6 ps
   against the top's 548.2 ps.
2. Spare hold buffers: each hold buffer on a path within 40 ps of setup goes
   where its delay is spare at SS and FF with 15 ps of hold slack left,
   timed one at a time. 1,550 of the 3,399 went.
3. Slews with a 30% margin, scan controls free (sign-off's extraction read a
   234 um scan output wire at 0.434 ns where the flow's read 0.232 ns): 170
   buffers added and 129 cells resized. ``scan_out[4]`` gets its port
   buffer back.
4. Late clocks: each group of decode registers on one clock net gets another
   buffer on its clock pins while that raises the lesser of its worst setup
   slacks in and out. Ten of the eleven groups took one or two more, twelve
   in all.
5. The repair rounds, as in r17. The first added 2,104 hold buffers, now
   away from the critical D pins, and kept setup at +4.7 ps; the second
   reached +6.6 ps.

Each step's changed nets are routed and extracted before the next. Worst
setup slack at SS into and out of each channel's decode registers:

=======  ===============  ===============  ===============  ===============
channel  r17 ECO          after step 2     after step 4     r18 ECO
=======  ===============  ===============  ===============  ===============
0        -31.6 / +28.1    -33.6 / +49.0    +9.3 / +7.1      +8.5 / +6.9
1        -4.6 / +22.2     -19.5 / +49.4    +4.9 / +22.2     +8.0 / +22.0
2        -19.7 / +17.3    -14.1 / +44.3    +10.4 / +16.8    +6.6 / +16.2
3        -12.1 / +9.4     -25.1 / +42.1    -0.5 / +14.3     +6.9 / +13.9
=======  ===============  ===============  ===============  ===============

==================================  ==================  ==================
figure                              r17 ECO             r18 ECO
==================================  ==================  ==================
setup WNS at SS                     -31.6 ps            +6.6 ps
setup TNS at SS                     -288 ps             0
hold WNS at SS, FF                  +32.3, +11.4 ps     +25.2, +3.8 ps
FF setup                            +147.2 ps           +164.4 ps
router violations after fill        0                   0
wiring faults, antenna violations   0, 0                0, 0
cells (SLVT)                        72,884 (10.1%)      72,467 (10.1%)
wall time                           387 s               444 s
==================================  ==================  ==================

Hold at FF is +3.8 ps, under the 10 ps that the repair aims for, on
``noc2_header[0]`` into channel 2's decode registers: those D pins have no
setup slack to give, and the repair does not buffer their inputs upstream.

.. _route_r17: route_r17.rst

The sign-off command's timing of r18 reads setup at SS 17 ps worse than the
flow's extraction (-10.6 ps), and one pin over the slew limit that the flow
reads at 0.232 ns (`crotone_voq_signoff_8`_).

.. _crotone_voq_signoff_8: crotone_voq_signoff_8.rst
