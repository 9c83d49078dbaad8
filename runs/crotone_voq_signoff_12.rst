crotone_voq sign-off, run 12 (groups apart on r21)
==================================================

Run 12 judged, on the top's layout r21 (`route_r21`_) and from commit
cf1b1bf (the RTL, bench and model of 5369513), the groups that run 11
(`crotone_voq_signoff_11`_) left without a verdict, each in a run of its
own with an output folder of its own, since a whole run of the top does not
fit in this machine's 47 GB.

Routing
-------

::

  signoff run signoff/crotone_voq.toml --only routing -j 1 --out build/signoff/crotone_voq.routing21d

7,477 s. The group passes its rules on r21: ``rules`` 0 violations,
``opens`` 0 of 77,953 signal nets, ``shorts`` 0, ``inside`` 0,
``top_layer`` 0 nets above M7, ``top_supply_layer`` 0 nets above M9;
wire length 1,309,028 um, 847,846 vias. Its one failure was
``pending/rules``: the pending row ``crotone_voq:routing:rules`` of run 11
had nothing left under it, and the row is removed. The group notes that nets
with a non-default rule were held to the LEF's spacing, not to that rule's.

The group checks each strip twice with OpenROAD's ``drt::check_drc``, on a
GCell grid of 17/7 um (2.428 um, "tile17") and again on one of 3.0 um
("tile21"), and leaves out the markers of a bare check at its tiles' edges.
The first pass gave the 353 markers that run 11 reported (strips 10, 20,
98, 163, 35, 14, 13, 0, 0, 0, 0). The second pass gave other markers
(strips 0 to 2: 9, 5 and 6), and none of them has the rule and box of a
first-pass marker. Run 11 had stopped the group in its second pass and taken
the first pass's markers for its finding; its trials that moved cells and
routed nets again moved those markers, and mended nothing in the wiring.

One marker was taken apart with OpenROAD outside the repository. The net
``noc0_data[453]`` has a 54 nm M2 jog between two VIA23 at
(203.553, 320.913) and (203.589, 320.913) um, which the GDS of r21 draws as
one 64 by 18 nm rectangle with both vias' M2. Its wiring alone, in a DEF
with the top's die and tracks and nothing else, read with the technology LEF
alone, gives the same five markers (metal spacing, end-of-line spacing and
three line-end keep-outs in the 8 nm between the two vias' M2) at a GCell
step of 2.428 um, and none at 2.4, 2.0 or 3.0 um. At 2.428 um it gives them
only while the jog's centre lies between 320.910 and 320.914 um, and none
when moved by one row. The markers come from where the check's tiles cut
the layout, not from the wiring: 297 of the 353 lie within 30 nm of five lines across
the die (y = 290.94, 320.91, 252.92, 256.96 and 269.93 um).

So the router's own check after fill (0 violations on r21, which
``make check-route-crotone_voq`` reads) and the sign-off routing group agree
on r21.

DRC
---

::

  signoff run signoff/crotone_voq.toml --only drc -j 8 --out build/signoff/crotone_voq.drc21e

9,311 s, beside the routing run for its first 100 minutes. The group passes
on r21 (3 of 3): ``gds/wires`` 0 wires, vias or pins of the database missing
from the GDS, ``gds/cells`` 0 cells differing, and ``deck`` 258 rules with 0
markers (``drc_violations`` 0) on 680 of the die's 3,400 windows of 10 um.
It notes 569,515 markers in 16 rules that stock blocks break too, which it
does not judge, and that the fakeregfile_128x64 files, which have no layout,
were taken as their LEF pins.

The other groups
----------------

::

  signoff run signoff/crotone_voq.toml --only ir,antenna,clocks,constrained,sdc,exceptions,levels,goals -j 4 --out build/signoff/crotone_voq.rest21

From commit 6c6535e. The antenna group printed N/A (the kit has no antenna
rules). The run's six timing scenes and its power run had ended after about
85 minutes; the audits' first scene (func, SS) had then run for over an hour
alone, and IR had not started, when the run was ended at about 140 minutes
to end this session's work. It printed no other result, so IR drop, the four
audits, levels and goals are not judged on r21.

.. _route_r21: route_r21.rst
.. _crotone_voq_signoff_11: crotone_voq_signoff_11.rst
