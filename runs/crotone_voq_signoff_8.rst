crotone_voq sign-off, run 8
===========================

Run 8 was the top's whole sign-off run on layout r18 (`route_r18`_), with the
partition's whole run 7 on r15 (`voq_port_signoff_full_7`_) in the build
folder. It ran from commit cb3624a, whose synthesized netlist, DEF and GDS
are those that ``make`` builds from later commits too (the hook commits
3f85209 and c17f00c rebuilt both levels with the same sums)::

  signoff run signoff/crotone_voq.toml -j 12 --record

It did not reach its verdict. At 7,081 s the run's own process held 45.6 GB
while DRC windows ran beside it, and the kernel ended it for lack of memory
(the machine has 47 GB). No report, record or verdict was written, and
``runs/signoff.csv`` keeps the top's figures of run 7 on r13.

Groups that ended
-----------------

==============  =====  ======================================================
group           s      items
==============  =====  ======================================================
lock, design    2      2 of 2, 14 of 14
bench           141    16 of 16
coverage        174    3 of 3
size            231    2 of 2
structure       238    7 of 7
equiv           300    6 of 6, with ``scan_en`` and ``scan_mode`` at 0
rtl             329    6 of 6
gatesim         616    24 of 24
mutants         1148   2 of 2; survivors 15 and 17, not tried for
                       equivalence (the proof's yosys was ended for memory)
power           4461   4 of 4
crossings       4597   5 of 5
==============  =====  ======================================================

Not judged on r18: placement, grid, LVS, DRC, IR drop, macros, routing, the
four audits, levels and goals.

The timing groups were then run alone on the same build, from the same
commit, with the pending list of the next section's two rows::

  signoff run signoff/crotone_voq.toml --only slack,electrical,parasitics,corners -j 3 --out build/signoff/crotone_voq.timing18

It took 4,381 s and ended ``SIGNOFF FAIL``: parasitics 3 of 3 and corners 11
of 11 pass, slack 41 of 42, electrical open on one pin.

- Setup at SS in ``func`` misses by 10.6 ps (``noc0_header[2]`` to
  ``g_channel[0].u_ingress.decoded[0][4]``, 12 of 25,367 endpoints, -50 ps
  in all), where the flow's extraction gives +6.6 ps. Sign-off's extraction
  puts the reference register at the mean 16 ps later (598.6 ps against
  582.6 ps), and the header path is no faster there. Every other mode and
  corner meets setup and hold (hold +11.2 ps at FF).
- One pin is over the slew limit in every mode and corner,
  ``rebuffer17438/A`` at 0.435 ns at SS against 0.32 ns. It ends a 234 um
  wire that takes the top's scan chain 0 from its last flop at the strip's
  west end down the die's west edge, over partition 0, to ``scan_out[0]``.
  The flow's extraction, which sees the partition as a block, reads 0.232 ns
  there, so the ECO's slew repair with its 30% margin did not touch it, and
  no repeater can stand over the partition.

Both stand in ``signoff/pending``. The header decode needs about 20 ps more
margin in the flow than it has, and the top's chain ends or its scan output
pins have to move off the partition's edge.

.. _route_r18: route_r18.rst
.. _voq_port_signoff_full_7: voq_port_signoff_full_7.rst
