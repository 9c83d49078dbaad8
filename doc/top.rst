Crotone-VOQ top
===============

The top (``crotone_voq``) takes flits and control packets from the four NoC
channels, steers each data flit to one of the four port partitions, handles
configuration writes and statistics reads itself, and counts the flits that
each partition sends. It places the partitions as ``u_port0`` to ``u_port3``,
west to east, and passes their MAC and link ports straight through. The
ports and registers are those of Crotone-VOQ interface. This note gives the
edges, rules and figures behind them.

All edges are rising edges of ``clk_core``. Edge 1 of a path is the edge at
which its first register loads.

Units
-----

==================  ==============================  ===============================================
unit                instances                       job
==================  ==============================  ===============================================
``noc_ingress``     ``g_channel[I].u_ingress``      two-entry buffer with registered ready,
                                                    registered decode, send register
``plane_xbar``      ``u_xbar``                      plane grants, channel accept, credits, stall
                                                    bound, output register per plane
``cfg_unit``        ``u_cfg``                       one control packet per cycle, top registers,
                                                    partition writes, ``cfg_skip``
``stat_unit``       ``u_stat``                      sweep, read-modify-write per port, counters,
                                                    answers
``regfile_128x64``  ``u_stat.g_port[P].u_file``     wrapper of the 128x64 macro
                                                    (``u_stat.g_port[P].u_file.u_macro``)
``reset_sync``      ``g_reset[I].u_sync``,          core reset synchronizers, one per channel and
                    ``u_east_sync``                 one for the statistics answers
``reset_bypass``    ``g_reset[I].u_bypass``,        scan bypass of each synchronizer, kept as its
                    ``u_east_bypass``               own module
==================  ==============================  ===============================================

Every register of the top resets synchronously from a reset register one
stage behind a synchronizer (see Resets at the top). Only the core reset acts
on the top, so a link reset keeps the top's registers and statistics.

Ingress pipeline
----------------

A data flit accepted at edge 1 reaches the partition at edge 3 when its plane
is free and has a credit.

====  =========================================  ===========================================================
edge  register                                   step in the cycle before it
====  =========================================  ===========================================================
1     channel entry and its decode               the NoC handshake, with the header decoded on the way in
2     send register (channel), pick register     plane grants, channel accept and credit check, which free
      (plane), credit count                      the entry
3     output register above the partition        four-way select by the registered pick, ``ing_valid``
====  =========================================  ===========================================================

The partition then takes the flit into its ingress buffer at edge 4 (see
Crotone-VOQ partition). We add no edge of our own beyond these three.

Each entry's decode (kind, plane, discard) is registered. It is loaded from
the NoC bus as the flit arrives and recomputed from the entry's header in
every later cycle. Both read a table per channel that holds each
destination's plane and whether it may take data, registered from the plane
and destination enables, so that the NoC header passes only a 32-way select
before the register. A waiting flit therefore follows the enables two cycles
late. To keep those cycles from using old enables, the two cycles after a
write to ``PLANE_ENABLE`` or ``DEST_ENABLE`` take no data flit, decode discard
or stall discard on any channel (``settle``). Control packets still move in
them. A data flit that arrives at edge 1 right behind such a write therefore
reaches the partition at edge 5.

``nocI_ready`` is registered and is high after an edge when at least one entry
is free after that edge. A free entry loads the NoC bus in every cycle in
which ready is high, and ``nocI_valid`` sets only the entry's valid bit, which
keeps ``nocI_valid`` off the 576-bit write enable.

Entry order
-----------

One entry leaves a channel per cycle, chosen in this order:

#. a decode discard at the head, counted in the channel's decode counter,
#. a configuration or statistics packet at the head, when ``u_cfg`` takes it,
#. a data flit that a plane takes,
#. a data flit for a plane past its stall bound (see below).

A data flit is discarded at decode when its destination is ``DESTS`` or more
or not enabled, when no plane is enabled, and a packet of the reserved kind
is discarded too. The younger entry may leave before the head only as a data
flit for another plane than the head's data flit. So a flit never passes a
control packet of its own channel, and two flits of one channel for one plane
leave in order.

