Crotone-VOQ specification
=========================

Crotone-VOQ is the virtual output queue scheduler of the scale-up Ethernet
endpoint. It takes 512-bit flits from four NoC channels, steers each flit to
one of four switch planes, queues it by destination and traffic class, and
sends one flit per core cycle to each plane's MAC while the peer has credit
and retry window space. Each plane serves up to 32 peers. At 1.15 GHz a port
carries 589 Gb/s of payload.

The design has two levels. The port partition (``voq_port``) holds the flit
buffer, the queues, the credit table and the grant arbiter of one plane, and
is hardened once and placed four times (``u_port0`` to ``u_port3``, west to
east). The top (``crotone_voq``) holds the NoC ingress, the crossbar to the
planes, configuration and statistics, and places the four partitions. We
build both on ASAP7.

What is seen at the ports and registers is fixed by the interface document
(Crotone-VOQ interface). This note gives the design behind it: units, memories,
pipelines, rate, floorplan, clocking, power and the targets that sign-off
holds the two levels to. The exact pipeline edges of each level are given in
Crotone-VOQ partition and Crotone-VOQ top.

Data flow
---------

A flit passes through these units in order.

================  =====  ===================================================================
unit              level  job
================  =====  ===================================================================
``noc_ingress``   top    two-entry skid buffer with a registered ready, header decode into
                         data, configuration write or statistics read, plane choice
``plane_xbar``    top    4x4 crossbar, one flit per plane and per channel a cycle, round
                         robin over channels, credit count and stall bound per plane
``enq_path``      port   eight-entry ingress buffer, allocation, write data beside the bank
``buf_mgr``       port   free bitmaps, per-queue linked lists, link and sideband words,
                         macro wrappers
``queue_state``   port   head, tail, tail sideband and pending word per queue
``credit_table``  port   credit per queue, window size and sequence numbers per destination
``grant_arb``     port   eligibility, class priority, round robin over destinations, one
                         grant a cycle
``deq_path``      port   head lookup, macro read, bank select, MAC port register
``link_rx``       port   Gray-pointer FIFO from ``clk_link``, decode into credit returns and
                         acknowledgements
``cfg_unit``      top    one configuration or statistics packet a cycle from the channels
``stat_unit``     top    per-queue flit counts by read-modify-write, discard counters, reads
================  =====  ===================================================================

At the top, each channel's skid buffer lets a plane take either of its two
entries, the oldest one for that plane, so a flit for a free plane can pass a
flit that waits for a busy plane. Flits of one destination stay on one plane
while the plane enables are unchanged, which keeps their order. A data flit
for a disabled destination, or with no plane enabled, is discarded at decode
and counted.

In the partition the grant loop is the critical piece. Eligibility of each of
the 128 queues comes from registered flags (non-empty, head written, credit
above zero, window space, destination enabled and configured, MAC ready). The
arbiter picks the lowest class within each destination and round robin across
destinations, and in the same cycle decrements the queue's credit and advances
its destination's sent sequence number. The flags for the next cycle are
computed from the counters together with this cycle's grant and returns, so
no adder sits inside the one-cycle loop. The queues of a disabled destination
are granted as flushes, with no credit or window needed, and their flits are
counted and never reach the MAC.

Window space is the outstanding count, ``(sent - acked) mod 4096``, compared
with the window size without wrap. A window rewritten below the outstanding
count therefore closes the window until acknowledgements catch up.

Memories
--------

The flit buffer was planned on fakeram_256x128. That shape is withdrawn, so
each partition's buffer is rebanked onto fakeram_256x64.

==================  ======================  ================  ========================================
use                 macro                   count             organisation
==================  ======================  ================  ========================================
flit data           fakeram_256x64          16 per partition  bank 0 and bank 1, eight macros each,
                                                              256 flits of 512 bits per bank
link and sideband   fakeram7_256x32         2 per partition   one beside each bank, next entry (9 bits),
                                                              last flag and 16-bit tag
statistics          fakeregfile_128x64      4 at the top      one per port, 1R1W, one word per queue
==================  ======================  ================  ========================================

That is 4 x (16 + 2) + 4 = 76 macros. The technology set-up writes a run-time
copy of the kit's macro list without fakeram_256x128, and every level is built
from that copy. A check of its own fails on any netlist that instantiates the
withdrawn shape.

The fakeram and fakeregfile macros are abstract models, with a LEF outline
and a typical-only Liberty view. Every figure below that rests on them
(macro area, access time, macro power and the drop it causes) is an estimate
and is marked *(est.)*. At the slow and fast corners the constraints time the
macros from that typical view with a 10% derate.

