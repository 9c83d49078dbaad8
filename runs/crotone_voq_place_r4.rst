crotone_voq placement, runs r4 and r7 (failed)
==============================================

Run r3 placed each channel's ingress logic near the middle of the north
strip, pulled there by the crossbar, about 300 um from its pins above
partition 0. Run r4 tried to hold the logic to the plan with inclusive
regions: each ``g_channel[i].u_ingress`` over partition i in the north strip,
and ``u_cfg`` with ``u_stat`` east of the row.

The placement got far worse. The legalizer moved cells by up to 655 um
(11 um on average), and the repair then drove wires of 50 to 96 fF:

::

  Startpoint: u_stat.g_port[3].u_file.u_macro
  Endpoint: u_stat.g_port[3].back_data[59]$_DFFE_PP_
     1   95.8   49.0  239.8  239.8 v u_stat.g_port[3].u_file.u_macro/rdata_out[5] (fakeregfile_128x64)
     1   59.2   41.4  952.7 1192.5 v rebuffer12858/Y (BUFx8_ASAP7_75t_SL)
                           -3098.6   slack (VIOLATED)

======  ============  ============  ===========
run     WNS ps        TNS ps        SLVT cells
======  ============  ============  ===========
r3      -870.7        -209,110      8.5%
r4      -3,098.6      -4,677,107    24.5%
======  ============  ============  ===========

The regions were taken out again. Run r7, on the floorplan of run r6,
kept only the four ingress regions. The legalizer again moved cells by up to
574 um, and the crossbar's input registers came out 1,661 ps late
(``u_xbar.ing_data[263]``), with TNS at -1,569 ns and 30% SLVT cells. The
global placement does not hold these cells in their regions, so the
legalizer drags them in afterwards. The regions stay out, and channel 0's
decode paths (-262 ps from ``noc0_header`` to
``g_channel[0].u_ingress.decoded`` in run r6) remain open. Not tried: soft
guides that the legalizer may leave.
