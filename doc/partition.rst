Crotone-VOQ partition
=====================

The port partition (``voq_port``) queues the flits of one switch plane by
destination and class and sends one flit per core cycle to its MAC while the
peer has credit and window space. It holds 128 queues (``DESTS`` x 4) as
linked lists in a 512-entry buffer of two banks, a credit table in flops, and
a link receiver that brings credit returns and acknowledgements over from
``clk_link``. Its ports and registers are those of Crotone-VOQ interface. This
note gives the edges, rules and exact figures behind them.

All edges are rising edges of ``clk_core``. A register "at edge t" loads at
that edge.

Units
-----

================  ===================================  =====================================================
unit              instance                             job
================  ===================================  =====================================================
``grant_arb``     ``u_grant_arb``                      eligibility flags, class pick, round robin, grant
``queue_state``   ``u_queue_state``                    head, tail, tail sideband and pending word per queue
``credit_table``  ``u_credit_table``                   credit, window, sequence numbers, partition registers
``buf_mgr``       ``u_buf_mgr``                        free bitmaps, allocation, link words, word source,
                                                       occupancy, both banks
``enq_path``      ``u_enq_path``                       eight-entry ingress buffer, write data registers
``deq_path``      ``u_deq_path``                       dequeue stages, read registers, bank select, MAC port
``link_rx``       ``u_link_rx``                        link FIFO and update decode
``rr_pick``       ``u_grant_arb.u_dest_pick``          round-robin pick with a thermometer mask
``reset_sync``    ``u_core_reset``                     core reset synchronizer
``sync_bit``      ``u_link_sync``                      link reset synchronizer for the credit table
================  ===================================  =====================================================

The macros sit in the buffer manager as ``u_buf_mgr.g_bank[B].g_slice[S].u_data.u_macro``
(bank B, 64-bit slice S of the flit) and ``u_buf_mgr.g_bank[B].u_link.u_macro``
(link macro B).

Ingress pipeline
----------------

A flit taken from ``ing_`` at edge k can be granted at edge k+3.

=====  ====================================================================================
edge   step
=====  ====================================================================================
k      ingress buffer entry; if the buffer was empty the flit is its head, with the head's
       queue decoded into a register
k+1    allocation: entry, queue pointers, tail sideband, pending word, occupancy; flit data
       in the write data register of its bank, link word in the link port register;
       ``ing_credit`` is high in the following cycle
k+2    data and link macro writes; the queue's eligibility flag is set
k+3    earliest grant
=====  ====================================================================================

A flit waits at the buffer head while the bank that it must take cannot
give it an entry (see the allocation rule below), and is allocated in a later
cycle. The buffer holds
``ING_CREDITS`` = 8 flits and returns one credit per flit that leaves it,
enqueued or discarded. A flit is discarded, counted in ``stat_cap_count``
at edge k+1, and its credit returned, when at its allocation cycle its
destination holds ``BUFFER_SHARE`` entries or more, or when its destination
holds ``BUFFER_RESERVE`` or more while the pool is used up and, at edge k,
its queue could not send or no queue of its destination could send and held
flits (Crotone-VOQ specification, Buffer share). Where both could, the flit
waits at the head until an entry of the pool or of its reserve is freed. A
queue can send when it has credit, window room and both limits written, or
when its destination is disabled; the buffer manager registers these flags,
and each destination's flag of a queue that can send and holds flits, at
each edge. The pool count is the sum over destinations of the entries held
above the reserve, updated at the allocation and release edges. Occupancy counts an
entry from its allocation to its release at edge 3 of its dequeue.

Dequeue pipeline
----------------

==============  ===============================================================================
edge after g    step
==============  ===============================================================================
0 (grant)       one-hot grant, its queue, flush flag; head's bank and link macro; window room
                of the destination less one for a send
1               head looked up, address in the port registers beside the banks, sequence number
                (``sent`` before the grant) captured, ``sent`` and the queue's used credit
                advanced for a send, ``stat_flush_count`` advanced for a flush
2               data macros of bank b(H) and link macro L(H) read
3               read data registered in the bank's channel, word source chosen, new head
                known, entry H back in the free bitmap, occupancy less one