Bank schedule
~~~~~~~~~~~~~

Every macro is single-port, so a cycle never reads and writes one macro.
An entry is ``{bank, address}``. Its flit lies at that address in the eight
data macros of its bank, and its link word (next entry, last flag and tag)
at that address in link macro ``bank XOR address[0]``. Each link macro thus
holds half of each bank's words.

- A dequeue of entry H reads the data macros of bank b(H) and link macro
  L(H) at edge 2 after the grant. The grant pipeline publishes both two
  cycles ahead.
- An arriving flit is written into the bank that is not read in its write
  cycle, and its queue's link write goes to the link macro that is not read.
  A bank takes a flit only while it holds a ready free entry of each address
  parity, and otherwise the flit waits in the ingress buffer.
- The link word of entry T can be written only once T's successor is known.
  Each queue therefore keeps its tail and tail sideband in flops, and at most
  one pending word ``{entry, next, sideband}`` that is not yet written.
- The arriving flit's queue owns the cycle's link write. The flit completes
  the old tail's word, which is written at once unless its link macro is
  being read. In that case the old tail's word becomes the pending word and
  the previous pending word, if any, is written instead.
- The allocator picks the new entry's address parity, and with it its link
  macro, so that the new tail never shares a link macro with the pending word
  that stays. One of the two words then always lies in the free link macro,
  so a flit never waits for a link write.
- A read precedes any reuse of its entry. The entry returns to the free bitmap
  at edge 3, after its read, and a newly written entry becomes eligible only
  after its write.

The word source of a dequeue is chosen at edge 3 of the grant pipeline, from
that edge's queue state, among four places:

#. the tail registers, when H is still the tail (the queue empties);
#. the pending register, when H's word is pending (the word is then dropped);
#. the registered write word, when H's word is being written at edge 3;
#. the link macro output read at edge 2, otherwise.

The four exclude each other, so their order is free. Choosing at edge 3 lets
a flit that joins a one-entry queue between the grant and edge 3 become the
new head. The third source covers a word that reached the write register
after the read at edge 2, for which the macro returns the word it held before.

The plan kept every entry's link word in its own bank's link macro, made a
flit wait while its queue's pending word lay in the bank being read, and
wrote other pending words by a round robin. That scheme lost flits at the
buffer head to the wait, and Crotone-VOQ partition gives the rates before and
after the change. The rule above came after both reviews of the plan and has
not had a review of its own. The buffer pipeline model checks both schemes
(Crotone-VOQ models). At the model's size a bank holds one entry of each
parity, so it does not show that the two-parity rule alone never starves a
flit.

Pipelines
---------

Latencies are counted in ``clk_core`` edges without contention. Each path keeps
one spare edge for a transport register that placement may call for.

Ingress to grant-eligible, from the NoC handshake (limit 8):

====  =====================================  ==============================================================
edge  place                                  step
====  =====================================  ==============================================================
1     top, above the channel                 skid buffer entry, with its decode and plane choice
2     top                                    crossbar pick, flit in the channel's send register
3     top, above the target partition        crossbar output register
4     partition, north                       ingress buffer (eight entries, credit-controlled)
5     partition                              allocation, tail and pending update, write data registered
                                             beside the bank
6     partition                              macro write, the queue's flag is eligible from here
====  =====================================  ==============================================================

Grant to first flit at the port, from the grant edge (limit 6):

====  ==========================================================================
edge  step
====  ==========================================================================
1     head lookup (128 to 1), address and bank registered
2     address at the bank, data macros of b(H) and link macro L(H) read
3     read data registered in the bank's channel, new head known, word source
4     bank select, registered at the south centre
5     MAC port register, the flit is on ``mac_data``
====  ==========================================================================

That gives 6 + 1 = 7 edges against 8 and 5 + 1 = 6 against 6. The grant to
flit depth is ``GRANT_TO_FLIT`` of the interface document. The macro read has
the whole cycle from edge 2 to the read register in the bank's channel at
edge 3, against an access time of 218 ps in the typical view *(est.)*, and the
rest of the cycle covers the wire from the outer column.

A queue is eligible again at edge 4 after its grant, so one queue is granted
at most once in four cycles. The full rate therefore needs four eligible
queues, which uniform traffic over eight or more destinations provides.