Crossbar pick
-------------

The pick is one round of request, grant and accept in the cycle before
edge 2.

- Request: a channel requests a plane for each of its entries that may leave
  toward it, at most two planes (head and younger).
- Grant: each plane that holds a credit grants one requesting channel, round
  robin from the channel after the last one that it took a flit from.
- Accept: a channel that two planes grant accepts the plane of its head. A
  plane whose grant is not accepted takes nothing in that cycle, and its
  round-robin pointer stays.

Each plane takes at most one flit per cycle and each channel sends at most
one. The accepted flit moves into the channel's send register at edge 2 while
the plane registers the channel as a one-hot select, and the output register
loads it at edge 3.

Credits
~~~~~~~

Each plane starts with ``ING_CREDITS`` (8) credits after a core reset. The
count falls at the edge of a pick (edge 2) and rises at the edge that samples
``ing_credit`` high, and a credit returned at that edge can be used by a pick
at the next edge. With the partition's ingress buffer at edge 4 and its
``ing_credit`` registered at edge 5, a credit comes back for the pick at
edge 7, so the loop is five cycles and seven with a transport register each
way. Eight credits cover both.

Stall bound
~~~~~~~~~~~

A plane refuses in a cycle when a flit waits for it on some channel and its
credit count is 0. Each plane counts its refused cycles. The count holds in a
cycle without a refusal and clears, with the stall state, in a cycle in which
the plane takes a flit. When a refused cycle finds the count at
``STALL_BOUND`` or above, the plane enters the stall state at the end of that
cycle, which is after ``STALL_BOUND + 1`` refused cycles. The settle cycles
after an enable write are not counted.

While a plane is in the stall state and has no credit, every channel whose
next leaving entry is a flit for that plane discards it and counts it in the
plane's stall counter, one per channel and cycle, following the entry order
above. As soon as a credit returns the plane takes flits again and leaves
the stall state. With ``STALL_BOUND`` = 0 the discards start in the second
refused cycle.

Configuration
-------------

``u_cfg`` takes one control packet per cycle from the heads of the four
channels, round robin from the channel after the last one taken. A packet is
eligible when:

- it is a statistics read,
- it is a write for partition 0 to 3, that partition's ``cfg_ready`` was
  high at the last edge, and the spare register is empty,
- it is a top write to ``DEST_ENABLE``, all four ``cfg_ready`` were high at
  the last edge, and the spare register is empty, because the write is sent
  to every partition,
- it is any other top write, or a write to target 5 to 7 (taken and ignored).

A packet taken at edge T has its effect at edge T. Top registers load at T,
and a partition write leaves on ``cfg_valid``, ``cfg_addr`` and ``cfg_data``
after T, so the partition samples it at T + 1. A top ``DEST_ENABLE`` write
also leaves on all four partitions' ``cfg_`` ports at the same address and
value. Writes to unlisted top addresses are ignored.

``cfg_ready`` comes from the far end of the north strip, so ``u_cfg`` chooses
packets by a copy registered at every edge, one cycle behind the partition.
When ``cfg_ready`` rises at edge R, a write is taken at R + 2 at the earliest
and sampled at R + 3. When it falls, a write already taken may reach the
partition while it is in reset, which takes nothing then. To keep such a
write, ``cfg_valid`` of each partition stays high, with the address and value
unchanged, until an edge at which that partition's ``cfg_ready`` is high. That
is the edge at which the partition takes it, because both sample the same
signal. The rules are:

- a partition write is taken at the first edge at which its partition
  samples ``cfg_valid`` with ``cfg_ready`` high, and never while
  ``cfg_ready`` is low, so it never acts on a table held in reset,
- a write that waits through a link reset is taken after the release, as a
  write that waits in its channel would be,
- a write taken while ``cfg_valid`` still waits goes to a spare register and
  follows at the first edge after the held one is taken, and no further
  partition write is taken while the spare is in use, so writes keep their
  order,
- a core reset clears both registers, as it clears the channels.

Only this hold reads ``cfg_ready`` directly, through two gates. A reset that
falls within the capture window of the edge can be seen differently by the
partition and the top, so the write then counts as taken either before the
reset or after its release.