4               bank select, registered at the south centre
5               MAC port register: ``mac_valid``, ``mac_*``, ``stat_valid`` and ``stat_queue``
==============  ===============================================================================

A queue granted at g is blocked at g+1 to g+3 and may be granted again at
g+4 if the entry granted at g is not the queue's tail before edge g+3. A flush
(destination disabled) uses the same stages and leaves nothing on the MAC
port, and neither credit nor sequence number changes.

Grant loop
----------

The arbiter keeps one eligibility flag per queue and one window flag per
destination in registers. Each destination picks its lowest eligible class,
and a 32-way round robin picks the first requesting destination after the
one last granted (thermometer mask, parallel prefix OR). The one-hot grant
is registered. A destination requests when it has an eligible class, no
``cfg_skip`` was sampled at the last edge, and it is either disabled
(flush) or has its window flag set, ``mac_ready`` sampled high at the last
edge and the credit table out of reset.

A queue's flag for the next cycle is the AND of: the queue holds a flit; it
is not granted now nor at the two edges before; it is not the queue granted
three edges before with that grant taking its last entry; and its destination
is disabled or its credit is above zero and its limit and window have been
written. Only this cycle's grant enters the flag through a gate, and the
window flag for the next cycle is a select, by this cycle's send to that
destination, between room above 1 and room above 0. Every sum behind these
values is computed from registers in parallel with the arbiter.

Credit and window
-----------------

Credit is kept as the count used below the limit (``used``, 8 bits), so the
credit is ``limit - used``. A ``CREDIT_LIMIT`` write changes only the limit,
which gives the signed credit of Crotone-VOQ interface with no adder. A
queue has credit while ``used < limit``. A send adds one to ``used`` at edge
g+1; the queue is blocked until g+4, so its flag sees the new count in time.
A credit return of count c on queue q sets ``used`` to ``used + s - c``, where
s is 1 when a send of q lands in the same cycle, and to 0 with the return
counted in ``stat_clamp_count`` when that is below 0.

Each destination keeps its window as room, size minus outstanding, in 13
signed bits, with ``sent`` and ``acked`` in 12 bits. A send takes one from
the room at its grant edge. An acknowledgement a, registered by the link
receiver at edge r, is checked at edge r+1 against (acked, sent]: it is taken
when ``(a - acked) mod 4096`` is between 1 and ``(sent - acked) mod 4096``,
with ``sent`` as of edge r. A taken one sets ``acked`` at r+1 and adds
``(a - acked) mod 4096`` to the room at r+2; an ignored one is counted in
``stat_ack_count`` at r+1. A ``WINDOW_SIZE`` write adds the new size minus the
old one to the room one edge after the size is written. The room never wraps,
so a window written below the outstanding count closes it.

Effect of link updates and configuration writes, measured in simulation of
one partition where marked:

==========================================================  ==================================
event                                                       earliest grant it allows
==========================================================  ==================================
``mac_ready`` sampled high at edge t                        t+1 (measured)
``cfg_skip`` sampled high at edge t                         no grant at t+1 (checked)
credit return registered by the link receiver at r          r+3 (measured)
acknowledgement registered by the link receiver at r        r+3
``CREDIT_LIMIT`` write taken at edge e                      e+3 (measured)
``WINDOW_SIZE`` or ``DEST_ENABLE`` write taken at edge e    e+3
``BUFFER_SHARE`` write taken at edge e                      flits allocated from edge e+2 on
==========================================================  ==================================

The link receiver registers an update at most four core edges after it was
taken on the link side, so an update acts on grants at most seven core edges
after that, within the ten of the interface.

Buffer manager
--------------

An entry is ``{bank, address}``. Its data lie at that address in the eight
data macros of its bank. Its link word (next entry in 9 bits, last flag,
16-bit tag) lies at that address in link macro ``bank XOR address[0]``, so
each link macro holds half of each bank's words.

Bank rule. Every macro is single-port. A dequeue reads the data macros of
bank b(H) and link macro L(H) at edge g+2. A flit allocated at edge k+1 is
written at k+2 into the bank that is not read at k+2, and a link word written
at k+2 goes to the link macro that is not read at k+2. The bank and link
macro of the read at k+2 are registered with the grant at edge k, two cycles
ahead. With no read, a flit takes either bank, alternating.

