Crotone-VOQ design review
=========================

The plan was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. Every fault found
is listed below with the fix now in the specification and what covers it.
Testbench runs are named by their plusarg (``+test=NAME``), model cases by
their number in Crotone-VOQ models. A cover that does not exist yet is marked
"not yet covered".

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - failing case
     - severity
     - fix
     - cover
   * - Two queues hold unwritten pending words in bank 0. In a cycle that
       reads bank 1 the round robin writes the other queue's word while a
       flit arrives for the first, whose word is overwritten and never
       written, so a later dequeue follows a stale next pointer.
     - serious
     - The arriving flit's queue has the first claim on the word write, and
       the flit waits while that word lies in the read bank. The buffer
       manager as built steers each new entry's link macro instead, so that
       the flit never waits; both schemes pass the buffer model.
     - Buffer model, cases 9 and 12; ``+test=bufmgr`` (full rate on four and
       on eight queues of one plane); ``+test=workload``.
   * - A one-entry queue is granted, the word source is chosen at edge 1
       (no successor), a flit joins at edge 2, and at edge 3 the queue is
       marked empty with the new flit as its tail, which is lost.
     - serious
     - The word source is chosen at edge 3 from that edge's queue state.
     - Buffer model, case 10; ``+test=bufmgr`` (arrival at each offset
       around the grant).
   * - At full rate every cycle carries a statistics update, so the single
       read port of the statistics file never frees for a read.
     - serious
     - A read asks its partition to skip one grant (``cfg_skip``) and uses
       the event-free cycle.
     - ``+test=workload`` (reads under the rate workload, each answered
       within 24 cycles); ``+test=stat``.
   * - A MAC held off fills its partition, its crossbar lane and every
       channel's skid entries, so the plane-enable write that would release
       it waits behind data for ever (likewise no enabled plane, or a
       destination without credit filling the buffer).
     - serious
     - Decode discards flits for a disabled destination or with no enabled
       plane, disabling a destination flushes its queues, and a plane that
       refuses the crossbar beyond ``STALL_BOUND`` has its waiting flits
       discarded and counted.
     - ``+test=mac_hold``.
   * - A link reset alone drops returns and acknowledgements, so credit stays
       0 and the window full for good; a core reset alone restarts ``sent``
       while old returns and acknowledgements still arrive, so credit passes
       its limit and the window wraps.
     - serious
     - Either reset clears credit, sequence numbers and configured flags, and
       a destination is eligible only after reconfiguration; returns are
       clamped at the limit and acknowledgements outside (acked, sent] are
       ignored, both counted.
     - Credit model, cases 2, 3 and 6; ``+test=reset``;
       ``+test=reset_crossing``.
   * - ``rst_core_n`` falls just after an edge; the ready flop resets only at
       the next edge, where the NoC hands over a flit that the resetting
       skid buffer drops.
     - serious
     - Every port handshake is gated by the synchronizer's asynchronously
       asserted output.
     - ``+test=reset`` (core reset asserted between edges with transfers
       offered).
   * - With ``macI_ready`` sampled low, the grants of the preceding edges
       still deliver seven flits, eight with the spare edge, against a stated
       six.
     - serious
     - ``MAC_INFLIGHT`` is the grant-to-flit depth plus the ready input
       stages plus one, fixed at 7.
     - Reference model check on every run that lowers ``macI_ready``
       (``+test=mac_hold``, ``+test=latency``, ``+test=bufmgr``,
       ``+test=arbiter``).
   * - Allocation waits (full bank, pending word in the read bank) would
       need the ingress, crossbar and pick registers to stall in the same
       cycle across the partition boundary.
     - serious
     - Credit flow control from the crossbar into an ingress buffer in the
       partition.
     - ``+test=bufmgr`` (full buffer with allocation waits, no flit lost);
       ``+test=workload``.
   * - The top's registers were balanced to the partitions' clock pins,
       giving 160 to 295 ps of skew on the crossbar-to-partition paths
       against 120 ps.
     - serious
     - The top balances to the partitions' registers (about 600 ps at SS),
       and the partition's insertion is held to 230 to 270 ps.
     - Not yet covered (skew and insertion script, flat timing at SS and
       FF).
   * - A 70 um north strip has too few M4 and M6 tracks for the 2,200
       crossbar wires, and a statistics macro in the crossbar's span blocks
       M1 to M4.
     - serious
     - The strip starts at 85 um, and the statistics macros move east of the
       crossbar's span.
     - Global route of the top's placement, run crotone_voq_place_r9 (no
       gcell edge short of tracks); a detailed route of the top is not yet
       covered.
   * - The outline was 2.3:1 while the row of partitions alone is 2.99:1.
     - serious
     - The die is about 981 x 327 um (3:1) with the row flush west.
     - Floorplan check (``make check-floorplan``, outline aspect).
   * - A window rewritten to 8 with 20 outstanding reads as 4084 free in 12
       bits.
     - minor
     - Outstanding is compared with the size without wrap.
     - Credit model, case 4; ``+test=credit`` (window 20 rewritten to 8).
   * - A change of plane enables sends a destination's later flits on
       another plane, ahead of its earlier ones.
     - minor
     - The reordering is stated in the interface.
     - ``+test=config`` (plane enables changed under traffic).
   * - Chains stitched by location can run through a synchronizer's first
       stage.
     - minor
     - Every synchronizer's first stage stays off the chains.
     - Floorplan check (``make check-floorplan``, chains); sign-off
       crossings.
   * - A link reset released through two synchronizers leaves the first
       accepted update to metastability.
     - minor
     - Updates are taken from a fixed link edge after both sides are
       released.
     - ``+test=reset`` (an update at each link edge 1 to 7 after the
       release).
   * - Rows in 10 um bank channels get no taps.
     - minor
     - 14 um channels.
     - ``signoff run --early`` on the placed partition of run
       voq_port_place_r7 (taps pass).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - failing case
     - severity
     - fix
     - cover
   * - A queue holds A (head, word pending) and B. A is granted, its bank is
       read at edge 2, and a flit for the queue moves A's word into the write
       register at edge 2. At edge 3 A is neither pending nor the tail, so
       its successor is taken from a macro word read before the write.
     - serious
     - The registered write word is a fourth word source.
     - Buffer model, cases 8 and 11; ``+test=bufmgr``, first loop (a second
       flit at each offset around the grant of a one-entry queue, which
       reaches this source in the buffer manager as built). The run of
       case 8 with A's word still pending at the grant is not yet covered.
   * - The effect of a ``CREDIT_LIMIT`` write on available credit was not
       defined. Loading credit with the new limit lets a peer that still
       holds flits receive more than its buffer.
     - serious
     - A limit write adds the new limit minus the old one to a signed count.
     - Credit model, case 1; ``+test=credit`` (limit rewritten with flits
       outstanding, and lowered below them).
   * - Flits for one peer without credit fill the shared buffer, the ingress
       buffer and the lane stop, and the stall bound then discards flits of
       every destination on that plane.
     - serious
     - ``BUFFER_SHARE`` caps one destination's entries, and only flits over
       the cap are discarded.
     - ``+test=config`` (a destination without credit over its share).
   * - During a link reset alone the NoC still delivered configuration
       writes to a credit table held in reset, and they were lost.
     - serious
     - Configuration writes wait in their channel while ``cfg_ready`` is
       low.
     - Credit model, case 5; ``+test=reset_crossing`` (writes in each cycle
       around the assertion and the release).
   * - Four ingress credits do not cover the credit loop, which limits a lane
       to 0.80 flit per cycle.
     - serious
     - Eight ingress buffer entries and crossbar credits.
     - ``+test=workload`` (``port_rate`` at least 0.95).
   * - A statistics read in the skipped cycle can meet the write-back of the
       same word and return the old count.
     - minor
     - The read takes the count from the write-back stage.
     - ``+test=stat`` (reads of a word while its queue sends).

