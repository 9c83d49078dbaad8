voq_port placement, run r5
==========================

Run r5 repairs timing a second time after legalization and legalizes again.
The worst register path is now 4.6 ps late, within the credit table, and TNS
is -238 ps, almost all of it on one scan input path.

::

  Startpoint: u_credit_table.size_apply_dest[1]$_DFF_P_
  Endpoint: u_credit_table.room_at_ack[10]$_DFF_P_
                              -4.6   slack (VIOLATED)

  Startpoint: scan_in[7] (input port clocked by clk_core)
  Endpoint: u_link_rx.write_gray[0]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by clk_link)
                 0.0 102601.0 102601.0   clock clk_core (rise edge)
                      174.0 102775.0 ^ input external delay
                 8.0    0.0 102793.5 ^ u_link_rx.write_gray[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                 0.0 102616.2 102616.2   clock clk_link (rise edge)
                            -228.9   slack (VIOLATED)

The scan input path is not a layout fault. Chain 7 holds the ``clk_link``
flops, and the functional SDC gives every ``scan_in`` bit a delay against
``clk_core`` as well as against ``clk_link``. The placer times the
``clk_core`` delay into a ``clk_link`` flop on the nearest pair of edges of
the two asynchronous clocks (15 ps apart), and the crossing bound of the SDC
does not take this path from an input port. The wire is a single port
buffer. It is left to the constraints, and shift mode times the chains.

======  =================  ==========  ===========
run     worst reg. ps      TNS ps      SLVT cells
======  =================  ==========  ===========
r4      -149.0             -610        9.7%
r5      -4.6               -238        8.9%
======  =================  ==========  ===========

The placed register slack is within the target of 5% of the 869.5 ps period
(43 ps). Not checked in this run: hold with a clock tree, routing, the
floorplan check's figures against sign-off (``signoff run --early`` was not
run on this DEF here).