Allocation. Each bank keeps its own parity preference, which flips to the
other parity on every allocation in that bank, so a bank never runs out of one
parity while the other bank holds the free entries of it.

- In a cycle with a read, the flit goes to the bank that is not read. That
  bank takes it only while it has a ready entry of both parities, so that the
  enqueue decision does not wait on the queue lookups. The parity is the one
  that the link word rule below asks for, or else the bank's preference.
- In a cycle with no read, the parity is free. The flit goes to the preferred
  bank if it has a ready entry of either parity, otherwise to the other bank,
  and takes the bank's preferred parity if that one is ready, otherwise the
  other one.

So with no dequeue running every free entry can be taken, and a flit waits
only for the one edge after which a freed entry becomes ready. An assertion
in the buffer manager checks that a flit is allocated in a cycle with no read
while any entry is ready, and another that a free entry is ready one edge
after it is freed.

Link word write. The word of an entry T can be written only once T's
successor is known. Each queue keeps its tail and tail sideband in flops and
at most one pending word ``{entry, next, sideband}`` that was not yet
written. The arriving flit's queue owns the cycle's link write:

- The new flit completes the old tail T's word. If T's link macro is not
  read at the write edge, T's word is written now and the pending word, if
  any, stays.
- Otherwise T's word becomes the queue's pending word, and the previous
  pending word, if any, is written now.
- In a cycle with no read, both link macros are free. T's word and the
  pending word, if any, are written together (they lie in different link
  macros, see below) and the pending word is cleared.

In a cycle with a read, the allocator chooses the new entry's address parity,
and with it its link macro, so that the new tail never shares a link macro
with the pending word that stays after the enqueue. Then one of the two words always lies in the
free link macro, and a flit never waits for a link write. By induction a
pending word that stays never shares a link macro with the tail, so a pending
word that must be written never lies in the link macro being read; an
assertion in the buffer manager checks this in simulation, and another that
a queue's pending word and tail never share a link macro. A pending word is
also dropped when its entry is dequeued. There is no write of pending words
outside an enqueue.

Word source at edge 3. At edge g+3 the next pointer and sideband of the
dequeued entry H come, from that edge's queue state, from:

#. the tail registers, when H is still the tail (the queue empties),
#. the pending register, when H's word is pending (the word is then dropped),
#. the link port register, when H's word is being written at edge g+3,
#. the link macro output read at edge g+2, otherwise.

H is still the head until edge g+3, so the first two are found by comparing H
with the queue's tail and pending entry. The third source covers a word that
left the pending register, or was written at once, after the read at g+2:
queue A (head, word pending), B (tail); A granted at 0, link read at 2; flit C
allocated at edge 2 writes A's word into the link port register, pending
becomes B; at edge 3 A is neither tail nor pending and the macro returned
A's old word, so the port register is the source. A word written at edge
g+2 cannot be H's, because H's link macro is read then, and one written at
g+1 or earlier is seen by the read.

Enqueue and completion on one queue in one cycle. The enqueue sees the queue
after the completion. A flit allocated at the edge at which its queue's only
entry H completes becomes the queue's head and tail, and no pending word is
made for H. When H is granted at g as its queue's only entry, a flit
allocated at g to g+2 is the queue's tail before edge g+3, so H is not the
last entry and the flit is granted from g+4. A flit allocated at g+3 becomes
the head at that edge and is granted from g+5 (and from k+3 as above),
because the flag for g+4 is computed before edge g+3, while H is still the
tail.

