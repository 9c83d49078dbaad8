Runs voq_port_route_r13 to r15 and crotone_voq_route_r14 to r17
===============================================================

These runs lay out the RTL with the buffer's reserve and pool and the link
reset's synchronizer on the core side (Crotone-VOQ specification, Buffer
share; Crotone-VOQ partition, Resets), from an empty build folder, with
``make all THREADS=8`` (layout stages at four threads). Each partition run
goes on from the placed database of the one before where only later stages
changed.

Partition
---------

=========================  ===================  ===================  ===================
figure                     r13 (fc1022b)        r14 (4e123f8)        r15 (60b173c)
=========================  ===================  ===================  ===================
synthesized cells          70,742               70,532               70,532
setup WNS at SS (regs)     -30.7 (+17.4) ps     +13.1 (+23.5) ps     +11.4 (+24.4) ps
setup TNS at SS            -53.5 ps             0                    0
hold WNS at FF (SS)        +8.6 (+24.0) ps      +6.6 (+21.2) ps      +7.3 (+19.0) ps
shift setup                n/a                  n/a                  +124.9 ps
router violations          0                    0                    0
cells (SLVT)               82,347 (12.2%)       83,128 (7.8%)        83,360 (6.7%)
=========================  ===================  ===================  ===================

- r13: synthesis shared one ``rst_core_n & !scan_en`` gate among
  ``ing_credit``, ``cfg_ready`` and ``mac_valid``, and the repair's buffer
  chain to ``mac_valid`` on the south edge ran through it, so
  ``rst_core_n`` reached ``cfg_ready`` in 140.7 ps and ``ing_credit`` in
  132.9 ps against their 110 ps. Each gate now takes the raw reset on its
  own.
- r14: the handshake paths met, but the setup repair on global routes took
  out the buffer behind ``rst_core_n``, which then met its gates directly,
  and sign-off's electrical check failed on it (``port_buffers``). The route
  stage now keeps the lone buffer behind each input port out of the repair.
- r15: the route stage alone ran again on r14's clock tree. Every path
  meets, the port buffer stays (``BUFx12f``), and the router leaves no
  violation.

The partition's sign-off run 6 judged r15 (`voq_port_signoff_full_6`_).

Top
---

The top was laid out four times on partition r15's views. Its RTL and
constraints are those of r13; the floorplan's statistics columns changed.

=========================  =================  =================  =================  ==================
figure                     r14 (60b173c)      r15 (792a8c7)      r16 (7246f99)      r17 (fd31367)
=========================  =================  =================  =================  ==================
column x (pin edge), um    697.214, 719.574   697.214, 719.574   701.096, 722.696   697.214, 718.814
router faults after fill   607                640                1,311              0
wiring faults (opens)      2                  0                  39                 0
setup WNS at SS, routed    +4.3 ps            -27.3 ps           -39.5 ps           -34.6 ps
setup WNS at SS, ECO       n/a                n/a                n/a                -31.6 ps
setup TNS at SS, ECO       n/a                n/a                n/a                -288 ps
register paths, ECO        n/a                n/a                n/a                +7.5 ps
hold WNS at FF, ECO        n/a                n/a                n/a                +11.4 ps
=========================  =================  =================  =================  ==================

- r14: the route stage stopped on two opens and left 607 faults, all along
  the west pins of statistics column 1 (``u_stat.g_port[2]`` and ``[3]``,
  x = 719.57 um): metal spacing, shorts and end-of-line keepouts on M4
  against the files' own VDD and VSS bars. Column 1 stood 22.36 um east of
  column 0, which puts its pins elsewhere on the M3 and M5 track grids and
  0.22 um from a grid M5 pair, where column 0's are 0.98 um from one.
- r15: the rows were cut in a 4 um strip in front of each column's pins.
  The faults stayed at the same places (640), so the cells there were not
  the cause; the ECO left 648.
- r16: both columns were moved east so that the first M5 pair stands 2.5 um
  inside each pin edge. Both columns then failed (1,311 faults, 39 opens),
  so the straps' distance is not the cause either.
- r17: column 1 stands 21.6 um (four strap pitches, a multiple of every
  track pitch below M7) east of column 0, whose place is that of r13, and
  the strip is gone. Both columns' pins now meet the grids as column 0's
  always did, and the router leaves no fault.

Open: setup at the top
~~~~~~~~~~~~~~~~~~~~~~

r17 misses setup at SS by 31.6 ps (TNS -288 ps over 20 endpoints), all on
the NoC header inputs of channels 0 and 2 to their decode registers::

  noc0_header[0] -> g_channel[0].u_ingress.decoded[0][4]   -31.6 ps
  noc2_header[3] -> g_channel[2].u_ingress.decoded[0][3]   -19.7 ps

The report gives the decode registers' clock as 533.8 ps, 48.9 ps ahead of
the reference register (582.7 ps). That figure is their early arrival, with
the 5% early derate on the whole tree, against the reference register's late
arrival: the input path's launch and capture share no clock path that the
timer can credit back. At equal derates the decode registers stand 33.5 ps
after the reference register, as the tree stage set them. The next stage of
the decode registers has 9.4 ps (``decoded[0][6]`` of channel 3 to
``send_class[1]`` of channel 1, through four hold buffers of 100 ps at the
D pin), so clock skew alone could not mend the header paths on this
database. The ECO's repair (now with ``-all_gains``) gained 3 ps. The causes
and the ECO that followed are in `route_r18`_.

The sign-off command's timing groups alone on r17 (``--only
slack,electrical,parasitics,corners``, 4,881 s) agree: setup at SS in
``func`` misses by 48.7 ps on the same header paths (30 of 25,367
endpoints), every other mode and corner meets setup and hold (hold +10.8 ps
at FF). Their electrical check fails twice: one pin over the slew limit in
every mode and corner (``rebuffer17438/A``, 0.434 ns at SS against
0.32 ns), which the ECO's repair had reported and left, and ``scan_out[4]``,
whose port buffer the repairs took out; the route stage keeps the buffers
of input ports only. Both stand in ``signoff/pending``.

Flat timing and the project's checks on r17 and r15 are given in
Crotone-VOQ integration notes, Project checks.

.. _voq_port_signoff_full_6: voq_port_signoff_full_6.rst
.. _route_r18: route_r18.rst
