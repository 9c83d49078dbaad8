voq_port sign-off, run 8
========================

Run 8 is the partition's whole sign-off run on layout r16 (`route_r21`_),
the first with the buffer's pool bounding every entry above a reserve. It
ran from commit f2c737f with the bench and model of 044ad45, beside the
top's ECO, flat timing and the partition's own checks::

  signoff run signoff/voq_port.toml -j 6 --record

It took 5,955 s and ended::

  SIGNOFF OPEN voq_port (not signed off): 27 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except the goals, whose rate item fails on the bench's
figure under uniform traffic (``bench_port_rate`` 0.6348 against 0.95) and is
listed in ``signoff/pending``, so the partition is not signed off. The run
wrote the partition's 32 figures to ``runs/signoff.csv``, six of them new
(the ``share_spent`` rates).

Groups
------

The seconds are those at which each group ended, counted from the start of
the run; groups run side by side.

==============  =====  ======================================================
group           s      items and figures
==============  =====  ======================================================
lock, design    2      2 of 2, 14 of 14
size            130    2 of 2, 70,301 cells synthesized (69,905 logic cells)
structure       148    7 of 7
equiv           254    6 of 6, with ``scan_en`` and ``scan_mode`` at 0
grid            335    7 of 7
placement       422    4 of 4
lvs             497    7 of 7, 0 shorts, 0 of 1,294 ports unlabelled
crossings       798    6 of 6
coverage        874    3 of 3, lines 567 of 567, branches 190 of 190
macros          1607   11 of 11
bench           1664   16 of 16; grant to flit 5 cycles, ingress to eligible
                       5 cycles, ``port_rate`` 0.6348, permutation 0.9867,
                       ``share_spent`` 0.9772 (0.9772 on the empty buffer),
                       with every plane 0.9009 (0.9063)
timing          2032   parasitics 3 of 3, electrical 13 of 13, slack 42 of
                       42, corners 11 of 11; setup +9.6 ps (``rst_core_n``
                       to ``stat_valid``, func, SS), registers +36.9 ps,
                       hold +8.1 ps (func, FF)
power           2031   4 of 4, 156.49 mW
rtl             2492   6 of 6
routing         2595   6 of 6
ir              2939   VDD 0.73% (5.13 mV), VSS 0.71% (4.98 mV), at most 1%
gatesim         3627   24 of 24
drc             3819   3 of 3, 0 judged markers on 79 of 391 windows
mutants         3995   all 30 of 30 caught, control 19 of 20; survivor 98
audits          5891   clocks 16 of 16 (port skew 16.6 ps at SS against
                       43.5 ps, clock-pin slew 44.5 ps at TT against 60 ps),
                       constrained 19 of 19, sdc 23 of 23, exceptions 3 of 3
goals           5891   open: ``bench_port_rate`` 0.6348 (at least 0.95)
==============  =====  ======================================================

Survivor 98 (``u_queue_state.filled`` stuck at 1 in the pending word's
entry logic) is the same control mutant as in run 7, listed in the
verification notes with its reason.

Not run: ``levels`` and ``faults`` (not applicable at this level).

.. _route_r21: route_r21.rst
