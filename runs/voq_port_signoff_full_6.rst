voq_port sign-off, run 6
========================

Run 6 is the partition's first whole sign-off run on layout r15
(`route_r17`_), which carries the buffer's reserve and pool and the link
reset's synchronizer on the core side. It ran from commit 60b173c::

  signoff run signoff/voq_port.toml -j 10 --record --out build/signoff/voq_port

It did not reach its verdict. At about 4,550 s, with every group up to ``ir``
ended and the four audits (clocks, constrained, sdc, exceptions) still
running, the machine ran out of memory: two survivor proofs of a mutant
check of the top, run beside it, held about 17 GB each, and the kernel
ended the run's own process (19 GB), so no report, record or verdict was
written. The audits, the bench and the goals were then run again alone on
the same layout, from commit fd31367, whose bench is the final one::

  signoff run signoff/voq_port.toml --only bench,clocks,constrained,sdc,exceptions,goals -j 4 --out build/signoff/voq_port.audits

That run passed the bench (16 of 16), but its audits had not ended after
80 minutes, about half of their items done, when these results were
written, so the four audits and the goals of the partition are not judged
on r15. In run 6 the same audits took over 100 minutes. The rate goal
fails on the bench's figure at both levels and is listed in
``signoff/pending``.

Groups
------

==============  =====  ======================================================
group           s      items and figures
==============  =====  ======================================================
lock, design    2      2 of 2, 14 of 14
size            150    2 of 2
structure       126    7 of 7
grid            206    7 of 7
bench           213    16 of 16
equiv           220    6 of 6, with ``scan_en`` and ``scan_mode`` at 0
placement       221    4 of 4
crossings       275    6 of 6
coverage        444    3 of 3
lvs             712    7 of 7
timing          778    parasitics 3 of 3, electrical 13 of 13 (a buffer at
                       every switching port), slack 42 of 42, corners 11 of
                       11; setup +11.3 ps (func, SS), hold +4.9 ps (func, FF)
macros          801    11 of 11
rtl             1671   6 of 6
routing         2190   6 of 6
gatesim         2343   24 of 24
power           2344   4 of 4
drc             2715   3 of 3, 0 judged markers on 79 of 391 windows
mutants         2814   all 30 of 30 caught, control 18 of 20; survivors 93
                       and 98
ir              2985   VDD 0.74% (5.15 mV), VSS 0.75% (5.25 mV), at most 1.0%
audits          n/a    not ended (see below)
goals           n/a    not reached; the bench gives ``port_rate`` 0.6348
==============  =====  ======================================================

The electrical check failed on the run before (r14, killed once the cause
was clear), whose route stage had taken out ``rst_core_n``'s port buffer;
r15 keeps it. Survivor 93, a miscount of the pool when a destination at its
reserve takes and releases an entry in one cycle, is caught by the bench of
commit f4c635f (``share_stuck``), with which the mutant check of the
verification notes catches 30 of 30 and 19 of 20; survivor 98 is listed
there with its reason.

Not run: ``record`` (``runs/signoff.csv`` keeps the partition's figures of
run 5 on r12), ``levels`` and ``faults`` (not applicable at this level).

.. _route_r17: route_r17.rst
