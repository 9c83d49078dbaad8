crotone_voq sign-off, run 7
===========================

Run 7 is the top's first whole sign-off run: every group in one run, on the
layout of r13 (`route_r13`_), in the build folder of runs 5 and 6, whose
synthesized netlist, DEF, GDS and the partition's LEF, GDS and timing views
have the same content as those that ``make`` builds from this commit. The
record row was taken off the pending list before the run, since a run with
``--record`` writes the figures instead of comparing them::

  signoff run signoff/crotone_voq.toml -j 12 --record

It took 12,948 s and ended::

  SIGNOFF PASS crotone_voq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the top's 21 figures to ``runs/signoff.csv``; the partition's
rows are unchanged. The levels check read the partition's whole run 5
(`voq_port_signoff_full_5`_), which ended in SIGNOFF PASS on the same
partition layout.

Groups
------

The seconds are those at which each group ended, counted from the start of
the run; groups run side by side.

==============  =====  ======================================================
group           s      items and figures
==============  =====  ======================================================
bench           58     16 of 16; port rate 0.9867, grant to flit 5 cycles,
                       ingress to eligible 5 cycles
coverage        64     lines 910 of 910, branches 336 of 336
equiv, rtl      169    6 of 6 each, with ``scan_en`` and ``scan_mode`` at 0
gatesim         312    24 of 24
mutants         810    all 28 of 30 caught (93.3%, at least 85%), control 20
                       of 20; survivors 14 and 16
grid            973    7 of 7
crossings       2554   4 of 4
power           2836   729.9 mW at TT on the workload test, 100% of pins
                       annotated
placement       3280   0 unplaced, 0 outside, legal, taps at most 12.42 um
timing          4301   slack 42 of 42, electrical 13 of 13, corners 11 of 11,
                       parasitics 3 of 3; setup +2.7 ps (func, SS), hold
                       +12.4 ps (func, FF)
lvs             5260   0 shorts, 0 of 75,637 nets open, 0 of 4,933 ports
                       without their label
ir              6048   VDD 1.53% (10.7 mV), VSS 1.85% (12.9 mV), at most 2%
drc             7358   0 judged markers on 654 of 3,267 windows
audits          11159  clocks 10 of 10 (port skew 14.5 ps against 43.5 ps,
                       clock slew 47.3 ps), constrained 19 of 19 (0
                       unconstrained endpoints in either mode), sdc 23 of 23,
                       exceptions 3 of 3 (9 exceptions)
macros          11228  11 of 11
routing         12948  0 violations, opens or shorts, 0 wires outside the die
levels, goals   12948  pass
==============  =====  ======================================================

The worst setup path is the NoC header input ``noc0_header[0]`` to the
decode register ``g_channel[0].u_ingress.decoded[1][4]``; the flow's own
extraction had given +6.5 ps on r13 (`route_r13`_). The worst hold path is
a scan shift path inside ``g_channel[0].u_ingress`` at FF. The LVS, IR drop,
routing and clock figures equal those of run 6, where each group ran apart
on the same layout.

The notes of the run
--------------------

The run printed the notes that runs 5 and 6 printed, and one more, in the
mutants group::

  note: survivors were not tried for equivalence: yosys exited with -9: 7. Executing OPT_EXPR pass (perform const folding).

At 12 cores the proof of the survivors ran beside other work at about
17 GB, and the kernel ended it when memory ran out (the machine has 47 GB).
The earlier proofs had ended: as in run 5, mutants 19, 26 and 102 were
proved equivalent. Mutant 10, which hung in run 5, was caught by the
statistics test. The group passed on its catch rates; survivors 14 (a
synchronizer stage without reset) and 16 (a write enable stuck at 1 on one
slice of a flit-buffer bank) are those of run 5, whose survivor proof had
run to its end at two cores without proving them equivalent.

The mutants group was then run alone at two cores on the same build, with an
output folder of its own
(``--only mutants -j 2 --out build/signoff/crotone_voq.mutants7``). It took
1,861 s and passed with the same figures, and this time without the note:
the survivor proof ran to its end and left 14 and 16 as survivors::

  PASS  mutants      2 of 2 items passed, 1861 s
        note: survivor 14 (all): rtl/common/sync_bit.sv:13: u_port0.u_link_rx.g_sync[0].u_sync.stage is never reset
        note: survivor 16 (all): rtl/common/sram_256x64.sv:11: u_port3.u_buf_mgr.g_bank[0].g_slice[0].u_data.we stuck at 1 at pin we_in of u_port3.u_buf_mgr.g_bank[0].g_slice[7].u_data.u_macro

Over all modules 28 of 30 were caught and 2 proved equivalent; in control
logic 20 of 20 were caught and 1 proved equivalent. The reasons that no
legal stimulus reaches survivors 14 and 16 are in the verification notes.

Memory
------

The run's own process grew to 43 GB while it traced the layout for LVS and
routing, at a time when DRC windows ran beside it, and the free memory
fell to nothing for about half a minute at 5,170 s without any process
being ended. From 5,100 s on, the DRC windows' out-of-memory score was
raised so that a shortage would end a window rather than the run. No window was
ended. At two cores the same run had taken 5,310 s to reach the end of
its macros group (run 5). At 12 cores the groups that estimate their memory
still ran one at a time, and the DRC windows filled the other cores.

.. _route_r13: route_r13.rst
.. _voq_port_signoff_full_5: voq_port_signoff_full_5.rst
