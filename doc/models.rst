Crotone-VOQ models
==================

Two parts of the partition hold state that a later step reads and writes
again: the credit table with its link updates and configuration writes, and
the buffer manager with its pending link words. We model-checked both in
Murphi before their RTL, at the smallest size at which requests collide, with
Rumur as the checker. The models are ``model/credit_protocol.m`` and
``model/buffer_pipeline.m``.

``make model`` runs both outside CI. It builds each verifier with
``cc -O2 -mcx16``, runs it in ``build/model/`` with a bound of 300 s, and
fails when a model finds an error, runs past the bound, or prints no state
count. Each model keeps, as switches (constants that are true in the
committed model), the rules that the reviews replaced, two assumptions about
software, one rule of the steered scheme and the buffer manager's earlier
allocator. ``make -C model variants`` sets each switch to false in a copy
under ``build/model/`` and passes only if that copy fails on its own
property, which is how the cases below were found and how the checks are
seen to fail.

Results
-------

Run ``model_alloc``: ``make model`` and ``make -C model variants`` on the
models of commit 631dde8, from an empty ``build/model/``, Rumur 2025.02.02,
GCC 12.4 at ``-O2 -mcx16``, four threads (one for the variants), on the
shared 15-core development machine with a load average near 8 from other
work. Logs are ``build/model/*.log``.

===============================  ==========  ============  ========  ========
model                            states      rules fired   time      result
===============================  ==========  ============  ========  ========
credit protocol                  1,925,846   13,377,730    13.4 s    pass
buffer pipeline, plan's scheme   144,108     8,001,936     58.3 s    pass
buffer pipeline, steered macros  152,518     691,482       11.3 s    pass
===============================  ==========  ============  ========  ========

All 13 variants failed on their own check, as required. The steered scheme
runs with ``FREE_EDGE`` set to 3, the edge at which the buffer manager frees
an entry. The plan's scheme was also run by hand at 3 in the same session
(134,076 states in 52 s, pass). The times depend on the load that other work
puts on the machine, and about half of each goes to the final liveness
pass. The steered scheme fires far fewer rules than before because its bank,
parity and link writes now follow from registers instead of free choices.

Credit protocol model
---------------------

The model holds one port with one destination and two classes, seen from both
ends of the link:

- the credit table: signed credit, limit and configured flag per class;
  window size, its configured flag, and the sent and acknowledged sequence
  numbers of the destination (three bits);
- the link FIFO from the peer, two entries, each a credit return (class,
  count) or an acknowledgement (sequence number); fields that an entry does
  not use are undefined;
- the peer: two buffer slots per class, the next sequence number it expects,
  and whether an acknowledgement is due;
- software: up to four configuration writes after each reset, each a
  ``CREDIT_LIMIT`` (0 to 2) or a ``WINDOW_SIZE`` (0 to 7);
- two resets per run, each of either domain, asserted at any step and released
  at any later step.

Every flit is granted from a queue that always holds flits. The rules are
those of Crotone-VOQ interface: class 0 before class 1; a grant only while
credit is above zero, the outstanding count is below the window, both are
configured and neither reset is asserted; a limit write adds the new limit
minus the old one; a return above the limit is clamped; an acknowledgement
outside (acked, sent] is ignored; the window is compared without wrap. A
reset of either domain clears credit, limits, window, sequence numbers and
configured flags and empties the FIFO, and updates that the peer sends while
a reset is asserted are dropped. During a link reset alone a configuration
write waits.

Once the peer is quiet after a reset (buffer drained, no update in the FIFO,
no acknowledgement due) it restarts its sequence at 0, and only then does
software write the new configuration (decision 1 below).

Checks:

=====================================  ===============================================================
check                                  meaning
=====================================  ===============================================================
peer buffer overrun                    a flit arrives at a peer whose slots for that class are full
flit out of sequence at the peer       the peer receives a sequence number that it does not expect
credit conserved                       after the peer restarts, credit plus flits held by the peer plus
                                       returns in the FIFO equals the limit, so no credit is doubled
                                       or lost
credit within its limit                credit never exceeds the limit
credit return beyond the limit         after the peer restarts, no return needs the clamp
acknowledgement outside the window     after the peer restarts, no acknowledgement is ignored
window matches the flits in flight     after the peer restarts, the outstanding count equals the flits
                                       sent and not acknowledged, and at most 7 are outstanding
configured destination progresses      liveness: after the last reset and write, a destination that
                                       software opened (a limit and the window above 0) can always
                                       be granted again
=====================================  ===============================================================

The model leaves out the following:

- Time. Events interleave one at a time, so two updates in one cycle are
  covered in both orders, and the limit of 10 core cycles from the link side
  to the credit table is not checked. In an epoch after the peer restarts no
  return needs the clamp, so the order of a grant and a return in one cycle
  does not change the result there.
- The MAC pipeline. A granted flit reaches the peer at once, and a core reset
  loses no flit in flight to the MAC.
- More than one destination, so the round robin across destinations, and
  ``DEST_ENABLE`` with its flush.
- FIFO overflow. The peer sends only while the FIFO has room. The eight-word
  FIFO does not fill as long as the core side takes an update every core
  cycle, at 1.15 GHz against 906.25 MHz on the link side (decision 5).
- Writes in flight across a reset. In the passing model a write is taken
  when software issues it. With ``CONFIG_TAKEN_AT_ONCE`` set to false, writes
  wait in a two-entry channel that no reset clears, and the model fails
  (case 7, decision 2).
- Counters. Clamped returns and ignored acknowledgements are not counted.

Buffer pipeline model
---------------------

The model checks two schemes for the link words, selected by the constant
``STEERED``. The specification's bank schedule keeps each entry's link word
in its bank's link macro, with a claim and a round robin for the pending
words. The buffer manager as built steers link words between the two link
macros instead (Crotone-VOQ partition, Buffer manager). ``make model`` runs
both.

The model is cycle by cycle: one rule fires per rising edge of ``clk_core``
and updates every register from the values before the edge. It holds two
queues and four entries, 0 and 1 in bank 0 and 2 and 3 in bank 1, with:

- the free bitmap, and for each entry whether its data and its link word
  have been written since it was allocated, with the next pointer;
- per queue the head, the tail, and the pending entry with the next pointer
  of its word; the tail sideband is not modelled;
- the flit write and the link word writes (one port register per link
  macro) registered at one edge and written to the macros at the next;
- with steered macros, the ready registers and the bank and parity
  preferences of the allocator;
- three dequeue stages: the grant at edge 0, the macro read of data and link
  word at edge 2 with the link word captured, and the word source at edge 3;
- the flit at the head of the ingress buffer, which waits there when it
  cannot be allocated.

Each edge chooses whether a flit arrives and for which queue and which
eligible queue is granted. In the specification's scheme it also chooses
which bank and entry a flit takes when both banks are free, and which
pending word is written when no flit claims the write, so the choices cover
every round robin order and every free-entry pick, including picks that are
one cycle old. With steered macros these follow from the registers.

The rules of the specification's scheme are:

- A queue is eligible when it holds a flit, its head's data has been written
  and no dequeue of it is in the three stages, so a queue is granted at most
  once in four cycles.
- The read at edge t comes from the grant at t - 2. A flit allocated at edge
  t is written at t + 1, in the bank that is not read at t + 1. It waits if
  that bank has no free entry.
- One link word is written per edge, outside the bank read at that edge. An
  arriving flit whose queue has a pending word claims the write; if that word
  lies in the bank read at the next edge the flit waits. The claim uses the
  pending word as it stood before the edge, as the buffer manager does.
  Without a claim, any pending word outside that bank may be written.
- At edge 3 the successor of the dequeued entry H comes from the pending
  register when H is pending, from the tail registers when H is the tail
  (the queue empties), from the registered write word when it is H's, and
  otherwise from the link word read at edge 2. A pending word so used is
  dropped.
- A flit allocated at the same edge sees its queue after that choice.
- An entry is freed at edge 2 (``FREE_EDGE``), and can be allocated from the
  next edge.

With ``STEERED`` the model follows the buffer manager as built. The link
macro of an entry is ``bank XOR address[0]`` (entries 0 and 3 in link macro
0, 1 and 2 in link macro 1), each link macro has its own port register, and
an entry is freed at edge 3. The following rules replace the claim, the
round robin and the free choices of bank and entry:

- The arriving flit completes its queue's old tail word. If that word's link
  macro is not read at the write edge it is written, and the pending word
  stays. Otherwise it becomes the pending word, with its own next pointer,
  and the previous pending word is written.
- In a cycle with no read both link macros are free. The old tail's word and
  the pending word, if any, are written together and the pending word is
  cleared.
- Each bank has a ready register per address parity. At two entries per bank
  it is a flag on the bank's one entry of that parity. It is cleared when its
  entry is allocated and otherwise reloads from the bitmap before the edge,
  so a freed entry is ready one edge after it returns to the bitmap.
- Each bank keeps its own parity preference, which flips to the other parity
  at every allocation in that bank. The bank preference flips at every
  allocation in a cycle with no read.
- In a cycle with a read, the flit goes to the bank not read, which takes it
  only while both of its parities are ready. The parity is the one whose link
  macro differs from the word left pending (the old tail's when it becomes
  pending, else the pending word's), or else the bank's preference.
- In a cycle with no read, the preferred bank takes the flit if it has a
  ready entry of either parity, else the other bank. The parity is the
  bank's preference if that entry is ready, else the other one.
- Pending words are written only at an enqueue of their queue, or dropped by
  the dequeue that uses them.
- The choices above are made on the queue as it stood before the edge, and
  the head, tail and pending registers are then updated as in the other
  scheme.

With ``PARITY_PER_BANK`` set to false the allocator is the earlier one: a
single parity preference for both banks, which flips at every allocation
outside a read cycle with a word to avoid, a parity that is always the
preference unless a word must be avoided, and a bank that takes a flit only
while both of its parities are ready, in every cycle.

Checks:

================================================  ===========================================================
check                                             meaning
================================================  ===========================================================
flit written in the bank being read               bank rule of the data macros
word written in the link macro being read         bank rule of the link macros
pending word to write lies in the link macro      steered scheme: the flit would have to wait
being read
pending word points at the tail, or lies in the   the pending word's next is the tail, or with steered macros
other link macro                                  it lies in the other link macro than the tail
two words written in one link macro               single-port rule: at most one write per link macro per cycle
word written in another link macro                a word goes to the port register of its own link macro
flit waits while the bank it must take has an     steered scheme: a flit waits only while the bank it must take
entry it could use                                has no ready entry of a parity it could use (with no read,
                                                  either bank and parity; with a read, the bank not read and a
                                                  parity outside the word to avoid), or, in a read cycle, while
                                                  that bank lacks a ready entry of one of the two parities
flit takes an entry that is not ready             the parity chosen is ready in the bank chosen
a ready entry is free                             no ready register holds an allocated entry
flit read before its write                        the data read at edge 2 was written for this allocation
grant out of order                                the granted head is the oldest flit of its queue
wrong successor                                   the new head is the next flit of the queue
entries lost behind an emptied queue              a queue is marked empty while flits remain in it
successor taken from a word not yet written       the macro word used was not written for this allocation
successor taken from the word of an earlier use   the write word used belongs to a freed entry
entry reused before its read                      an entry is allocated while a read of it is pending
every entry free, queued or in the dequeue        no entry is lost or doubled
pipeline, exactly once
buffer drains                                     liveness: from every state all queues can empty
deadlock                                          Rumur's own check, with stuttering counted as a deadlock
================================================  ===========================================================

Order is checked against a list of each queue's entries in arrival order kept
beside the design state. The model leaves out:

- Flit contents, the tail sideband, the last flag and the tag. Data is
  reduced to "written since allocation".
- ``BUFFER_SHARE`` and its discards, destinations and credit. A grant may be
  made or withheld at any edge, which covers credit, window and MAC ready.
- Edges 4 and 5 of the dequeue pipeline and the ingress pipeline before the
  buffer head, which hold no buffer state.
- Sizes beyond two queues and four entries. With two entries per bank a bank
  fills and a flit waits, and with two queues a claim meets another queue's
  pending word. At this size a bank holds one entry of each parity, so the
  pick among several free entries of one parity, with the ready one masked,
  is not modelled.
- The length of the read-cycle wait. The check on waits accepts a flit that
  waits in a read cycle because the bank not read lacks one parity, even when
  the parity it needs is ready (an open point of Crotone-VOQ partition,
  Buffer manager). "Buffer drains" shows that the flit can always be taken
  later, but not how long it waits. The check with that wait not accepted
  fails on the RTL's rule (below).
- The per-bank preference at full size. With one entry per parity the
  preference only orders the two entries of a bank, so the model cannot show
  that a bank never runs out of one parity while the other bank holds its
  free entries. The variant of case 13 fails because of the two-parity rule
  in cycles with no read, not because of the shared preference (below).

Decisions
---------

Writing the models needed these decisions. The specification must record
each of them.

1. After either reset, software writes a destination's ``CREDIT_LIMIT`` and
   ``WINDOW_SIZE`` only once the peer is quiet: its buffer holds no flit from
   before the reset, every credit return and acknowledgement for those flits
   has been delivered, and its receive sequence restarts at 0. The partition
   cannot tell a stale update from a new one after that write (case 6).
2. A configuration write issued before a reset and taken after its release
   lands in the new epoch, and the partition cannot tell it from a new write.
   A limit and a window write taken that way open the destination before the
   peer is quiet (case 7). Repeating the writes after the peer is quiet does
   not help, since the early ones have already opened it. This is open. A
   core reset also clears ``DEST_ENABLE``, which keeps the destination closed
   unless an enable write is in flight too; a link reset keeps it. The
   specification must choose a rule, for example that a link reset also
   clears ``DEST_ENABLE`` and that software enables a destination only after
   the peer is quiet.
3. Updates that arrive between a reset and the new configuration are clamped
   (the limit is 0) or ignored (sent equals acked) and counted in the clamp
   and ignored-acknowledgement counters. Updates sent while a reset is
   asserted are dropped and not counted.
4. A limit or window written as 0 counts as configured and keeps the queue or
   destination from any grant.
5. The credit table takes one link update per core cycle without back
   pressure, so the link FIFO cannot fill.
6. When a dequeue's word source and an enqueue meet on one queue in one
   cycle, the head, tail and pending registers are updated as if the enqueue
   came after the dequeue: a queue that the dequeue empties takes the flit as
   its new head with no pending word, and a pending word that the dequeue
   uses is dropped.
7. The link word that the enqueue writes, and with steered macros the new
   entry's link macro, may be chosen from the queue as it stood before the
   edge, even when the same edge's dequeue uses or frees that word's entry.
   The word is then written to an entry that has been read already. That
   write is harmless, because the entry's next use writes its own word
   before a dequeue can take it from the macro.
8. In the specification's scheme the order in which a round robin writes
   pending words does not matter for correctness. The model checks every
   choice.
9. An entry may return to the free bitmap at edge 2 or at edge 3 after its
   grant. Both pass.
10. The four word sources exclude each other, so their priority is free. The
    model tests pending, tail, write word, macro.
11. The link port register (the registered write word) is a word source in
    both schemes. With steered macros it is needed even by a one-entry queue
    (case 11).
12. With steered macros a pending word stays unwritten until its queue gets a
    flit in a cycle with no read, or one whose old tail lies in the link macro
    being read. Until then the word is taken from the pending register. The
    model shows that no entry is lost that way and that the buffer can always
    drain.
13. The specification's bank schedule gives the per-bank scheme, while the
    buffer manager implements the steered one. Both pass the model, and the
    specification must state the one that is built.
14. In a cycle with no read a flit must be taken whenever either bank has a
    ready entry, on whichever parity is ready. The two writes of that cycle
    lie in different link macros, because a pending word never shares a link
    macro with the tail.

Counterexamples
---------------

Each case is the trace that Rumur found with the switch named (one thread,
breadth first, from ``make -C model variants``), followed by the directed run
that it asks for. Each is a shortest trace except case 5, which the liveness
pass reports with the path to the first state that cannot progress. Edges in the buffer cases count from the
grant, except in case 13, which counts from reset; "allocated at edge t"
means written at t + 1.

Case 1: credit loaded with the new limit (``LIMIT_ADDS_DIFFERENCE``)
  Trace: limit 1 and window 1 written; one flit granted, the peer holds it
  and credit is 0; limit written 0. Credit is loaded with 0, where adding the
  difference gives -1, so "credit conserved" fails. The same rule with the
  limit rewritten to its own value restores the credit that the outstanding
  flit holds, and the peer gets one flit more than its slots.
  Directed run: one queue with limit 8 and no returns sends 6 flits; the
  limit is rewritten to 8; exactly 2 more flits follow, then none until
  returns arrive. Then limit 8 with 8 outstanding is lowered to 4: after 4
  returns no flit is sent, and after a fifth exactly one.
  Testbench: ``+test=credit`` does both.

Case 2: return above the limit not clamped (``CLAMP_RETURNS``)
  Trace: limit 1 and window 1; one flit granted and held by the peer; core
  reset asserted and released; the peer frees the slot and returns 1 credit,
  which is taken. Credit is 1 with limit 0. A later limit write of 1 would
  make credit 2 for a peer with room for 1.
  Directed run: one queue with limit 4 sends 4 flits, no returns; a core
  reset alone, then after the release 4 credits are returned for the old
  flits; the clamp counter (``0x204``) counts one return, and after limit 4
  and the window are written again exactly 4 flits are sent. Repeat with a
  link reset alone.
  Testbench: ``+test=reset`` sends a return and an acknowledgement at each
  link edge after a release and checks both counters; ``+test=reset_crossing``
  checks that exactly the new limit is sent after each reset while the peer
  holds old flits.

Case 3: acknowledgement outside the window taken (``ACK_RANGE_CHECK``)
  Trace: limit 1 and window 1; one flit granted (sequence 0); core reset
  asserted and released; the peer acknowledges 1 for the old flit, and it is
  taken, so acked is 1 while sent is 0 and the outstanding count reads 7. With
  a window of 7 or less the destination never sends again.
  Directed run: window 4, three flits sent and not acknowledged; a core reset
  alone; after the release an acknowledgement of 3 arrives; the
  ignored-acknowledgement counter (``0x205``) counts it, and after
  reconfiguration 4 flits are sent with ``macI_seq`` 0 to 3. Repeat with a
  link reset alone.
  Testbench: ``+test=reset`` and ``+test=reset_crossing`` as for case 2; the
  sequence numbers are checked by the reference model in every run.

Case 4: window space compared with wrap (``WINDOW_WITHOUT_WRAP``)
  Trace: window 1 and limit 2 written; one flit granted; window rewritten to
  0, below the one outstanding; (0 - 1) mod 8 = 7 reads as open space, and
  grants go on, with credit returns and a limit written for class 1, and no
  acknowledgement, until 8 flits are outstanding and the count wraps to 0.
  Directed run: window 20 with 20 outstanding, window rewritten to 8; no
  flit is sent until acknowledgements bring the outstanding count below 8,
  and then only up to 8 outstanding.
  Testbench: ``+test=credit``.

Case 5: configuration write taken during a link reset (``CONFIG_WAITS_FOR_READY``)
  Trace: a link reset is asserted; the peer is quiet and restarts; the
  ``CREDIT_LIMIT`` write of class 1 is taken while the credit table is held
  in reset and is lost; the reset is released; the window and class 0 are
  configured, class 0 runs, and its limit is later written to 0. Software
  has written class 1, which is never granted, so the liveness property
  fails.
  Directed run: a link reset alone; writes of ``CREDIT_LIMIT`` to queues at
  each cycle from 4 before the assertion to 20 after it, and at each cycle
  from 20 before to 4 after the release; every write taken after the
  assertion must take effect, so each queue sends exactly its limit after
  its window is written.
  Testbench: ``+test=reset_crossing``, second part.

Case 6: reconfiguration before the peer is quiet (``RECONFIG_WHEN_QUIET``)
  Trace: limit 1 and window 1; one flit granted and held by the peer; core
  reset asserted and released; the window written at once. Credit no longer
  counts the flit that the peer still holds, so "credit conserved" fails, and
  a limit equal to the peer's slots would overrun them. This is a rule for
  software and for the peer, not for the RTL (decision 1).
  Directed run: none on the RTL. Every reset run of the testbench must
  reconfigure only after its peer model has drained and returned every
  credit and acknowledgement for flits sent before the reset.

Case 7: configuration writes in flight across a reset (``CONFIG_TAKEN_AT_ONCE``)
  Trace: window 1 and limit 1 written and taken; software issues window 2
  and limit 2; one flit is granted and held by the peer; the window write is
  still in its channel when a core reset is asserted, with the limit write
  behind it. After the release both are taken, so the destination is
  configured with credit 2 while the peer still holds the old flit, two
  flits follow, and the second overruns the peer's two slots. The model has
  no rule that passes this case (decision 2).
  Directed run: after the specification decides, a core reset and a link
  reset alone, each asserted while a ``CREDIT_LIMIT`` and a ``WINDOW_SIZE``
  write for a destination with flits at the peer wait in their channel; no
  flit may go to that destination before it is reconfigured after the peer
  is quiet. Not yet covered.

Case 8: three word sources, as the plan stood (``WRITE_WORD_SOURCE``)
  Trace: flits A and B for queue 0 are allocated as entries 0 and 1 in bank
  0, and A's word {0, next 1} is pending. A is granted at edge 0, when flit C
  for queue 0 reaches the buffer head. At edge 1 C waits, because its queue's
  pending word lies in bank 0, which is read at edge 2. At edge 2 bank 0 is
  read (A's word is not in the macro), and C is allocated as entry 3 in bank
  1: its claim moves A's word into the write register, the pending word
  becomes B and the tail C. At edge 3 A's word is written, and A is neither
  pending nor the tail, so the successor is taken from the macro output read
  at edge 2, which does not hold A's word. The same happens without C when
  the round robin moves A's word at edge 2.
  Directed run: on one queue with ``macI_ready`` low, A is enqueued, then B
  just before ``macI_ready`` rises for one grant of A, and C at each cycle
  from 6 before to 8 after that rise. Every flit must leave once, in order.
  Testbench: the second loop of ``+test=bufmgr`` enqueues B 30 cycles before
  the grant, so A's word has reached the macro by then and this case is not
  reached. With the steered macros as built, case 11 reaches the same
  source, and the first loop covers it.

Case 9: no write claim (``WRITE_CLAIM``)
  Trace: A, B, C and D arrive back to back for queue 0. A takes entry 0 and B
  entry 1 in bank 0, and A's word is pending. A is granted at edge 0, and C is
  allocated at edge 0 as entry 2; with no claim the pending register takes
  B's word and A's word is lost. D is allocated at edge 1 as entry 3, and B's
  word is lost in the same way, since bank 0 is read at edge 2. At edge 3 A's
  successor comes from a macro word that was never written.
  Directed run: at full rate on four queues and on eight queues of one plane,
  each flit leaves once and in order; and four flits back to back into one
  queue while its head is granted.
  Testbench: ``+test=bufmgr`` runs the first; the second is not yet covered.

Case 10: word source chosen at edge 1 (``SOURCE_AT_EDGE3``)
  Trace: queue 0 holds only H (entry 0). H is granted at edge 0, and at edge 1
  H is still the tail, so "no successor" is chosen. Flit B for queue 0 is
  allocated at edge 1 (entry 3) and H's word becomes pending. At edge 3 queue
  0 is marked empty while B is in it.
  Directed run: a one-entry queue is granted while the next flit for it
  arrives, with the arrival at each cycle from 7 before to 3 after the rise of
  ``macI_ready``, so that the allocation falls at each edge 0 to 3 after the
  grant. Every flit must leave.
  Testbench: ``+test=bufmgr``, first loop.

Case 11: steered macros without the port register source (``STEERED``, ``WRITE_WORD_SOURCE``)
  Trace: queue 0 holds only H (entry 0, link macro 0), and queue 1 takes
  entries 2 and 1. H is granted at edge 0, and flit B for queue 0 reaches
  the buffer head. At edge 1 B waits, because bank 0 is read at edge 2 and
  bank 1 has only its odd entry ready. At edge 2 H's macros are read and B is
  allocated as entry 3. No read follows at edge 3, so H's word {0, next 3}
  goes into the port register of link macro 0 and reaches the macro at edge
  3. At edge 3 H is neither the tail nor pending, so without the port
  register the successor is taken from the macro output read at edge 2.
  Directed run: the one-entry sweep of case 10 (``+test=bufmgr``, first
  loop).

Case 12: steered macros without the macro choice (``STEERED``, ``AVOID_PENDING_MACRO``)
  Trace: queue 0 holds A (entry 0) and B (entry 2, link macro 1), with A's
  word written. A is dequeued and B granted at edge 0, when flit C for queue
  0 reaches the buffer head. At edge 1 link macro 1 is read at edge 2, so B's
  word {2, next C} becomes pending. C goes to bank 0 and takes the bank's
  preferred parity, entry 1, which also lies in link macro 1, so the pending
  word shares its link macro with the tail. In a longer trace a flit then
  arrives for a queue whose tail and pending word both lie in the link macro
  being read, and neither word can be written.
  Directed run: the buffer manager's assertions that a pending word to be
  written never lies in the link macro being read, and that a pending word
  and the tail never share a link macro, hold in every run, with full rate on
  four queues of one plane (``+test=bufmgr``) as the run most likely to reach
  them.

Case 13: one parity preference for both banks (``STEERED``, ``PARITY_PER_BANK``)
  Trace: three flits for queue 0 arrive back to back after reset. At edge 2
  A takes entry 0 (bank 0, even), and the bank preference
  moves to bank 1 and the shared parity preference to odd. At edge 3 B takes
  entry 3 (bank 1, odd), and the preferences move back to bank 0 and even.
  At edge 4 A is granted, which reads only at edge 6, so no read follows
  the edge. Bank 0 has only entry 1 ready and bank 1 only entry 2, and
  neither has both parities, so C waits beside two free entries. This is the 256 of 512 entries at which the earlier allocator
  stopped, at the model's size.
  Directed run: the buffer filled from reset with ``mac_ready`` low, which
  must take every entry that the reserves and the pool allow.
  Testbench: the two fills of a full partition in ``+test=bufmgr`` push 520
  flits (512 entries and the ingress buffer) and expect all of them; read
  for this note, not run with it.

Against the RTL
---------------

The buffer manager and queue state were read as committed at 631dde8, and
the steered scheme was written from them. The credit table was not read
again for this note.

- Bank, parity and link writes: the model follows ``buf_mgr`` for
  ``tail_blocked``, ``pend_write``, ``avoid_valid``, the per-bank parity,
  ``bank_ok``, the bank choice, both preferences and the ready registers, and
  ``queue_state`` for the pending word, which is set when the old tail's word
  is blocked and cleared by an enqueue in a cycle with no read. No check
  fails on these rules.
- Word sources: the RTL tests the tail, then the pending register, then the
  port register of the entry's link macro, then the macro output (decision
  10).
- The RTL frees an entry at edge 3, which the steered run uses (decision 9).
- The RTL's choice of the words to write and of the new entry's parity uses
  the queue as it stood before the edge (decision 7), as the model does.
- The read-cycle wait. With the check on waits made strict, so that a wait in
  a read cycle is accepted only when the bank not read has no ready entry of
  a parity that the flit could use, the RTL's rule fails after 118 states:
  queue 0 takes entries 0, 2 and 1, entry 0 is granted, and the next flit
  waits at the edge before the read although entry 3 of bank 1 is ready and
  usable, because entry 2 is not free. The same strict check passes when a
  bank in a read cycle takes the flit on the parity that it needs (218,263
  states, all other checks pass). The rule is kept for timing (Crotone-VOQ
  partition, Buffer manager, open points), and the model does not bound the
  wait.
- Per-bank preference. A copy with one shared preference but the current
  fallback to the other parity and the either-parity rule in cycles with no
  read passes every check (135,403 states), and a copy with per-bank
  preferences but both parities ready in every cycle fails case 13's check
  after 28 states. At this size the check sees the two-parity rule in cycles
  with no read, and the per-bank preference only matters at full size, where
  the model does not reach.
- The partition notes' open points still say that the model does not cover
  the steered link word rule or the pending word written in a cycle with no
  read. Both are now modelled.
- The credit table keeps limit minus credit (``used``) instead of a signed
  credit. That is the same rule: a limit write leaves ``used`` unchanged, so
  credit moves by the new limit minus the old one, and a return that would
  make ``used`` negative sets it to 0, which is the clamp at the limit.
- An earlier buffer manager built the specification's scheme with a claim
  on the pending word before the edge and a round robin whose picks are one
  cycle old. The specification's scheme in the model follows it in both.

The three copies of the last two points were made by hand from the steered
model in ``build/model/try/`` in run ``model_alloc`` and are not part of
``make model``.
