crotone_voq sign-off, run 3
===========================

The third attempt at a whole sign-off run of the top judged its layout of
run r12 (`route_r12`_) with the partition's views of r12, from a copy of the
build folder, after the partition's own whole run (`voq_port_signoff_full_3`_).
Nothing else ran on the machine apart from short timing sessions in its first
minutes::

  signoff run signoff/crotone_voq.toml -j 2 --record

Its memory peaked at 42.5 GB of 47 GB, in its first ten minutes. The run was
still going 85 minutes in, with the timing sessions and the DRC windows in
progress, when the time left for it ran out. No
verdict and no report.json came of it. The groups
that had finished::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 115 s
  PASS  structure    7 of 7 items passed, 118 s
  PASS  equiv        6 of 6 items passed, 514 s
  PASS  rtl          6 of 6 items passed, 752 s
  PASS  coverage     3 of 3 items passed, 996 s
  PASS  bench        16 of 16 items passed, 1014 s
  PASS  gatesim      24 of 24 items passed, 1615 s
  FAIL  lvs          6 of 7 items passed, 2802 s
        fail shorts: 2 shorts: VDD to net19571, VSS to _11812_ to net19552
  PASS  placement    4 of 4 items passed, 3089 s
  PASS  grid         7 of 7 items passed, 3472 s
  PASS  crossings    4 of 4 items passed, 4599 s
  FAIL  power        4 of 5 items passed, 5085 s
        fail pending/*: nothing fails under the pending row crotone_voq:power: remove the row
        note: each voq_port counts with the 156.5 mW of its own run

The two shorts are the router's M4 shorts at the west pins of the statistics
file ``u_stat.g_port[0]`` (its ``wdata_in[59]`` and ``wdata_in[19]`` wires
touch the file's own supply shapes), which the route stage reports among its
14 violations. They are listed in the pending list. Power now passes on the top, so its
pending row is removed; the run printed no power figure before it ended.

Not run to the end: timing (slack, clocks, electrical, sdc, constrained,
exceptions, corners, parasitics), macros, routing, IR,
DRC, mutants, levels and record. The lvs and grid groups ended 47 and 58
minutes into the run, so a whole run of the top needs well over an hour.

.. _route_r12: route_r12.rst
.. _voq_port_signoff_full_3: voq_port_signoff_full_3.rst
