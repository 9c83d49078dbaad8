Layout runs
===========

The placement runs (stage placed) cover floorplan, scan swap, first
placement, chain stitching, timing-driven placement, repair and legalization
on the slow corner (SS, 0.63 V, 100 C) with the functional SDC of their
level, which carries the 5% OCV derates and 26 ps of setup uncertainty.
Clocks are ideal there, so their hold figures are before any clock tree and
only show that no data path is short by itself. Their wires are estimated
from the placement, and their DRC column is empty. The overflow column gives
the placer's final density overflow, or, marked GR, the gcell edges short of
tracks in a global route of the placement (from run r8 of the top on). Area
is cells, taps and macros, as the placer reports it, with the utilization of
the core.

Clock tree and routing runs go on from the placed database of the same
level. They time setup at SS and hold at SS and at the fast corner (FF,
0.77 V, 25 C), with the SDC read again once the tree is built, so that port
budgets count from the registers' mean clock arrival. The hold column gives
the worse of the two corners. Runs that reach routing give the figures of the
routed database with extracted parasitics, the global route's overflow and
the router's violations after fill. Wall times are those of the clock tree
and route stages, in that order.

The worst setup slack is given twice where the two differ: over every path,
and over register-to-register paths alone (the stage's ``registers.rpt`` from
run r7 of the partition and r9 of the top on). The difference at the partition
is the scan input path described in `voq_port_place_r5`_.