Statistics
----------

Each port has a 128x64 register file with one 64-bit word per queue. The
macro reads at the clock edge and its data is valid in the following cycle.
An event is ``stat_valid`` from the partition, sampled at edge k into the
event register.

=====  =============================================================
edge   step
=====  =============================================================
k      event register (``stat_valid``, ``stat_queue``)
k + 1  register file read of the queue's word
k + 2  word + 1 in the write-back register
k + 3  write of the word
=====  =============================================================

Events on one word are at least four cycles apart (one grant per queue in
four cycles), so an event never reads a word whose write-back is pending.

A statistics read taken at edge T runs as follows.

======  ======================================================================
edge    step
======  ======================================================================
T       read register, and ``cfg_skip`` of the read's port (queue words below
        ``QUEUES`` only)
T + 1   the partition samples ``cfg_skip``
T + 2   the partition makes no grant
T + 8   the event register is empty, because ``stat_valid`` is low after T + 7
T + 9   register file read of the queue word, in the slot that the event left
T + 10  word of each port and the chosen counter in the hold registers
T + 11  answer register (select by port), ``noc_rsp_valid`` high for one cycle
======  ======================================================================

Every read, queue word or counter, answers at T + 11, so answers leave in the
order the reads were taken. A read accepted from the NoC at edge H is taken
at H + 1 at the earliest and answered at H + 12. The port select has a cycle
of its own because the four register files lie some 250 um apart.

