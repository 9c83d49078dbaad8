voq_port sign-off, release run 1
================================

Release run 1 is the partition's first whole sign-off run with the release
bars, under which any open item fails. It judged the layout of r12
(`route_r12`_) in the build folder of its whole run 5
(`voq_port_signoff_full_5`_), from the same commit and with the same empty
pending list as the top's release run 1
(`crotone_voq_signoff_release_1`_), after that run had ended::

  signoff run signoff/voq_port.toml -j 12 --release --out build/signoff/voq_port.release

It took about 2,250 s and ended::

  SIGNOFF PASS voq_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Record passed 23 of 23 items, and every figure of the report equals run 5's
but the bench's simulation time:

==============  =====  ======================================================
group           s      items and figures
==============  =====  ======================================================
bench           40     16 of 16
coverage        57     3 of 3
timing          298    slack 42 of 42, electrical 13 of 13, corners 11 of 11,
                       parasitics 3 of 3; setup +11.7 ps, hold +8.0 ps
crossings       303    6 of 6
lvs             376    0 shorts, 0 of 84,689 nets open, 0 of 1,294 ports
                       without their label
routing         841    6 of 6, 0 router violations
gatesim         874    24 of 24
drc             900    0 judged markers on 79 of 391 windows
mutants         985    all 30 of 30, control 19 of 20; survivor 96
power           999    156.5 mW
ir              1205   VDD 0.659% (4.61 mV), VSS 0.501% (3.5 mV), at most 1%
audits          2254   constrained 19 of 19, clocks 16 of 16, exceptions 3
                       of 3, sdc 23 of 23
goals, record   2254   3 of 3, 23 of 23
==============  =====  ======================================================

Survivor 96 (the pending word of queue 47 loaded on an enqueue into its
empty queue) is that of run 5; the verification notes give why no stimulus
shows it. No process was ended for memory; the run's own process reached
18 GB.

.. _route_r12: route_r12.rst
.. _voq_port_signoff_full_5: voq_port_signoff_full_5.rst
.. _crotone_voq_signoff_release_1: crotone_voq_signoff_release_1.rst