=======================  ===========  ==========  ===================  ===========  ==========  ==========  =====  ======================  ========
run                      level        stage       WNS ps (reg.)        TNS ps       hold ps     overflow    DRC    area um2                wall s
=======================  ===========  ==========  ===================  ===========  ==========  ==========  =====  ======================  ========
voq_port_place_r1        voq_port     placed      -603.4               -317,334     +3.9        0.099       n/a    28,586 (68%)            27
voq_port_place_r2        voq_port     placed      -362.7               -56,227      +4.0        0.099       n/a    28,695 (68%)            37
voq_port_place_r3        voq_port     placed      -229.1 (-161.8)      -1,917       +4.2        0.099       n/a    28,640 (68%)            42
voq_port_place_r4        voq_port     placed      -228.9 (-149.0)      -610         +4.1        0.099       n/a    28,675 (68%)            43
voq_port_place_r5        voq_port     placed      -228.9 (-4.6)        -238         +4.1        0.099       n/a    28,674 (67%)            47
voq_port_place_r6        voq_port     placed      +37.8                0            +19.1       0.099       n/a    28,671 (68%)            46
voq_port_place_r7        voq_port     placed      +50.1                0            +17.3       0 (GR)      n/a    23,875 (67%)            40
voq_port_place_r16       voq_port     placed      -20.8 (-18.5)        -57          +16.7       n/a         n/a    23,967 (67%)            91
voq_port_cts_r1          voq_port     clock tree  +26.7                0            +10.0       n/a         n/a    24,207 (68%)            131
voq_port_cts_r2          voq_port     clock tree  +28.3                0            +9.8        n/a         n/a    n/a                     n/a
voq_port_cts_r3          voq_port     clock tree  +32.5                0            +10.0       n/a         n/a    n/a                     n/a
voq_port_cts_r16         voq_port     clock tree  -82.7 (+7.5)         -189         +10.0       n/a         n/a    24,290 (68%)            541
voq_port_route_r1        voq_port     fill        +18.3 (GR)           0            +10.0       0 (GR)      0      24,272 (68%)            n/a
voq_port_route_r2        voq_port     routed      +24.5                0            +5.9        0 (GR)      0      24,260 (68%)            n/a
voq_port_route_r3        voq_port     routed      +34.3                0            +8.7        0 (GR)      0      24,272 (68%)            107, 103
voq_port_route_r4        voq_port     routed      +25.0                0            +7.1        0 (GR)      0      24,267 (68%)            103, 73
voq_port_route_r5        voq_port     routed      +33.0                0            +7.8        0 (GR)      0      24,267 (68%)            123, 114
voq_port_route_r6        voq_port     routed      +32.7                0            +8.7        0 (GR)      0      24,269 (68%)            104, 89
voq_port_route_r7        voq_port     routed      -13.3 (+16.9)        -13          +8.6        0 (GR)      0      n/a                     n/a
voq_port_route_r8        voq_port     routed      -13.0 (+19.5)        -13          +8.2        0 (GR)      0      n/a                     n/a
voq_port_route_r9        voq_port     routed      -36.0 (+16.7)        -82          +8.7        0 (GR)      0      n/a                     n/a
voq_port_route_r10       voq_port     routed      +11.9                0            +8.2        0 (GR)      0      23,821 (67%)            152, 81
voq_port_route_r11       voq_port     routed      +9.9 (+26.9)         0            +8.2        0 (GR)      0      24,325 (69%)            412, 209
voq_port_route_r12       voq_port     routed      +11.8 (+34.3)        0            +9.0        0 (GR)      0      24,337 (69%)            258, 226
voq_port_route_r13       voq_port     routed      -30.7 (+17.4)        -54          +8.6        0 (GR)      0      n/a                     n/a
voq_port_route_r14       voq_port     routed      +13.1 (+23.5)        0            +6.6        0 (GR)      0      n/a                     767, n/a
voq_port_route_r15       voq_port     routed      +11.4 (+24.4)        0            +7.3        0 (GR)      0      24,403 (68%)            767, 412
voq_port_route_r16       voq_port     routed      +9.7 (+28.3)         0            +8.7        0 (GR)      0      24,465 (68%)            541, 421
crotone_voq_place_r1     crotone_voq  placed      -934.9               -180,347     +40.6       0.099       n/a    183,775 (51%)           20
crotone_voq_place_r2     crotone_voq  placed      -870.7               -233,993     +40.6       0.099       n/a    184,043 (51%)           30
crotone_voq_place_r3     crotone_voq  placed      -870.7 (-439.3)      -209,110     +39.8       0.099       n/a    184,100 (51%)           30
crotone_voq_place_r4     crotone_voq  placed      -3,098.6             -4,677,107   +40.6       0.099       n/a    186,330 (51%)           n/a
crotone_voq_place_r5     crotone_voq  placed      -657.1 (-441.1)      -175,535     +39.8       0.099       n/a    184,107 (51%)           30
crotone_voq_place_r6     crotone_voq  placed      -463.3 (-304.0)      -101,350     +40.5       0.099       n/a    184,093 (51%)           27
crotone_voq_place_r7     crotone_voq  placed      -1,661.2             -1,569,347   +40.6       0.099       n/a    185,926 (51%)           n/a
crotone_voq_place_r8     crotone_voq  placed      -383.1 (-144.0)      -77,796      +40.4       56 (GR)     n/a    157,232 (49%)           26
crotone_voq_place_r9     crotone_voq  placed      -387.7 (-168.7)      -75,794      +40.5       0 (GR)      n/a    157,228 (49%)           32
crotone_voq_place_r10    crotone_voq  placed      -241.9 (-99.2)       -23,599      +40.5       0 (GR)      n/a    157,753 (49%)           n/a
crotone_voq_place_r11    crotone_voq  placed      -255.2 (-132.7)      -22,184      +40.5       0 (GR)      n/a    157,777 (49%)           27
crotone_voq_cts_r1       crotone_voq  clock tree  -344.0               -27,197      +1.5        n/a         n/a    n/a                     52
crotone_voq_route_r1     crotone_voq  detailed    -271.5 (GR)          -34,374      +10.0       0 (GR)      529    n/a                     117
crotone_voq_route_r2     crotone_voq  detailed    n/a                  n/a          n/a         0 (GR)      456    n/a                     n/a
crotone_voq_cts_r3       crotone_voq  clock tree  -345.8               -21,155      +2.0        n/a         n/a    n/a                     n/a
crotone_voq_route_r3     crotone_voq  routed      -273.5               -24,235      +7.3        0 (GR)      0      n/a                     n/a
crotone_voq_route_r4     crotone_voq  routed      -274.8 (-44.1)       -27,580      +7.6        0 (GR)      0      158,945 (49%)           60, 115
crotone_voq_route_r5     crotone_voq  routed      -295.9 (-66.5)       -23,268      +4.3        0 (GR)      0      158,881 (49%)           70, 98
crotone_voq_place_r12    crotone_voq  placed      -267.9 (-76.3)       -20,400      +40.5       0 (GR)      n/a    157,751 (49%)           26
crotone_voq_route_r6     crotone_voq  routed      -268.2 (-160.0)      -59,926      +7.5        0 (GR)      0      158,726 (49%)           64, 126
crotone_voq_place_r13    crotone_voq  placed      -279.8               n/a          +40.6       573 (GR)    n/a    n/a                     n/a
crotone_voq_place_r14    crotone_voq  placed      -340.5 (-209.2)      -47,907      +40.5       4,748 (GR)  n/a    156,473 (49%)           n/a
crotone_voq_place_r15    crotone_voq  placed      -283.0               -42,264      +40.6       2,705 (GR)  n/a    n/a                     n/a
crotone_voq_place_r16    crotone_voq  placed      -197.0 (-87.8)       -20,048      +40.5       0 (GR)      n/a    155,056 (49%)           n/a
crotone_voq_place_r17    crotone_voq  placed      -179.9 (-20.6)       -4,882       +40.5       0 (GR)      n/a    n/a                     n/a
crotone_voq_route_r7     crotone_voq  detailed    -122.2 (-113.6)      -23,393      +8.8        0 (GR)      6      158,630 (49%)           n/a
crotone_voq_place_r18    crotone_voq  placed      -853.2               n/a          n/a         10233 (GR)  n/a    n/a                     n/a
crotone_voq_place_r19    crotone_voq  placed      -24.3 (+4.7)         -130         +40.6       0 (GR)      n/a    156,349 (49%)           n/a
crotone_voq_route_r8     crotone_voq  detailed    -124.3 (+7.7)        -2,245       +8.4        0 (GR)      6      n/a                     n/a
crotone_voq_place_r20    crotone_voq  placed      -55.1                -1,516       +40.5       0 (GR)      n/a    n/a                     n/a
crotone_voq_route_r9     crotone_voq  routed      -82.5 (-21.8)        -2,014       +8.7        0 (GR)      0      n/a                     122, 141
crotone_voq_route_r10    crotone_voq  routed      -70.5                -1,537       +6.9        0 (GR)      3      n/a                     n/a
crotone_voq_route_r11    crotone_voq  routed      -76.4 (-26.7)        -1,472       +4.1        0 (GR)      3      157,722 (50%)           172, 205
crotone_voq_route_r12    crotone_voq  routed      -78.1 (-4.7)         -3,349       -1.2        0 (GR)      14     157,782 (50%)           129, 242
crotone_voq_route_r13    crotone_voq  routed      +6.5 (+13.8)         0            +2.2        0 (GR)      3      157,338 (49%)           203, 246
crotone_voq_eco_r13      crotone_voq  ECO         +6.5 (+9.1)          0            +12.9       n/a         0      157,430 (49%)           188
crotone_voq_route_r14    crotone_voq  routed      +4.3                 0            +3.7        0 (GR)      607    n/a                     n/a
crotone_voq_route_r15    crotone_voq  routed      -27.3                -3,286       +6.6        0 (GR)      640    n/a                     n/a
crotone_voq_route_r16    crotone_voq  routed      -39.5                -676         +1.9        0 (GR)      1,311  n/a                     n/a
crotone_voq_route_r17    crotone_voq  routed      -34.6 (-27.1)        -580         +2.7        0 (GR)      0      159,266 (49%)           916, 487
crotone_voq_eco_r17      crotone_voq  ECO         -31.6 (+7.5)         -288         +11.4       n/a         0      n/a                     387
crotone_voq_eco_r18      crotone_voq  ECO         +6.6 (+6.9)          0            +3.8        n/a         0      159,300 (49%)           444
crotone_voq_place_r20    crotone_voq  placed      -88.2 (-38.2)        -2,257       +40.2       0 (GR)      n/a    157,981 (49%)           91
crotone_voq_route_r20    crotone_voq  routed      +5.2 (+34.2)         0            +5.2        0 (GR)      0      159,459 (49%)           343, 529
crotone_voq_eco_r20      crotone_voq  ECO         +6.4 (+8.0)          0            +10.8       n/a         0      159,382 (49%)           789
crotone_voq_place_r21    crotone_voq  placed      -100.7 (-40.9)       -2,280       +40.4       0 (GR)      n/a    157,993 (49%)           98
crotone_voq_route_r21    crotone_voq  routed      -14.1 (+45.8)        -85          +6.1        0 (GR)      0      159,436 (49%)           351, 517
crotone_voq_eco_r21      crotone_voq  ECO         +16.4 (+31.4)        0            +10.9       n/a         0      159,447 (49%)           834
=======================  ===========  ==========  ===================  ===========  ==========  ==========  =====  ======================  ========

