crotone_voq placement, run r2
=============================

The top places 41,803 synthesized cells (10,220 scan flops in four chains)
around the four partitions, which stand as the abstract and slow timing view
of partition run r5. The die is 1,049.76 x 349.92 um. The worst path is
871 ps late and TNS is -234 ns. Nearly all of it comes from two kinds of
path that the floorplan makes long.

::

  Startpoint: rst_core_n (input port)
  Endpoint: noc_rsp_valid (output port clocked by clk_core)
     1    2.5   19.5    5.0    5.0 v rst_core_n (in)
     ...                                32 buffers, 742 ps
     2    3.7   26.0   42.1  784.2 v _042616_/Y (OA222x2_ASAP7_75t_SL)
     ...
                21.2    0.6 1187.3 v noc_rsp_valid (out)
                     -390.0  479.5   output external delay
                            -707.8   slack (VIOLATED)

  Startpoint: u_port3 (rising edge-triggered flip-flop clocked by clk_link)
  Endpoint: scan_out[35] (output port clocked by clk_core)
                            -870.7   slack (VIOLATED)

Diagnosis:

- The raw ``rst_core_n`` enters at the south-west corner and gates every
  port handshake through the synchronizer's asynchronously asserted output,
  under a bound of one core period. ``noc_rsp_valid`` leaves at the north
  edge's east end, about 1,300 um away, so the bound leaves 479.5 ps for a
  wire that needs some 700 ps even when buffered ideally. The same bound
  reaches the configuration registers at the east end (-664 ps), where the
  reset arrives through the synchronizer's asynchronous clear arc as a
  synchronous reset.
- The partitions' ``scan_out`` bits run to the west edge (up to 700 um) and
  are timed in functional mode against ``clk_core``, also from the
  ``clk_link`` chain of each partition, on the nearest edges of the two
  asynchronous clocks.

Neither is mended by placement. Both are open points for the constraints and
the plan: a budget of its own for the reset's assertion path, or the reset
and the statistics pins nearer each other, and functional-mode scan ports
that are not timed across the two clocks.

======  =================  ==========
run     WNS ps             TNS ps
======  =================  ==========
r1      -934.9             -180,347
r2      -870.7             -233,993
======  =================  ==========

Run r1 used the abstract of partition run r2 and r2 that of partition run
r5. Not checked: register-to-register slack of the top alone, which the two
groups above hide; routing; hold with a clock tree.
