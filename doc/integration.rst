Crotone-VOQ integration notes
=============================

Crotone-VOQ is handed to chip integration as one hardened top
(``crotone_voq``) that contains four copies of one hardened port partition
(``voq_port``), on ASAP7. The top's outline is planned at about 981 x 327 um
and the partition's at about 166 x 232 um. The first layout of each level sets
the final figures, which the run records give. The ports, registers and
timing of every transfer are given in the interface document (Crotone-VOQ
interface), and the design, floorplan and targets in the specification
(Crotone-VOQ specification).

Deliverables
------------

Both levels are built from the repository by make. The views are written per
level, and the partition's views are the ones the top was built with.

===============================  =====================  ==============================================
view                             levels                 contents
===============================  =====================  ==============================================
abstract LEF                     ``voq_port``           outline, signal pins on M5 (north and south
                                                        edges), supply pins on M6, obstructions on M1
                                                        to M6
GDS                              both                   the routed layout, the top with the partition
                                                        as a cell of its own
Liberty                          both                   one view per corner (SS, TT, FF)
netlist                          both                   synthesized, and final with scan stitched
SPEF                             both                   one per corner, from the final layout
constraints                      both                   one SDC per mode (``func``, ``shift``)
pin order                        both                   edge, layer and order of every pin
withdrawn-shape check            both                   fails on a netlist that instantiates
                                                        fakeram_256x128
===============================  =====================  ==============================================

Note these points about the views.

- The kit has no layout for its fakeram and fakeregfile macros, so each GDS
  holds them as cells of their names with no shapes. The chip's memory
  layouts are merged in by name.
- The macros' Liberty is a typical-only view, which the slow and fast views of
  both levels use with a 10% derate. Every timing figure that passes through
  a macro is therefore an estimate until the memory views are replaced.
- The hand-off Liberty views must be written from the routed layout, one
  corner to a session, from constraints without a driving cell on the clock
  ports. With several corners loaded, the fast view would get the slow
  clock-to-output, and a driving cell on the clock port would add its delay
  to every arc. The views that the build writes today come from the placed
  partition with estimated wires, so that the top can start, and serve for
  the top's early work only.
- The abstract LEF and the GDS of ``voq_port`` must come from the same run,
  and the top's GDS merges that GDS.

Placement and pins
------------------

The four partitions stand in a row at R0, flush with the top's west edge,
with 10 um channels between them (``u_port0`` to ``u_port3``, west to east).
NoC channel ``I`` has its pins on the north edge above partition ``I``, and
MAC and link port ``I`` on the south edge below partition ``I``. The
statistics answer (``noc_rsp_``) lies at the east end of the north edge.
Clocks and scan lie on the west edge near the south-west corner, and the
resets at the north end of the west edge. Within each channel's pin row the
handshake and header stand between the two halves of the data bus.
Pins on the north and south edges are on M5, and those on the west edge on
M4.

Clocks
------

Both clocks enter at the south-west corner, where the die's clock spine ends.
The top's tree starts at its clock pins and reaches every register of both
levels at about 600 ps at the slow corner, within a budget of 650 ps. The chip's spine should deliver
``clk_core`` and ``clk_link`` to those pins and balance its own sinks with the
top's registers, not with its clock pins.

``clk_core`` runs at 1.15 GHz and ``clk_link`` at 906.25 MHz. The two are
asynchronous and meet only in each partition's link FIFO. In ``shift`` both
clock ports carry the 200 MHz scan clock.

The port budgets of the top (Timing targets in the specification) count from
the mean clock arrival at the registers, so the chip's logic on the other side
of a port sees them against the clock at its own registers, once both trees
are balanced.

Resets
------

