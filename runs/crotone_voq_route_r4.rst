crotone_voq clock trunk and routing, runs r1 to r6
==================================================

These runs take the top from its placement on the partition's routed views
(`voq_port_route_r4`_) through its own clock trunk, the tree of its registers,
global and detailed route, fill and extraction. Run r6, on the views of the
partition's run r6, is the top's hand-off run. Its setup misses come from the constraints and the RTL, as below, and
not from the trunk or the route.

Clock trunk
-----------

Both clocks enter at the west pins next to the south-west corner. Each runs
in the south strip (``clk_core`` at y = 4.5 um, ``clk_link`` at 8.5 um) to
the middle of the row at x = 339.1 um, splits there to the quarter points
between partition pins 0 and 1 and between 2 and 3, and splits again to the
four pins, with a BUFx16f at most every 90 um. Every pin so sees the same
buffers and the same length of wire. ``clk_core`` also climbs the centre
channel from the middle of the row to the north strip, where the tree of the
top's registers is built below it. The trunk is 30 buffers, placed by script
and kept out of later repairs.

The top's registers are balanced to the partitions' registers: the mean
arrival at the partitions' clock pins at SS plus the partitions' own
insertion from their slow view (240.2 ps in r6), less a tolerance of 10 ps.
The first tree fell short of that, so one pad buffer stands in front of the
tree's root. The balance is struck on estimated wires, and extraction then
takes about 40 ps off the top's tree, so the routed top registers lie about
10 ps ahead of the partitions' at SS.

======================================  ==============  ==============
figure (routed, r6)                     SS              FF
======================================  ==============  ==============
clk_core at the partitions' pins        258 to 298 ps   168 to 195 ps
partitions' registers (pin + view)      about 519 ps    about 328 ps
top registers, mean                     509.7 ps        324.6 ps
top registers, midway spread            23.7 ps         24.6 ps
top registers, latest late arrival      552.2 ps        362.0 ps
clk_link at the partitions' pins        267 to 311 ps   179 to 210 ps
======================================  ==============  ==============

The pin figures are early to late at the pins. Insertion stays under the
650 ps from the corner, and the four pins of each clock lie within 4 ps of
one another. The specification's figure of about 600 ps assumed 270 ps in the
partition. The statistics files' clock pins lie within -6.0 and +2.1 ps of
the top registers' mean.

What the runs decided
---------------------

- r1: the statistics files' two clock pins (``wclk``, ``rclk``) shared one
  buffer, 50 fF, and were clocked 70 ps late. Each SRAM clock pin now gets a
  buffer of its own. The detailed route left 529 violations, and 452 of the
  512 in its report lay within 8 um of the north edge, and extraction stopped on 197 shorts.
- r2: a soft placement blockage 4.32 um deep under the north edge did not
  help (456 violations): legalization filled it with about 6,000 port, slew
  and repair buffers. From r3 the floorplan removes the rows of that band, so
  the channels' pins (every 0.192 um) have it for their wires alone.
- r3: a pad buffer after the tree's root drove the root's whole load and took
  the mean to 614 ps, and the repairs then resized and swapped the tree's
  buffers (spread 30 to 47 ps, late arrival 700 ps). Pads now go in front of
  the root, and the whole tree is set dont_touch before the repairs.
- r4: sign-off (``--only slack,electrical``) found ``noc3_valid`` with no
  buffer before its logic. From r5 every input port with loads gets one
  where it lacks it (see `voq_port_route_r4`_, which also gives why r6 of
  both levels followed r5). The top was placed again on each new view of the
  partition. In r6 ``noc2_data[460]`` and ``scan_mode`` got a port buffer.

======  ===================  ===========  ==========  ============  ============
run     SS setup ps          TNS ps       hold ps     router viol.  top mean ps
======  ===================  ===========  ==========  ============  ============
r1      -271.5 (GR)          -34,374      +10.0 (GR)  529           557 (est.)
r2      n/a                  n/a          n/a         456           n/a
r3      -273.5               -24,235      +7.3        0             614 (est.)
r4      -274.8 (-44.1)       -27,580      +7.6        0             533.5
r5      -295.9 (-66.5)       -23,268      +4.3        0             532.5
r6      -268.2 (-160.0)      -59,926      +7.5        0             509.7
======  ===================  ===========  ==========  ============  ============

Timing of r4 to r6
------------------

In r4 the worst path is a link input::

  Startpoint: lnk1_valid (input port clocked by clk_link)
  Endpoint: u_port1 (rising edge-triggered flip-flop clocked by clk_link)
                            -274.8   slack (VIOLATED)

At the top no register runs on ``clk_link``, so the SDC's link inputs count
from the ideal clock edge, while the partitions capture them some 520 ps
later. Hold at the fast corner then asks up to 485 ps of every link input
(``u_port0/lnk_data[10]`` at -485.4 ps before repair). The clock tree
stage's hold repair put in 6,543 buffers, its worst ends on these inputs, and
the buffers in turn break setup at SS (-181.5 ps at worst in r6). It needs
the link inputs' delays to count from the partitions' link clock and stays
open here.

In r6 the worst path starts at a NoC header input
(``noc0_header[63]`` to ``g_channel[0].u_ingress.decoded[0][5]``, -268.2 ps),
35 of the 75 paths in its report start at ``rst_core_n``, and the worst register paths run
into partition 0's ingress class pin (-160.0 ps) and the statistics hold
counters (``u_stat.hold_count[12]``, -156.1 ps). The register paths move by
over 100 ps between placements on the partition's successive views (-44.1,
-66.5 and -160.0 ps in r4 to r6), with a TNS of -23 to -60 ns. These belong to the
top's RTL and constraints, whose timing closure goes on, and they were not
taken into an ECO.

In every run from r3 the global route ends with no overflow, and the detailed
route, fill, ``check_wiring`` and the check of the filled design find nothing.
M8 and M9 carry no signal wire, and M7 carries 40,263 um of it in r6. The
routed netlist of r6 is proven equal to the RTL by the project's
equivalence target.

Sign-off on r6 (``--only slack,electrical``, 2,569 s) passes electrical,
the port buffer included, and fails slack in eight items: setup in the
functional mode at SS on the link inputs (``lnk1_valid`` to
``u_port1/lnk_valid``, -298 ps, 678 ends), and the reset and header paths at
SS and TT and in the shift mode (``rst_core_n`` to ``mac3_valid``, -860 ps in
shift at SS). Its worst hold slack is +7.4 ps.

Not checked in these runs: sign-off on the top beyond those two groups, flat timing across the
levels (the cross-level figures above rest on the partition's view), DRC and
LVS of the merged GDS, and IR drop.

.. _voq_port_route_r4: voq_port_route_r4.rst
