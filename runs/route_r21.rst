Runs voq_port_route_r16 and crotone_voq_route_r21
==================================================

Partition run r16 and top run r21 are the layouts of the buffer's pool rule,
in which every entry above a destination's reserve counts against the pool
(Crotone-VOQ specification, Buffer share). Both were built by ``make
final-voq_port final-crotone_voq``, every stage from synthesis, from the RTL
of commit 98f4c26. The partition's figures below are those of the flow at
commit aca57ea, the top's those of the flow at commit 4924f5d.

Partition r16
-------------

The new netlist has 70,301 cells (70,532 in r15). Its first route missed
setup by 16.8 ps at SS on two port paths, ``rst_core_n`` to ``stat_valid``
and to ``ing_credit``, whose budget is 110 ps:

::

  rst_core_n (in)                                   2.0
  port_input14906/Y (BUFx4_ASAP7_75t_L)            40.6   10.8 fF
  rebuffer1167/Y (BUFx3_ASAP7_75t_SL)              32.9
  _099308_/Y (AND3x2_ASAP7_75t_SL)                 30.5
  output10622/Y (BUFx6f_ASAP7_75t_SL)              20.0
  stat_valid (out)                                126.8   slack -16.8

The input pin of ``rst_core_n`` stands 56 um west of the two outputs on the
north edge. The route stage keeps every port's lone buffer away from the
repair (sign-off wants one between each input and its logic), so the LVT
buffer could not be sized either. The route stage now lets the repair size
the kept buffers, and swap their threshold, in a pass of its own after the
setup repair, with no buffer taken out. r15 met these paths by 11 ps on a
placement that put the gates nearer the pin.

==================================  ==================  ==================
figure                              r15                 r16
==================================  ==================  ==================
setup WNS at SS (registers)         +11.4 (+24.4) ps    +9.7 (+28.3) ps
hold WNS at SS, FF                  n/a, +7.3 ps        +27.2, +8.7 ps
router violations after fill        0                   0
cells (SLVT)                        n/a                 83,161 (9.8%)
area                                24,403 um2 (68%)    24,465 um2 (68%)
==================================  ==================  ==================

The partition's whole sign-off run 8 on r16 ends open on the rate goal
alone (`voq_port_signoff_full_8`_).

Top r21
-------

The top's place, tree and route stages ran again on the partition's new
views. The top's tree came in 37 ps over its target (592.2 ps against
554.7 ps on estimated wires; r20 came in 3 ps under it), so the tree stage
put a 27 ps pad buffer at each partition's clock pin, and the top's
registers stood at 550.1 ps on extracted wires against r20's 516.5 ps. The
ECO was run three times on r21's route, each time with the fixes that the
one before asked for:

1. With r20's ECO, setup +10.7 ps at SS but hold -9.4 ps at FF, on channel
   2's header kind bits into its decode registers. The repair rounds left
   those ends 26 ps short inside the ECO (with its hold margin) and added
   nothing, since at each point that they could pad, paths from other header
   bits had no setup to give. The kind bits' own branches had up to 112 ps
   of setup slack (``_61347_/C2``).
2. With the new step that puts delay cells on those branches (147 cells on
   35 ends): setup +10.7 ps, hold +10.9 ps at FF. Flat timing then failed
   three ways: setup -5.1 ps at SS on ``noc0_data[68]`` (+10.7 ps at the top
   alone), clock skew 133.8 ps against 120 ps, and insertion 661.4 ps
   against 650 ps. The late clock step had given several decode groups
   three more buffers, up to 661.3 ps.
3. With the late clocks held to 640 ps at SS and 16 ps more setup
   uncertainty on the ingress registers inside the ECO: the result below.

==================================  ==================  ==================
figure                              r20 ECO             r21 ECO
==================================  ==================  ==================
setup WNS at SS (registers)         +6.4 (+8.0) ps      +16.4 (+31.4) ps
setup TNS at SS                     0                   0
hold WNS at SS, FF                  +32.6, +10.8 ps     +31.9, +10.9 ps
FF setup                            +184.7 ps           +178.0 ps
header into decode at SS, ch 0-3    +24.4 +20.8 +20.9   +23.1 +19.4 +16.4
                                    +19.3 ps            +17.8 ps
delay cells on branches             none                173 on 31 ends
router violations after fill        0                   0
cells (SLVT)                        72,172 (12.8%)      72,543 (14.4%)
area                                159,382 um2 (49%)   159,447 um2 (49%)
registers' clock at SS, midway      499.4 to 610.6 ps   527.6 to 640.8 ps
wall time of the ECO                789 s               834 s
==================================  ==================  ==================

Flat timing and clocks
----------------------

``make flat-timing`` on r21 and r16, after the third ECO:

==================================  ==================  ==================
figure                              r20 and r15         r21 and r16
==================================  ==================  ==================
flat setup WNS at SS                +1.4 ps             +4.1 ps
flat hold WNS at FF                 +7.3 ps             +8.7 ps
clock skew at SS, FF                111.1, 64.9 ps      113.3, 62.4 ps
insertion at SS                     610.5 ps            640.9 ps
skew within a partition at SS       20.7 ps             28.3 ps
==================================  ==================  ==================

The flat worst setup path at SS is ``noc1_header[0]`` into channel 1's
decode registers, and the flat worst hold path at FF lies inside a
partition, between two write data registers of its enqueue path. After the
second ECO the same check read -5.1 ps at SS on ``noc0_data[68]``, skew
133.8 ps and insertion 661.4 ps, and it failed.

The project's checks on r21 and r16, each run on its own: route,
constraints, area, floorplan, withdrawn shapes, flat timing, clock skew
within the partition, scan shift (36 chains), reset X on the RTL and the
final netlist, reset assertion at both levels, equivalence of both final
netlists. All pass.

The sign-off command's timing, LVS, placement, grid, macros, bench, coverage
and mutant groups pass on r21, each run on its own (see
`crotone_voq_signoff_10`_), and so do its DRC and routing groups
(`crotone_voq_signoff_12`_); routing agrees with the router's count of 0
violations after fill. The 353 markers that run 11 reported
(`crotone_voq_signoff_11`_) were those of the group's first tiling alone,
which its second tiling does not repeat.

.. _voq_port_signoff_full_8: voq_port_signoff_full_8.rst
.. _crotone_voq_signoff_10: crotone_voq_signoff_10.rst
.. _crotone_voq_signoff_11: crotone_voq_signoff_11.rst
.. _crotone_voq_signoff_12: crotone_voq_signoff_12.rst
