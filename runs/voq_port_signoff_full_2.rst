voq_port sign-off, full run 2
=============================

``signoff run signoff/voq_port.toml`` on partition run r10 (the RTL frozen at
commit 279e805), with two jobs, took 6,386 s and ended::

  SIGNOFF FAIL voq_port (not signed off): 26 passed; failed: slack, record;
  open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

  FAIL  slack        40 of 42 items passed, 2409 s
        fail setup/shift/SS: -0.50377 ns (at least 0), rst_core_n to
        u_credit_table.room_at_ack[3]$_DFF_P_/D; 2787 of 34472 endpoints miss
        fail setup/shift/TT: -0.09523 ns (at least 0), rst_core_n to
        u_credit_table.room_at_ack[3]$_DFF_P_/D; 291 of 34472 endpoints miss
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for voq_port: run once with
        --record, and commit it

Every other group passed: lock, design, bench, coverage, mutants, size,
structure, equiv, rtl, gatesim, crossings, placement, macros, grid, routing,
lvs, drc, parasitics, corners, electrical, clocks, sdc, constrained,
exceptions, power and goals. IR stays open at the figures of the pending
list.

The slack miss is in shift mode: with ``scan_mode`` high the raw reset reaches
the logic's synchronous resets directly, and the layout, repaired in
``func`` alone, gives those paths more than the one core period that the
shift constraints bound them to. The fix is a reset bound in shift that
follows the shift clock, or repair in shift as well. The record item needs a
run with ``--record`` whose figures are committed; it was not made.
