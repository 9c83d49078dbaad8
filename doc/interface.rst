Crotone-VOQ interface
=====================

Crotone-VOQ takes flits from four NoC channels, steers each one to a switch
plane, queues it by destination and class in that plane's port partition, and
sends one flit per core cycle to each plane's MAC while the peer has credit and
window space. This note gives what is seen at the ports of the top
(``crotone_voq``) and of the partition (``voq_port``), the configuration
registers, and the outcome wherever two requests meet on one resource. The
testbench is written from it.

All times are counted in rising edges of ``clk_core`` unless a port is on
``clk_link``. "Edge t" is the rising edge at which a registered input is
sampled or a registered output changes.

Parameters
----------

==================  =======  ===========================================================
name                value    meaning
==================  =======  ===========================================================
``DESTS``           18       destinations per port (8 to 32), set in ``voq_pkg``
``CLASSES``         4        traffic classes per destination
queues              72       ``DESTS x CLASSES``, queue number ``q = dest * 4 + class``
buffer              512      flit entries per partition, in two banks of 256
``GRANT_TO_FLIT``   5        edges from a grant to the flit on ``macI_data``
``READY_TO_GRANT``  1        edges from ``macI_ready`` sampled high to the earliest grant
``MAC_INFLIGHT``    7        flits that the MAC must still take after ``macI_ready`` falls
``ING_CREDITS``     8        entries of the partition's ingress buffer
==================  =======  ===========================================================

Top ports
---------

Clocks, the scan controls and the partitions' scan chains enter on the west
edge near the south-west corner, with the clocks nearest the corner. The
top's own scan chains (``scan_in[3:0]``, ``scan_out[3:0]``) have their pins
on the west edge beside the north strip, one pair at the height of each
chain's stripe. The resets enter at the north end of the west edge. Channel ``I`` has its pins on the north edge above
partition ``I``, and MAC and link port ``I`` on the south edge below partition
``I``.

==========================  ======  =====  ============  ==================================================
port                        dir     width  clock         meaning
==========================  ======  =====  ============  ==================================================
``clk_core``                in      1                    core clock, 1.15 GHz (869.5 ps)
``clk_link``                in      1                    link clock, 906.25 MHz (1103.4 ps), asynchronous
``rst_core_n``              in      1      async         core reset, active low
``rst_link_n``              in      1      async         link reset, active low
``scan_en``                 in      1                    scan shift enable
``scan_mode``               in      1                    scan mode, bypasses reset synchronizers
``scan_in``                 in      36                   scan chain inputs
``scan_out``                out     36                   scan chain outputs
``nocI_valid``              in      1      clk_core      channel I transfer offered
``nocI_ready``              out     1      clk_core      channel I can take a transfer (registered)
``nocI_header``             in      64     clk_core      packet header
``nocI_data``               in      512    clk_core      flit payload
``noc_rsp_valid``           out     1      clk_core      statistics answer
``noc_rsp_tag``             out     16     clk_core      tag of the statistics read
``noc_rsp_data``            out     64     clk_core      value read
``macI_valid``              out     1      clk_core      flit on port I
``macI_ready``              in      1      clk_core      MAC can take flits
``macI_data``               out     512    clk_core      flit payload
``macI_dest``               out     5      clk_core      destination
``macI_class``              out     2      clk_core      class
``macI_last``               out     1      clk_core      last flit of a packet, as received
``macI_tag``                out     16     clk_core      tag, as received
``macI_seq``                out     12     clk_core      sequence number of the flit on its destination
``lnkI_valid``              in      1      clk_link      link update offered, no back-pressure
``lnkI_data``               in      64     clk_link      credit return or acknowledgement
==========================  ======  =====  ============  ==================================================

``I`` is 0 to 3. Scan chain ``k`` of the top is ``scan_in[k]`` for ``k`` from 0
to 3, and chain ``k`` of partition ``p`` is ``scan_in[4 + 8p + k]``. In the RTL
every ``scan_out`` bit is 0, and in the layout every bit is low while
``scan_en`` is low.

``scan_en`` must be held at 0 in functional operation, as the ``func`` mode
sets it. While it is high, ``nocI_ready``, ``noc_rsp_valid`` and
``macI_valid`` are held low at the ports, and so are the partitions'
``ing_credit``, ``stat_valid`` and ``cfg_ready``, but the logic behind them
runs on. A functional cycle with ``scan_en`` high therefore loses or
duplicates transfers. A NoC flit that the channel takes on its own ready
register is offered again and queued twice, a flit granted to the MAC is lost
after its grant has used a credit and a sequence number, and a credit returned
on ``ing_credit`` is lost to the crossbar.

