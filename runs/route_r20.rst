Run crotone_voq_route_r20
=========================

Run r20 is the top's layout with the top's four scan chains' pins moved to
the north strip and a reworked ECO stage. It was built by ``make
final-crotone_voq`` from commit 087f496, every stage of the top from the
floorplan on. The partition is r15.

Why
---

Two faults of r18 (`route_r18`_) stood open after sign-off's timing
(`crotone_voq_signoff_8`_), and the check of flat timing on r18 failed once
the final stage had been built again.

- Flat timing at FF missed hold by 4.1 ps on ``noc2_header[1]`` into channel
  2's decode registers. The figures of r18 in the integration notes (+7.3 ps)
  came from a run before the ECO's late clock step had its last form.
- The ECO's repairs counted the port budgets from a register that the
  constraints picked on estimated wires, as they were read ahead of
  extraction. Read again on r18's extraction, the header paths lose 6 ps of
  setup and gain 10 ps of hold at FF. Sign-off picks its register on its own
  extraction.
- Sign-off's extraction reads the header paths 17 ps slower than the flow's
  (the laypnr timer on sign-off's SPEF of r18: -9.2 ps, against +6.7 ps on
  its own), and flat timing counts the header inputs from the mean clock of
  both levels, 16 ps ahead at FF of the register that the top alone picks.
- Of r18's hold buffers, 444 stood on paths within 40 ps of setup after the
  repair rounds, among them a 30 ps buffer on channel 0's worst header path
  with 20 ps of hold to spare. They were added by the rounds, after the
  step that takes out spare hold buffers.
- ``scan_out[0]`` left chain 0 at the west end of the north strip and ran
  234 um down the west edge, along partition 0, to its pin near the
  south-west corner. No repeater can stand there, and sign-off read 0.435 ns
  of slew at the end of that wire.

Changes
-------

- Floorplan: each of the top's four chains has its ``scan_in`` and
  ``scan_out`` pins on the west edge at the height of its stripe in the
  north strip. The partitions' chains, the clocks and the scan controls stay
  at the south-west corner.
- ECO: the constraints are read again after each extraction. The decode
  registers get 17 ps more setup uncertainty and 16 ps more hold uncertainty
  for the ECO's own repairs, which the stage's final reports leave out.
  Spare hold buffers are sought again after the repair rounds, and two more
  rounds follow.

The ECO alone on r17's route (r19, not kept) met flat timing at SS (+6.4
ps) but missed hold at FF by 7.3 ps on channel 2's header inputs, since the
late clocks there had to reach 427 ps at FF against a reference of 318 ps,
and the insertion at SS reached 647.7 ps against the limit of 650 ps.

Result
------

The new placement left the header paths shorter than r17's. The ECO took
out no partition pad buffer (the top's registers at 516.5 ps, the
partitions' at 519.9 ps), took out 2,818 of 2,852 hold buffers on late
paths, put 14 late clock buffers on ten of the eleven decode groups, and 15
more hold buffers went after the rounds. Worst setup slack at SS into and
out of each channel's decode registers, the first three columns with the
ECO's margins:

=======  ===============  ===============  ===============  ===============
channel  routed           after late       after spare      r20 ECO
                          clocks           hold buffers     (no margins)
=======  ===============  ===============  ===============  ===============
0        -7.4 / +74.8     +16.8 / +22.6    +7.4 / +22.2     +24.4 / +22.2
1        +4.5 / +34.2     +27.8 / +7.9     +3.8 / +8.0      +20.8 / +8.0
2        +0.9 / +48.4     +24.8 / +21.8    +3.9 / +18.7     +20.9 / +18.7
3        -0.9 / +67.4     +34.4 / +36.8    +2.3 / +34.9     +19.3 / +34.9
=======  ===============  ===============  ===============  ===============

==================================  ==================  ==================
figure                              r18 ECO             r20 ECO
==================================  ==================  ==================
setup WNS at SS (registers)         +6.6 (+6.9) ps      +6.4 (+8.0) ps
setup TNS at SS                     0                   0
hold WNS at SS, FF                  +25.2, +3.8 ps      +32.6, +10.8 ps
FF setup                            +164.4 ps           +184.7 ps
router violations after fill        0                   0
wiring faults, antenna violations   0, 0                0, 0
cells (SLVT)                        72,467 (10.1%)      72,172 (12.8%)
area                                159,300 um2 (49%)   159,382 um2 (49%)
flat setup WNS at SS                +8.4 ps             +1.4 ps
flat hold WNS at FF                 -4.1 ps             +7.3 ps
flat clock skew at SS, FF           94.8, 62.8 ps       111.1, 64.9 ps
flat insertion at SS                624.6 ps            610.5 ps
wall time of the ECO                444 s               789 s
==================================  ==================  ==================

The flat worst setup path at SS is ``noc3_data[30]`` into channel 3's
ingress data registers (three buffers of 74 to 100 ps on a long wire), and
the flat worst hold path at FF lies inside partition 0, into a buffer
macro's write data. The skew across both levels comes from the top's
earliest registers (499.4 ps at SS) against its decode registers (610.5
ps), with the partitions' registers between them (535.0 to 558.6 ps).

The project's checks on r20 and r15: route, constraints, area, flat timing,
clock skew, scan shift (36 chains), reset X, equivalence of the top's final
netlist.

.. _route_r18: route_r18.rst
.. _crotone_voq_signoff_8: crotone_voq_signoff_8.rst
