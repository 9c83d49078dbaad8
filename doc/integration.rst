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
- The build writes every Liberty view of both levels from the final routed
  database and its extracted parasitics, one corner to a session, from
  constraints without a driving cell on the clock ports. With several corners
  loaded, the fast view would get the slow clock-to-output, and a driving
  cell on the clock port would add its delay to every arc.
- The abstract LEF and the GDS of ``voq_port`` must come from the same run,
  and the top's GDS merges that GDS.

Placement and pins
------------------

The four partitions stand in a row at R0, flush with the top's west edge,
with 10 um channels between them (``u_port0`` to ``u_port3``, west to east).
NoC channel ``I`` has its pins on the north edge above partition ``I``, and
MAC and link port ``I`` on the south edge below partition ``I``. The
statistics answer (``noc_rsp_``) lies at the east end of the north edge.
Clocks, the scan controls and the partitions' scan chains lie on the west
edge near the south-west corner, the top's own four chains on the west edge
beside the north strip, and the resets at the north end of the west edge. Within each channel's pin row the
handshake and header stand at the end nearest the header decode beside the
crossbar: the east end for channels 0 and 1, the west end for channel 3,
and between the two halves of the data bus for channel 2.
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
operation, because it bypasses the reset synchronizers. ``scan_en`` must be 0
as well. While it is high every handshake output (``nocI_ready``,
``noc_rsp_valid``, ``macI_valid``) is held low, but the logic behind it runs
on, so flits and credits are lost or taken twice. While it is low every
``scan_out`` bit is low.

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

The top's M8 and M9 mesh connects down through M7 straps to the partitions'
M6 straps. The chip must feed the top from a bump array on M9 with a pitch of
32.4 um (VDD and VSS in turn along each row, every odd row shifted 10.8 um
west, rows from y = 19.01 um, 16 um pads), as the specification gives under
Power and IR drop. The static drop budget is 2.0% from the bumps to the
partition pins and 1.0% inside a partition, 3.0% per rail in all, and the
top's share holds for that array or a finer one. Sign-off reads 0.66% in the
partition and 1.53% (VDD) and 1.85% (VSS) at the top, whose worst points
are the statistics files. Macro power in these figures is an estimate (Power and IR
drop in the specification).

MAC ports
---------

``macI_valid`` has no ready of its own. A flit is sent at each edge where it is
high, and the MAC must take it. When the MAC drops ``macI_ready``, grants stop
after one input stage but flits already granted still arrive, so the MAC must
have room for ``MAC_INFLIGHT`` (7) more flits after ``ready`` falls.
``macI_valid`` is low while ``rst_core_n`` is low, within the bound after its
fall that the interface document gives in its section Resets. The MAC must
accept either outcome for a flit at the first edge after the fall.

Link ports
----------

``lnkI_valid`` and ``lnkI_data`` have no back-pressure, and the link MAC may
send an update at every ``clk_link`` edge. Each partition takes the updates
into an eight-word FIFO whose core side reads one word per core cycle, which
is faster than ``clk_link`` can fill it. Updates are dropped while either
reset is low. After both are released at the top's ports, the first update
that a partition takes is that of the fifth or sixth ``clk_link`` edge,
depending on when the release reaches it through the reset trunk. The
interface document gives these edges in its section Resets, and Crotone-VOQ
top gives them at the synchronizer under Reset and release edges.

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

Project checks
--------------

Besides the sign-off, we run checks of our own on the routed and final
databases of both levels. Each one prints a line per item (``PASS``,
``FAIL`` or ``OPEN``), and exits with status 2 when it cannot read what it
needs. A miss is open instead of failing only when ``signoff/pending`` lists
the item's key, and no row covers a check that could not run. Every check is
run once on a bad input from ``tests/cases`` (``make check-sta-cases``) and
must fail there. The make targets are in ``scripts/checks_sta.mk``, and CI
runs them after both levels are routed and finished.

The results below are those of the final databases of the top's run r21,
after its ECO, and the partition's run r16 (record of runs route_r21).

Flat timing
~~~~~~~~~~~

``make flat-timing`` links both final netlists flat (the partition's netlist
under ``u_port0`` to ``u_port3``), reads the top's parasitics and the
partition's once for each copy, and times the top's functional constraints
with 5% OCV. Each corner has a session of its own: setup and hold at SS with
the slow Liberty, and at FF with the fast one. The top's constraints hold no
path between the two clocks, so the script adds the partition's own bound on
its link FIFO crossing (Constraints, section Exceptions) to them. The run
fails on negative slack (key ``flat_timing``), and cannot run when a
constraint warns on read or when more than 10 drivers with loads lack full
parasitics.