The read at T + 9 can meet two write-backs of its own word: the one written
at T + 9 (the macro's read data is then undefined) and the one pending for
T + 10. The answer takes the newer of the two, else the macro's data. So the
answer counts every event whose register edge is T + 7 or earlier, that is
every flit on ``macP_data`` at edge T + 6 or earlier, and no later one.

The counters at 0x200 to 0x205 are read at T + 9 into the answer. Decode and
stall discards are counted at the top, 16 bits wide, two cycles after the
discard (registered, then added). The partition's four counters come from its
``stat_*_count`` ports. Other addresses, and queue words at ``QUEUES`` or above, answer 0.

Sweep
~~~~~

After a core reset the top writes 0 to all 128 words of each register file,
one word per cycle, while every ``nocI_ready`` stays low. With ``rst_core_n``
rising before edge 1, the synchronizers release after edge 3 and the reset
registers after edge 4, edges 5 to 132 write words 0 to 127, ``nocI_ready``
is high after edge 133, and the first transfer is taken at edge 134. Events
are ignored during the sweep.

Resets at the top
-----------------

- ``rst_core_n`` feeds five synchronizers of three stages: one per channel
  (``g_reset[I]``), which gates ``nocI_ready``, and one at the east end
  (``u_east_sync``), which gates ``noc_rsp_valid``. Their outputs assert with
  the raw reset, so both ports fall as soon as ``rst_core_n`` falls.
- The logic does not take the synchronizer outputs. Each unit resets from a
  plain register loaded from a synchronizer output at every edge: channel I's
  ingress from ``g_reset[I]``, the crossbar from ``g_reset[1]``, ``u_cfg``
  and ``u_stat`` from ``u_east_sync``. So every path from ``rst_core_n`` ends
  at a synchronizer, a reset register or a handshake port. The logic enters
  reset at the second edge after ``rst_core_n`` falls, while the ports are
  already low, and leaves it one edge after the synchronizers release.
- Each synchronizer's scan bypass is the module ``reset_bypass``, which
  synthesis keeps apart, so the case analysis on ``scan_mode`` finds it as a
  separate cell.
- A core reset clears both channel entries, the crossbar registers and
  credits (back to 8), the stall counts, the top registers (to their reset
  values), the counters and the pending statistics reads. The sweep follows
  the release.
- ``rst_link_n`` does not act on the top. Each partition's ``cfg_ready`` is
  low during its link reset, so partition writes and ``DEST_ENABLE`` writes
  wait in their channels.
- ``scan_mode`` passes the raw reset to the handshake gates and to the reset
  registers in shift mode. The reset registers are on the chains. Chains 0 to
  3 of the top are stitched in layout and read 0 in the RTL.
- ``scan_en`` holds ``nocI_ready`` and ``noc_rsp_valid`` low while the chains
  shift, so that no reset path reaches an output in that mode. In layout each
  ``scan_out`` bit leaves through an AND with ``scan_en``, so the scan
  outputs stay low in ``func``. The last flop of each of the top's own chains
  also drives logic, and those loads stay on the flop's own net, ahead of the
  gate (run r10 had moved them behind it, where they read 0 in ``func``, and
  the equivalence check failed).
- The reset pins stand at the north end of the west edge, next to the north
  strip along which ``rst_core_n`` reaches the channels' synchronizers and
  the partitions' reset pins.

Link receiver
-------------

``link_rx`` lies in each partition and turns the updates on ``lnk_valid`` and
``lnk_data`` into credit returns and acknowledgements in the core clock.

Each update taken on ``clk_link`` is written into one of eight 64-bit flop
words, and a three-bit Gray write pointer is registered at the same edge. The
pointer crosses through a two-flop synchronizer per bit (``sync_bit``) whose
first stage drives only the second. The core side compares it with its own
read pointer, reads the word that the pointer makes valid, and registers the
decoded update. Only the pointer crosses, and the word it names has been
stable for at least two core cycles when it is read.

=======================  ======================================================================
output                   value, registered in ``clk_core``
=======================  ======================================================================
``credit_valid``         kind ``01``, for one cycle
``credit_queue``         ``{data[4:0], data[6:5]}``, destination x 4 + class
``credit_count``         ``data[15:8]``
``ack_valid``            kind ``10``, for one cycle
``ack_dest``             ``data[4:0]``
``ack_seq``              ``data[27:16]``
=======================  ======================================================================

Updates of kind ``00`` and ``11`` are read from the FIFO and produce nothing.
The core side reads one word per cycle.

Latency and depth
~~~~~~~~~~~~~~~~~

Let L be the link edge that takes an update, and c1 the first core edge after
it. The first synchronizer stage samples the new pointer at c1, or at c2 when
c1 falls within its capture window, and the outputs are registered at c3
(c4). An update is therefore on the outputs at most four core edges after it
is taken. A run of updates does not add to this, because the core side reads
faster than ``clk_link`` writes. The partition thus has six of the ten core
cycles that the interface allows.

The write side never reads the read pointer and has no full flag. Each word is
read at most 4 x 869.5 = 3,478 ps after its write, and ``clk_link`` writes one
word per 1,103.4 ps, so at most four words are held. The eight words give a
margin of four. This rests on the specified clocks, the core clock being the
faster.

Reset and release edges
~~~~~~~~~~~~~~~~~~~~~~~

Both sides are reset from ``rst_link_n & rst_core_n``, through one
``reset_sync`` in each domain. A reset of either port therefore clears both
pointers, and the FIFO restarts empty on both sides. Writes are gated by the
link side's synchronizer output, which asserts with the raw reset, so no
update is written in the cycle in which a reset falls. The pointer
synchronizer clears on the raw reset, while the write pointer behind it is
held at 0.

Number the ``clk_link`` edges from the later rise of the two resets at the
link-side synchronizer, edge 1 being the first edge after it. In RTL
simulation that is the rise at the ports.

===========  ===================================================================
link edge    state
===========  ===================================================================
1 to 3       link-side synchronizer shifting, updates dropped
3            synchronizer output high after this edge
4            first edge out of reset, the write gate opens, update dropped
5            first update taken
===========  ===================================================================

Updates sampled at edges 1 to 4 are dropped and every update from edge 5 on is
taken. These edges hold when the rise reaches the synchronizer clear of a link
edge. If it arrives within the first stage's capture window, all of them move
one edge later (first update at edge 6). The minimum reset length of 16 link
cycles covers both synchronizers and both pointers.

In RTL simulation the core side releases after core edge 3 and reads from core
edge 4 on, at most 4 x 869.5 = 3,478 ps after the rise, while link edge 5
comes at least 4 x 1,103.4 = 4,414 ps after it, so the core side is out of
reset before the first update. In the layout the two synchronizers can see
the rise up to 560 ps apart. An update written while the core side is still
in reset waits in the FIFO, because the write side never reads the read
pointer, and is read once the core side releases.

The rise reaches the link-side synchronizer up to 560 ps after the
partition's reset pins and up to 869.5 ps after the top's reset ports, the
bounds that the constraints give these paths (Constraints, section Reset
budgets between the levels). The top's trunk alone took about 270 ps to
partition 3 in run r10. Both bounds are less than the link period, so counted
from the rise at the partition's pins or at the top's ports the synchronizer
first samples the reset at edge 1 or edge 2. The first update taken is then
edge 5 or edge 6, and the partitions along the trunk can differ by that edge.
An update of edge 5 that is dropped is not counted. Destinations stay
unconfigured until their credit limits and windows are written again, which
software does only once the peer is quiet, so the choice changes only the
clamp and ignored-acknowledgement counters (Crotone-VOQ interface, section
Resets).

The outputs are low from the first core edge at which the core-side
synchronizer output is low. They are registered and not gated by the reset
itself, so after a reset falls they may hold their last value until the next
core edge, when the partition's own reset also acts.

Trial synthesis
---------------

A trial synthesis of the top at the slow corner (SS, LVT cells) with the
partitions as black boxes, at 869.5 ps, gave these figures. It is not the
project's synthesis run, which has its own script and constraints.

=================================  =========================================================
figure                             value
=================================  =========================================================
cells                              34,842 (10,223 registers)
slack by the layout estimate       +1 ps
worst path by that estimate        a channel entry's valid bit through the plane grant and
                                   the channel accept to another channel's ready register
slack with ideal clocks, before    -153 ps, on the decode of an arriving header (high
buffering                          fan-out of the NoC input before buffers are added)
=================================  =========================================================

Synthesis gives spare time back to area, so most paths of the estimate end
within a few picoseconds of the clock. The other paths near the clock are the
register file's read data through the 64-bit increment (+11 ps) and the
decode of an arriving header (+31 ps). The estimate does not know the floorplan,
in which the plane grants cross the north strip and come back within the same
cycle.

Testing so far
--------------

These runs are scratch simulations of our own, outside the repository. The
top-level testbench is written separately from the interface document.

- ``link_rx`` alone: random link periods from 900 to 2,600 ps against the core
  clock, updates at 80% of link edges, 60 resets of either port or both at
  random times, checked against a model that drops edges 1 to 4 after each
  release. All runs passed, the longest latency was four core edges, and a
  model expecting edge 4 or edge 6 as the first taken update failed.
- The top with a stand-in partition (a FIFO, a five-edge grant pipeline that
  honours ``cfg_skip`` and spaces grants of one queue by four cycles):
  steered workload at one flit per cycle on every crossbar lane (4,096 flits
  per lane in 4,100 cycles), statistics reads under load within their bounds
  and in order, decode and stall discards counted, a plane-enable write
  passing a blocked plane, a core reset in traffic with ready and
  ``noc_rsp_valid`` low at once, and the sweep.
- The crossbar alone: with no credit returned, a plane took its eight flits
  and dropped from the refused cycle ``STALL_BOUND + 1`` on, for bounds 0 to 3,
  and one returned credit ended the stall. No plane took two flits and no
  channel sent two in one cycle.
- Random steering, offered at one flit per cycle on every channel, gave
  0.65 flit per cycle per lane. A cycle model of the same entry rules gives
  0.65 with this pick and 0.71 with a maximum matching, below the 0.78 of the
  specification's estimate.
- The project's top-level testbench, with the partition RTL as it stood
  before its first commit, in the compiled simulator that sign-off uses. The
  workload run passed with ``port_rate`` 0.9862 and a largest statistics
  latency of 12 edges from the handshake, the random run passed with
  ``random_port_rate`` 0.6400, and the latency run passed.

Not yet run: a four-state run of the project's testbench, and resets at the
minimum length in each cycle of a transfer at the top. A scratch run from a
random start state in two-state simulation passed once the reset had acted.
