crotone_voq sign-off, release run 1
===================================

Release run 1 is the top's first whole sign-off run with the release bars,
under which any open item fails. It judged the layout of r13 (`route_r13`_)
in the build folder of run 7 (`crotone_voq_signoff_7`_), from the commit
that empties ``signoff/pending``: the flow's own constraints check now counts
the reset endpoints that ``set_max_delay`` bounds as bounded, and no row is
left. The run has an output folder of its own::

  signoff run signoff/crotone_voq.toml -j 10 --release --out build/signoff/crotone_voq.release

It took 12,040 s and ended::

  SIGNOFF PASS crotone_voq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Unlike run 7, which wrote the figures, this run compared them: record passed
23 of 23 items, every main figure within 2% of ``runs/signoff.csv``. The
levels check read the partition's whole run 5 (`voq_port_signoff_full_5`_).

Groups
------

The seconds are those at which each group ended, counted from the start of
the run; groups run side by side.

==============  =====  ======================================================
group           s      items and figures
==============  =====  ======================================================
bench           58     16 of 16; port rate 0.9867, grant to flit 5 cycles,
                       ingress to eligible 5 cycles
coverage        72     lines 100%, branches 100%
equiv, rtl      190    6 of 6 each, with ``scan_en`` and ``scan_mode`` at 0
gatesim         1473   24 of 24
crossings       1542   4 of 4
mutants         1808   all 26 of 30 caught (86.7%, at least 85%), control 19
                       of 20 (95%, at least 70%); survivors 14, 16, 19, 26
                       and 102
placement       2057   4 of 4
grid            2441   7 of 7
lvs             4435   7 of 7, 0 shorts, 0 of 4,933 ports without their label
timing          4733   slack 42 of 42, electrical 13 of 13, corners 11 of 11,
                       parasitics 3 of 3; setup +2.7 ps (func, SS), hold
                       +12.4 ps (func, FF)
macros          4915   11 of 11
drc             5466   0 judged markers on 654 of 3,267 windows
audits          9449   clocks 10 of 10 (port skew 14.5 ps), constrained 19
                       of 19, sdc 23 of 23, exceptions 3 of 3
power           9719   729.9 mW
ir              10849  VDD 1.53% (10.7 mV), VSS 1.85% (12.9 mV), at most 2%
routing         12039  6 of 6: 0 violations, opens or shorts
levels, goals,  12039  1 of 1, 3 of 3, 23 of 23
record
==============  =====  ======================================================

Every figure of the report equals run 7's but the mutants' catch rates and
the bench's simulation time.

Mutants
-------

The mutants group caught fewer than in run 7 (28 of 30 and 20 of 20), since
the proofs that replace equivalent mutants did not finish. Seven minutes
into the run, a memory watch that paused the largest helper process when
memory ran short paused both survivor proofs (about 17 GB each) and two
compilers; paused processes keep their memory, so the run stood still for
17 minutes with 1 GB free. When they were resumed, the kernel ended one
proof (it had been given the highest out-of-memory score), and the group
reported::

  note: survivors were not tried for differences that no output uses: yosys exited with -9

Mutants 19, 26 and 102, which the proof had shown equivalent in runs 5 and
7, were therefore counted as survivors, and the group passed on its catch
rates with them. Survivors 14 and 16 are those of runs 5 and 7; the reasons
that no legal stimulus reaches them are in the verification notes. The
memory watch used from then on only logs and raises the DRC windows'
out-of-memory score.

Memory
------

The run's own process reached 42 GB at about 4,400 s, while it traced the
layout for LVS, and free memory fell to 1 GB without any process being
ended.

.. _route_r13: route_r13.rst
.. _crotone_voq_signoff_7: crotone_voq_signoff_7.rst
.. _voq_port_signoff_full_5: voq_port_signoff_full_5.rst