When ``macI_ready`` falls, grants stop after one input stage, and flits already
granted still arrive. The MAC must take up to ``MAC_INFLIGHT`` flits after
``ready`` falls. It is the grant-to-flit depth plus the ready input stage plus
one, 5 + 1 + 1 = 7, and the interface document gives the edges.

Rate
----

The target is 0.95 flit per cycle per port, sustained. A 4x4 crossbar whose
channels draw planes at random loses flits to head-of-line blocking, whatever
the partitions do. With one flit at the head of each channel, the saturation
rate of a 4x4 input-queued switch under uniform random steering is about 0.65
(a well known result for FIFO input queues). The plan expected the two-entry
pick above to raise it to about 0.78, and eight entries per channel and plane,
some 70,000 more flops, to about 0.95, both from a cycle model of the crossbar
that is not part of this repository *(est.)*. The top's own runs do not bear
out the first figure: the two-entry pick gives about 0.65, as Crotone-VOQ top
records under Testing so far. No flit buffer in the partition can absorb the
loss, because a plane writes its macros at one flit per cycle.

The target is measured as the requirements give it, under uniform traffic:
each channel offers a flit every cycle, each flit's plane is uniform at
random and its destination uniform among that plane's destinations, every
queue has open credit and window, and the peer returns credit and
acknowledgements a few tens of cycles after each flit. The design misses it:
the lowest port carries about 0.64 (Crotone-VOQ verification gives the
runs). Meeting it needs queues per plane at each channel's entry, which
this design does not have.

A second rate, with no target, judges the partitions and the crossbar's
lanes under a workload that does not block at the heads of the channels:

- each channel offers a flit every cycle;
- the four channels are steered to four different planes, in a permutation
  that rotates every 64 flits, so that every channel uses every lane;
- within each plane, destinations and classes are uniform, with open credits.

The testbench reports the lowest of the four ports' rates for each. A third
workload sends every flit to a random destination and class and reports its
rate, which has no target either.

Decisions of the second review
------------------------------

A second review of the plan settled these points. Each stands in the
interface document where it is visible at the ports.

Ingress buffer and crossbar credits
  The partition's ingress buffer has eight entries, and the crossbar starts
  with eight credits per plane. The credit loop from a crossbar pick to the
  pick that reuses its credit is five cycles, and seven with a transport
  register each way (Crotone-VOQ top gives its edges). A lane with C credits
  and a loop of L cycles carries at most C / L flits per cycle, so the lane
  needs seven credits, and the eighth absorbs one allocation wait. Four
  credits would cap a lane at 4 / 5 = 0.80 without the transport registers,
  and at 4 / 7 = 0.57 with them.

Signed credit
  A ``CREDIT_LIMIT`` write adds the new limit minus the old one to a signed
  credit, which keeps credit equal to the limit less the flits outstanding at
  the peer. The partition keeps the credit used below the limit instead, so
  that a limit write changes only the limit and needs no adder. For
  example, limit 200 with 150 flits outstanding leaves credit 50. A write of 10
  gives 50 + 10 - 200 = -140, so the queue waits for 141 returns, and the peer
  never holds more than its new limit. Setting credit to the new limit would
  instead send 10 more flits to a peer that still holds 150.

Buffer share
  No destination holds more than ``BUFFER_SHARE`` entries (128 after
  reset); a flit beyond that is discarded and counted as a cap discard.
  Within that, each destination keeps ``BUFFER_RESERVE`` = 384 / ``DESTS``
  entries (rounded down: 21 at ``DESTS`` = 18, 12 at 32), and every entry
  that a destination holds above its reserve is counted against a pool of
  512 - ``DESTS`` x ``BUFFER_RESERVE`` (134 at 18, 128 at 32), whether or
  not its queue could send when the entry was taken. A flit below its
  destination's reserve, or above it while the pool has room, takes a free
  entry. A flit above its reserve with the pool used up waits at the
  ingress head while its queue can send (credit, window room and both
  limits written, or its destination disabled) and one of its
  destination's queues can send and holds flits, because that queue's
  grants free an entry; otherwise it is discarded as a cap discard. Queues
  therefore hold at most their reserves and the pool, at every ``DESTS``
  and plane enable and whatever their credit does after they take the
  entries, so a destination below its reserve always finds a free entry
  and a stall stays with the destinations without credit. Without the
  pool, flits for peers without credit would fill the buffer, the ingress
  buffer would stop, and the stall bound would discard every destination's
  flits on that plane. A paused MAC stops every queue of its plane alike:
  their flits fill their reserves and the pool and then wait at the ingress
  head, and the stall bound acts as for any stopped plane. With one plane
  enabled, the reserves and the pool make up the whole buffer.

