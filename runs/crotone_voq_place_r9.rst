crotone_voq placement, runs r8 and r9
=====================================

Run r8 connected the top's M8 mesh straight down to the partitions' M6
straps, as the plan has it. A global route of its placement (M2 to M7) left
56 gcell edges short of tracks, all on M7 and all on the unbuffered
``clk_core`` net going north over the partitions:

::

  M7             7516848         24422            0.32%             0 /  1 / 56
  violation type: Vertical congestion
        srcs: net:clk_core
        comment: capacity:0 usage:1 congestion:1
        bbox = (416.1000, 15.3900) - (416.6700, 15.9600) on Layer -

Diagnosis: an M6 strap of the partition and an M8 strap of the mesh are
both horizontal, so where they overlap the grid lays one via array along
the whole 160 um of the overlap, with an M7 bar over it. One bar every
10.8 um leaves the top no vertical M7 track over the partitions, which the
plan needs for the clock and the north-south wires.

Run r9 puts vertical M7 straps (0.544 um, a pair every 21.6 um) between the
two: M6 to M7 where they cross the partitions' M6 straps, and M7 to M8 under
the mesh. The supply still comes down from M8 onto every M6 strap of the
partitions, at some 300 crossings a net per partition, and the straps take
5% of the M7 tracks.

========================  ================  ================
global route              r8                r9
========================  ================  ================
M7 capacity               7,516,848         8,347,346
M7 usage                  0.32%             1.27%
edges short of tracks     56                0
worst slack, ps           -383.1            -387.7
TNS, ps                   -77,796           -75,794
========================  ================  ================

The placement stage now ends with a global route of the saved placement and
writes ``congestion.rpt`` beside it. The partition routes with no overflow
either (25% of its M2 to M6 tracks used). The router's own estimate still
puts 1.2% of the top and 5% of the partition above what detailed routing can
fill, the partition's worst at the pins of bank 1's inner column. Not
checked: detailed routing, and the grid's vias above M6 against the rule
deck.