Review of the steered link macros
---------------------------------

The buffer manager as built departs from the plan's bank schedule: an entry's
link word lives in link macro ``bank XOR address[0]``, the pending word keeps
its own next pointer, the old tail's word is written at once unless its link
macro is being read, and each new entry's address parity is steered so that a
queue's pending word and its tail never share a link macro. This change was
reviewed in the same way as the plan, against the requirements, the plan and
the partition notes, with cycle-by-cycle cases and a simulation of the
partition alone.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - failing case
     - severity
     - fix
     - cover
   * - With no dequeue running (MAC ready held low from reset, or no credit
       limits written), bank choice and address parity flipped together, so
       flits went only to even entries of bank 0 and odd entries of bank 1.
       After 256 enqueues both banks refused flits with 256 entries free, the
       lane stopped and the stall bound discarded. Mid-traffic hold-offs
       stranded 10 to 254 entries.
     - serious
     - Each bank keeps its own parity preference. In a cycle with no read both
       link macros are free, so the old tail's word and the pending word are
       written together, the pending word is cleared, and the new entry may
       take either parity. A partition simulation then filled 512 of 512
       entries from reset and stranded none in 12 hold-off runs.
     - ``+test=mac_hold`` (MAC held low); the buffer model's allocation
       property (a flit waits only when its bank has no free entry of a
       usable parity).
   * - The plan and the buffer model still described the old schedule, so
       the new rules rested on simulation alone.
     - minor
     - The specification and the partition notes state the steered rules,
       and the buffer model checks them.
     - ``make model`` (buffer pipeline, steered scheme).

