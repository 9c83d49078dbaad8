crotone_voq sign-off, run 6
===========================

Run 6 judges, on the layout of r13 (`route_r13`_, the same build folder as
`signoff_5`_), the groups that run 5 left unjudged. Each group or set of
groups ran alone, with its own output folder, so that one run's memory
fits beside the next::

  signoff run signoff/crotone_voq.toml --only GROUPS -j 2 --out build/signoff/crotone_voq.GROUPS

LVS
---

``--only lvs`` (1,728 s; the run's own process peaked at 32 GB while it
traced the shapes)::

  FAIL  lvs          7 of 8 items passed, 1728 s
        fail pending/shorts: nothing fails under the pending row crotone_voq:lvs:shorts: remove the row
        note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
        note: traced to their pins, and not checked inside: voq_port

The items: 0 wires, vias or pins of the database missing from the GDS, 0
cells differing between the GDS and the database, 0 n-wells without a tap,
0 shapes on device layers over the cells, 0 of 4,933 ports without their
label, 0 shorts, 0 of 75,637 nets open. The one failure is the pending row
for the two shorts of r12, which r13 no longer has; the row is removed, so
LVS passes on r13.

.. _route_r13: route_r13.rst
.. _signoff_5: crotone_voq_signoff_5.rst