Configuration writes during reset
  A configuration write for a partition waits in its channel while the
  partition's ``cfg_ready`` is low, that is during and after either reset
  until the credit table is released. A write taken then would be cleared by
  the reset, and the destination would stay unconfigured and never eligible.
  The link reset reaches the credit table and ``cfg_ready`` through one
  synchronizer, so the top and the partition see the same edge. A write
  taken in the three edges between the link reset's assertion and that edge
  counts as taken before the reset in both: a ``CREDIT_LIMIT`` or
  ``WINDOW_SIZE`` value is cleared with the table, and a ``DEST_ENABLE`` or
  ``BUFFER_SHARE`` value is kept.

Statistics read forwarding
  A statistics read asks its partition to skip one grant and reads the
  register file in the slot that the missing event leaves free. The
  read-modify-write of the last event before the skip can still be writing
  its word back in that cycle or the next, so the read takes the newer count
  from the write-back stages. Events on one word are at least four cycles apart, so events need no
  forwarding among themselves.

Registered write word
  The registered write word is a fourth source of a dequeued entry's link
  word, beside the plan's three (see Bank schedule). It is needed under the
  plan's scheme and under the rule that replaced it.

Decisions from the models
-------------------------

Writing the Murphi models of the credit protocol and the buffer pipeline
called for these rules, which Crotone-VOQ models gives with the case that
showed each.

Software and the peer
  - After either reset, software writes a destination's ``CREDIT_LIMIT`` and
    ``WINDOW_SIZE`` only once the peer is quiet. The peer then holds no flit
    from before the reset, has delivered every return and acknowledgement for
    those flits, and has restarted its receive sequence at 0. The partition
    cannot tell a stale update from a new one after that write.
  - Updates that arrive between a reset and the new configuration are clamped
    (the limit is 0) or ignored (sent equals acked), and counted. Updates sent
    while a reset is asserted are dropped and not counted.
  - A limit or window written as 0 counts as configured and keeps the queue or
    destination from any grant.
  - A configuration write issued before a reset and taken after its release
    lands in the new epoch, and the partition cannot tell it from a new write.
    Software must have no configuration write for a partition in flight when
    a reset may come. This point is open, since the models do not cover it.

Credit table
  The credit table takes one link update per core cycle without
  back-pressure, so the link FIFO never fills at the specified clocks.

Buffer manager
  - When a dequeue's word source and an enqueue meet on one queue in one
    cycle, the enqueue sees the queue after the dequeue. A queue that the
    dequeue empties takes the flit as its new head with no pending word, and a
    pending word that the dequeue uses is dropped.
  - The link word that an enqueue writes, and the new entry's link macro, may
    be chosen from the queue as it stood before the edge, even when the same
    edge's dequeue uses or frees that word's entry. The word is then written
    to an entry that has been read already, which is harmless because the
    entry's next use writes its own word before a dequeue can take it from
    the macro.
  - A pending word may stay unwritten for as long as its queue gets no flit
    whose old tail lies in the link macro being read. A dequeue then takes it
    from the pending register, and no entry is lost.
  - The registered write word is needed as a source under both schemes, with
    the steered link macros even by a one-entry queue.
  - An entry may return to the free bitmap at edge 2 or at edge 3 after its
    grant. The partition frees it at edge 3.
  - Under the plan's scheme, pending words outside a claim could be written in
    any order. The built rule has no claim and no round robin.

Floorplan
---------

Partition
~~~~~~~~~

The partition core is sized from cell and macro area at 62% utilization and
an aspect ratio of 1:1.4 (width to height).

- Flit macros: 16 x 16.72 x 42.0 = 11,236 um2 *(est.)*.
- Sideband macros: 2 x 8.36 x 42.0 = 702 um2 *(est.)*.
- Cells: about 70,000, of some 12,000 um2.
- Core: (12,000 + 11,940) / 0.62 = 38,600 um2. With height 1.4 x width,
  width = sqrt(38,600 / 1.4) = 166 um and height 232 um.

The first synthesis sets the cell area, and the floorplan computes the core
from the netlist by the same arithmetic. The run records give the core that
results. The core and the bank columns below rest on the macros' abstract
outlines, so they are estimates in the same sense.

Each bank stands as two columns of four 256x64 macros, bank 0 on the west
side and bank 1 on the east. The outer column is flush with the core edge.
Both columns face their pins (left edge, M4) toward the centre, so bank 0's
macros are mirrored about the vertical axis and bank 1's stand at R0. The sideband macro stands at the south end of
its bank's inner column.