NoC channels
------------

A transfer takes place at an edge where ``nocI_valid`` and ``nocI_ready`` are
both high. ``nocI_ready`` comes from a register and does not depend on
``nocI_valid``. The header's top two bits give the kind.

==========  ============  ==================================================================
kind        bits 63:62    fields
==========  ============  ==================================================================
data        ``00``        ``[4:0]`` destination, ``[6:5]`` class, ``[7]`` last, ``[31:16]`` tag
config      ``01``        ``[58:56]`` target (0 to 3 partition, 4 top), ``[41:32]`` address, ``[31:0]`` value
stat read   ``10``        ``[57:56]`` port, ``[41:32]`` address, ``[15:0]`` tag
reserved    ``11``        none; discarded and counted as a decode discard
==========  ============  ==================================================================

Bits that the table does not name are ignored.

A data flit goes to one plane, chosen from its destination ``d`` and the
plane enables ``E``: with the enabled planes in ascending order and ``n`` of
them, the plane is entry ``d mod n`` of that list. With all planes enabled the
plane is ``d mod 4``. A data flit is discarded at decode and counted in its
channel's decode counter when its destination is not enabled (or is
``DESTS`` or more), when no plane is enabled, or when its kind is reserved.

Each channel has a two-entry buffer. A plane takes the oldest entry for
itself from either of the two, so a flit for a free plane can pass one that
waits for a busy plane. Flits of one channel for one plane keep their order.
Planes pick among the channels round robin.

Configuration writes and statistics reads share the channels with data. One
such packet is taken per cycle from the four channels, round robin. A
configuration write for a partition waits in its channel while that
partition's ``cfg_ready`` is low (during and after either reset, until the
credit table is released).

Each plane has a stall bound (``STALL_BOUND``). When a plane has refused
every flit waiting for it for more than that many consecutive cycles (the
crossbar holds no credit for it), each flit that waits for that plane is
discarded and counted in the plane's stall counter, one per cycle per channel,
until the plane takes a flit again.

MAC ports
---------

A flit is sent at each edge where ``macI_valid`` is high; the MAC must take it.
``macI_ready`` is sampled at every edge. A grant is made at edge ``t+1`` at the
earliest when ``macI_ready`` is sampled high at edge ``t``, and its flit is on
the port at edge ``t + 1 + GRANT_TO_FLIT``. When ``macI_ready`` is sampled low
at edge ``t`` no grant is made at ``t+1`` or later while it stays low, and at
most ``MAC_INFLIGHT`` flits appear at edges ``t`` and later. ``macI_valid`` is
low while ``rst_core_n`` is low, within the bound that Resets gives for its
fall.

Within one queue flits leave in arrival order. Among the queues of one
destination a lower class number wins (class 0 is the highest priority).
Among destinations, grants go round robin, starting after the destination of
the last grant (after a core reset, from destination 0). A queue is eligible
when it holds a flit, its credit count is above zero, its destination's
outstanding count is below its window size, the destination is enabled, its
credit limit and window have been written since the last reset, and
``macI_ready`` was sampled high. One grant is made per cycle per port. A
queue is granted at most once in four cycles.

``macI_seq`` is the destination's sent count before the grant, modulo 4096. It
starts at 0 after either reset.

Link updates
------------

``lnkI_valid`` is sampled on ``clk_link``; every update is taken, with no
back-pressure, except as described under Resets.

============  ============  ===========================================================
kind          bits 63:62    fields
============  ============  ===========================================================
credit        ``01``        ``[4:0]`` destination, ``[6:5]`` class, ``[15:8]`` count (0 to 255)
acknowledge   ``10``        ``[4:0]`` destination, ``[27:16]`` sequence ``a``
other         00 or 11      ignored, not counted
============  ============  ===========================================================

Bits that the table does not name are ignored.

A credit return adds its count to the queue's credit. A result above the
queue's credit limit is clamped to the limit and counted in the clamp counter.
An acknowledgement ``a`` acknowledges every flit with a sequence number below
``a`` (modulo 4096). It is taken when ``(a - acked) mod 4096`` lies in
``1 .. (sent - acked) mod 4096``, and then ``acked = a``. Otherwise it is
ignored and counted in the ignored-acknowledgement counter. An update for a
destination at ``DESTS`` or above changes no queue. Such an acknowledgement is
counted as ignored, and such a credit return is not counted. The outstanding
count of a destination is ``(sent - acked) mod 4096``. An update takes effect
in the core domain at most 10 core cycles after it was taken on the link side.

Configuration registers
-----------------------

Partition registers are written through the top with target 0 to 3. Writes to
unlisted addresses, and to destinations ``DESTS`` and above, are ignored.

