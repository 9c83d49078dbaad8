crotone_voq sign-off, run 9
===========================

Run 9 is the sign-off command's timing groups on the top's layout r20
(`route_r20`_), with the partition's r15 in the build folder, from the
content of commit 087f496 and the pending list of run 8::

  signoff run signoff/crotone_voq.toml --only slack,electrical,parasitics,corners -j 3 --out build/signoff/crotone_voq.timing20

It took 4,658 s. Parasitics (3 of 3) and corners (11 of 11) pass. Slack and
electrical pass every item of the layout and fail only on the two pending
rows of r18, under which nothing fails any more, so both rows leave
``signoff/pending``.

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

Not judged on r20 in this run: everything but these four groups. The
layout groups run next, each on its own.

.. _route_r20: route_r20.rst
