crotone_voq placement, runs r5 and r6
=====================================

Run r5 placed the floorplan of run r3 with the SDC that times every scan
port against its chain's clock. The scan paths across the two clocks went
away, and the worst path became the reset again:

::

  Startpoint: rst_core_n (input port)
  Endpoint: noc0_ready (output port clocked by clk_core)
                            -657.1   slack (VIOLATED)

The statistics files stood at the core's east edge, some 280 um east of the
row, with the configuration and statistics logic spread between them and
the row (``u_stat.rsp_data`` from x = 817 to 1,008 um). Run r6 moves the two
columns of statistics files to 20 um beyond the row's east end, still out of
the crossbar's span, and the ``noc_rsp_`` pins with them. The reset, the
statistics events and the answers all got shorter:

==============================================  ===========  ===========
worst slack, ps                                 r5           r6
==============================================  ===========  ===========
all paths                                       -657.1       -463.3
register to register (``u_stat.rsp_data``)      -441.1       -304.0
reset to ``u_cfg`` registers                    -570.0       -463.3
``noc0_header`` to channel 0 decode             -269.9       -261.8
TNS                                             -175,535     -101,350
==============================================  ===========  ===========

What remains is not a matter of placement alone:

- ``rst_core_n`` from the south-west corner reaches the configuration
  registers and every handshake output under a bound of one core period,
  through the synchronizer's asynchronous clear arc. The die is over
  1,000 um wide, so the bound cannot hold from one corner.
- The statistics read (``u_stat.read_port`` to ``u_stat.rsp_data``) selects
  among the four files and the counters in one cycle over some 250 um.
- Channel 0's header decode gets 480 ps after the 390 ps input delay and
  sits about 300 um from its pins, near the crossbar.
- ``scan_out[28]`` (partition 3's chain 0) runs 650 um to the west edge and
  misses its functional-mode output delay by 229 ps. Shift mode has 5 ns.

Not checked: global routing of the north strip (the plan's 85 um figure),
hold with a clock tree.
