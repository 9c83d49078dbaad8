crotone_voq sign-off, run 10
============================

Run 10 judges groups of the sign-off command on the top's layout r21
(`route_r21`_), with the partition's r16 in the build folder. Each group or
set of groups ran as a run of its own, with its own output folder::

  signoff run signoff/crotone_voq.toml --only GROUPS -j N --out build/signoff/crotone_voq.NAME

==============================================  ====  =========  =============================================
groups                                          -j    wall time  result
==============================================  ====  =========  =============================================
slack, electrical, parasitics, corners          3     4,446 s    pass (42, 13, 3 and 11 items)
lock, design, bench, coverage, mutants          3     1,755 s    mutants fail, 25 of 30 (bar 26), bench of
                                                                 044ad45; the rest pass
mutants                                         4     1,614 s    pass, 28 of 30 and 20 of 20, bench of 5369513
lvs                                             2     2,552 s    pass, 0 shorts, 0 of 77,955 nets open
placement, grid, macros                         3     1,739 s    pass (4, 7 and 11 items)
==============================================  ====  =========  =============================================

A DRC run was stopped after 13 minutes, before its first window, and a
routing run after one, both for memory beside the mutant proofs; neither is
judged on r21. IR drop, power, the audits, levels, goals and the record are
not judged on r21 either.

LVS
---

LVS passes on r21 in 2,552 s at two jobs, alone on the machine but for the
project's bad-input checks, which a watchdog ended when LVS reached 31.8 GB:
0 wires or cells differ between the GDS and the database, 0 shorts, 0 of
77,955 nets open, every one of 4,933 ports labelled, no n-well without a
tap.

Timing
------

Parasitics (3 of 3), electrical (13 of 13), slack (42 of 42) and corners
(11 of 11) pass, from the content of commit 4924f5d.

==========  ======  ======================  ======================
mode        corner  setup WNS               hold WNS
==========  ======  ======================  ======================
func        SS      +12.4 ps                +31.6 ps
func        TT      +116.6 ps               +19.3 ps
func        FF      +162.0 ps               +10.0 ps
shift       SS      +153.6 ps               +31.6 ps
shift       TT      +314.9 ps               +19.3 ps
shift       FF      +396.1 ps               +10.0 ps
==========  ======  ======================  ======================

- The worst setup path at SS is ``noc0_header[1]`` into channel 0's decode
  registers (+12.4 ps), where the flow gives +23.1 ps and flat timing
  +4.1 ps on channel 1's. The worst port output at SS is ``rst_core_n`` to
  ``mac3_valid`` (+17.3 ps).
- The worst hold path at FF is ``noc2_header[2]`` into channel 2's decode
  registers (+10.0 ps), behind the ECO's delay cells on the kind bits'
  branches.
- The worst slew is 0.184 ns at SS against 0.32 ns (``_62446_/B2``). No pin
  is over a limit in any mode or corner, and every port meets a buffer.
- The timing is that of the partition's Liberty views, not flat. Paths
  through the statistics files are estimates, since those have a typical
  view only.

Function and mutants
--------------------

Bench (16 of 16) and coverage (939 of 939 lines, 346 of 346 branches) pass
on the bench and model of 044ad45. On that bench the mutant draw caught 25
of 30, under the bar of 26: its new survivor 28 inverts the class 1 term of
one destination's drain flag in partition 0, so that a flit above its
reserve waits at the pool where it must be a cap discard. The machine ran
out of memory under the check's two proof sessions, so it tried none of the
survivors for equivalence. The bench of 5369513 probes the drain flag of
every destination on every port in ``share_stuck``, and on it the draw
catches 28 of 30 (28 by ``share_stuck``) and 20 of 20, with 19, 27 and 103
proved equivalent and 15 and 17 left, both listed in the verification
notes.

.. _route_r21: route_r21.rst