Reuse. H returns to the free bitmap at edge g+3, after its read at g+2. Each
bank keeps one ready free entry per address parity, picked from the bitmap
with the ready one masked. A parity with no ready entry picks again at every
edge. An entry allocated at edge k+1 is written at k+2
and read at k+5 at the earliest. A word written for a freed entry (the old
tail's word in the cycle its queue empties) lands before the entry can be
written again.

Departure from the specification's bank schedule. The specification keeps the
link word of every entry in its bank's link macro, a pending word whose next
pointer is the queue's tail, a claim that makes a flit wait while its pending
word lies in the bank being read, and a round robin that writes pending words
in other cycles. We built that first. In a directed simulation of one
partition with open credits, a flit offered on ``ing_`` every cycle and
uniform random queues, it gave 0.78 flit per cycle at the MAC on four
queues and 0.88 on eight, the loss being flits that waited at the buffer
head for their claim. Most waits came from two flits of one queue a few
cycles apart, which a round robin cannot help. With the rule above the same runs give 0.97 to 0.98 on
four queues and 1.00 on eight, with no wait. The buffer pipeline model in
Crotone-VOQ models checks the scheme of the specification, not this one.

Fill and hold-off. Allocation first flipped one parity preference for both
banks together with the bank choice, so every flit from reset went to bank 0
at an even address or to bank 1 at an odd one, and the buffer stopped taking
flits at 256 entries. We measured both rules in a directed simulation of one
partition (a testbench kept outside the repository, run in a two-state and a
four-state simulator) with ``BUFFER_SHARE`` at
1023, a flit offered whenever the ingress buffer has a credit, and uniform
random queues. The fill runs start at a core reset with ``mac_ready`` low, or
with no credit limit written, and count the credits returned on
``ing_credit`` until none comes for 200 cycles. The hold-off runs send at
full rate with open credits for 3,001, 7,777 or 10,000 cycles, then hold
``mac_ready`` low and count the free entries once the ingress stalls.

==========================  =====================  =====================
run                         one parity preference  per-bank preference
==========================  =====================  =====================
fill from reset, 1 to 72    256 of 512             512 of 512 (before
queues (6 runs)                                    the pool rule)
hold-off, 4 to 72 queues    22 to 254 stranded     0 stranded (before
(12 runs)                                          the pool rule)
rate, 4 / 8 / 16 / 72       0.991 / 0.999 /        0.990 / 0.999 /
queues                      1.000 / 1.000          1.000 / 1.000
==========================  =====================  =====================

The rates are from the two-state run. The four-state run draws other random
queues and gave the same fill and hold-off figures and rates of 0.987, 0.999,
1.000 and 1.000. The same runs check order, data, sequence numbers and that
every entry is free again after the buffer drains, and add two runs with
``mac_ready`` random (70% high) on 8 and 72 queues.

The fill and hold-off figures were measured before every entry above a
destination's reserve counted against the pool (Crotone-VOQ specification,
Buffer share), and are not those of the present design. The per-bank
preference strands no entry: with the MAC held off, a fill takes every entry
that the reserves and the pool allow. With ``BUFFER_SHARE`` at 1023 one queue
then holds its reserve and the pool, 155 entries at ``DESTS`` = 18 and 140 at
32, and its next flit waits at the ingress head with the other entries free;
all 512 are taken only when every destination reaches its reserve before the
pool is used up. A hold-off likewise ends with the entries that the other
destinations' reserves keep free. These fills follow from the rule and were
not measured again.

Resets
------

The core logic resets synchronously from ``u_core_reset`` (``rst_core_n``),
which has three stages, asserts with its raw input and, in scan mode, passes
the raw reset on. The credit table, the configuration input register and
``cfg_ready`` reset from the table reset, the AND of ``u_core_reset`` and
``u_link_sync``, a three-stage synchronizer of ``rst_link_n`` into
``clk_core`` that the raw core reset clears. A link reset that falls between
edges A and A+1 therefore reaches the core side at one edge: the table reset
is low from just after A+3, so ``cfg_ready`` falls and no send is granted
from A+4, and the credit table clears at A+4 (each one edge later with a
metastable first stage). No register that a reset does not clear takes that
reset's asynchronous assertion through logic (Crotone-VOQ integration notes,
Project checks).

- ``ing_credit``, ``mac_valid`` and ``stat_valid`` are gated by the raw
  ``rst_core_n``, so each falls with the reset and not at the next edge. The
  registers behind the gates stay reset until the synchronizer releases, so
  the raw reset serves here as well as the synchronizer's output, and the
  gates stay next to the reset pins at the west end of the north edge
  instead of at the end of the logic's reset tree. ``cfg_ready`` is gated by
  the raw ``rst_core_n`` and by ``u_link_sync``'s output, which falls with
  the table reset and lies off the reset tree. The same gates hold the
  four outputs low while ``scan_en`` is high. Send requests also wait on the
  table reset, so no send is granted from a cleared table.
