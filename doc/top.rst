Crotone-VOQ top
===============

The top (``crotone_voq``) takes flits and control packets from the four NoC
channels, steers each data flit to one of the four port partitions, handles
configuration writes and statistics reads itself, and counts the flits that
each partition sends. It places the partitions as ``u_port0`` to ``u_port3``,
west to east, and passes their MAC and link ports straight through. The
ports and registers are those of Crotone-VOQ interface. This note gives the
edges, rules and figures behind them.

All edges are rising edges of ``clk_core``. Edge 1 of a path is the edge at
which its first register loads.

Units
-----

==================  ==============================  ===============================================
unit                instances                       job
==================  ==============================  ===============================================
``noc_ingress``     ``g_channel[I].u_ingress``      two-entry buffer with registered ready,
                                                    registered decode, send register
``plane_xbar``      ``u_xbar``                      plane grants, channel accept, credits, stall
                                                    bound, output register per plane
``cfg_unit``        ``u_cfg``                       one control packet per cycle, top registers,
                                                    partition writes, ``cfg_skip``
``stat_unit``       ``u_stat``                      sweep, read-modify-write per port, counters,
                                                    answers
``regfile_128x64``  ``u_stat.g_port[P].u_file``     wrapper of the 128x64 macro
                                                    (``u_stat.g_port[P].u_file.u_macro``)
``reset_sync``      ``u_reset``                     core reset synchronizer of the top
==================  ==============================  ===============================================

Every register of the top resets synchronously from ``u_reset``. Only the
core reset acts on the top, so a link reset keeps the top's registers and
statistics.

Ingress pipeline
----------------

A data flit accepted at edge 1 reaches the partition at edge 3 when its plane
is free and has a credit.

====  =========================================  =========================================================
figure                             value
=================================  =========================================================
cells                              34,842 (10,223 registers)
slack by the layout estimate       +1 ps
worst path by that estimate        a channel entry's valid bit through the plane grant and
                                   the channel accept to another channel's ready register
slack with ideal clocks, before    -153 ps, on the decode of an arriving header (high
buffering                          fan-out of the NoC input before buffers are added)
=================================  =========================================================

Synthesis gives spare time back to area, so most paths of the estimate end
within a few picoseconds of the clock. The other paths near the clock are the
register file's read data through the 64-bit increment (+11 ps) and the
decode of an arriving header (+31 ps). The estimate does not know the floorplan,
in which the plane grants cross the north strip and come back within the same
cycle.

Testing so far
--------------

These runs are scratch simulations of our own, outside the repository. The
top-level testbench is written separately from the interface document.

- ``link_rx`` alone: random link periods from 900 to 2,600 ps against the core
  clock, updates at 80% of link edges, 60 resets of either port or both at
  random times, checked against a model that drops edges 1 to 4 after each
  release. All runs passed, the longest latency was four core edges, and a
  model expecting edge 4 or edge 6 as the first taken update failed.
- The top with a stand-in partition (a FIFO, a five-edge grant pipeline that
  honours ``cfg_skip`` and spaces grants of one queue by four cycles):
  steered workload at one flit per cycle on every crossbar lane (4,096 flits
  per lane in 4,100 cycles), statistics reads under load within their bounds
  and in order, decode and stall discards counted, a plane-enable write
  passing a blocked plane, a core reset in traffic with ready and
  ``noc_rsp_valid`` low at once, and the sweep.
- Random steering, offered at one flit per cycle on every channel, gave
  0.65 flit per cycle per lane. A cycle model of the same entry rules gives
  0.65 with this pick and 0.71 with a maximum matching, below the 0.78 of the
  specification's estimate.

Not yet run: the top with the real partition, a four-state run from a random
start state, and resets at the minimum length in each cycle of a transfer at
the top.