- Reports: ``build/checks_sta/flat/`` (summary, worst setup and hold paths,
  paths through the partitions' pins, annotation, clocks).
- Time: 3 to 24 minutes and 5 to 11 GB a corner with 4 threads, by the load
  of the machine.

The top's constraints count its link inputs from the mean ``clk_link``
arrival when the partitions' registers are in view, as in this session, and
from the partitions' clock pins otherwise. On r21 and r16 the check passes:

=====================  ==================  ==================
figure                 SS                  FF
=====================  ==================  ==================
setup WNS              +4.1 ps             +163.8 ps
setup TNS              0                   0
hold WNS               +27.2 ps            +8.7 ps
=====================  ==================  ==================

The worst setup path at SS is a NoC header input into its channel's decode
registers (``noc1_header[0]``), and the worst hold path at FF lies inside a
partition, between two write data registers of its enqueue path. The NoC
inputs read about 16 ps worse at SS here than in the top's own timing, which
counts them from the top's registers alone (channel 0's data inputs of r21:
+10.7 ps there, -5.1 ps here before the ECO gave the ingress registers a
margin).

Clock tree
~~~~~~~~~~

The same sessions measure every register's clock arrival, taken midway
between its early and late arrival so that the OCV derates drop out.
Memories and clock gates are left out of the registers. Limits are the
specification's: a skew of 60 ps within each partition, 120 ps over all
registers of a clock across both levels, and an insertion of 650 ps from the
clock ports. ``make clock-partition`` measures the skew within ``voq_port``
from its own final netlist and parasitics (key ``clock_partition``, in the
flat sessions ``clock_flat``).

On r21 and r16 the ``clk_core`` skew is 28.3 ps within each partition at
SS, and 113.3 ps over both levels at SS (62.4 ps at FF). The partitions'
registers lie at 550.0 to 581.7 ps at SS and the top's at 527.6 to 640.9
ps, so the insertion is 640.9 ps. The top's late end is its header decode
registers, which the tree stage and the ECO clock late on purpose, and
which the ECO holds to 640 ps.

Routed databases
~~~~~~~~~~~~~~~~

``make check-route-LEVEL`` reads the router's report after fill
(``drc_filled.rpt``, one entry per violation), the route stage's slack
summary, and the routed DEF, and writes the routing netlist. Each item has a
key of its own: ``route_drc_LEVEL``, ``route_slack_LEVEL``,
``route_unrouted_LEVEL`` (a signal net of two or more pins without wires),
``route_supply_LEVEL`` (a supply pin on no net; the partition also repeats
the grid check on both nets) and ``route_macros_LEVEL`` (a macro not placed,
outside the die, off the manufacturing grid or overlapping another, and the
placement check).

The router's report counts violations by the router's own reading of the
technology LEF's rules. The sign-off command's routing group reads the same
rules with OpenROAD's rule check, on two tilings of the die, and leaves out
the markers that a single tiling reports where its tiles cut the layout. On
r21 both count none (record of sign-off run 12). OpenROAD's
``drt::check_drc`` run alone on one GCell grid of 2.428 um reports 353 such
markers on r21, none of which recur on a grid of 3.0 um, so a bare run of
that check is no measure of these layouts.

Constraints
~~~~~~~~~~~

``make check-constraints-LEVEL`` reads each mode's constraints on the final
netlist at SS, the top with the partition's timing view. Any warning of the
read fails (``constraints_sdc_LEVEL``), since an object that matches nothing
drops its constraint, and so does any unconstrained endpoint
(``constraints_endpoints_LEVEL``).

The timer's own check of unconstrained endpoints counts only clocked
arrivals, so it also lists the ends of paths that start at an input without
an input delay and that ``set_max_delay`` bounds: the D inputs of
``cfg_ready_q`` and ``u_link_rx.link_open`` in the partition's shift mode,
where ``scan_mode`` takes the reset ports straight to them, and the
partitions' ``rst_core_n`` and ``rst_link_n`` pins at the top. The script
times each endpoint that the timer lists again, and counts it as bounded when
its paths include a ``set_max_delay`` path and no unconstrained one; only the
others fail the item. Both counts and both lists go into the log. Its bad
input (``constraints_reset_unbounded``) is the partition's shift SDC with the
resets' ``set_max_delay`` taken out, which leaves those two D inputs
unconstrained and fails the item.

Cells and area
~~~~~~~~~~~~~~