The route runs r11 of both levels, and the seven trial builds before them,
are described in `route_r11`_, the runs r12, with the new power
grids, in `route_r12`_, and the top's run r13 and its ECO in `route_r13`_.
The layouts of the buffer's reserve and pool and the link reset's
synchronizer, partition runs r13 to r15 and top runs r14 to r17, are
described in `route_r17`_. The top's run r18, whose stages up to the route
give r17's databases again and whose ECO works on extracted wires, is
described in `route_r18`_. The top's run r20, with the top's scan pins in
the north strip and an ECO that reads its constraints again on each
extraction, is described in `route_r20`_. The partition's run r16 and the
top's run r21, the layouts of the buffer's present pool rule, with the ECO's
delay cells on hold-short branches and its late clocks held to 640 ps, are
described in `route_r21`_.

Wall times are the placement stage alone, on four threads (runs r4 and r7 of
the top were not timed alone: floorplan and placement took 170 s and 98 s).
The partition's floorplan takes 2 s, each of its three timing views 10 s, and
the top's floorplan 4 s.

Outlines
--------

===============  ======================  ======================  ===========  =========
level            core um                 die um                  cells        run
===============  ======================  ======================  ===========  =========
voq_port         173.286 x 244.080       175.446 x 248.400       109,781      r5
voq_port         158.976 x 224.640       161.136 x 228.960       77,909       r7
crotone_voq      1,047.168 x 345.600     1,049.760 x 349.920     58,221       r6
crotone_voq      988.848 x 326.160       991.440 x 330.480       58,092       r8
===============  ======================  ======================  ===========  =========

