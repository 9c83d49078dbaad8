crotone_voq sign-off, run 6
===========================

Run 6 judges, on the layout of r13 (`route_r13`_, the same build folder as
`signoff_5`_), the groups that run 5 left unjudged. Each group or set of
groups ran as a run of its own, with its own output folder, at most two side
by side so that their memory fitted::

  signoff run signoff/crotone_voq.toml --only GROUPS -j 2 --out build/signoff/crotone_voq.NAME

The results: LVS, routing, IR drop (after a change of the bump array), the
clocks and constraints audits, the bench and goals, and levels pass.

=============================  ===========  =======================================
groups                         wall time    result
=============================  ===========  =======================================
lvs                            1,728 s      pass (obsolete pending row removed)
ir, first bump array           3,410 s      VSS 2.28%, VDD 1.69%
ir, all via arrays             2,838 s      VSS 2.20%, VDD 1.49%
ir, shifted rows               2,727 s      pass: VSS 1.85%, VDD 1.53%
four timing audits, one job    7,022 s      pass
routing                        2,724 s      pass (obsolete pending row removed)
bench, goals                   70 s         pass
levels                         88 s         pass
=============================  ===========  =======================================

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

IR drop
-------

``--only ir`` on the configuration of run 5 (150 source points a rail, one
M8 to M9 via array under each bump), 3,410 s::

  OPEN  ir           1 of 2 items passed, 3410 s
        fail drop/VSS: 2.2753 % (at most 2), 15.9 mV at u_stat.g_port[0].u_file.u_macro (701.07, 309.12)

VDD read 1.69%. The drop model of `crotone_voq_ir_1`_ had given 1.70% and
2.35%. The source list had not been written again after the grid gained its
wider M8 straps and the 0.5 um straps between them: under each pad lie
three VDD or two VSS via arrays, not one. With all of them (450 VDD and 300
VSS points) the run read::

  OPEN  ir           1 of 2 items passed, 2838 s
        fail drop/VSS: 2.2019 % (at most 2), 15.4 mV at u_stat.g_port[0].u_file.u_macro (701.07, 309.12)

and 1.49% on VDD. The four statistics files (about 9.3 mW each, Liberty's
6.3 mW and the 3.0 mW estimate) stand in two columns at x = 697 to 705 um
and 719 to 728 um. The VDD bump column at 708.3 um lies between them, and
the VSS columns at 675.9 and 740.7 um lie 13 to 30 um away. The cells
between the VSS column at 675.9 um and the files read 5 to 10 mV at 10 to
20 um from it, so most of the miss is the run along M8 to the VSS columns.

============================  ========  ========  ==========================
bump array                    VDD       VSS       worst VSS point
============================  ========  ========  ==========================
rows at 17.66 um, 1 array     1.69%     2.28%     u_stat.g_port[0]
rows at 17.66 um, all arrays  1.49%     2.20%     u_stat.g_port[0]
odd rows shifted, 17.66 um    1.53%     1.99%     u_stat.g_port[2]
odd rows shifted, 19.01 um    1.53%     1.85%     u_stat.g_port[2]
============================  ========  ========  ==========================

The first two rows of the table are sign-off's. The last two come from
sign-off's own drop script of the second run, run again by hand with the
source points changed (one rail at a time, about 12 minutes each). Shifting
every odd row 10.8 um west puts a VSS bump at x = 697.5 um in rows 1, 3, 5,
7 and 9, at the west column of files. Moving the rows from 17.66 to
19.01 um gives each VSS pad two 2.0 um arrays and one 0.5 um array instead
of one of each, while a VDD pad keeps its one 2.0 um and two 0.5 um arrays.
The layout is unchanged: the bumps stand on the same M9 straps.

With the shifted rows at 19.01 um in the configuration (450 points a rail),
sign-off's drop check passes::

  FAIL  ir           2 of 3 items passed, 2727 s
        fail pending/*: nothing fails under the pending row crotone_voq:ir: remove the row
        note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 450 points of power.sources

  drop/VDD  pass  1.5337 % (at most 2), 10.7 mV at u_stat.g_port[0].u_file.u_macro (701.07, 309.504)
  drop/VSS  pass  1.8497 % (at most 2), 12.9 mV at u_stat.g_port[2].u_file.u_macro (723.43, 309.12)

The only failure is the pending row of the miss, which is removed. With the
partition's own 0.66% (its whole run 4) both levels stay inside 3% a rail.

Timing audits
-------------

``--only clocks,sdc,constrained,exceptions -j 1`` (7,022 s, one job beside
the drop runs)::

  PASS  exceptions   3 of 3 items passed, 7022 s
        note: paths through the arcs disabled at constraints/crotone_voq.shift.sdc:94 are not timed
  PASS  clocks       10 of 10 items passed, 7022 s
        note: 56 listed registers are not held to the mean arrival
  PASS  constrained  19 of 19 items passed, 7022 s
        note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_link_n
  PASS  sdc          23 of 23 items passed, 7025 s
  figures: timed_endpoints=55357 exceptions=9 excepted_endpoints=622 max_delays_ns=0.8695

The clock tree reaches 11,479 clock pins in both modes. Port registers sit
within 14.5 ps of the mean arrival at SS (limit 43.5 ps), clock slew is at
most 47.3 ps (limit 60 ps), the mean arrival is 514 ps at SS and the skew
55.5 ps. The 56 listed registers are the header decode registers, clocked
late on purpose.

Routing
-------

``--only routing -j 2`` (2,724 s)::

  FAIL  routing      6 of 7 items passed, 2724 s
        fail pending/rules: nothing fails under the pending row crotone_voq:routing:rules: remove the row
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  figures: wire_length_um=1.3019e+06

  inside  pass  0 signal nets have a wire or pin wholly outside the die
  opens   pass  0 of 75635 signal nets open
  rules   pass  0 violations
  shorts  pass  0 shorts

The checker's raw reports of the seven strips held 388 markers, 363 of them
on a few lines (y = 290.92 to 290.95 um and 320.90 to 320.94 um, mostly M2
end-of-line keep-out), and sign-off left them all out as markers at its
tiles' edges. The 3 markers that run 5's stopped strip had shown were of
that kind: run again by hand on the same box with the grid's origin moved by
a quarter, a half and three quarters of a gcell, the checker gave 5, 8 and
11 markers, none of them at the places of the others. The pending row is
removed, so routing passes on r13.

Goals
-----

``--only bench,goals -j 2`` (the goals read the bench's figures, so the
bench runs with them)::

  PASS  bench        16 of 16 items passed, 70 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: bench_port_rate=0.9867 bench_grant_to_flit_cycles=5 bench_ingress_to_eligible_cycles=5

Levels
------

The partition's whole run 5 (`voq_port_signoff_full_5`_, SIGNOFF PASS) was
made in the same build folder, and the top's ``levels`` check then passed
(``--only levels``: 1 of 1 item, 88 s).

Not judged
----------

Every group of the top has now passed on r13, in run 5 or in this run, but
not in one whole run, so the ``record`` check has not run and the top is not
signed off. A whole run needs about 8 h at the two jobs that fit in this
machine's memory, mostly the DRC windows.

.. _route_r13: route_r13.rst
.. _signoff_5: crotone_voq_signoff_5.rst
.. _crotone_voq_ir_1: crotone_voq_ir_1.rst
.. _voq_port_signoff_full_5: voq_port_signoff_full_5.rst