Cases worked that held: at most one link write per macro and cycle and never
in the macro being read; enqueues at each offset 0 to 3 after a grant on one-
and two-entry queues; the word source at edge 3 (pending word, word in flight
to the macro, tail, macro); a freed entry's late word write; a core reset in
mid-traffic; a destination flush with pending words; and the rate, 0.989 on
four queues and 0.9998 or more on 8 to 72 queues of one partition.

Review of the closure changes
-----------------------------

The timing closure of runs r11 to r13 changed the design and its layout in
ten places after the second review. We reviewed each change in the same way
as the plan, working at least one case that could break it, cycle by cycle or
with the figures of the run records. Every case worked is listed below. "No
fault found" means that the case was worked through and held, and "not
settled" names what would settle it.

For this review we read the partition's and the top's RTL for resets,
handshake gates, channel decode and statistics, the constraints of both
levels in both modes, the floorplan, clock tree, placement, scan, route and
ECO scripts with their settings, the commits that made each change, the
specification, the interface document, the top, partition, constraints,
integration and verification notes, the run records of r11, r12 and r13, the
top's sign-off run 4 and the partition's full sign-off run 4, the pending
list and the testbenches. No run was made for this review, and every figure
below is taken from the record that it names.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 24 20

   * - change
     - case worked
     - severity
     - fix, or the reason for none
     - cover
   * - Partition output handshakes gated by the raw resets.
     - ``rst_core_n`` is held low for the minimum 16 link cycles (about 20
       core edges) and rises 10 ps before a core edge, inside the capture
       window of ``u_core_reset``. ``mac_valid_q``, ``ing_credit_q`` and
       ``stat_valid_q`` were cleared at the first edge of the reset, because
       ``core_rst_n`` asserts with the raw reset. After the rise
       ``core_rst_n`` stays low for at least two more edges, so each gate
       opens onto a register that is already 0 and no output pulses.
       ``cfg_ready_q`` behind ``u_table_reset`` does the same for either
       reset.
     - no fault found
     - The argument holds for every reset that spans one core edge, which
       the minimum length ensures.
     - ``+test=reset``, ``+test=reset_crossing``; four-state reset check.
   * - Partition output handshakes gated by the raw resets.
     - ``rst_core_n`` falls at the top's port 300 ps after edge 40, at which
       ``mac3_valid`` rose. The trunk alone takes about 270 ps to partition
       3's reset pins (run r10), so ``mac3_valid`` falls more than 570 ps
       after edge 40, inside the 350 ps that the MAC's own logic takes
       before edge 41 (the constraints allow 519.5 ps from the fall, so up
       to 819.5 ps). The MAC may or may not take the flit at edge 41, while
       the interface says that ``macI_valid`` is low from the moment the
       reset falls.
     - minor
     - Crotone-VOQ interface, section Resets, now gives the bounds
       (``nocI_ready`` and ``noc_rsp_valid`` low at most 479.5 ps and
       ``macI_valid`` at most 519.5 ps after ``rst_core_n`` falls at the
       port, one core period less the output delay) and says that the
       receiver must accept either outcome at the first edge after the fall.
       Its section MAC ports, the integration notes (MAC ports) and the
       specification (Modes, resets and scan) refer to them. The gates need
       no change, since the logic behind them is reset at that edge or the
       next.
     - Bounds met in sign-off run 4 of the top (crotone_voq_signoff_4). The
       outcome at that edge is not yet covered, since the testbench runs the
       RTL, where the gate acts at once.
   * - Handshake outputs held low while ``scan_en`` is high, top scan outputs
       low while it is low.
     - ``scan_en`` is high for one cycle with both clocks at their
       functional periods and ``scan_mode`` low, while ``noc0_valid`` and
       channel 0's ready register are high. ``noc0_ready`` reads 0 at the
       port, but the skid buffer accepts on its own ready register, and the
       NoC offers the same flit again once ``scan_en`` falls, so the flit is
       queued twice. In the same cycle a credit on ``ing_credit`` is lost to
       the crossbar for good, and a flit on ``mac_valid`` is lost after its
       grant took a credit and a sequence number. The interface says that
       ``scan_en`` has no effect on function.
     - minor
     - Crotone-VOQ interface, section Top ports, now says that ``scan_en``
       must be held at 0 in functional operation, as ``func`` sets it, and
       that while it is high the handshake outputs are held low but the
       logic behind them runs on, so flits are queued twice or lost and
       credits lost. The integration notes (Resets) and the specification
       (Modes, resets and scan) say the same. The design is right for its
       modes and needs no change.
     - None needed, now that the interface states it.
   * - Handshake outputs held low while ``scan_en`` is high, top scan outputs
       low while it is low.
     - The first unload bit after a capture cycle. ``scan_out`` stays low
       until ``scan_en`` rises, so the tester must raise ``scan_en`` before
       it strobes that bit, which is the usual order. In shift the AND
       passes the chain's end on a path timed against 1000 ps.
     - no fault found
     - None needed.
     - Scan shift check (the trace passes the AND, last recorded on the
       placed top). No run checks the handshake outputs in shift, or
       ``scan_out`` in ``func``, on a final netlist: not yet covered.
   * - Statistics unit samples the partitions' 16-bit counters one cycle
       before its select.
     - A flush is counted in partition 2 at edge T, and a read of address
       0x202 of port 2 loads the query register at the same edge. The sample
       holds the count from T+1, the answer chooses its counter at T+10 from
       the partition's count of edge T+8 (one edge earlier than before) and
       appears at T+11, within the 24 cycles that the interface allows.
       Every event counted up to the read's edge is included, with eight
       cycles to spare. After a core reset the sample, which has no reset,
       follows the cleared counters within one cycle, and no read is taken
       during the 128-cycle sweep.
     - no fault found
     - None needed. The interface gives no rule for events counted after a
       read is taken, so the later sample changes nothing that it states.
     - ``+test=config`` (flush and cap counters); ``+test=reset`` and
       ``+test=reset_crossing`` (clamp and ignored-acknowledgement
       counters).
   * - Reset pins moved to the partitions' north edges and the north end of
       the top's west edge, with a trunk along the north strip.
     - ``rst_link_n`` rises at the top's port, after ``rst_core_n``, 200 ps
       before a ``clk_link`` edge E. The trunk brings it to the far
       partition's reset pins about 270 ps after the port (run r10, in
       Constraints under Reset budgets between the levels), so partition 3's link-side synchronizer
       first samples it at the edge after E, while the port counts E as edge
       1. Partition 3 then takes its first update at edge 6 and drops the
       update of edge 5 without counting it, where Crotone-VOQ top (Reset
       and release edges) says that edge 5 is taken and counted as clamped
       or ignored. This holds for any rise within the trunk's and the
       partition's delay before a link edge (up to 870 ps by the two
       bounds), not only within a capture window, and the partitions along
       the trunk can differ by an edge.
     - minor
     - Crotone-VOQ top, section Reset and release edges, now counts the
       edges from the rise at the link-side synchronizer, and says that
       counted from the partition's reset pins (up to 560 ps away) or the
       top's ports (up to 869.5 ps) the first update is edge 5 or 6, in each
       partition on its own. Crotone-VOQ interface, section Resets, gives
       this at the ports (edges 1 to 4 dropped, edge 5 taken or dropped
       without a count, edge 6 on taken) and says that only the clamp and
       ignored-acknowledgement counters are affected, since every
       destination stays unconfigured until its limit and window are
       written again. The integration notes (Link ports) follow.
     - Not yet covered. The testbench runs the RTL without wire delay, where
       edge 5 is always taken.
   * - Reset pins moved to the partitions' north edges and the north end of
       the top's west edge, with a trunk along the north strip.
     - The pin lists against the floorplans. The interface document still
       places the top's resets on the west edge near the south-west corner
       (Top ports) and lists ``rst_core_n`` and ``rst_link_n`` on the
       partition's south edge (Partition ports). The floorplans put them at
       the north end of the top's west edge and at the west end of the
       partition's north edge, as the specification and the partition and
       integration notes say.
     - minor
     - Crotone-VOQ interface, sections Top ports and Partition ports, now
       place the resets at the north end of the top's west edge and at the
       west end of the partition's north edge, and list the partition's
       south edge in the floorplan's order from west to east.
     - Floorplan check (pin sides) holds the layout. Nothing checks the
       document.
   * - Top scan output gates leave the chain end's functional loads on the
       flop.
     - The last flop of top chain 0 also drives logic (net ``_46153_`` in
       run r10, whose proof failed first at ``noc0_ready``). Those loads
       stay on ``scan_chain_end_0`` beside the gate's A input, so they read
       the flop in ``func``, and only the port's net reads the AND. A buffer that a later repair puts on the chain's end is passed
       by the chain trace.
     - no fault found
     - None needed.
     - Equivalence of the final netlist of crotone_voq_route_r11, and the
       equivalence check of sign-off run 4 of the top on r13 after the ECO
       (6 of 6 items).
   * - Repair in both modes at once from the clock tree on, with ``shift`` a
       scene of its own at SS.
     - Shift-only paths (each chain's QN to SI, and the raw reset through
       the synchronizer bypass) are repaired at SS only. The late decode
       registers make each chain's entry into a decode group a hold path
       some 31 to 38 ps tighter at SS, and the flow never times ``shift`` at
       FF.
     - no fault found
     - None needed on the layouts judged. A hold miss in ``shift`` at FF
       would first show at sign-off, which is where it is judged.
     - Sign-off run 4 of the top (setup and hold in both modes at SS, TT and
       FF, 42 of 42 items); full sign-off run 4 of the partition (SIGNOFF
       PASS).
   * - Partition clock pins padded until the partitions' registers meet a
       late top tree.
     - With two BUFx4 at each ``clk_core`` pin (crotone_voq_route_r11, tree
       608.7 ps) every partition register moves later by the same amount,
       and the flow may add up to ten a pin with no check against the 650 ps
       insertion limit. Only ``clk_core`` is padded. The link inputs count
       from the partition's ``clk_link`` pin and the link FIFO's crossing is
       bounded without clock latency, so no path depends on how the two
       clocks' insertions relate.
     - no fault found on r13, not settled for a padded tree
     - Run r13 needed no pad (tree 547.0 ps against a target of 544.2 ps),
       and its latest register arrives at 550.9 ps at SS. A padded tree
       needs the latest-register insertion of r11 or r12, which no record
       gives.
     - Flat clock check (skew and insertion) in ``make check``; figures of
       r13.
   * - Channel handshake and header pins at the end of the pin rows nearest
       the decode.
     - The floorplan's order against the documents. Channels 0 and 1 run
       from ``data[0]`` in the west to ``header[63]`` 4 um east of their
       partition's east edge, channel 3 from ``header[63]`` 4 um west of
       partition 3's west edge to ``data[0]``, and channel 2 keeps the
       handshake and header between the data halves. A row holds 578 pins
       at a 0.144 um step, 83 um in all, so it covers the half of its
       partition nearest the decode, and the 28 pins at its decode end stand
       over the channel beside it, within that channel's half and clear of
       every other row. Edges,
       layer and row ends match the specification and the integration
       notes. Channel 3's bits descend from west to east, which no document
       states and the pin order view gives.
     - no fault found
     - None needed. The floorplan's comment still gives 1,154 pins over
       166 um a row.
     - Floorplan check (pin sides); the pin order view.
   * - Header decode registers clocked 31 to 38 ps after the tree's mean at
       SS.
     - Hold into ``decoded[s]`` at FF. Its fan-in is the skid entries'
       header registers, the destination table and the ready and valid
       registers, all at the tree's mean, and the header ports with a
       minimum input delay of 0. The shortest register path runs from header
       bits 63:62 through the kind compare and the load select. Hold at FF
       over all paths is +2.2 ps after routing and +12.9 ps after the ECO
       (r13).
     - no fault found
     - None needed.
     - crotone_voq_route_r13 and crotone_voq_eco_r13; sign-off run 4 of the
       top (hold in both modes at FF).
   * - Header decode registers clocked 31 to 38 ps after the tree's mean at
       SS.
     - Setup onward from the decode registers at SS, which lose the 31 to
       38 ps. The onward paths hold +45.1 ps or more in r13 before the ECO
       (r12, with the registers at the mean: +40.9 to +102.1 ps), and the
       ECO kept the worst setup slack of all paths at +6.5 ps.
     - no fault found
     - None needed.
     - crotone_voq_route_r13 (header paths); sign-off run 4 of the top.
   * - Header decode registers clocked 31 to 38 ps after the tree's mean at
       SS.
     - Sign-off's clock check holds registers on port paths near the mean
       clock arrival. The decode registers capture the NoC headers and
       stand 30.6 to 38.1 ps after the mean at SS by the flow's measure.
       The record of r12 says that registers clocked apart for this reason
       must be listed with their reason in the top's sign-off configuration,
       which now lists them as a timing offset with that reason.
     - no fault found
     - None needed.
     - After this review, the clocks check of the top's whole sign-off run 7 on r13: 10 of 10
       items (port skew 14.5 ps against 43.5 ps at SS), with a note of 56
       listed registers that it does not hold to the mean arrival.
   * - ECO stage on the routed top, before the final stage.
     - The equivalence proof. The ECO's repair works on buffering and cell
       sizes. It may not use scan flops or clock gates, and the clock tree,
       pads, late clock buffers and port buffers are marked untouchable in
       the clock tree stage (mean insertion 508.5 ps before the ECO and
       508.6 ps after it). Whatever it changed, the final netlist after it was proved equal
       to the RTL with ``scan_en`` held at 0.
     - no fault found
     - None needed.
     - Equivalence check of sign-off run 4 of the top, on the final netlist
       after the ECO (6 of 6 items).
   * - ECO stage on the routed top, before the final stage.
     - The scan chain order. The ECO's repair added 47 repeaters in its
       first round on r13 and may put them on chain nets. The chain trace
       passes buffers and inverters, so the order should hold. The scan
       shift check of ``make check`` on a rebuild of r13 from an empty build
       folder (the same ECO figures) flushed a pattern through all 36 chains
       of the top's final netlist and the 8 of the partition's (netlist
       hashes 693b35a1 and 1bf31c2c) and passed.
     - no fault found
     - None needed.
     - Scan shift check in ``make check``; runs/route_r13.rst.
   * - ECO stage on the routed top, before the final stage.
     - The scan controls' trees. The ECO repairs with ``scan_en`` and
       ``scan_mode`` held by case analysis in both scenes, so unlike the
       clock tree stage it cannot see their slews and only reports them.
     - no fault found
     - None needed on r13.
     - Electrical check of sign-off run 4 of the top (13 of 13 items).

