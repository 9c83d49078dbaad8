voq_port sign-off, full run 3
=============================

The partition's layout of run r12 (`route_r12`_, rebuilt at eight threads
with the same figures) was judged by a whole sign-off run from a copy of the
build folder, with the supply sources regenerated for the top's M7 straps
every 10.8 um (630 points a rail)::

  signoff run signoff/voq_port.toml -j 6 --record

It took 3,298 s and ended::

  SIGNOFF FAIL voq_port (not signed off): 28 passed; failed: record;
  not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row voq_port:record: remove the row
        note: 21 figures were written to runs/signoff.csv, not compared

Every check of the design passed. The one failure is the pending list's row
for the record, which this run made obsolete by writing the partition's row of
``runs/signoff.csv``. The row is removed and the record committed, so the
next whole run of the partition on the same layout should end in
SIGNOFF PASS. That run has not been made.

=======================  =============================================
figure                   run 3
=======================  =============================================
setup slack              +11.7 ps (every mode and corner)
hold slack               +8.0 ps
clock latency, skew      234.3 ps, 27.0 ps (port skew 15.1 ps)
clock slew               53.2 ps
IR drop                  0.659% (4.6 mV), limit 1.0%
power                    156.5 mW (macros 110.9 mW, leakage 2.5 mW)
synthesized cells        69,976
timed endpoints          70,234 (7,868 under 15 exceptions)
=======================  =============================================

Notes from the report: DRC ran on 79 of the die's 391 windows; 45,814
markers in 13 rules that stock blocks break too are not judged; the memory
macros are black boxes taken as their LEF pins in DRC and LVS, and their
power and timing are estimates from typical views. Mutant survivors 26
(``buf_mgr.sv``, a bank's ready term) and 96 (``queue_state.sv``, a filled
flag) remain, with the mutant bar met.

.. _route_r12: route_r12.rst