The macros stand on a vertical pitch of 43.2 um, the first multiple of
2.16 um (8 rows of 0.27 um, and 45 M4 tracks of 0.048 um) above the macro's
42.0 um, so that every macro sits on both grids. The sideband macro takes the
south slot of the inner column, and the data macros take the four slots above
it in both columns, so a column reaches
4 x 43.2 + 42.0 = 214.8 um. That leaves 232 - 214.8 = 17 um of full rows at
the north end, above the 14 um that tap insertion needs there.

Between the two columns of a bank lies a channel of 14 um with rows. It
carries the outer column's pin access, the hold buffers of those pins, and the
bank's read register, and half its rows are kept free for them. Rows under
14 um beside a macro get no well taps from the tap step, and the cells in a
channel about 170 um long would then lie beyond the 30 um tap distance. With
the 2 um halo around each macro, the channel's rows are 10 um, so the
floorplan places their taps by script. A bank takes 16.72 + 14 + 16.72 = 47.4 um, both banks 94.9 um, and
the centre 166 - 94.9 = 71 um.

The centre holds, from north to south, the ingress buffer and allocation,
queue state and the grant arbiter, the bank select, and the MAC and link port
registers on the south edge. So flits enter at the north edge, fan out east
and west into the banks, and leave at the south edge.

Pins are on the north and south edges only, on M5, whose pitch is 48 nm.

=====  =====================================================  ====  ======================
edge   ports                                                  pins  span at 96 nm a pin
=====  =====================================================  ====  ======================
north  ``ing_`` (538), ``cfg_`` (45), ``stat_`` (72),         657   63 um
       resets (2)
south  ``mac_`` (550), ``lnk_`` (65), clocks, scan (20)       635   61 um
=====  =====================================================  ====  ======================

Both spans fit in the 71 um centre. The pins stand in bit order about the
centre of each edge, with the middle of ``ing_data`` and of ``mac_data`` at the
centre line and the clock pins between the two halves of ``mac_data``, where
the top's clock trunk ends. The resets stand at the west end of the north
edge, because the top brings them along its north strip, and most of the
handshake gates that they drive (``ing_credit``, ``cfg_ready``,
``stat_valid``) leave on that edge. The partition routes signals on M1 to M6,
with power straps on M5 and M6 and its supply pins on M6.

Top
~~~

The four partitions stand in a row, all at R0, with 10 um channels between
them: 4 x 166 + 3 x 10 = 694 um wide and 232 um tall (2.99:1 alone). The row
is flush with the west edge, so that the clock trunk from the south-west
corner stays short, and sits above a south strip of about 10 um that holds
the MAC and link port buffers and the clock trunk.

The north strip holds the skid buffers and the crossbar over the row, and its
height is set by wiring. Every channel's bus of about 540 bits (512 data bits
and the header fields that the partition needs) spans the row, so each
vertical cut through the strip carries 4 x 540 = 2,160 wires, about 2,200
with configuration and statistics. These run on M4 and M6, because M2 serves
the cells, M7 over the partitions runs north to south only, and M8 and M9
carry power.

- Tracks per um of height: 1 / 0.048 on M4 plus 1 / 0.064 on M6 = 36.5.
- At 75% of the tracks: 27.3 wires per um.
- Height: 2,200 / 27.3 = 80 um. We start with 85 um and let the top's global
  route confirm it.

The outline is then 10 + 232 + 85 = 327 um tall and, at 3:1, 981 um wide.
The 981 - 694 = 287 um east of the row carry the configuration unit, the four
statistics macros and their logic, in the east end of the north strip near
the ``noc_rsp_`` pins. So no macro stands in the crossbar's span, where a
33.6 um regfile would block M1 to M4. The area east of the row under the
strip takes decap and fill.

Channel ``I``'s pins lie on the north edge above partition ``I``, with the
handshake and header at the end of the row nearest the header decode, which
stands beside the crossbar over partition 2: the east end for channels 0 and
1, the west end for channel 3, and between the two halves of the data bus for
channel 2. MAC and link port ``I`` lie on the south edge below partition
``I``, straight below the partition pins that they feed. Clocks and scan lie
on the west edge near the south-west corner, with the clocks nearest the
corner. The resets enter at the north end of the west edge: the core reset
must reach every channel's ready gate and every partition's reset pin within
one period less the 390 ps port budget, and all of those lie along the north
strip. From the south-west corner it would have to cross the partition row,
where no buffer can stand. The north and south pins are on M5 and the west
pins on M4.

