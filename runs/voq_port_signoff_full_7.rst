voq_port sign-off, run 7
========================

Run 7 is the partition's first whole sign-off run on layout r15
(`route_r17`_) that reached its verdict. It ran from commit ea5f38f, alone on
the machine for its first hour and beside the top's ECO and checks after
that::

  signoff run signoff/voq_port.toml -j 8 --record --out build/signoff/voq_port.r15

It took 5,354 s and ended::

  SIGNOFF OPEN voq_port (not signed off): 27 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except the goals, whose rate item fails on the bench's
figure under uniform traffic (``bench_port_rate`` 0.6348 against 0.95) and is
listed in ``signoff/pending`` (``*:goals:bench_port_rate``), so the verdict
is open and the partition is not signed off. The run wrote the partition's
26 figures to ``runs/signoff.csv``.

Groups
------

The seconds are those at which each group ended, counted from the start of
the run; groups run side by side.

==============  =====  ======================================================
group           s      items and figures
==============  =====  ======================================================
lock, design    1      2 of 2, 14 of 14
size            102    2 of 2, 70,514 cells synthesized
structure       117    7 of 7
placement       189    4 of 4
grid            296    7 of 7
bench           547    16 of 16; grant to flit 5 cycles, ingress to eligible
                       5 cycles, ``port_rate`` 0.6348, permutation 0.9867,
                       ``share_stuck`` 1.0
coverage        547    3 of 3
crossings       568    6 of 6
lvs             642    7 of 7
equiv           756    6 of 6, with ``scan_en`` and ``scan_mode`` at 0
timing          1019   parasitics 3 of 3, electrical 13 of 13, slack 42 of
                       42, corners 11 of 11; setup +11.3 ps (func, SS), hold
                       +4.9 ps (func, FF)
rtl             1868   6 of 6
power           2161   4 of 4, 156.48 mW
routing         2242   6 of 6
macros          2406   11 of 11
gatesim         2527   24 of 24
ir              2782   VDD 0.74% (5.15 mV), VSS 0.75% (5.25 mV), at most 1%
drc             2878   3 of 3, 0 judged markers on 79 of 391 windows
mutants         3008   all 30 of 30 caught, control 19 of 20; survivor 98
audits          5293   clocks 16 of 16 (port skew 9.9 ps at SS against
                       43.5 ps, clock-pin slew 52.8 ps at TT against 60 ps),
                       constrained 19 of 19, sdc 23 of 23, exceptions 3 of 3
goals           5293   open: ``bench_port_rate`` 0.6348 (at least 0.95)
==============  =====  ======================================================

Survivor 98 (``u_queue_state.filled`` stuck at 1 in the pending word's
entry logic) is listed in the verification notes with its reason. The audits
ran two sessions of one thread each for the functional and shift modes at
SS, which took most of the run.

Not run: ``levels`` and ``faults`` (not applicable at this level).

.. _route_r17: route_r17.rst
