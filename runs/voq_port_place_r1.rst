voq_port placement, runs r1 and r2
==================================

First placement of the synthesized partition (99,690 cells, 22,180 scan
flops after the swap, 18 macros) in the floorplan of the plan: banks as two
columns of four 256x64 macros each side, pins over the centre of the north
and south edges, eight chains stitched by location.

Run r1 had no timing repair after placement, only the design repair. Its
worst path was 603 ps late, and 341 endpoints missed by more than 125 ps.
The logic depth histogram showed 4,430 endpoints at 34 to 42 cells.

::

  Startpoint: u_deq_path.queue[2][3]$_DFF_P_
  Endpoint: u_buf_mgr.occupancy[12][7]$_SDFFE_PP0P_
     7    6.3   41.0   56.6  214.2 v _138960_/Y (AND2x2_ASAP7_75t_R)
     1    2.1   93.4   90.8  480.9 v _144093_/CON (FAx1_ASAP7_75t_R)
     ...                                five more FAx1 carry stages
     2    9.2  428.5  371.7 1228.1 v _151211_/SN (FAx1_ASAP7_75t_R)
                            1414.6   data arrival time
                            -603.4   slack (VIOLATED)

Diagnosis: the per-destination occupancy counter of the buffer manager
decodes the completing destination from the dequeue pipeline and then adds
or subtracts one through a ten-bit ripple of full adders, whose last sum
drives the wire to the counter register. Repair cannot shorten the ripple.
The other failing endpoints were the same counters reached from
``u_enq_path.read_ptr`` through the arrival's destination match, the 32-way
occupancy select and the share compare that decides ``enq_valid``.

Run r2 added ``repair_timing -setup`` after the design repair. The worst path
improved to -362.7 ps and TNS from -317 ns to -56 ns, with the same
occupancy paths on top. The RTL then shortened the allocation, completion
and window paths, which run r3 placed.

======  ===========  ==========  =================
run     WNS ps       TNS ps      endpoints < 0
======  ===========  ==========  =================
r1      -603.4       -317,334    about 9,500
r2      -362.7       -56,227     617 (report cut)
======  ===========  ==========  =================

Scan
----

Every DFFHQN is replaced after the floorplan by the SDFH of the same drive
and threshold, because the kit's scan swap crashes. The synchronizers' flops
have an asynchronous reset (DFFASRHQN), so they are not swapped and stay off
the chains. After the first placement the flops of each clock domain are cut
into vertical stripes, one a chain: seven chains of about 3,200 flops on
``clk_core`` and one of 239 on ``clk_link``. SDFH has only a QN output, and
QN feeds the next SI, so each stage inverts the shifted bit: a pattern
shifted in at ``scan_in[k]`` comes out of ``scan_out[k]`` inverted once per
flop of the chain. A shift test must expect that.

``scan_en`` reaches every SE pin through a buffer tree that the design
repair builds (the run's ``scan_en.rpt`` lists its first level).
