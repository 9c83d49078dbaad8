crotone_voq sign-off, run 11
============================

Run 11 was the top's whole sign-off run on layout r21 (`route_r21`_), with
the partition's r16 and its whole run 8 (`voq_port_signoff_full_8`_) in the
build folder, from commit ed3f89f (the RTL, bench and model of 5369513)::

  signoff run signoff/crotone_voq.toml -j 10 --record --out build/signoff/crotone_voq.r21

It did not reach its verdict. At 7,347 s the run's own process held 46.2 GB
(the machine has 47 GB), and the kernel ended it. No report, record or
verdict was written, and ``runs/signoff.csv`` keeps the top's figures of run
7 on r13. Before it ended, the routing group's first strip found 10 rule
markers on r21 (section Routing), so the top does not pass routing on r21
either.

Groups that ended
-----------------

The seconds are those at which each group ended, counted from the start of
the run; groups ran side by side.

==============  =====  ======================================================
group           s      items and figures
==============  =====  ======================================================
lock, design    2      2 of 2, 14 of 14
bench           188    16 of 16, on the bench of 5369513 (with the drain
                       flag's case)
coverage        220    3 of 3
size            251    2 of 2
structure       257    7 of 7
equiv           307    6 of 6, with ``scan_en`` and ``scan_mode`` at 0
rtl             349    6 of 6
gatesim         832    24 of 24
mutants         1369   2 of 2: all 28 of 30 caught, control 20 of 20;
                       survivors 15 and 17; 19, 27 and 103 proved
                       equivalent
grid            2446   7 of 7
placement       4636   4 of 4
crossings       5820   5 of 5
==============  =====  ======================================================

Not judged on r21 by this run: timing, LVS, DRC, IR drop, power, macros,
routing, the four audits, levels, goals and record. Run 10 judged timing,
LVS, placement, grid and macros on the same layout, each in a run of its
own (`crotone_voq_signoff_10`_).

The mutants' proof of the survivors was ended by the kernel for memory
(``yosys exited with -9``): its out-of-memory score had been raised, so that
a shortage would end a helper process rather than the run. The proofs before
it had ended, so the figures equal those of run 10 on the same bench.

Memory
------

The run's own process held about 20 GB from 1,200 s on, once the routing
group had read the layout's shapes, rose to 35 GB while the DRC group cut
its windows, and to 46.2 GB at 7,300 s, with the routing, power and DRC
groups running. Run 8 (r18, 12 jobs) was ended the same way at 45.6 GB, and
runs 7 and release 1 on r13 peaked at 43 and 42 GB. A whole run of the top
at this size does not fit in this machine's memory at 10 or 12 jobs.

Routing
-------

The routing group checks the layout in strips with OpenROAD's rule check.
Its first strip (the die's west 157.9 um) found 10 markers before the run
ended:

==========================  =====  =======================================
rule                        layer  nets
==========================  =====  =======================================
Lef58EolKeepOut             M2     ``_13804_``, ``_38371_``
Lef58EolKeepOut (3)         M6     ``noc0_data[368]``
Lef58SpacingEndOfLine       M6     ``noc0_data[368]``
Metal Spacing (2)           M1     ``clknet_leaf_3_clk_core_trunk_channel_3_net``
Metal Spacing               M6     ``noc0_data[368]``
Corner Spacing (2)          M4     ``_37934_``, ``_38145_``; ``_38097_``, ``_38410_``
==========================  =====  =======================================

The router's own check after fill, which the flow's route and ECO stages
run and ``make check-route-crotone_voq`` reads, counts 0 violations on r21.
Both read the same rules from the technology LEF, but the router passes line
ends and corners that OpenROAD's check does not, mostly a wire's end near a
via or a patch of its own net, or of the next pin's net.

OpenROAD's ``drt::check_drc`` run on the DEF of r21 (a script outside the
repository: the LEFs and the DEF read into OpenROAD, eight boxes of 124 um
across the die, one at a time at 11 GB each) gives the same 10 markers in
the first strip and 353 in all:

=============  =======  =====================================================
box (x, um)    markers  rules
=============  =======  =====================================================
0 to 124       5        235 line-end keep-out (Lef58EolKeepOut), 37 end of
124 to 248     14       line spacing, 35 metal spacing, 29 corner spacing,
248 to 372     109      17 minimum width; on M2 241, M3 48, M4 45, M5 7,
372 to 496     187      M6 8, M1 4; 162 nets; all but one in the north
496 to 620     11       strip (y above 235 um), 285 of them between x = 250
620 to 744     27       and 450 um
744 to 868     0
868 to 991     0
=============  =======  =====================================================

The routing group was then run alone on r21, at one job, with an output
folder of its own (``--only routing -j 1 --out
build/signoff/crotone_voq.routing21c``). Its eleven strips gave 10, 20, 98,
163, 35, 14, 13, 0, 0, 0 and 0 markers, 353 in all, as the boxes above. It
had started a second pass over the die with another tile size when it was
stopped after 70 minutes, to end this run's work, so it printed no verdict.
Run 12 ran the group to its end on the same layout: it passes, and the 353
markers are those of its first tiling alone, which its second tiling does
not repeat, so the analysis and trials below concern no fault of the wiring
(`crotone_voq_signoff_12`_).

The route stage's DEF, before the ECO, has 111 markers in the box from 248
to 372 um, where the final DEF has 109, so the router leaves them and the
ECO neither adds nor mends them. The partition's r16 passes the routing
group (its run 8).

Two trials on the ECO's database, with the first strip's eight nets:

- Their wires destroyed and routed again by the router: 6 of the 10 markers
  went (those of ``noc0_data[368]`` and one corner), 4 came back in the
  same places, and did again with another router seed. They lie at pin
  access: ``_13804_`` and ``_38371_`` enter the same AO21 cell's input and
  leave its output, and the M1 markers sit on a flop's clock pin.
- Each cell with a pin on a marker's net within 1 um of the marker moved
  0.216 um east (nine cells: the AO21, an inverter and seven flops on the
  clock net), legalized, and the 30 nets on those cells and the markers
  routed again: OpenROAD's check then finds 0 markers in the first strip,
  and the router's own check 0 as well.

- The same move for every one of the 353 markers (276 cells moved, 925
  nets routed again, router's own check 0): the boxes from 248 to 496 um
  fell from 296 markers to 115 (109 to 32, and 187 to 83). Of the second
  box's markers after the move, 9 of 36 places are old ones and 27 new,
  where the routes of moved cells' nets now run. A second round on the
  115 (91 cells moved 0.216 um west, 304 nets routed again) left 70 (30
  and 40), so the first box barely moves by this means. The other boxes
  were not checked after either round.

The mend is a stage on the routed database that lists OpenROAD's markers,
moves the cells at those pins and routes their nets again, until the check
finds none, in rounds, since each round makes some markers of its own. It
was not built in this run: with 353 markers it moves several hundred cells,
and the layout then needs its timing, flat timing and every sign-off group
again.

Groups run apart afterwards
---------------------------

==============================================  ====  =========  =============================================
groups                                          -j    wall time  result
==============================================  ====  =========  =============================================
ir, power                                       1     4,321 s    power passes (4 of 4, 2,217 s); IR ended
                                                                 when the disk filled
drc                                             9     3,595 s    stopped at 59 of 680 windows (about 2.5 min a
                                                                 window), not judged
clocks, constrained, sdc, exceptions            2     stopped    ended unfinished when the disk filled
==============================================  ====  =========  =============================================

The disk of the build folder filled while these ran (the DRC windows of
two runs, 17 MB each, beside the folders of earlier runs), and every run
then ended. The DRC run had been stopped before that, since at its rate it
would have ended after about three hours more, and r21 fails routing in any
case.

.. _route_r21: route_r21.rst
.. _voq_port_signoff_full_8: voq_port_signoff_full_8.rst
.. _crotone_voq_signoff_10: crotone_voq_signoff_10.rst
.. _crotone_voq_signoff_12: crotone_voq_signoff_12.rst
