crotone_voq sign-off, run 13, and voq_port sign-off, run 9
==========================================================

Both runs are from commit 105d336 (layouts r21 and r16, the RTL, bench and
model of 5369513), on a 47 GB machine to which two swap files of 24 GB each
had been added, so that memory beyond the machine's was paged out rather than
ending the runs.

The partition, whole run 9
--------------------------

::

  signoff run signoff/voq_port.toml -j 4 --record --out build/signoff/voq_port.r16w

It took 6,921 s, beside the top's run 13, and ended::

  SIGNOFF OPEN voq_port (not signed off): 27 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except the goals, whose rate item fails on the bench's
figure under uniform traffic (``bench_port_rate`` 0.6348 against 0.95),
listed in ``signoff/pending``. This is the first whole run of the partition
on the bench of 5369513. It wrote the partition's 32 figures to
``runs/signoff.csv``; those that moved from run 8 are the ``share_spent``
rates (0.974, and 0.8929 with every plane enabled).

The top, whole run 13
---------------------

::

  signoff run signoff/crotone_voq.toml -j 10 --record

It did not reach its verdict: the session's work ended it at about
21,500 s, while its IR drop step ran. The command lets its large steps run
side by side only while their estimated memory fits beside its own process,
which held about 20 GB of routing shapes, so from about 8,600 s on its
timing audits, power, IR drop and routing strips ran one at a time. Groups
that ended, with the second at which each ended:

==============  =====  ======================================================
group           s      result
==============  =====  ======================================================
lock, design    2      pass
bench           167    16 of 16
coverage        213    3 of 3
size            244    2 of 2
structure       257    7 of 7
equiv, rtl      334    6 of 6 each, with ``scan_en`` and ``scan_mode`` at 0
gatesim         793    24 of 24
mutants         1516   2 of 2; survivors 15 and 17
crossings       2183   5 of 5
placement       2800   4 of 4
grid            3377   7 of 7
lvs             7667   7 of 7
macros          7917   11 of 11
timing          8641   parasitics 3 of 3, electrical 13 of 13, slack 42 of
                       42, corners 11 of 11
drc             9224   3 of 3, 0 judged markers on 680 of 3,400 windows
audits          19762  exceptions 3 of 3, clocks 10 of 10, constrained 19
                       of 19, sdc 23 of 23
power           20854  4 of 4
==============  =====  ======================================================

Not ended in this run: IR drop, routing, levels, goals and record, so no
verdict and no figures were written for the top; ``runs/signoff.csv`` keeps
the top's figures of run 7 on r13. Routing (0 violations, opens and shorts)
was judged on r21 in a run of its own (`crotone_voq_signoff_12`_).

IR drop on r21, apart::

  signoff run signoff/crotone_voq.toml --only ir -j 2 --out build/signoff/crotone_voq.ir28

It ran beside the two runs above, took 5,378 s and passed (2 of 2): worst
drop 1.67% (11.7 mV) against at most 2%.

With these, every group of the top has passed on r21 in some run, but no
whole run of the top has ended on r21: on this machine one needs more than
the six hours of a working session.

.. _crotone_voq_signoff_12: crotone_voq_signoff_12.rst