The placer drew every plane's crossbar output register to the middle of the
strip, some 250 um from its partition. The output registers of plane ``p``,
with the select gates in front of them, are therefore held in a region of
70 x 16 um just above partition ``p``'s ``ing_`` pins.

The top routes signals on M1 to M7. M8 and M9 carry power.

Clocks
------

=============  ==========  =================  ==========================================
clock          period      modes              source
=============  ==========  =================  ==========================================
``clk_core``   869.5 ps    func               1.15 GHz, south-west corner
``clk_link``   1103.4 ps   func               906.25 MHz, asynchronous to ``clk_core``
both ports     5 ns        shift              scan shift at 200 MHz
=============  ==========  =================  ==========================================

The two functional periods are 1.15 GHz and 906.25 MHz rounded down to 0.1 ps.
The only crossing between the clocks is the link FIFO of each partition (and
its reset synchronizers), which is bounded by a maximum delay.

Clock tree and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

Both clocks enter at the south-west corner, where the die's clock spine ends.
The top builds its own trunk along the south strip to the middle of the row,
then a balanced split to the four partitions' clock pins at the centres of
their south edges. The pins stand at x = 83, 259, 435 and 611 um, and the
middle of the row at 347 um, so a two-level split (to 171 and 523 um, then to
the pins) gives every pin 347 + 176 + 88 = 611 um of trunk from the corner. A
second branch runs up the centre channel (x = 342 to 352 um) to the north
strip for the top's registers.

The insertion budget from the corner is 650 ps:

================================  ============
part                              budget
================================  ============
corner to a partition's pin       330 ps
inside the partition              230 to 270 ps
margin                            50 ps
total                             650 ps
================================  ============

The partition's ``clk_core`` insertion has a floor as well as a ceiling.
``clk_link`` has no floor: it clocks only the link FIFOs' write side, no
register of the top meets it, and a short tree keeps the hold padding on the
top's link inputs, which count from the ideal edge, small. The top balances
its own registers to the partitions' registers, not to their pins, at the pin
latency plus the partition's clock latency from its timing view, about
330 + 270 = 600 ps at the slow corner. Its branch to the north strip is
longer than the trunk to the pins (about 347 + 242 um to the strip, then along
it), so it reaches that figure with some padding. A partition whose insertion
fell far below 230 ps would leave the top's registers late with no way to
take delay out.

Skew is at most 60 ps within a partition and 120 ps across the hierarchy. The
crossbar-to-partition paths (about 2,400 of them) cross the boundary, so the
cross-level skew is shown by flat timing at the slow and fast corners. Balanced
to the partitions' pins instead, the top's registers would stand 160 to 295 ps
ahead of the partitions' and need hold padding on every such path.

The top's own tree does not come out the same from run to run: its mean
insertion was 565 ps in run r10 and 617 ps in a later run of the same trunk,
52 ps over the target, which asked for 8,760 hold buffers on the MAC outputs.
Where the top's registers come in over the target by more than the tolerance
(10 ps), each partition's clock pin gets a buffer at a time until the two meet
again.

Port budgets count from the mean clock arrival at the registers, so they do
not include the insertion delay.

Power and IR drop
-----------------

The partition grid has M1 and M2 rails, M5 and M6 straps at a pitch of
5.4 um for each net, and macro grids that join the SRAMs' M4 rails to the M5
straps. Every row end whose nearest strap lies in a macro halo gets a strap
pair of its own just inside it (eight pairs). Its supply pins are its M6
straps, cut to the 15 columns where the top's M7 straps cross them. The top
has the same rails and straps in its strips, M7 straps every 10.8 um over the
whole die, and an M8 and M9 mesh (M8 2.0 um wide every 10.8 um with a 0.5 um
strap between, M9 4.0 um wide every 21.6 um for each net). Each column of
statistics files gets an extra M5 pair and an M7 pair over its middle. Over
the partitions the M7 straps cross the partitions' M6 pins and carry their
supply up to the mesh.

The static drop limit is 3% of the supply per rail. The drops of the two
levels add, so the limit is shared out:

==============================  ======  ===================
part                            limit   at 0.7 V (typical)
==============================  ======  ===================
inside a partition              1.0%    7 mV
bumps to the partition pins     2.0%    14 mV
total                           3.0%    21 mV
==============================  ======  ===================

The larger share goes to the top because its path carries the whole die's
current from the M9 bumps down through the mesh to the M6 pins, while a
partition's current travels only from its M6 pins through its straps to
nearby rails.