- A core reset clears the ingress buffer, every queue and entry, the dequeue
  stages, the occupancy counts, the destination enables, ``BUFFER_SHARE``
  (128), all four counters and the credit table.
- A link reset alone clears credit, limits, windows, sequence numbers and
  configured flags at A+4. Queued flits, destination enables,
  ``BUFFER_SHARE`` and the counters are kept, flits granted up to A+3 go on
  to the MAC with the sequence numbers taken at their grant, and disabled
  destinations go on flushing. A configuration write taken up to A+3 is
  applied at the next edge, where the table reset clears a ``CREDIT_LIMIT``
  or ``WINDOW_SIZE`` value and keeps a ``DEST_ENABLE`` or ``BUFFER_SHARE``
  value. The link receiver clears at once through its own synchronizers, so
  it passes no update on from the edge after the fall.
- ``cfg_ready`` rises at the fourth core edge after the later of the two
  resets is released (fifth with a metastable first stage).

The link receiver's release and the edges at which updates are dropped are
given in its own section of the specification.

Counters
--------

All four counters are 16 bits, wrap, and are cleared by a core reset only.

=====================  ================================================================
counter                advances at
=====================  ================================================================
``stat_flush_count``   edge g+1 of each flush grant
``stat_cap_count``     edge k+1 of each flit discarded at the cap
``stat_clamp_count``   edge r+1 of each clamped credit return
``stat_ack_count``     edge r+1 of each ignored acknowledgement
=====================  ================================================================

Figures
-------

Trial synthesis of ``voq_port`` at the slow corner (SS, 0.63 V, 100 C, LVT
and SLVT cells, both macro views), 869.5 ps with 26 ps uncertainty and a 5%
late derate, on the RTL of this note: 86,043 cells of which 22,744 are
flip-flops, 23,516 um2 of cells. The synthesis layout estimate meets the clock
with 2 ps to spare (synthesis trades any more for area). The latest paths run
from the ingress head's decoded queue through the destination's occupancy and
the cap check into the occupancy counters and queue pointers, and from the
completion lookups into the new head. Timing the same netlist with an ideal
clock and wires by fan-out alone misses by 151 ps on the first of these. The
same RTL meets 800 ps by the layout estimate (0 ps to spare) and misses 760 ps
by 29 ps, so the estimate leaves about 70 ps at 869.5 ps.
Synthesis of the arbiter alone met the clock and rated it loose, with some
375 ps to spare for a build for speed by a guess without loads. No layout
has been run.

Open points
-----------

- The buffer pipeline model does not cover the link word rule above (parity
  steering, pending word with its own next pointer, word written at once).
  The model and the specification's bank schedule need the change, and the
  change needs review.
- The allocation and completion paths are the partition's critical paths
  and carry the largest fan-out (to 128 queues). They are met only by the
  synthesis estimate.
- In a cycle with a read, a flit waits when the bank it must take lacks a
  ready entry of either parity, although it may need only the other one.
  Taking the flit on the parity that it needs would put the queue lookups on
  the enqueue decision, which is a critical path. The runs above saw no such
  wait at full rate with open credits. A buffer held nearly full while
  dequeues go on (credit-limited destinations) can still make flits wait in
  read cycles, and no run measured how long.
- The buffer pipeline model does not cover the pending word written in a
  cycle with no read.
- Trial synthesis of ``voq_port`` (``DESTS`` = 18) before and after the
  allocation change gives 69,865 and 70,277 cells, a worst slack by ideal
  clocks of -120.6 ps and -41.4 ps (both in the credit table), and a miss by
  the layout estimate of 18 ps and 43 ps. The estimate's worst paths in both
  runs go from the core reset synchronizer to ``cfg_ready`` and
  ``stat_valid``, where the second run shares the reset's first gate with
  more loads. No path of the buffer manager or queue state is among the
  estimate's reported paths in either run. The 25 ps on the port paths are
  open.
- The figures marked as measured come from a directed simulation of one
  partition outside the project testbench, which has not been run on this
  RTL here.
