crotone_voq placement, run r10
==============================

Run r9 missed setup by -387.7 ps over all paths and -168.7 ps between
registers. Four structures of the top's RTL caused most of it:

- The raw ``rst_core_n`` reached every reset flop of the top within one period
  through the one synchronizer, whose scan bypass synthesis had merged into
  the gates behind it (``u_cfg.dest_enable[10]``, -387.6 ps).
- ``cfg_ready`` of each partition fed 19 levels of the configuration choice at
  the east end of the strip (-159.9 ps from ``u_port0/cfg_ready``).
- The NoC header was decoded in full (plane from the enables, destination
  enable) before the entry's decode register (``noc0_header[1]``, -249.0 ps).
- The statistics answer selected the port across the four register files in
  the cycle of the file read (``u_stat.read_port`` to ``u_stat.rsp_data``,
  -168.7 ps).

We changed the RTL as the top's notes now describe: a synchronizer per
channel and one at the east end, each gating only its handshake ports, with a
plain reset register behind each for the logic; the configuration choice from
a registered ``cfg_ready`` with a hold on ``cfg_valid``; a per-destination
table registered from the enables, so the header meets a 32-way select; and a
hold register per port before the answer select. The testbench passed 15 of
15 runs on the new RTL (``port_rate`` 0.9867, ``ingress_to_eligible`` 5,
``grant_to_flit`` 5, largest statistics latency 13 edges).

This run placed the top with the partition's abstract of run
voq_port_place_r7, not rebuilt, with the committed floorplan and placement
scripts, in a scratch folder. Synthesis gave 43,612 cells (11,211 registers).

=================================  =============  =============
figure                             r9             r10
=================================  =============  =============
worst slack, all paths, ps         -387.7         -241.9
worst slack, registers, ps         -168.7         -99.2
TNS, ps                            -75,794        -23,599
hold, ps                           +40.5          +40.5
area, um2                          157,228 (49%)  157,753 (49%)
cells after placement              58,090         59,814
edges short of tracks (GR)         0              0
=================================  =============  =============

Worst paths of r10::

  -241.9  rst_core_n -> noc_rsp_valid          (reset to port, 479.5 ps allowed)
  -213.9  rst_core_n -> noc0_ready
  -199.1  noc0_header[2] -> g_channel[0].u_ingress.decoded[1][3]
   -99.2  u_port0 (ing_credit) -> u_xbar.credit[0][2]
   -98.4  noc1_header[2] -> g_channel[1].u_ingress.decoded[1][1]
   -84.3  -> u_cfg.cfg_skip[3]
   -79.3  -> u_cfg.cfg_valid[0]
   -69.0  -> u_stat.hold_count[15]

No path from ``rst_core_n`` to a register of the logic is left among the
failing ones. Still open:

- The reset-to-port paths. The raw reset reaches the bypass of
  ``g_reset[0]`` only at 407 ps, through a chain of repair buffers that it
  shares with the partitions' reset pins, and ``noc_rsp_valid`` lies some
  1,300 um from the reset pin, which no buffered wire covers in 479.5 ps.
- The kept bypass maps to one OA222 whose third term joins ``rst_n`` and the
  synchronizer output, so case analysis on ``scan_mode`` does not cut the
  ``rst_n`` arc (it is no longer than the clear arc of the synchronizer
  beside it). Synthesis needs a setting that keeps this module as a plain
  multiplexer.
- The header decode of channels 0 and 1 (-199.1 ps): 275 ps of wire from the
  pins before the select, and the select still takes nine levels.
- Not checked: the shift mode, hold after a clock tree, a four-state run, and
  the partition rebuilt on its current RTL.