The cell counts are those after placement, taps left out. The partition core
is sized from the synthesized netlist at 62%, with a height to width of 1.41:
26,050 um2 of cells and macros up to run r6 and 21,924 um2 (70,277 cells) from
run r7 on. The top is 3.00:1, with the partitions on a pitch of 185.76 um up
to run r6 and 171.50 um in run r8 (channels of 10.31 and 10.37 um).

From run r7 the partition's core is 224.64 um tall, which leaves 9.84 um next
to the macro columns (four data slots of 43.2 um and the link macro). Rows
that narrow beside a macro would get no taps, so the columns now stand against
the north edge of the core whenever less than 14 um would be left above them,
and the spare 8.64 um of rows runs under the link macros, joined to the full
rows west and east of them.

``signoff run signoff/voq_port.toml --early
build/voq_port/place/voq_port.def`` on run r7 passes lock, placement (taps, by
the rows and by all 77,909 cells), exceptions, constrained and sdc, and ends
SIGNOFF PARTIAL (the other checks are not run early). The same run on the
top's DEF of run r9 (``signoff/crotone_voq.toml``) passes the same five
checks, taps by all 58,090 cells.

Run voq_port_place_r6 and the top's runs from r5 on use the SDC that times
each scan port against the clock of its chain (partition chain 7 and the top's
bits 11, 19, 27 and 35 on ``clk_link``). The partition's chains keep that
order because the larger clock domain takes the first chains. The partition
then meets setup at placement with 37.8 ps to spare.

Run crotone_voq_place_r3 stitches the top's chains in horizontal bands that
start and end at the west edge, so that no chain end crosses the die to its
``scan_out`` pin. Its worst register-to-register path is in the statistics
read (``u_stat.read_port`` to ``u_stat.rsp_data``, -439.3 ps); the record of
`crotone_voq_place_r2`_ covers the port paths above it.

Supplies
--------

