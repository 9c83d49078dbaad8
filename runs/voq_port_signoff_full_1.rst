voq_port sign-off, full run 1 and IR runs 1 and 2
=================================================

The full sign-off of the partition was started on the routed database of
run r6 (final stage of 15:22 UTC). The configuration of that time had no
power sources, no ``[[inserted]]`` scan entry, no ``[[allow]]`` and no
``[[crossing]]`` entry. The run was ended by the machine's out-of-memory
killer after 535 s, while the gate-level simulation, the activity run, the
timing audit and DRC were still running, so it left no report.json. What it
printed before then:

::

  PASS  placement    4 of 4 items passed, 48 s
  FAIL  structure    5 of 6 items passed, 65 s
        fail unread_input: 55 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[12], ...
  PASS  grid         7 of 7 items passed, 77 s
  FAIL  equiv        4 of 6 items passed, 248 s
        fail outputs: 8 of 631 outputs differ from the synthesised netlist: scan_out[0], ...
        fail registers: 16592 of 16610 registers' next states differ from the synthesised netlist: cfg_ready_q, ...
  PASS  electrical   13 of 13 items passed, 390 s
  FAIL  slack        39 of 42 items passed, 402 s
        fail output_setup/shift/SS: -0.5512 ns (at least 0), rst_core_n to ing_credit; 4 of 631 endpoints miss
  PASS  lvs          7 of 7 items passed, 407 s
  FAIL  crossings    1 of 2 items passed, 415 s
        fail unlisted/func: 2179 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_link_rx.u_link_reset.stage[2] (clk_link), ...
  rc 137 wall 535

lock, design, bench, size, coverage, parasitics, corners and placement passed,
and antenna is N/A (the kit has no antenna rules). The failures and their
causes:

- structure: the upper 20 bits of ``cfg_data`` and 35 ``lnk_data`` bits drive
  nothing inside the partition. They are reserved fields of the interface, so
  they need an ``[[allow]]`` entry with that reason (now in the
  configuration for ``cfg_data``).
- equiv: the final netlist has scan flops and chains that the synthesized
  netlist lacks. Without an ``[[inserted]]`` entry that holds ``scan_en`` at
  0 every register's next state takes the scan path, and the ``scan_out``
  ports differ (the entry is now in the configuration).
- slack: the shift-mode outputs behind the reset gating (``rst_core_n`` to
  ``ing_credit``, ``mac_valid`` and ``cfg_ready``) miss by 362 to 551 ps, as
  in `voq_port_route_r4`_. This is a constraint matter of the shift SDC.
- crossings: the link FIFO's Gray pointer, its storage words and both resets
  had no ``[[crossing]]`` entry (now in the configuration).

The run did not reach rtl, gatesim, mutants, timing audit, clocks, sdc,
constrained, exceptions, power, ir, drc, goals or record, so none of those is
judged here.

IR drop
-------

IR runs 1 and 2 (``--only power,ir`` and ``--only power,ir,lvs``, on copies
of the same r6 database taken at 18:37 UTC) feed the partition at the 336
crossings of each net where the top's M7 straps cross its M6 pins over
``u_port0``. Both give the same figures::

  PASS  power        4 of 4 items passed, 596 s
  FAIL  ir           0 of 2 items passed, 882 s
        fail drop/VDD: 1.6046 % (at most 1), 11.2 mV at clkbuf_leaf_212_clk_core (51.138, 224.37)
        fail drop/VSS: 1.8223 % (at most 1), 12.8 mV at clkbuf_leaf_212_clk_core (51.138, 224.64)
  figures: power_mw=156.07

=======================  ==========  ==========  ==========
figure (r6)              VDD         VSS         limit
=======================  ==========  ==========  ==========
worst drop               11.2 mV     12.8 mV     7.0 mV
worst drop, share        1.60%       1.82%       1.0%
worst outside the spot   6.9 mV      7.0 mV      7.0 mV
cells over 7 mV          11          17          0
=======================  ==========  ==========  ==========

The power is 104.1 mW of cells from the workload and 52 mW of macros
*(est.)*. The drop map is even (2 to 4 mV over most of the core) but for two
places:

- The top row beside the east edge of bank 0's inner column
  (x = 50.6 to 55.5 um, y = 224.4 um) reads 10 to 12.8 mV, against 3.5 mV
  a row lower. The M5 straps of both nets nearest to that edge (x = 50.172
  and 49.98 um) lie inside the column's 2 um halo, where there are no rows, so
  they take no M2 to M5 vias (12 M4 to M5 vias on the VDD strap, against 416
  on a strap in open rows). The rails from the halo to the next strap, 5 um
  east, are fed from one end only, and on the top row they feed a clock leaf
  buffer and an SRAM clock buffer.
- The north band above the last M6 strap (y = 226.3 to 226.5 um, around
  x = 74 um) reads 6.9 to 7.0 mV. It holds the input buffers of the ingress
  bus, whose inputs toggle every cycle in the workload.

By our estimate from the layers' resistance and the current (not a
measurement), the even part is mostly the M6 straps between the top's M7
crossings, 21.6 um apart (about 2.4 mV), and the two-cut V5 array at each M5
to M6 crossing (about 1 mV).

Proposed grid changes, in the partition floorplan's power grid block, not
made here because the layout is being rebuilt:

- Place the M5 straps so that none falls inside a macro column's halo, or add
  a VDD and a VSS M5 strap just outside each bank column's halo (for example
  ``add_pdn_stripe -layer M5 ... -starts_with`` in a grid over the bank
  channels), so that every row piece has a strap within 2.7 um of each end.
- Double the M6 straps (pitch 2.7 um) in the north 10 um under the ingress
  pins, or lower the M6 pitch to 2.7 um throughout. The top's M7 straps over
  the partitions at 10.8 um instead of 21.6 um would cut the M6 term by about
  four, at the cost of twice the M7 tracks that the top gives to power.

Not checked: the other three partitions' alignments to the top's M7 straps
(each lies 1.3 to 3.9 um east of ``u_port0``'s), DRC, and every check that
the killed run did not reach.

.. _voq_port_route_r4: voq_port_route_r4.rst