Review of the buffer reserve and the link reset synchronizer
------------------------------------------------------------

The buffer's reserve and pool and the link reset's synchronizer on the core
side change the partition's plan, so they were reviewed the same way, against
the requirements and the plan alone, on the RTL of the first version of the
change. The review worked each case to its edges, partly on a partition bench
of its own that is not part of this repository.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - failing case
     - severity
     - fix
     - cover
   * - The cases that led to the change. DESTS = 18 at the reset values:
       four destinations of plane 1 without credit take 128 entries each,
       all 512, and the 300 flits of destination 17 behind them never reach
       ``mac1``: eight wait in the ingress buffer and 292 are stall discards.
     - serious
     - Reserve and pool (Crotone-VOQ specification, Buffer share).
     - ``+test=share_stuck`` (also with every destination on plane 0).
   * - A link reset falls late in the cycle before an edge while the
       partition grants every cycle. The asynchronous fall of the table
       reset ran through the grant logic into registers that the link reset
       does not clear, so a grant could be half taken; and the raw
       ``rst_link_n`` gated ``cfg_ready``, which the top and the partition
       sample hundreds of picoseconds apart, so a write could be dropped.
     - serious
     - The link reset reaches the core side through a three-stage
       synchronizer, which the grant loop, the credit table and
       ``cfg_ready`` all follow.
     - Reset assertion check (Crotone-VOQ integration notes, Project
       checks); ``+test=link_reset`` runs resets at six points of the core
       cycle, which zero-delay simulation cannot tell apart.
   * - DESTS = 18, every plane on, ``macI_ready`` held low while every
       partition fills. With the pool applied to every flit, a plane holds
       at most its own destinations' reserves and the pool (239 or 218
       entries), and then discards flits that have credit as cap discards
       where they used to wait for the stall bound.
     - serious
     - A flit above its reserve with the pool used up waits while its queue
       and a filled queue of its destination can send, so a held MAC's
       flits wait for the stall bound.
     - ``+test=random,mac_hold`` (stall discards of a held MAC);
       ``+test=bufmgr`` and ``+test=reset`` (each partition filled with its
       plane alone, 512 entries and 8 flits waiting at the pool);
       ``+test=share_stuck`` (flits with credit waiting at the pool).
   * - DESTS = 32, 30 destinations without credit hold their reserves and
       the pool; two destinations with credit receive 2,000 flits at full
       rate in random class order. Their backlog outgrows the 12-entry
       reserve and 5 to 20 of their flits are cap discards.
     - serious
     - As above: those flits' queues can send and their destinations hold
       flits that can leave, so they wait instead.
     - Follows from the rule; the project's bench runs at DESTS = 18 only,
       so this case is not yet covered at DESTS = 32.
   * - DESTS = 32, 31 destinations without credit hold 500 entries; one
       destination with credit in random class order. In a read cycle a
       bank takes a flit only with a free entry of both parities ready, so
       the last free entries are usable only in cycles without a read, and
       the destination carries 0.71 to 0.76 flit per cycle (0.87 at 18).
     - minor
     - None: no flit is lost, and the rate returns when the others drain.
       The specification no longer claims one flit per cycle in this case.
     - Measured on the review's bench only.
   * - A link reset in mid-traffic. Grants go on for three edges on the old
       credit, and a credit return registered before the fall is applied
       and spent, so one more flit leaves than the model allowed.
     - moderate
     - Specified as the behaviour (Crotone-VOQ partition, Resets), and the
       model follows it.
     - ``+test=reset``, ``+test=reset_crossing``, ``+test=link_reset``.
   * - The core reset's assertion runs from the table reset through the
       send requests to ``read_bank`` and ``read_macro``, which no reset
       cleared.
     - moderate
     - Both are cleared by the core reset.
     - Reset assertion check (Crotone-VOQ integration notes, Project
       checks).
   * - The interface gave the cap discard by ``BUFFER_SHARE`` alone.
     - minor
     - The interface gives the reserve and the pool.
     - Document.
   * - The sign-off crossing list named the removed synchronizer, and the
       scan swap's synchronizer pattern missed ``u_link_sync``'s first stage.
     - minor
     - Both renamed.
     - Crossings check of the partition's sign-off run.
   * - A link reset shorter than the minimum can clear the link FIFOs
       without reaching the credit table.
     - minor
     - The interface states it next to the minimum length.
     - Document.

The pool first bounded only flits whose queues could not send, and a flit
whose queue could send took any free entry. Entries taken that way stayed
held when the queue's credit ran out: at ``DESTS`` = 18 with planes 0 and 1
enabled, five destinations of plane 1 with a credit limit of 60 and 400
flits each took every entry, and the plane's stall bound then discarded all
300 flits of three destinations with credit. Every entry above a reserve
now counts against the pool (Crotone-VOQ specification, Buffer share), and
``+test=share_stuck`` runs that case with planes 0 and 1 and with every
plane enabled.

Cases worked that held: the pool count equal to the sum of the entries held
above the reserves at every edge of six bench runs, with allocation and
release of one destination in one cycle and flushes; a destination below its
reserve always has a free entry; one destination in rotated class order at
1.000 flit per cycle within five entries at DESTS = 18 and 32; the workload
rate (0.9779, 0.9867 and 0.9871 at DESTS = 8, 18 and 32) and both latencies
unchanged; configuration writes at the assertion and the release of a link
reset; a link reset released under a core reset and the other way round;
scan shift.