==========  ==============  =====  =======  ================================================================
address     name            bits   reset    effect
==========  ==============  =====  =======  ================================================================
0x000+q     CREDIT_LIMIT    8      0        credit += value - old limit; the queue counts as configured
0x080+d     WINDOW_SIZE     12     0        window size of destination d; it counts as configured
0x0A0+d     DEST_ENABLE     1      0        written by the top to every partition (see below); a write with
                                            target 0 to 3 sets that partition's copy alone
0x0C0       BUFFER_SHARE    10     128      most buffer entries that one destination may hold
==========  ==============  =====  =======  ================================================================

The credit count is signed, so lowering a limit below the flits outstanding
makes it negative, and the queue gets no grant until returns lift it above 0.

Top registers, target 4:

==========  ==============  =====  =======  ================================================================
address     name            bits   reset    effect
==========  ==============  =====  =======  ================================================================
0x000       PLANE_ENABLE    4      0xF      planes that data flits are steered to
0x001       STALL_BOUND     16     1024     cycles a plane may refuse the crossbar before its flits are discarded
0x0A0+d     DEST_ENABLE     1      0        destination d may take data; the write is also sent to every partition
==========  ==============  =====  =======  ================================================================

In both tables, bits of the value above the register's width are ignored.

Writing 0 to ``DEST_ENABLE`` of a destination flushes its queues in every
partition. Each flushed flit uses one grant slot, is counted in the flush
counter, and does not appear on the MAC port, and its credit and sequence
number are untouched. A flit that arrives at a partition is discarded and
counted in the cap counter when its destination already holds
``BUFFER_SHARE`` entries, or when its destination holds ``BUFFER_RESERVE`` =
384 / ``DESTS`` entries or more (rounded down), the entries held above those
reserves in the partition reach 512 - ``DESTS`` x ``BUFFER_RESERVE``, and
either its queue cannot send (no credit, no window room or a limit not
written, with the destination enabled) or no queue of its destination can
send and holds flits. Where its queue and such a queue can send, the flit
waits at the partition's ingress head instead.

Statistics
----------

Each partition counts the flits that it sends, per queue, in a 64-bit word at
the top. A statistics read (kind ``10``) reads address ``A`` of port ``p``:

==============  ==================================================================
address         value
==============  ==================================================================
0x000+q         flits of queue q sent on ``macP`` since the core reset
0x200           decode discards of channel p
0x201           stall discards of plane p
0x202           flushed flits of partition p
0x203           cap discards of partition p
0x204           clamped credit returns of partition p
0x205           ignored acknowledgements of partition p
==============  ==================================================================

Counters other than the queue words are 16 bits and wrap. The answer appears
on ``noc_rsp_*`` for one cycle, at most 24 cycles after the read was taken from
its channel, in the order the reads were taken. A queue word counts every flit
of that queue that was on ``macP`` before the read was taken, and no flit that
appeared after the answer.

After a core reset the top clears the 128 words of each port in 128 cycles,
during which every ``nocI_ready`` stays low.

Partition ports
---------------

North edge:

=====================  ====  =====  =============================================================
port                   dir   width  meaning
=====================  ====  =====  =============================================================
``rst_core_n``         in    1      core reset, active low
``rst_link_n``         in    1      link reset, active low
``ing_valid``          in    1      flit from the crossbar's output register
``ing_data``           in    512    payload
``ing_dest``           in    5      destination
``ing_class``          in    2      class
``ing_last``           in    1      last flag
``ing_tag``            in    16     tag
``ing_credit``         out   1      one ingress buffer entry freed (one credit returned)
``cfg_valid``          in    1      configuration write
``cfg_addr``           in    10     register address
``cfg_data``           in    32     value
``cfg_ready``          out   1      configuration state out of reset; writes accepted
``cfg_skip``           in    1      skip one grant for a statistics read
``stat_valid``         out   1      a flit was sent on the MAC port
``stat_queue``         out   7      its queue
``stat_flush_count``   out   16     flushed flits
``stat_cap_count``     out   16     cap discards
``stat_clamp_count``   out   16     clamped credit returns
``stat_ack_count``     out   16     ignored acknowledgements
=====================  ====  =====  =============================================================

``rst_core_n`` and ``rst_link_n`` stand at the west end of the north edge.

South edge, from west to east: ``scan_in[7:0]``, ``scan_mode``,
``lnk_valid``, ``lnk_data``, ``mac_data`` with ``clk_core`` and ``clk_link``
between its two halves, then ``mac_valid``, ``mac_ready``, ``mac_dest``,
``mac_class``, ``mac_last``, ``mac_tag``, ``mac_seq``, ``scan_en`` and
``scan_out[7:0]``. The MAC and link ports are as at the top.