Macro power is taken as 3.0 mW per fakeram_256x64 and per
fakeregfile_128x64, and 2.0 mW per fakeram7_256x32 *(est.)*. That is
16 x 3.0 + 2 x 2.0 = 52 mW per partition and 12 mW at the top, 220 mW of macro
power in all *(est.)*. Cell power comes from the workload run on the final
netlist.

Bump array
~~~~~~~~~~

The chip feeds the top through microbumps that land on its M9 straps. The
array has 30 columns and 10 rows at a pitch of 32.4 um. Within a row the
bumps alternate between VDD and VSS, and every odd row is shifted 10.8 um
west, onto the neighbouring strap of the other net. Each rail therefore has
a bump every 64.8 um along a row, and the two rails take turns down each
column line.

=========================  ===========================================
item                       value
=========================  ===========================================
pitch                      32.4 um in x and y
even rows (0, 2, ... 8)    first bump VSS at x = 27.896 um, then VDD and VSS in turn
odd rows (1, 3, ... 9)     first bump VDD at x = 17.096 um, then VSS and VDD in turn
first and last row         y = 19.01 um and 310.61 um
pad                        16 um square, on the M9 strap of its net
bumps                      150 VDD, 150 VSS
=========================  ===========================================

The figures follow from the mesh:

- The M9 straps of one net repeat every 21.6 um, and VDD and VSS alternate
  every 10.8 um, so a bump can stand on a strap of the other net only at an
  odd multiple of 10.8 um from its neighbour. Of 10.8, 32.4 and 54.0 um,
  10.8 um leaves no room for a pad and 54.0 um gives each rail a bump only
  every 108 um along x, so the bumps are 32.4 um apart.
- With all rows aligned, a point midway between two bumps of one rail lies
  32.4 um of M8 from either, the only horizontal power layer that the
  crossbar leaves free. The statistics files draw about 9 mW each
  (Liberty power plus the 3.0 mW estimate) between two VSS columns, and read
  2.20% on VSS in that arrangement (sign-off run 6 on r13). With every
  other row shifted by one strap, the bumps of one rail in two neighbouring
  rows lie 21.6 and 43.2 um apart in x, so no point is more than 21.6 um of
  x from a bump of either rail in one of its two nearest rows.
- A pad of 16 um fits between the neighbouring straps of the other net,
  which lie 10.8 um from its centre. The M8 straps of each net repeat every
  10.8 um, a 2.0 um strap and a 0.5 um strap 2.7 um apart, and VDD and VSS
  straps alternate every 5.4 um. With the rows at 19.01 um plus multiples of
  32.4 um, the via arrays wholly under a pad are one 2.0 um and two 0.5 um
  arrays of VDD for a VDD bump and two 2.0 um and one 0.5 um array of VSS for
  a VSS bump. At the earlier start of 17.66 um a VSS pad covered only two
  arrays.
- Thirty columns and ten rows keep every pad at least 9.1 um inside the die
  (984.96 x 328.32 um).

Sign-off takes each bump as an ideal source at the M8 to M9 via arrays of its
net that lie wholly under its pad. The partition is fed where the top's M7
straps cross its M6 pins, at the alignment of ``u_port0`` (8 columns on each
of the 42 pins of each net), not over the whole pins, because the M6 straps
between those crossings belong to the partition. Both lists are written into
the sign-off configurations by ``scripts/power_sources.py`` from the routed
DEFs. A layout change that moves a strap or a pin makes the point lists
stale, and sign-off's drop check then stops on a point that lies on no wire,
so the lists are written again after every new floorplan.

Measured drop
~~~~~~~~~~~~~

The figures below come from sign-off's power and drop checks: the partition's
whole run 3 on its layout r12, and the top's run 6 on r13 with the shifted
bump rows. Power is 156.5 mW per partition (110.9 mW of it macros
*(est.)*), and each statistics file draws about 9.3 mW (6.3 mW of Liberty
power and the 3.0 mW estimate). Every drop figure rests on the macro power
and so is an estimate.

============  ====  ========================  ===========================================
level         rail  worst drop                where
============  ====  ========================  ===========================================
voq_port      each  4.6 mV (0.66%)            the worse of the two rails
crotone_voq   VDD   10.7 mV (1.53%)           ``u_stat.g_port[0]``, west file column
crotone_voq   VSS   12.9 mV (1.85%)           ``u_stat.g_port[2]``, east file column
============  ====  ========================  ===========================================