Up to run r7 of the partition and r9 of the top, the saved databases left the
swapped scan flops and the repairs' buffers off the supply nets (33,184 supply
pins at the partition), because the supply connection ran before the scan swap
and never after the repairs. Both stages now connect supplies after the cells
they add, the floorplan check holds every supply pin to a net, and the grid
check finds both nets whole at both levels. Placement and timing are unchanged
by it: both levels' figures above stand.

Pictures
--------

``make picture`` draws ``runs/voq_port_placed.png`` and
``runs/crotone_voq_placed.png`` from the placed DEFs with
``scripts/picture.tcl``. They show the macros and the placement density of the
cells, with the supply grid and the taps hidden. Both pictures in the
repository are of the placements of runs voq_port_route_r10 and
crotone_voq_place_r20 (the top's rerun with the same result after the link
constraints' last change).

The records of `crotone_voq_place_r4`_ (with r7), `crotone_voq_place_r6`_ and
`crotone_voq_place_r9`_ give the floorplan and grid changes tried at the top
since.

Run crotone_voq_place_r10 changes the top's RTL (resets, configuration
choice, header decode, statistics answer) and is placed on the partition's
abstract of run voq_port_place_r7; `crotone_voq_place_r10`_ gives the paths.
Its global route left no gcell edge short of tracks. The placement stage was
not timed alone.

Clock tree and routing
----------------------

The partition's clock tree runs are recorded in `voq_port_cts_r1`_ and its
routing in `voq_port_route_r4`_: run voq_port_route_r6 is routed clean,
meets setup and hold at both corners, and its views feed the top. Run
crotone_voq_place_r11 is the top's placement on the views of
voq_port_route_r4, with the rows under the north pins removed, and
crotone_voq_place_r12 the one on the views of voq_port_route_r6 (the
placement on r5's views was not kept). The top's trunk and routing runs
follow from them (`crotone_voq_route_r4`_). The top routes clean, and its
setup misses are those of its RTL and constraints.

``signoff run signoff/voq_port.toml --only slack,clocks,electrical,routing``
on run voq_port_route_r4 passes routing, electrical and clocks, and fails
slack only on four shift-mode paths from ``rst_core_n`` to outputs, whose
required time the shift SDC puts below zero (see `voq_port_route_r4`_). The
same run on r3 also failed the slew of 19 pins on the scan enable tree.
``signoff run signoff/crotone_voq.toml --only slack,electrical`` on run
crotone_voq_route_r4 passes neither: setup misses on the link inputs and the
reset and header paths, and one port (``noc3_valid``) had no buffer. On
crotone_voq_route_r6 electrical passes, and slack fails on the same paths.

The layout pictures stay those of the placed runs: a routed picture at this
size shows only wire, and the placement density shows the floorplan better.

Runs voq_port_route_r7 to r10 and crotone_voq_place_r13 to crotone_voq_route_r9
take the top from -268.2 ps to -82.5 ps after routing, and route_r10 (the
same layout with the scan and link inputs' constraints of the flat check) to
-70.5 ps; the record
`crotone_voq_route_r9`_ gives each change and its paths. From partition run
r7 on, a clk_link tree without floor and the partition's reset budgets; from
top run r17 on, the partition's views of the run before it.

.. _crotone_voq_route_r9: crotone_voq_route_r9.rst
.. _route_r11: route_r11.rst
.. _route_r12: route_r12.rst
.. _route_r13: route_r13.rst
.. _route_r17: route_r17.rst
.. _route_r18: route_r18.rst
.. _route_r20: route_r20.rst
.. _route_r21: route_r21.rst
.. _voq_port_cts_r1: voq_port_cts_r1.rst
.. _voq_port_route_r4: voq_port_route_r4.rst
.. _crotone_voq_route_r4: crotone_voq_route_r4.rst
.. _voq_port_place_r5: voq_port_place_r5.rst
.. _crotone_voq_place_r4: crotone_voq_place_r4.rst
.. _crotone_voq_place_r6: crotone_voq_place_r6.rst
.. _crotone_voq_place_r9: crotone_voq_place_r9.rst
.. _crotone_voq_place_r10: crotone_voq_place_r10.rst
.. _crotone_voq_place_r2: crotone_voq_place_r2.rst
