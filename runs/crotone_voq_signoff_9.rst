crotone_voq sign-off, run 9
===========================

Run 9 judges groups of the sign-off command on the top's layout r20
(`route_r20`_), with the partition's r15 in the build folder, from the
content of commit 087f496 and the pending list of run 8. Each group or set
of groups ran as a run of its own, with its own output folder::

  signoff run signoff/crotone_voq.toml --only GROUPS -j N --out build/signoff/crotone_voq.NAME

==============================================  ====  =========  =============================================
groups                                          -j    wall time  result
==============================================  ====  =========  =============================================
slack, electrical, parasitics, corners          3     4,658 s    pass but for two obsolete pending rows
placement, grid, macros                         2     2,195 s    pass (4, 7 and 11 items)
drc                                             6     stopped    90 of 680 windows in 81 minutes, not judged
lvs, routing, antenna, placement, grid, macros  3     stopped    ended at 27 minutes for memory, beside DRC
routing, antenna                                2     stopped    14 router check tiles in 70 minutes, not judged
lvs                                             2     stopped    ended at 39 minutes for memory, beside routing
==============================================  ====  =========  =============================================

The DRC run would have needed about four and a half hours at that rate, past
the end of this session, so it was stopped. The runs with LVS were ended by
a memory watchdog of the session when the machine had 4 to 5 GB left (LVS
alone peaked at 32 GB on r13), and the routing run was stopped unfinished
with the session.

Timing
------

The timing groups' slack and electrical items pass on the layout, and fail
only on the two pending rows of r18, under which nothing fails any more, so
both rows leave ``signoff/pending``. Parasitics (3 of 3) and corners (11 of
11) pass.

==========  ======  ======================  ======================
mode        corner  setup WNS               hold WNS
==========  ======  ======================  ======================
func        SS      +9.6 ps                 +31.5 ps
func        TT      +122.6 ps               +19.4 ps
func        FF      +171.5 ps               +10.7 ps
shift       SS      +155.6 ps               +31.5 ps
shift       TT      +314.9 ps               +19.4 ps
shift       FF      +397.4 ps               +10.7 ps
==========  ======  ======================  ======================

- The worst setup path at SS is ``noc3_data[30]`` into channel 3's ingress
  data registers (+9.6 ps), where flat timing gives +1.4 ps and the flow
  +6.4 ps. The header paths into the decode registers meet setup by 18.1 ps
  and more (against -10.6 ps on r18).
- The worst slew is 0.186 ns at SS against 0.32 ns (``_65146_/B2``). No pin
  is over a limit in any mode or corner. ``scan_out[0]`` now leaves chain 0
  beside its last flop.
- The timing is that of the partition's Liberty views, not flat. Paths
  through the statistics files are estimates, since those have a typical
  view only.

Placement
---------

Placement (4 items), grid (7) and macros (11) pass. Sign-off counts 72,172
placed cells and a utilization of 50.1%.

Not judged on r20: DRC, LVS, routing, IR drop, power, the four audits, the
function and netlist groups, levels and goals. No whole run of the top has
ended on r20.

.. _route_r20: route_r20.rst
