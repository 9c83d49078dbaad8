voq_port routing, runs r3 to r6
===============================

Both runs take the partition from the placement of run voq_port_place_r7
through the clock tree of `voq_port_cts_r1`_ (r3 settings), global route,
repair on global routes, detailed route on M2 to M6 with pin access on M1,
fill, extraction with the platform's rules, and the final database, GDS,
netlist and views. Run r6 is the partition's hand-off run.

Routing
-------

The global route closes with no overflow after four extra rounds, and the
detailed route ends clean, in 23 s on four threads in r4::

  [INFO GRT-9011] Tightest area (116.3, 54.7) (118.6, 57.0) um: 120% of what detailed routing can fill; 4.7% of the die is above 100%.
  router violations after fill: 0
  wiring faults: 0
  antenna violations after detailed route: 0

The kit's technology LEF has no antenna rules, so the antenna count is zero
by the LEF and no repair was needed. Signal wire is 716,026 um, none of it
above M6. Fill cells of all three thresholds are needed: with LVT fillers
alone the fill stopped on rows whose neighbours are RVT (run r1).

Scan enable slew (r3)
---------------------

Sign-off on run r3 (``--only slack,clocks,electrical,routing``) passed
routing and failed two checks::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 19 pins over; worst rebuffer801/A 0.3242 ns (at most 0.32)
  FAIL  slack        39 of 42 items passed
        fail output_setup/shift/SS: -0.53682 ns (at least 0), rst_core_n to ing_credit; 4 of 631 endpoints miss

The worst of the 19 pins lies on the scan enable's buffer tree, which
placement built from weak RVT cells (rebuffer801 is fed from ``scan_en``
through two of them). The functional SDC holds ``scan_en`` and ``scan_mode`` at 0,
so the flow's timer had no slew on those nets and repair passed them by,
while sign-off still holds them to the limit. From r4 the clock tree and the
route stages lift that case analysis for ``repair_design`` alone, and the
route stage writes ``electrical_scan.rpt`` without it. With the case lifted
the r3 database reads 331 ps against the 320 ps limit, and r4's reads none
over.

The shift-mode miss is not a layout fault. The shift SDC bounds every path
from the reset ports by 869.5 ps and gives the outputs 1,000 ps of external
delay, so a reset path that reaches an output through the handshake gating
(``ing_credit``, ``mac_valid``, ``cfg_ready``) has a required time below
zero. The path itself takes 406 ps. It needs a change of the constraints and
stays open here.

Port buffers (r5, r6)
---------------------

Sign-off on the top found an input port with no buffer before its logic,
which placement's repair had taken out (``noc3_valid``). From r5 the clock
tree stage puts a BUFx4, kept out of the repairs, on every input whose net
does not end in a single buffer or inverter. In r5 that also caught 55
unused inputs of the partition (``cfg_data`` and ``lnk_data`` bits that
drive nothing), whose buffers would have driven nothing, so r6 leaves ports
without loads alone. In r6 only ``scan_en`` and ``scan_mode`` get one.

Timing
------

With extracted parasitics the worst setup path of r4 is in the buffer
manager's parity ready index, and the worst hold path is a bank read into the
MAC data register at the fast corner::

  Startpoint: u_buf_mgr.g_bank[0].g_parity[0].ready_index[6]$_DFFE_PP_
  Endpoint: u_buf_mgr.g_bank[0].g_parity[0].ready_index[4]$_DFFE_PP_
                      265.7  265.7   clock network delay (propagated)
                            1052.8   data arrival time
                            1077.9   data required time
                              25.0   slack (MET)

  Startpoint: u_deq_path.bank_data[1][226]$_DFFE_PP_
  Endpoint: u_deq_path.mac_data[189]$_DFFE_PP_ (corner FF)
                                7.1   slack (MET)

=============================  ==========  ==========  ==========  ==========  ==========
figure                         r2          r3          r4          r6          limit
=============================  ==========  ==========  ==========  ==========  ==========
SS setup WNS ps                +24.5       +34.3       +25.0       +32.7       0
SS hold ps                     +15.8       +17.2       +15.3       +17.4       0
FF hold ps                     +5.9        +8.7        +7.1        +8.7        0
global route overflow          0           0           0           0           0
router violations              0           0           0           0           0
scan slew over limit           n/a         19 pins     0           0           0
cells                          n/a         82,252      82,150      82,163      n/a
=============================  ==========  ==========  ==========  ==========  ==========

Run r2 differs from r3 only in the place of the root pad buffers, which moved
by half a micron, r4 from r3 in the scan enable's repair, and r6 from r4 in
two port buffers. The 10 ps between them is the spread that repair gives on
such a change. In r6 the worst setup path is again in the parity ready index
(``ready_index[3]`` to ``ready_index[0]`` of bank 0, +32.7 ps), and the worst
hold path runs from ``u_deq_path.mac_data[239]`` to
``u_queue_state.head[37][1]`` at the fast corner (+8.7 ps).

Clock tree
----------

==========  ==========================  ==========================
clock (r6)  SS                          FF
==========  ==========================  ==========================
clk_core    244.2 ps mean, spread 22.2  146.3 ps mean, spread 24.2
clk_link    242.4 ps mean, spread 2.5   141.0 ps mean, spread 2.8
==========  ==========================  ==========================

The mean is the registers' mean insertion from the clock pin, midway between
early and late arrival, and the spread is that of the registers' midway
arrivals. With the 5% derates, early at the first register against late at
the last, ``clk_core`` spans 216.7 to 277.5 ps at SS (60.8 ps). Both clocks
stay between 230 and 270 ps at SS, and every SRAM clock pin lies within -3.3
and +6.1 ps of the registers' mean. Sign-off's clocks check passed all 16
items on r4 (2,130 s).

Sign-off on r6 (``--only slack,electrical,routing``, 504 s) passes
electrical and routing, and fails slack on the same four shift-mode reset
paths alone (-551 ps at SS). Its worst hold slack is +8.0 ps. The routed
netlists of r4 and r6 are proven equal to the RTL by the
project's equivalence target. Not checked in these runs: DRC and LVS of the
GDS, IR drop, and the shift mode in the flow's own timing (sign-off times
it).

.. _voq_port_cts_r1: voq_port_cts_r1.rst
