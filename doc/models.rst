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
software, and one rule of the steered scheme. ``make -C model variants`` sets each switch to false in a
copy under ``build/model/`` and passes only if that copy fails on its own
property, which is how the cases below were found and how the checks are
seen to fail.

Results
-------

Run: ``make model`` on the models as committed with this note, Rumur
2025.02.02, GCC 12.4 at ``-O2 -mcx16``, four threads, on the shared
15-core development machine. Logs are ``build/model/*.log``.

===============================  ==========  ============  ========  ========
model                            states      rules fired   time      result
===============================  ==========  ============  ========  ========
credit protocol                  1,925,846   13,377,730    10.2 s    pass
buffer pipeline, plan's scheme   144,108     8,001,936     59.3 s    pass
buffer pipeline, steered macros  96,012      3,213,216     19.9 s    pass
===============================  ==========  ============  ========  ========

Both buffer schemes were also run by hand with ``FREE_EDGE`` set to 3, the
edge at which the buffer manager frees an entry: 134,076 states in 54 s and
84,756 states in 18 s, both pass. The times depend on the load that other
work puts on the machine, and about half of each goes to the final liveness
pass.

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
- the flit write and the link word write registered at one edge and written
  to the macros at the next;
- three dequeue stages: the grant at edge 0, the macro read of data and link
  word at edge 2 with the link word captured, and the word source at edge 3;
- the flit at the head of the ingress buffer, which waits there when it
  cannot be allocated.

Each edge chooses whether a flit arrives and for which queue, which eligible
queue is granted, which bank and entry a flit takes when both banks are
free, and which pending word is written when no flit claims the write. The
choices cover every round robin order and every free-entry pick, including
the buffer manager's picks that are one cycle old.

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

With ``STEERED`` the link macro of an entry is its bank, swapped on odd
entries (entries 0 and 3 in link macro 0, 1 and 2 in link macro 1), and the
following rules replace the claim and the round robin:

- The arriving flit completes its queue's old tail word. If that word's link
  macro is not read at the write edge it is written, and the pending word
  stays. Otherwise it becomes the pending word, with its own next pointer,
  and the previous pending word is written.
- The new entry takes the link macro that the word left pending does not
  use. The model asserts that a pending word that must be written never lies
  in the link macro being read, so a flit never waits for a link write.
- Pending words are written only at an enqueue of their queue, or dropped by
  the dequeue that uses them.
- The choices above are made on the queue as it stood before the edge, and
  the head, tail and pending registers are then updated as in the other
  scheme. The flit may also wait at any edge where it could be allocated,
  which covers the buffer manager's rule that a bank takes a flit only while
  it has a ready entry of both parities, and ready entries that lag the
  bitmap by one cycle.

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
  two-parity rule is covered only as an allowed wait, and the model does not
  show that this rule alone never starves a flit.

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
12. With steered macros a pending word may stay unwritten for as long as its
    queue gets no flit whose old tail lies in the link macro being read. The
    word is then taken from the pending register. The model shows that no
    entry is lost that way and that the buffer can always drain.
13. The specification's bank schedule gives the per-bank scheme, while the
    buffer manager implements the steered one. Both pass the model, and the
    specification must state the one that is built.

Counterexamples
---------------

Each case is the trace that Rumur found with the switch named (one thread,
breadth first, from ``make -C model variants``), followed by the directed run
that it asks for. Each is a shortest trace except case 5, which the liveness
pass reports with the path to the first state that cannot progress. Edges in the buffer cases count from the
grant; "allocated at edge t" means written at t + 1.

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
  Trace: queue 0 holds only H (entry 0, link macro 0). H is granted at edge
  0, and its macros are read at edge 2. Flit B for queue 0 is allocated at
  edge 2 as entry 1; link macro 0 is not read at edge 3, so H's word {0, next
  1} goes into the link port register at once and reaches the macro at edge
  3. At edge 3 H is neither the tail nor pending, so without the port
  register the successor is taken from the macro output read at edge 2.
  Directed run: the one-entry sweep of case 10 (``+test=bufmgr``, first
  loop).

Case 12: steered macros without the macro choice (``STEERED``, ``AVOID_PENDING_MACRO``)
  Trace: queue 0 holds only H (entry 0, link macro 0), granted at edge 0.
  Flit B is allocated at edge 1, when link macro 0 is read at edge 2, so H's
  word becomes pending, and B takes entry 3, also in link macro 0. A pending
  word then shares its link macro with the tail. In a longer trace without
  that invariant, a flit arrives for a queue whose tail and pending word both
  lie in the link macro being read, and neither word can be written.
  Directed run: the buffer manager's assertion that a pending word to be
  written never lies in the link macro being read holds in every run, with
  full rate on four queues of one plane (``+test=bufmgr``) as the run most
  likely to reach it.

Against the RTL
---------------

The buffer manager, queue state and credit table were read as committed when
the models were last run.

- The buffer manager implements the steered scheme (decision 13). The
  partition notes say that the model checks only the specification's
  scheme, which no longer holds.
- Word sources: the RTL tests the tail, then the pending register, then the
  link port register, then the macro output (decision 10).
- The RTL frees an entry at edge 3, checked with ``FREE_EDGE`` set to 3
  (decision 9).
- The RTL takes a flit into a bank only while that bank has a ready entry of
  both parities, and refills ready entries from the bitmap one cycle later.
  The model covers both only as allowed waits.
- The RTL's choice of the word to write and of the new entry's macro uses
  the queue as it stood before the edge (decision 7), as the model does.
- The credit table keeps limit minus credit (``used``) instead of a signed
  credit. That is the same rule: a limit write leaves ``used`` unchanged, so
  credit moves by the new limit minus the old one, and a return that would
  make ``used`` negative sets it to 0, which is the clamp at the limit.
- An earlier buffer manager built the specification's scheme with a claim
  on the pending word before the edge and a round robin whose picks are one
  cycle old. The specification's scheme in the model follows it in both.