``rst_core_n`` and ``rst_link_n`` are active low and may be asserted at any
time, without a clock. Each is released through synchronizers inside the top
and the partitions, so the chip's reset controller needs no synchronizer of
its own. Each must be held low for the minimum length that the interface
document gives in its section Resets. ``scan_mode`` must be 0 in functional
operation, because it bypasses the reset synchronizers. While ``scan_en`` is
high every handshake output (``nocI_ready``, ``noc_rsp_valid``,
``macI_valid``) is low, and while it is low every ``scan_out`` bit is low.

After a reset of either domain, every destination's credit, window and
sequence numbers are cleared, and no queue is eligible until the chip's
software has written its credit limit and window size again. Software must
make those writes only once the peer is quiet (no flit from before the reset
left in its buffer, every return and acknowledgement for them delivered, its
receive sequence restarted at 0), and must have no configuration write for a
partition in flight when a reset may come. The specification gives these
rules under Decisions from the models.

Scan
----

The design has 36 scan chains, shifted at 200 MHz with ``scan_en`` and
``scan_mode`` high. Each clock domain has chains of its own, so both clock
ports must toggle during shift.

=====================  ===============================  ======================================
chain                  pins                             stitched
=====================  ===============================  ======================================
top chain k (0 to 3)   ``scan_in[k]``, ``scan_out[k]``  by location in the top's strips
partition p chain k    ``scan_in[4 + 8p + k]``,         by location in partition p, with its
(k from 0 to 7)        ``scan_out[4 + 8p + k]``         scan pins on its south edge
=====================  ===============================  ======================================

The first stage of every synchronizer is off the chains. Clock gates are
enabled in shift by ``scan_en``. Chain 7 of each partition holds the
``clk_link`` registers of its link FIFO and shifts on ``clk_link``, and every
other chain shifts on ``clk_core``. The constraints document gives the scan
bits of each clock (Constraints, section Scan chains), and the run records
give the chain lengths of each layout.

Power
-----

======================  ======================  =================  ====================
level                   signal layers           power              supply pins
======================  ======================  =================  ====================
``voq_port``            M1 to M6                straps on M5, M6   M6
``crotone_voq``         M1 to M7                mesh on M8, M9     bump array on M9
======================  ======================  =================  ====================

The top's M8 and M9 mesh connects down to the partitions' M6 straps. The chip
must feed the top from a bump array on M9 at the pitch that the top's flow
states. The static drop budget is 2.0% from the bumps to the partition pins
and 1.0% inside a partition, 3.0% per rail in all. The top's share holds for
a bump array of that pitch or finer. Macro power in these figures
is an estimate (Power and IR drop in the specification).

MAC ports
---------

``macI_valid`` has no ready of its own. A flit is sent at each edge where it is
high, and the MAC must take it. When the MAC drops ``macI_ready``, grants stop
after one input stage but flits already granted still arrive, so the MAC must
have room for ``MAC_INFLIGHT`` (7) more flits after ``ready`` falls.
``macI_valid`` is low while ``rst_core_n`` is low.

Link ports
----------

``lnkI_valid`` and ``lnkI_data`` have no back-pressure, and the link MAC may
send an update at every ``clk_link`` edge. Each partition takes the updates
into an eight-word FIFO whose core side reads one word per core cycle, which
is faster than ``clk_link`` can fill it. Updates are dropped while either
reset is low and until a fixed ``clk_link`` edge after both are released,
which Crotone-VOQ top gives under Reset and release edges.

After a reset, rewriting a destination's credit limit gives it full credit
again and its sequence numbers restart at 0. Credit returns and
acknowledgements for flits sent before the reset are then clamped or ignored,
and counted. The peer's link layer must restart its own credit and sequence
state together with ours.

Rebuilding the views
--------------------

The views are rebuilt from a clean checkout and the installed tools.

- ``make`` builds both levels to GDS and writes their views, the partition
  first because the top is built with its views.
- ``make signoff`` rebuilds every level from a clean checkout and runs the
  sign-off and the project's own checks on each. It runs outside CI.

The integrator may rename the targets in the chip's own make files. The
tools that run each step, and their versions, are listed with the tool
settings in the repository's ``tools`` folder.