Both levels meet their shares, and the two drops add to at most 2.51% from a
bump to a cell inside a partition, against 3%. The statistics files are the top's worst points
on both rails, because they draw several times the north strip's density.

Timing targets
--------------

===========================  ===============================================================
item                         target
===========================  ===============================================================
setup                        slow corner (SS, 0.63 V, 100 C), 5% OCV derates, both modes
hold                         slow and fast corners, both modes
uncertainty                  26 ps setup, 8 ps hold
NoC ports (``noc*``)         390 ps outside, input and output
MAC ports (``mac*``)         350 ps outside, input and output
link inputs (``lnk*``)       500 ps outside, on ``clk_link``
clock skew                   60 ps within a partition, 120 ps across the hierarchy
clock insertion              650 ps from the corner entry
threshold voltage            LVT, with SLVT on at most 25% of the cells of each level
===========================  ===============================================================

A NoC input thus leaves 869.5 - 390 - 26 = 453 ps inside the top, a MAC
output 869.5 - 350 - 26 = 493 ps, and a link input 1103.4 - 500 - 26 = 577 ps
to the link FIFO. The partition's port budgets are derived from these, port
group by port group, in the constraints document (Constraints, section Port
budgets). Synthesis maps to LVT first, so flops and clock buffers are
LVT, and SLVT goes only to paths that need it.

Modes, resets and scan
----------------------

There are two modes. In ``func`` both clocks run at their periods and
``scan_en`` is 0. In ``shift`` ``scan_en`` is 1, both clock ports carry 5 ns,
and ``scan_mode`` bypasses the reset synchronizers.

Scan flops on ASAP7 have no asynchronous reset, so the logic resets
synchronously from its domain's synchronizer. Every port handshake (each
``ready``, each ``valid`` and the link FIFO's write enable) is also gated by
the asynchronously asserted reset, so a port stops accepting or offering
transfers as the reset reaches its gate, not at the next edge. At the top's
ports that takes up to one core period less the port's output delay, so the
transfer at the first edge after a reset falls is undetermined, as the
section Resets of the interface document states. At the top the gate takes the
synchronizer's output, which asserts with the raw reset. In the partition the
output handshakes take the raw reset itself, because the registers behind
them stay reset until the synchronizer releases; that keeps the gates off the
logic's reset tree and next to the reset pins. While the chains shift
(``scan_en`` high) every handshake output is held low, but the logic behind
it runs on, so ``scan_en`` must stay 0 in functional operation. Every scan
output of the top is gated by ``scan_en``, so that it stays low in ``func``. What a reset
of each domain alone clears, and each reset's minimum length, are given in the
section Resets of the interface document. That minimum covers both
synchronizers and the two sides of the link FIFO. The link receiver lies in
the partition, and the ``clk_link`` edges after a release at which updates are
still dropped are given in Crotone-VOQ top under Link receiver.

Chains are stitched by location after global placement:

- eight chains per partition, with their scan pins on its south edge;
- four chains at the top, with their pins on the west edge near the clock
  entry;
- each clock domain on chains of its own;
- the first stage of every synchronizer off the chains.

That is 4 + 4 x 8 = 36 chains, numbered as in the interface document. Clock
gates sit in a wrapper whose test enable is ``scan_en``.

Size
----

``DESTS`` sets the destinations per port, planned at 32 and accepted from 8
to 32. It sets the queues (``DESTS x 4``), the credit table and the arbiter's
width, and so most of the partition's flops. It is set at the first synthesis
to the value whose cell counts come nearest 70,000 per partition and 35,000 at
the top, 315,000 in all. The count and the choice are recorded in the run
records.

Verification
------------

The credit, acknowledgement and window protocol and the buffer manager
pipeline are model-checked before their RTL. What the models cover, leave
out and found is given in Crotone-VOQ models. The self-checking testbench
drives the top's ports only, and the testbench plan is in Crotone-VOQ
verification. It prints three figures that sign-off holds to the targets:

==================================  ========  ===============================================
figure                              limit     measured
==================================  ========  ===============================================
``port_rate``                       >= 0.95   lowest port under uniform traffic
``grant_to_flit_cycles``            <= 6      from a rise of ``macI_ready``, less
                                              ``READY_TO_GRANT``
``ingress_to_eligible_cycles``      <= 8      ingress to flit, less the grant-to-flit figure
==================================  ========  ===============================================

The results of the review of this plan, with the run or test that covers each
finding, are kept in Crotone-VOQ design review.