The crossbar starts with ``ING_CREDITS`` credits per plane and sends a flit
only while it holds one. The partition raises ``ing_credit`` for one cycle for
each entry that leaves its ingress buffer, enqueued or discarded. ``cfg_skip``
sampled high at edge ``t`` means that no grant is made at edge ``t+1``, so
``stat_valid`` is low after edge ``t + 1 + GRANT_TO_FLIT``. ``stat_valid`` and
``stat_queue`` change at the same edge as ``mac_valid``.

Resets
------

Each reset is asserted asynchronously, except the link reset on the
partitions' core side (see below), and released through a synchronizer in
each domain that it clears. Each reset must be held low for at least 16
cycles of ``clk_link`` (17.7 ns) with both clocks running, which covers both
synchronizers and the link FIFO's two sides. A shorter link reset may clear
the link FIFOs, dropping updates, without reaching the credit tables.

While ``rst_core_n`` is low every ``nocI_ready``, ``noc_rsp_valid`` and
``macI_valid`` is low. Each falls within a bounded time after ``rst_core_n``
falls at the top's port, without waiting for an edge:

===================  ======================================
port                 low at most this long after the fall
===================  ======================================
``nocI_ready``       479.5 ps
``noc_rsp_valid``    479.5 ps
``macI_valid``       519.5 ps
===================  ======================================

Each bound is one core period less the port's output delay (869.5 - 390 and
869.5 - 350 ps), because the constraints give every path from the reset ports
one core period (Constraints, section Reset budgets between the levels). So
the receiver sees each of these ports low from the second edge after the fall
on. At the first edge after the fall a port may still be seen high, and the
receiver must accept either outcome there: the MAC may or may not take the
flit on ``macI_valid``, a transfer offered on ``nocI_valid`` may or may not be
taken, and an answer on ``noc_rsp_valid`` may or may not be seen. The logic
behind the ports is reset at that edge or the next, so a flit taken from the
NoC at that edge is lost with the reset like every queued flit, and the
credit and sequence number of a flit that the MAC takes are cleared.

A core reset clears every queue and buffer entry (queued flits are lost), the
credit table, windows, sequence numbers and configured flags, destination
enables, the plane enables and stall bound (to their reset values), the
counters, and both sides of every link FIFO. The statistics words are cleared
by the sweep that follows the release.

While ``rst_link_n`` is low, both sides of every link FIFO are held empty and
link updates are dropped. In each partition ``cfg_ready`` falls after the
third core edge after the fall, and at the fourth every destination's
credit, credit limit, window, sequence numbers and configured flags are
cleared (each one edge later with a metastable synchronizer stage).
``cfg_ready`` stays low until the release. Until then the partition goes on granting
with its credit and window, and those flits leave with their sequence
numbers. Queued flits, destination enables, plane enables and
statistics are kept. No queue is eligible until its limit and window are
written again.

After both resets are high, each partition drops the updates sampled at the
first four ``clk_link`` edges and takes every update from the sixth edge on.
Edges are counted at the link ports, edge 1 being the first ``clk_link`` edge
after the later rise of the two resets at the top's ports. The update of edge
5 may be taken or dropped, in each partition independently, and a dropped
update is not counted. This is because the rise reaches each partition's link
synchronizer up to one core period (869.5 ps) after the top's ports, which is
less than one link period, so that synchronizer first samples it at edge 1 or
edge 2. Every destination is unconfigured until its credit limit and window
are written again, which software must do only once the peer is quiet
(Crotone-VOQ integration notes, section Resets). So whether the update of edge
5 is taken changes only the clamp and ignored-acknowledgement counters.
Crotone-VOQ top gives the edges at the synchronizer under Reset and release
edges.

Where requests meet
-------------------

=============================================  =====================================================================
case                                           outcome
=============================================  =====================================================================
enqueue and dequeue on one queue in a cycle    both take effect; a flit that arrives at a queue whose only flit is
                                               being granted becomes the next head and is sent later
entry freed and reallocated                    the freed entry's read completes before it can be written again
credit return and grant on one queue           credit = credit - 1 + count, clamped at the limit after both
acknowledgement and grant on one destination   the acknowledgement is checked against ``sent`` before the grant
configuration writes from several channels     one per cycle, round robin over channels; order across channels free
statistics read and update of one word         the answer includes the update (forwarded)
two channels with flits for one plane          round robin over channels, one flit per plane per cycle
plane enables changed with flits in flight     flits already past decode keep their plane; a destination's flits
                                               may be reordered across planes by the change, and only then
=============================================  =====================================================================