``make check-area-LEVEL`` counts the standard cells of the final netlist,
taps and decaps left out, and holds the SLVT share to 25%
(``area_slvt_LEVEL``). It counts the macros against the plan (16
``fakeram_256x64`` and two ``fakeram7_256x32`` in the partition, four
``fakeregfile_128x64`` and four partitions at the top), and gives the
utilization of the final layout (cells and macros over the core, as the
floorplan check counts it on the placed layout) against the flow's ceiling
of 80%. The floorplan check already holds the placed partition to its start
of 62%, and the specification gives the top no utilization of its own.

Withdrawn shapes
~~~~~~~~~~~~~~~~

``make check-withdrawn-flow`` runs the withdrawn-shape check on the
synthesis, placement, routing and final netlists of both levels, after it
has seen the check fail on ``tests/cases/withdrawn_shape.v``. A missing
netlist fails it. The clock tree stage writes no netlist.

Reset assertion
~~~~~~~~~~~~~~~

``make check-reset-assert`` holds the RTL of each level to one rule in
functional mode (``scan_mode`` and ``scan_en`` tied to 0): no register may
take the asynchronous assertion of ``rst_core_n`` or ``rst_link_n`` through
logic unless that same reset also clears it. The sign-off crossing check does
not judge reset-domain crossings, so this check is the project's own. The RTL
is elaborated and flattened with yosys, synchronous resets are extracted onto
their own reset pins, and memories are mapped to registers, so that a memory
written under a reset-derived enable counts. Each raw reset is followed
forward through logic and through every asynchronous clear to the
synchronizer's output. A register is cleared by a reset when holding that
reset asserts its reset pin, or, where the reset is folded into the data or
the register has no reset pin, when holding it settles the register's next
value. A register with a reset pin of its own that samples another reset as
data is not cleared by that one, and macro inputs are never cleared. The
stages inside ``sync_bit`` and ``reset_sync`` are exempt, because they are
the synchronizers and their first stage takes a reset or a crossing as data
by design.

The bad input is ``tests/cases/reset_assert_raw_link.patch``, applied to a
copy of the partition RTL. It restores the credit table's reset synchronizer
of ``rst_core_n & rst_link_n`` and the raw ``rst_link_n`` in ``cfg_ready``.
Both levels must then fail: in the partition ``rst_link_n`` reaches the grant
registers of ``u_grant_arb`` (and ``read_bank`` and ``read_macro`` of
``u_queue_state``) through ``table_rst_n``, and at the top it reaches
``ready_seen``, ``cfg_valid`` and the spare write registers of ``u_cfg``
through each partition's ``cfg_ready``.

The figures below are from ``make check-reset-assert`` on the RTL of commit
4e123f8.

===============  ==========================  ===========  ======================  ===========
level            RTL                         register     reached by a reset's    not
                                             bits         assertion               cleared
===============  ==========================  ===========  ======================  ===========
``voq_port``     as committed                16,953       3,658                   0
``voq_port``     bad input                   16,953       3,658                   191
``crotone_voq``  as committed                78,759       14,754                  0
``crotone_voq``  bad input                   78,759       14,754                  860
===============  ==========================  ===========  ======================  ===========

The partition also has 18 macros and the top 76, and no reset reaches their
inputs. The check reads the RTL only, not the netlists of synthesis or
layout, and says nothing about the timing or glitches of the gated paths,
which the constraints bound. It follows a reset through arithmetic and
comparisons as if every input reached every output, and the settling test
leaves such logic unknown, so both can only report too much. A register
without a reset pin whose data is reset logic alone counts as cleared by the
resets that settle it, as a reset stage does. Logic inside ``sync_bit`` and
``reset_sync`` is not judged, and scan mode is not checked.

In CI
~~~~~

``make check`` takes both levels through detailed routing and the final
stage (``route_LEVEL``, ``final_LEVEL``), then runs the bad inputs
(``sta_cases``), the checks above (``routed_LEVEL``, ``constraints_LEVEL``,
``area_LEVEL``, ``timing_flat``, ``partition_clocks``, ``withdrawn_flow``,
``reset_assert``)
and the equivalence of each level's final netlist. A step that prints a line
starting with ``ERROR:`` fails even when ``signoff/pending`` lists its key.
Note that the route stage itself stops on any router violation, so such a
violation fails ``route_LEVEL`` before ``route_drc_LEVEL`` can be read as
open.

Results
~~~~~~~

On r21 and r16 the checks above were run one by one on the build of these
layouts, not as one ``make check`` from an empty build folder, those of the
partition alone on r16 while the top was built. Every item passes: the route
and constraint checks, cells and area, the floorplan check, flat timing, the
clock checks, the scan shift check (36 chains of the top's final netlist),
the four-state reset check, the reset assertion check and the equivalence of
both final netlists.