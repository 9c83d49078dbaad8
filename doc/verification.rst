Crotone-VOQ verification
========================

The top-level testbench (``tb/crotone_voq_tb.sv``) drives ``crotone_voq``
through its ports only: the four NoC channels, the four MAC ports, the four
link ports, the two clocks and the two resets. Scan inputs are held at 0. The
bench plays the NoC, the MAC and the peer on the far side of each link. Every
flit, answer and counter that the design puts out is checked by the reference
model (``model/voq_ref_model.sv``), a SystemVerilog package written from
Crotone-VOQ interface, then Crotone-VOQ top and Crotone-VOQ partition where
the interface leaves a choice to the design. Neither file reads a signal
inside the design. The one access past the ports is a preload of the
statistics register file models in the ``stat`` run, which the bench arms
through a package in the model's file.

Clocks and running
------------------

``clk_core`` runs at the period given by ``+period_ns`` (0.8696 ns when it is
absent) and ``clk_link`` at 1.1035 ns (``+link_period_ns``). The link clock
starts 217.313 ps late. The bench runs at 1 fs resolution, and that offset is
no multiple of the 100 fs that both periods share, so the edges of the two
clocks never coincide. Both resets are active low, asserted from time 0 and
released after 20 link cycles.

Each run is one plusargs entry. An entry may name several tests separated by
commas (``+test=credit,stat``). They run in that order in one simulation, and
each test after the first starts from both resets held for 20 link cycles,
after the accounts of the one before have been checked as at the end of a
run. Sign-off takes at most twelve entries, so the short tests share
entries. Verilator builds the bench once with
``--binary --timing``, and the simulator of the tools/ page runs the same
files with ``--top crotone_voq_tb``. The file order is ``rtl/voq_pkg.sv``,
``rtl/common``, ``rtl/port``, ``rtl/top``, the macro models in
``tb/models``, the model, then the bench. A run passes when its last line is
``BENCH PASS``. Checks print ``ERROR`` lines; at the end of a failing run the
bench prints ``BENCH FAIL`` and raises ``$error``. A watchdog ends every run
after 40 us of simulated time. ``+seed=N`` changes the stimulus, which comes
from a generator of the bench's own and is the same in both simulators.
``+trace`` prints every handshake, flit and link update.

What every run checks
---------------------

The model receives each NoC handshake, each link update taken, each flit on a
MAC port and each statistics answer, with the core edge at which it was seen.

- Each flit carries its identity in its payload, so a flit is checked against
  the one sent: payload, tag, last flag, destination and class.
- The flit's port must be its destination's plane under the plane enables in
  force when it left its channel. A flit that waits in a channel entry across
  an enable write may take either plane.
- No flit is lost or doubled. At the end of each run every flit that has not
  appeared must have had a reason to be discarded (decode, stall bound,
  buffer admission, flush, or a core reset), and the four discard counters of all
  ports, read back, must add up to the flits discarded.
- Flits of one channel and one queue leave each port in the order sent. The
  order across ports is free, because a destination reaches two ports only
  through a change of the plane enables.
- At its grant (the flit's edge less ``GRANT_TO_FLIT``) a queue must hold
  credit above zero, its destination's outstanding count must be below its
  window, its destination must be enabled, and its limit and window must have
  been written since the last reset. The model keeps the signed credit
  (a ``CREDIT_LIMIT`` write adds the new limit less the old one, a return is
  clamped at the limit and counted) and the outstanding count
  ``(sent - acked) mod 4096``, compared without wrap. An acknowledgement
  outside (acked, sent] is ignored and counted.
- A flit that arrives at its partition for a destination holding ``occ``
  entries is discarded at the cap when ``occ >= BUFFER_SHARE``. Below that
  it takes an entry when ``occ < BUFFER_RESERVE`` or the pool has room.
  Otherwise it waits at the ingress head while its own queue can send and a
  queue of its destination can send and holds flits, and it is discarded at
  the cap when either fails, before or during the wait. A queue can send
  when its destination is disabled, or when its limit and its destination's
  window have been written and it has credit above 0 and window room above
  0. The model derives ``BUFFER_RESERVE = floor(384 / DESTS)`` (21 at
  ``DESTS`` = 18) and ``BUFFER_POOL = 512 - DESTS x BUFFER_RESERVE`` (134)
  from ``DESTS``, and the pool's use is the sum over all destinations of
  ``occ`` above the reserve, whether their queues could send or not when
  they took the entries.
- The model cannot see the occupancy, so it bounds it. The upper bound counts
  every flit of the destination sent toward the port and not yet seen, plus
  12 for flits of other channels that may pass it when another channel has
  sent toward the port within 32 edges. The lower bound counts only flits of
  the same channel ahead of it, admitted for sure, in queues that can get no
  grant: a limit or window of 0 or not written, or a MAC that the bench has
  declared held off (``model.mac_held``) and whose ``macI_ready`` has been
  low for 8 edges, while no flit ahead may still wait at the pool. A waiting
  flit keeps those behind it out of the buffer until the MAC is let go, and
  by then flits of queues that can send may have left.
- The partition registers the queues' flags at every edge and uses those of
  edge k for a flit allocated at k + 1, and the model does not know k. So it
  takes a queue as able to send for sure only when its credit less every
  unseen flit of the queue, and its window room less every unseen flit of
  the destination, both less the 12 of other channels, stay above 0, with no
  return, acknowledgement or write to it within the edges that they take to
  act, or when its destination is surely disabled. It takes a queue as unable
  to send for sure only when its destination is surely enabled and its limit
  or window is 0 or not written. A flit that both bounds admit must appear,
  one that both discard must not, and either outcome is taken for the
  others.
- The occupancy and the pool only fall while a flit waits, so the upper
  counts decide an admission and the lower counts a discard. A flit at or
  above its reserve with the pool used up is admitted for sure only while
  the bench holds the MAC off, with its destination surely enabled and its
  own queue surely able to send. Flits of its destination from its channel,
  in queues that surely keep their credit and window, must also be queued
  ahead of every flit that may still wait, at least two more of them than
  the flits that may reach the partition behind the first such waiter. Each
  grant after the MAC is let go frees an entry for the flit or one of those,
  and the flags lag the enqueue by one edge. The flit is discarded for sure
  when its own queue surely cannot send or no queue of its destination can
  send and holds flits. Any other flit that may wait is left undecided.
- A sure discard is dated by the next flit of its channel seen on that port,
  so a counter read after it is checked exactly. A counter read that gives
  the upper end of its possible count shows that every possible event up to
  the answer has happened, and their flits are taken as discarded. A flit is
  past its allocation once a later flit of its channel has left the same
  port. A partition write (limit, window, enable, ``BUFFER_SHARE``) or a
  link reset taken before that point returns its sure decision to a possible
  one where the write could change it: every sure discard at that port,
  which may then wait at the pool, and the admissions that rest on a wait at
  the pool (every admission, for a ``BUFFER_SHARE`` write).
- ``macI_seq`` is the destination's sent count before the grant, from 0 after
  either reset.
- A flit at edge e needs ``macI_ready`` sampled high at edge
  e - 1 - ``GRANT_TO_FLIT``, and no more than ``MAC_INFLIGHT`` flits may
  arrive while ``macI_ready`` is sampled low.
- Two flits of one queue on one port are at least four edges apart, because
  a queue is granted at most once in four cycles and every flit follows its
  grant by exactly ``GRANT_TO_FLIT`` edges.
- A statistics answer must match an outstanding read by tag, come at most 24
  cycles after the read's NoC handshake, keep the order of reads of one
  channel, and hold a value between the count of flits on the port at the
  handshake edge and the count at the answer edge.
- While ``rst_core_n`` is low every ``nocI_ready``, ``macI_valid`` and
  ``noc_rsp_valid`` is 0, from 1 ps after the reset falls, and no handshake
  output is unknown otherwise.
- After a core reset no ``nocI_ready`` rises within 128 cycles.

Timing that the interface leaves open is taken as a window: a configuration
write acts within 32 cycles of its handshake, a link update within 10 core
cycles of the link edge that takes it, and a queue granted at edge g may be
granted again from g + 4 and must be eligible again by g + 6.

A link reset that falls between core edges A and A + 1 reaches the credit
table through a three-stage synchronizer. The model lets grants up to edge
A + 4 use the old credit state and sequence numbers (A + 3 nominal, one more
for a metastable first stage) and takes any later grant against the cleared
table, which fails until the limits and windows are written again. A limit or
window write taken from its channel up to edge A + 3 may have reached the
partition before ``cfg_ready`` fell and been cleared, so after the release it
counts as possibly written.

Runs
----

==========================  ==========================================================================
plusargs                    what it checks
==========================  ==========================================================================
``+test=workload``          Rate workload below, with statistics reads of random queue words and
                            counters on about one packet in 96. Prints ``permutation_port_rate`` and
                            ``stat_read_latency_max``. The activity window for power is the whole run.
``+test=uniform``           Every channel offers a flit in every cycle, each flit's plane uniform over
                            the four planes and its destination uniform among that plane's, limit
                            255 and window 4095 everywhere. The peer returns each flit's credit 4 to
                            30 cycles and acknowledges it 4 to 60 cycles after it leaves. Prints
                            ``port_rate``, the lowest port over 5,000 cycles after 600 of warm-up.
                            The figure is judged by sign-off against 0.95, not by the run.
``+test=random``            Every flit to a random destination and class. Prints ``random_port_rate``.
``+test=latency``           One flit per port waits with ``macI_ready`` low, and the flit's edge less
                            the edge that samples ``macI_ready`` high, less ``READY_TO_GRANT``, gives
                            ``grant_to_flit_cycles``. Eight single flits with ``macI_ready`` high give
                            ``ingress_to_eligible_cycles``, the flit's edge less the handshake edge,
                            less 1 and ``grant_to_flit_cycles``. Fails above 6 and 8. Then, once the
                            returns of these flits have arrived, each partition in turn, with its
                            plane alone enabled, is filled to 512 entries by every destination
                            without credit (destination p + 4 exactly its reserve, the others the
                            pool). The first four flits, one per queue of
                            destination p, lie in both banks at both parities. One flit of each of
                            these queues is let go in turn, and six single flits of destination
                            p + 4 into the one free entry must each leave as many edges after their
                            handshake as a flit into an empty buffer.
``+test=credit``            Limit 8 exhausted and returned; a return over the limit clamped and
                            counted, after which the limit is sent exactly; four acknowledgements
                            outside (acked, sent] ignored and counted and one inside taken; window 20
                            with 20 outstanding rewritten to 8, no flit until acknowledgements bring
                            the count to 6, then exactly 2; limit 8 with 6 outstanding rewritten to 8,
                            exactly 2 more; limit 8 with 8 outstanding lowered to 4, nothing after 4
                            returns and exactly one after a fifth.
``+test=config``            Plane enables changed three times under random traffic; a destination
                            without credit disabled with 10 flits queued, flush counter +10, then
                            flits to it and beyond ``DESTS`` counted as decode discards, while a
                            flit to every other destination is delivered;
                            ``BUFFER_SHARE`` 16 with one destination of a plane without credit: the
                            others deliver all 40 flits, 24 cap discards, 16 sent once credit is
                            given; writes to four queues from four channels in one cycle all act;
                            four writes to one queue in one cycle leave one of the four limits.
``+test=mac_hold``          ``macI_ready`` of port 2 held low for 1,400 cycles under random traffic with
                            limit 32, ``BUFFER_SHARE`` 512 and ``STALL_BOUND`` 64. Every queue of the
                            plane keeps its credit, so its flits fill the reserves and the pool and
                            then wait at the pool until the flits behind them meet the stall bound:
                            some must be stall-discarded and none discarded at the cap. A
                            plane-enable write queued behind the traffic must act within 400
                            cycles; no plane enabled (decode discards); a queued destination
                            disabled (flush); then the port drains.
``+test=reset``             Core reset in mid-traffic three times, asserted 0.05, 0.2 and 0.35 ns
                            after a falling edge with transfers offered, held 16 link cycles; a
                            statistics read, a write and two flits offered at the release must each be
                            taken at the first edge with ``nocI_ready`` high; queue words read 0 after
                            the sweep. Then every partition filled in turn to 520 flits as in
                            ``bufmgr``, which each lane reaches only with its eight crossbar credits
                            back. The first flit of each partition after a core reset held without
                            credit for 400 cycles of traffic, then released unchanged. Link reset
                            alone in mid-traffic twice, then reconfiguration (see ``link_reset``).
                            During a link reset of 32 link cycles a top write to ``DEST_ENABLE`` at
                            ``DESTS`` or above (ignored) on each channel, with a counter read behind
                            it, must not wait: the reads are answered before the release. After a link
                            reset a queue with only its limits, or only its window, written again must
                            not send. Both resets together at 16 link cycles. An acknowledgement and a
                            credit return at each link edge 1 to 7 after a link reset's release (edges
                            1 to 4 dropped, 5 on taken, seen in the counters), and at edges 4 and 5
                            after a core reset alone. Last, 300 cycles of the rate workload with
                            ``scan_mode`` high and ``scan_en`` low, drained.
``+test=reset_crossing``    A credit return and an acknowledgement in flight from the link side, with
                            a link reset and then a core reset asserted 0 to 7 core cycles later
                            (16 runs): after reconfiguration the queue sends exactly its new limit and
                            neither counter moves. Then limit writes at each cycle from 4 before to 20
                            after a link reset's assertion, and from 20 before to 4 after its release:
                            every write taken after the assertion must act.
``+test=bufmgr``            A one-entry queue granted while the next flit arrives, from 7 cycles before
                            to 3 after the rise of ``macI_ready``; a queue holding A with B arriving
                            9, 7 or 5 cycles before the grant and C at each cycle from 6 before to 8
                            after it; four flits back to back into a queue whose head is granted, at
                            11 offsets; full rate on four and then eight queues of one plane; full
                            rate on eight queues of each plane in turn with 300 entries of every
                            partition held without credit by the 15 other destinations (20 each,
                            filled with the plane alone enabled), at least 0.95; every partition
                            filled twice, in turn, with its plane alone enabled, its MAC held off,
                            limit 255 and ``STALL_BOUND`` 16: from its own channel the reserves of
                            every destination and the pool shared out (its 512 entries), then eight
                            flits with credit that wait at the pool in the ingress buffer, all 520
                            admitted for sure by the model with no stall or cap discard, then one
                            flit more stall-discarded, and every other flit must leave;
                            each partition in turn with its plane alone enabled filled by
                            destinations without credit, exactly 512 flits over every destination
                            (each its reserve, the pool shared out), no stall discard, and nine flits
                            more per partition counted exactly as cap discards; two split fills, in
                            which alternate flits of one channel go to destinations without credit
                            and with credit (half of the entries each, so the held half fills one
                            bank), the second half is drained at full rate while 64 flits are offered
                            for the plane, which must wait for the full bank past ``STALL_BOUND`` 16
                            and be stall-discarded, and the freed half must take exactly 256 flits
                            again, after which nine flits of the held destinations are cap-discarded,
                            once holding the odd and once the even flits; a held port
                            (``BUFFER_SHARE`` 512, ``STALL_BOUND`` 65535, port 1 held off for 700
                            cycles under traffic to destinations 1, 5, 9, 13 and 17, then pulsed),
                            whose flits fill the reserves and the pool and wait at the pool, in
                            which no flit may be lost.
``+test=stat``              Reads of one queue word every cycle while its queue sends 40 flits; reads
                            of the decode counter while reserved packets are discarded; the final
                            values exact. Then every queue word of every port preloaded to
                            ``7FFF_FFFF_FFFF_FFFE`` and three flits sent on each port: the queue's
                            word must read ``8000_0000_0000_0001``, so that each bit has been
                            written as 1 and as 0, and a neighbouring word the preloaded value.
``+test=arbiter``           Twelve rounds of 6 to 25 flits loaded on one port with ``macI_ready`` low
                            and the peer quiet, then released: each grant must be the lowest eligible
                            class of the first eligible destination after the last one granted, and a
                            grant must follow in every cycle while a queue is eligible.
``+test=queues``            Each plane enabled alone in turn, so that every destination reaches that
                            partition. Limit 2 on all 72 queues and returns held: three flits into
                            each queue, one queue at a time, must give exactly two flits per queue,
                            four cycles apart, and the third after returns. One flit into every empty
                            queue, four cycles apart, in two passes with one flit between them.
                            Windows rewritten with acknowledgements held, first the last destination
                            to 5, then every destination to 2 or 3 in turn in one channel, so that no
                            write repeats the value before it: exactly the window leaves, one flit per
                            class, and the rest after acknowledgements. Last, every queue of every port
                            offers a flit with credit past its destination's reserve while the pool
                            is used up, which must wait at the pool: with ``BUFFER_SHARE`` 512,
                            destination 17 without credit takes its reserve and the pool (155
                            flits), then each other destination in turn, with the MAC held off, its
                            reserve and one flit of each class (25 flits). Four single cycles of
                            ``macI_ready`` must give exactly four flits, so that each of these flits
                            waits for a grant of its destination. Destination 0 then holds the pool
                            for destination 17 in the same way. All 760 flits of each port must be
                            admitted for sure by the model and leave, with no cap or stall discard.
``+test=share_stuck``       Registers at their reset values, limit 255 and window 4095 everywhere.
                            First, with port 1 alone enabled, each destination streams through its
                            reserve: ``macI_ready`` low while 21, 22 or 23 flits arrive, then 24 more
                            in every cycle while the port sends, so that from 22 the destination
                            takes and releases an entry in the same cycles at exactly its reserve,
                            which must leave the pool's count unchanged. Then limit 0 on destinations
                            1, 5, 9 and 13, and from one channel 128 flits of each of these, which use
                            up the pool exactly, then 300 of destination 17 over its four classes.
                            The 300 must leave port 1 as fast as the channel takes them, its
                            stall counter must stay 0, and the model must decide every held flit for
                            sure, so that the cap counter is checked exactly (218 admitted, 294
                            discarded). Then with ``PLANE_ENABLE`` 0x1 the same for 17 destinations
                            without credit and destination 17 with credit on port 0 (491 admitted,
                            1,685 discarded). Prints ``share_stuck_port_rate`` and
                            ``share_stuck_plane0_port_rate`` with the rates at which the channel took
                            the flits. Next, port 1 alone enabled with ``macI_ready`` held low, limit
                            0 on destinations 2 and 4, on classes 0 to 2 of 3 and on class 3 of 1,
                            and from one channel: 40 flits of destination 2, 128 of 0, 40 of 3 in
                            classes 0 to 2, which take the last 8 entries of the pool, 5 more of 2,
                            4 more of 0, 30 of 4, 2 of class 3 of 3, 21 of 1 in classes 0 to 2, 1 of
                            class 3 of 1 and 8 more of 1. The model must decide all 279 for sure and
                            discard exactly 32 (11 of 3, 5 of 2, 4 of 0 at ``BUFFER_SHARE``, 9 of 4,
                            and the 3 of class 3, whose queue or destination cannot send), and the
                            cap counter must match. The last 8 wait at the pool in the ingress
                            buffer and must leave with the other 149 flits with credit once
                            ``macI_ready`` rises, with no further cap or stall discard, and the 90
                            admitted flits without credit once their limits are written. Then each
                            port in turn, with its plane alone enabled and ``STALL_BOUND`` 16, takes
                            512 flits of class 0 without credit from one channel (every destination
                            its reserve, every other one the pool as well), and one flit of each of
                            classes 1 to 3 of every destination, with credit and an empty queue, must
                            be discarded at the cap as it arrives, since no queue of its destination
                            both holds flits and can send. The cap counter must read exactly 54 more
                            with no stall discard, and the 2,048 held flits must leave once the limits
                            are written again. Last, after
                            both resets, with planes 0 and 1 enabled: 300 flits of destinations 11,
                            13 and 15 in random classes from channel 1 on the empty buffer, then
                            limit 60 on class 0 of destinations 1, 3, 5, 7 and 9, for which the peer
                            returns neither credit nor acknowledgements, 400 flits of class 0 of each
                            in turn from channel 0, and the same 300 flits again. These must leave
                            port 1 in at most 4 cycles more than on the empty buffer, with no stall
                            discard. Each of the five must send exactly 60 flits and keep its reserve
                            and what it can take of the pool within ``BUFFER_SHARE`` (128, 48, 21, 21
                            and 21 entries), which leave after credit, and the cap counter must read
                            the rest (1,461). The same with every plane enabled, destinations 1, 5,
                            9 and 13 spent and 300 flits of 17, allows 10% more on top of that.
                            Prints ``share_spent_port_rate`` and ``share_spent_planes4_port_rate``,
                            and the rates on the empty buffer as ``share_spent_empty_port_rate`` and
                            ``share_spent_planes4_empty_port_rate``.
``+test=link_reset``        Link reset alone, held 16 link cycles, while every port grants in every
                            cycle (rate workload), asserted 0.05, 0.2, 0.35, 0.5, 0.65 and 0.8 ns
                            after a core edge, one reset per point; then four more at 0.2 ns with a
                            ``DEST_ENABLE`` write of 0 for a destination whose twelve queued flits
                            have no credit, pushed 0 to 3 cycles before the fall, so that it waits in
                            a channel behind data. After each release the limits and windows are
                            written again and traffic resumes. Every flit unseen at the fall must
                            leave after the release (order and sequence numbers by the model), the
                            disabled destination's flits must all be flushed and counted, and none
                            may leave after the reconfiguration, which enables it again.
==========================  ==========================================================================

Rate workload
~~~~~~~~~~~~~

Each channel offers a flit in every cycle. The four channels are steered to
four different planes, and the permutation rotates every 64 cycles, which is
64 flits of each channel at the offered rate. Within its plane each flit
takes a uniform destination and class. Every queue has limit 32 and every
destination window 2048, and the peer returns credit and acknowledges on its
link as it takes flits, one update per link cycle, alternating between the
two. The rate is measured over 2,400 cycles after 300 cycles of warm-up.

The permutation is rotated by time rather than by each channel's own count.
With per-channel counts a channel that is refused once falls behind the
others, two channels then share a plane for part of every period, and the
figure measures head-of-line blocking in the crossbar. A scratch run of that
variant gave 0.934.

The ``uniform`` run measures the specification's rate requirement as it is
worded: every flit's plane is drawn at random, so the channels meet on one
plane and block each other at the crossbar. The ``workload`` run keeps the
steered permutation, gives the activity for power and prints its own figure.

Results
-------

Runs on the RTL, bench and model of commit ``044ad45``, seed 1,
``+period_ns=0.8696``, in the simulator of the tools/ page:

=========================================  ==========  ===========================
figure                                     value       run
=========================================  ==========  ===========================
``port_rate``                              0.6348      ``+test=uniform``
``permutation_port_rate``                  0.9867      ``+test=workload``
``stat_read_latency_max``                  13 cycles   ``+test=workload``
``random_port_rate``                       0.5575      ``+test=random,mac_hold``
``grant_to_flit_cycles``                   5           ``+test=latency``
``ingress_to_eligible_cycles``             5           ``+test=latency``
``queues4_port_rate``                      0.9500      ``+test=bufmgr``
``queues8_port_rate``                      0.9900      ``+test=bufmgr``
``share_stuck_port_rate``                  1.0000      ``+test=share_stuck``
``share_stuck_plane0_port_rate``           1.0000      ``+test=share_stuck``
``share_spent_empty_port_rate``            0.9868      ``+test=share_stuck``
``share_spent_port_rate``                  0.9868      ``+test=share_stuck``
``share_spent_planes4_empty_port_rate``    0.8523      ``+test=share_stuck``
``share_spent_planes4_port_rate``          0.8427      ``+test=share_stuck``
=========================================  ==========  ===========================

``port_rate`` was 0.6336 at ``+seed=2`` and 0.6412 at ``+seed=3``. It misses
the specification's 0.95, as the head-of-line estimate of the specification's
rate section (0.65 with one-entry channels) leads us to expect, and the
sign-off goal on it fails. All twelve entries passed, and so did every entry
at seeds 2 to 6. The longest is ``bufmgr`` at 38,842 core cycles (seed 4),
against about 46,000 in the watchdog's 40 us.

The buffer figures of these runs:

- Fills with credit (``bufmgr`` twice, ``reset`` once after the core
  resets): every partition took exactly 520 flits, its 512 entries and eight
  waiting at the pool, with no stall or cap discard. The model admitted all
  520 for sure, each stall counter then moved by exactly 1 for the flit
  more, and all 2,080 of each fill left.
- ``mac_hold``: port 2 stall-discarded 643 flits in the 1,400 held cycles and
  discarded none at the cap, with 917 flits unseen when the counters were
  read (539 to 594 stall discards at seeds 2 to 6).
- ``share_stuck``: the channel took the 300 flits of the destination with
  credit in 300 cycles and the port sent them in 300 cycles, each at most 11
  edges after its handshake, with the stall counter at 0, in both cases. The
  model admitted 218 of the held flits and discarded 294, and 491 and 1,685
  on port 0. In the held case it admitted 247 of 279 and discarded 32, the
  cap counter read 32 more, the 149 flits with credit and the 8 that waited
  at the pool left after the hold, none of the other 7 left, and the 90
  admitted flits without credit left after their limits were written.
- ``share_spent``: with planes 0 and 1 the 300 flits left port 1 in 304
  cycles both on the empty buffer and behind the spent destinations, and in
  equal spans at seeds 2 to 6 as well. With four planes they took 356 cycles
  against 352, and at most 5 cycles more at seeds 2 to 6. In both cases each
  spent destination sent 60 flits, and then its reserve and its part of the
  pool once credit was given (188, 108, 81, 81 and 81 flits in all, and 188,
  108, 81 and 81 with four planes).
- ``queues``: on every port the 760 flits were all admitted for sure by the
  model and left, four single cycles of ``macI_ready`` gave exactly four
  flits each time, and there was no cap or stall discard. ``share_stuck``:
  all 18 destinations streamed through their reserves at the three starting
  levels, and the pool was then used up as the counts above give.
- Fills by destinations without credit: 512 flits per partition and exactly
  9 cap discards each. Split fills: 56 stall discards on each port while the
  sent half drained, in both fills, and the refill took 256 flits per
  partition with exactly 9 cap discards. Held-entry rates 0.9850, 0.9925,
  0.9900 and 0.9950 on ports 0 to 3.

At seed 2 ``latency`` failed on the bench of ``eacf259``, on the RTL of
``fc1022b`` and on the RTL before it alike. Its last latency flit left port 0
just before the peer's returns were turned off, so its queue (destination 0,
class 1) started the one-free-entry step with one credit used, and limit 1
let none of its flits go. The step now waits 40 cycles for the returns first.

The sign-off bench and coverage check ran on the RTL of ``98f4c26`` with
the bench and model of ``044ad45``: at the top in a run of its own
(``signoff run --only lock,design,bench,coverage,mutants``), and in the
partition's whole sign-off run 8. All twelve entries passed at both levels.
Coverage reached 939 of 939 lines and 346 of 346 branches at the top, and
567 of 567 lines and 190 of 190 branches in the partition. On the bench of
``5369513``, which adds the drain flag's case to ``share_stuck``, the
partition's bench, coverage and mutant checks ran in a run of their own and
pass with the same figures, and so does the top's mutant check. The top's
bench and coverage check passed on it in the top's whole sign-off run 11
(16 of 16 and 3 of 3), whose mutant check gave the figures of the table
below again; that run was ended for memory before its verdict. In the
simulator alone
every entry of that bench passed at seeds 1 and 2, with the file lists of
both levels. Its extra case uses part of the bench's random stream, so the
``share_spent`` rates at seed 1 differ from the table above (0.9804, and
0.9091 with every plane enabled).

Each check has been seen to fail. ``+inject=NAME`` puts one fault into what
the monitors report (``drop``, ``duplicate``, ``corrupt``, ``sequence``,
``ready``, ``credit``, ``window``, ``statistics``, ``phantom``, ``latency``),
and each makes the workload, ``bufmgr`` or ``latency`` run fail with the check
named (seed 1, ``044ad45``). The class priority, round robin and missed-grant
checks were seen to fail with the model's rule changed in a scratch copy. On
a scratch copy of the RTL in which entry 100 of bank 0 is never freed, the
first fill with credit of ``bufmgr`` stall-discards a flit before the flit
more on every port.

The admission checks were run on three scratch copies of the partition's
RTL, with the bench and model of ``044ad45``, all twelve entries at seed 1:

- With the ``buf_mgr`` and ``voq_port`` of ``15f2d0d``, in which a flit
  whose queue can send takes any free entry and only the others are bounded
  by the pool, only ``share_stuck`` failed. In the held case the two flits
  of class 3 of destination 3 were admitted and left, and the cap counter
  read 2 less than the model. With planes 0 and 1 none of the 300 flits left
  port 1, whose stall counter read 629, and the spent destinations kept 11
  to 58 entries each. With four planes the 300 took 842 cycles against 391
  allowed (0.3563 flit per cycle).
- With no wait at the pool, so that every flit at or above its reserve with
  the pool used up is a cap discard, ``random,mac_hold``, ``reset``,
  ``bufmgr``, ``queues`` and ``share_stuck`` failed. ``mac_hold`` saw 662
  cap discards and no stall discard. Each fill with credit counted 9 cap
  discards and no stall discard, and 2,048 of its 2,080 flits left. Each
  queue probe lost its four flits past the reserve. In the held case none of
  the 8 waiting flits left.
- With the wait on the flit's own queue alone, not on a queue of its
  destination that can send and holds flits, only ``share_stuck`` failed.
  In the held case the two flits of class 3 of destination 3 waited at the
  ingress head with nothing of their destination to drain, and 24 flits
  behind them were stall-discarded, the 8 that should have waited at the
  pool among them. The two flits left after the hold.

Mutants
-------

The mutant check of sign-off (``signoff run --only mutants``) draws 30
mutants over all modules and 20 in control logic, and its bars are 85% and
70% of them (26 and 14). On the RTL of ``98f4c26`` with the bench and model
of ``5369513`` (the partition's whole sign-off run 8, on those of
``044ad45``, gave the same figures):

=========  ===========================  ===========  =============  ==============================
level      folder                       all modules  control logic  survivors
=========  ===========================  ===========  =============  ==============================
top        ``crotone_voq.mutants21``    28 of 30     20 of 20       15 and 17 (19, 27 and 103
                                                                    proved equivalent)
partition  ``voq_port.function21``      30 of 30     19 of 20       98
=========  ===========================  ===========  =============  ==============================

Both levels pass. The top's draw on the bench of ``044ad45`` caught 25 of
30, under the bar, and its proofs did not run, since the machine ran out of
memory under them. Its new survivor, 28, inverts the class 1 term of one
destination's drain flag in port 0, so that a flit above its reserve waits
at the pool where it must be a cap discard. ``share_stuck`` now probes the
drain flag of every destination on every port and catches it.

A first run on the bench of ``28b3882`` caught 25 of 30 and 19 of
20 at the top, under the bar, and 30 of 30 and 18 of 20 in the partition.
Two of its survivors led to new checks, and both now fail a run:

=========  ======  ==================================  ==========================  ==============================
level      mutant  change                              new check                   result on the mutant
=========  ======  ==================================  ==========================  ==============================
top        14      queue 1 of port 1 never able to     ``queues``, every queue     port 1: 508 of 509 flits
                   send, its credit and window term    past its reserve with the   left, the probe of queue 1
                   stuck at 0                          pool used up                discarded at the cap
partition  93      the same-destination term of the    ``share_stuck``, every      cap counter 342 against the
                   pool count lost for destination 17  destination streamed        model's 294 to 294: the pool
                                                       through its reserve         counted 48 entries too many
=========  ======  ==================================  ==========================  ==============================

- Mutant 14 shows only when a flit of queue 1 reaches port 1 with its
  destination at its reserve and the pool used up. The fills at once take
  only port 1's own destinations there, and destination 0 is on plane 0.
- With mutant 93 an entry taken and one released by destination 17 in the
  same cycle, while it holds exactly its reserve, adds one to the pool count.
  No run streamed a destination at its reserve before. In these runs a
  destination held at 22 entries and then fed in every cycle stays at 21
  with both events in every cycle.

To work on one mutant we built the check's mutated netlist with the bench,
by the command in ``mutants/bench0/build.log.cmd`` with the output folder
moved to one of our own, and ran single runs with ``+signoff_mutant=N``
(``N`` = 150 is the design without a mutant). A build took about 5 minutes
and a run under 10 s.

The survivors left are listed weaknesses. Each was a survivor of the earlier
draws as well, under the number given in brackets:

- Top 15 (14), the first stage of port 0's link write pointer synchronizer
  never reset. The link side clears its pointer at the first link edge of a
  reset, and the stage follows it at the next core edge, long before the
  release. The core reset synchronizer then holds the read side for three
  edges after the release, longer than the pointer takes through its two
  stages. It shows with ``scan_mode`` high, so that the core side leaves
  reset at the release, and ``clk_core`` stopped after the first core edge
  of a reset, before the first ``clk_link`` edge, until after the release.
  The old pointer then passes the synchronizer and the stale update in the
  FIFO's first entry is taken again. A scratch copy of the bench with that
  stimulus (one credit return on port 0 before the reset, then the clamp
  counter read) read 1 on the mutant and 0 without it, and 0 on both with
  ``scan_mode`` low. Both clocks run in ``func``, so that stimulus lies
  outside the interface, and no run of the bench has it.
- Top 17 (16), the write enable of one data macro of port 3 stuck at 1.
  Every read of bank 0 then also writes the bank's write data register into
  the entry being read. Each read is the dequeue or flush of that entry, the
  macro returns the old word, and the entry is written at its next
  allocation before it is read again, so no stimulus shows it at the ports.
  It would show only with a macro that returns the new word on a write, or
  with the macro's contents read. No test was written.
- Top 19 (19), ``!scan_mode`` stuck at 1 in channel 0's reset bypass. The
  synchronizer's output falls with the raw reset, so the changed term equals
  the design's for every input.
- Top 27 (26), bit 42 of the data of one write to port 1's free bitmap
  inverted, in the write of entry 92 of bank 0, whose enable does not cover
  bit 42.
- Top 103 (102), the crossbar's source register not reset. It drives only
  the lane's data registers, which load only while the reset
  ``source_valid`` is high.
- Partition 98 (96), the pending word of queue 47 loaded on an enqueue into
  its empty queue. Its valid flag stays low, so the word reaches only the
  address register of a link macro while that macro is idle.

The last four change no output by our reading of the RTL. The check's proof
of each survivor ended undecided, and its search for differences that no
output uses, which took 18 GB in each of its two Yosys processes, found top
mutants 19, 27 and 103 equivalent in the run on the bench of ``5369513``. The
top's sign-off run 5 (runs/crotone_voq_signoff_5.rst) had found the same
three equivalent under the numbers 19, 26 and 102 of its draw.

Earlier draws
~~~~~~~~~~~~~

The runs grew from the survivors of earlier draws on earlier RTL, whose
numbers differ from the ones above. Each of these mutants failed its run
once the check was added:

======  ====================================================  ==================================================
mutant  change                                                caught by
======  ====================================================  ==================================================
0       bank 0 of port 1 takes the free flag of entry 202     ``bufmgr``, split fill: one flit more is taken
        from bank 1                                           and a held flit is overwritten
4       bit 1 of one destination's window room inverted,      ``queues``: a destination of port 2 sends other
        port 2                                                than its window
13      a top write above the ``DEST_ENABLE`` range waits     ``reset``: the read behind it is not answered
        for every partition, channel 0                        within 24 cycles, during a link reset
18      the scan-mode arm of port 2's core reset              ``reset``: scan-mode traffic is lost in port 2
        synchronizer inverted
20      queue 39 of port 2 re-eligible one cycle early        ``queues``: two flits three cycles apart, and a
                                                              grant of an empty queue
30      bank bit of queue 40's head stuck at 0 on an          ``queues``: a doubled flit on port 3
        enqueue into the empty queue, port 3
93      link macro of one queue's head read inverted,         ``queues``: wrong last flag and tag
        port 3
94      plane 3's crossbar credits not reset                  ``reset``: 520 stall discards on plane 3 in the
                                                              fill after the core resets
95      credit returns to queue 44 of port 2 lost             ``queues``: the third flit never leaves
98      one entry of port 2 never free again                  ``reset``: the fill stall-discards one flit early
99      bank full taken as ready with no read, port 3         ``reset``: the fill takes one flit too many
100     one queue's credit count of port 3 held in reset      ``queues``: granted with credit 0
104     every window write of port 3 also writes one          ``queues``: a destination's window is wrong
        destination's size
105     one entry of port 3 free again while in use           ``reset``: the fill takes one flit too many
108     an enqueue into empty queue 53 of port 2 also         ``queues``: a flit of the wrong class on the
        loads the completing dequeue's next entry as its      port
        head
======  ====================================================  ==================================================

The held first flit after a core reset was not seen to fail on any mutant.
These mutants were not run again on the present bench. The fills that caught
94, 98, 99 and 105 now fill the partitions in turn, with limit 255 and eight
flits waiting at the pool. In the draw above, top mutant 101 (the reset condition of the lanes' crossbar
credits inverted) fails ``reset``, and partition mutant 99 (an entry never
returned to the free bitmap) fails ``bufmgr``.

=========  ======  ==================================  ==========================  ==============================
level      mutant  change                              new check                   result on the mutant
=========  ======  ==================================  ==========================  ==============================
top        11      bit 28 of the data written into     ``stat``, preloaded queue   port 2's word reads
                   port 2's statistics file stuck      words                       ``7FFF_FFFF_E000_0001``
                   at 0
top        28      parity preference of port 3's       ``bufmgr``, full rate       port 3 at 0.5025 flit per
                   banks never updated                 with 300 entries held       cycle
partition  26      ``~ready`` stuck at 1 in bank 0,    ``latency``, one free       flits after 12 edges, 11 when
                   parity 1                            entry                       empty, on all four ports
=========  ======  ==================================  ==========================  ==============================

- Mutant 11 needs a queue word at 2^28 or above, which takes that many flits
  of one queue, some 0.23 s of a port at full rate. The bench therefore sets
  every word of the four statistics files from the model's package, and
  reads the words back through ``noc_rsp_`` as in every other run.
- With mutant 28 a fill without reads takes every even entry of a bank
  before any odd one. With 300 entries held no even entry is left, so a
  bank takes no flit in a read cycle and the port runs at about half rate.
  The design alternates the parity in each bank and keeps both.
- With mutant 26 the ready entry of that parity is picked again in every
  cycle with the current one masked. With one entry of the parity left it is
  ready only in every other cycle, and a flit that can take only that entry
  waits one edge.

Not checked
-----------

- Scan: ``scan_en`` is held at 0 and ``scan_out`` is not read. ``scan_mode``
  is high only in the traffic at the end of the ``reset`` run, with both
  resets high.
- Two points are read from the interface rather than stated in it. Only a
  write for a partition and a ``DEST_ENABLE`` write wait for a partition in
  reset, so a top write to an ignored address and a read behind it are taken
  at once. With ``scan_mode`` high and both resets high the design works as
  with it low, because ``scan_mode`` only bypasses the reset synchronizers.
- Arbitration order is checked only in the ``arbiter`` run, where the bench
  knows every queue's contents. Under traffic the model checks only that each
  grant was allowed, and work conservation shows only in the rate figures.
- A reset released inside a synchronizer's capture window, which moves the
  first taken link update to edge 6, does not occur in RTL simulation.
- ``STALL_BOUND`` is checked only in that stall discards happen and are
  counted (exactly one for each plane in the fills with credit), not in the
  exact number of refused cycles before them.
- Counter wrap at 16 bits, statistics reads of unlisted addresses, writes to
  targets 5 to 7, partition writes to ``DEST_ENABLE``, and link updates for
  destinations at ``DESTS`` or above are not sent.
- Whether a disabled destination is flushed while ``macI_ready`` is low is
  left open: the ``mac_hold`` run accepts either.
- Configuration writes waiting in a channel across a reset, with flits of
  that destination still at the peer (case 7 of Crotone-VOQ models), wait
  for a decision of the specification and are not run.
- The fills need every destination to reach the partition, so each enables
  one plane at a time and the partitions fill in turn. No run fills all four
  partitions at once.
- The fills with credit, ``mac_hold`` and the queue probes give the same
  results at the ports whether a flit past its reserve waits at the pool or
  takes a free entry, so only ``share_stuck`` tells the pool rule from one
  that leaves flits whose queues can send outside the pool. Only its held
  case needs a queue of the flit's destination that can send and holds
  flits for the wait.
- The admission check is exact only where the flits ahead of a flit come from
  its own channel and cannot leave, and where its queue's ability to send is
  sure by the conditions above. Elsewhere the model takes a margin of 12
  flits for other channels and takes either outcome near the bounds, and it
  decides a wait at the pool only while the bench holds the MAC off. Under
  random traffic most flits near them stay undecided, so a flit with credit
  wrongly discarded there shows only in the discard totals at the end of the
  run. ``mac_hold`` reads the held plane's cap counter itself for that reason.
- A partition write or a link reset returns the sure decisions of flits not
  known to be past their allocation to possible ones, and that includes flits
  that have long been admitted but wait behind a held MAC. After such a write
  a wrong outcome for them shows only in the bench's own counts.
- No run aims a flit at the edges where its queue's credit or window room
  runs out or comes back, so that the flags' one-edge lag decides its
  admission. The model takes either outcome there.
- ``model.mac_held`` is the bench's word that it holds ``macI_ready`` of a
  port low. The model fails a run in which the ready rises while it is set,
  and uses it only after 8 edges with the ready low.
- ``link_reset`` runs at zero delay and passes on the RTL before the
  synchronizer as well. The model accepts the link reset's edges one edge
  later than nominal, but no run has a metastable stage.
- Clock periods other than the nominal ones, and runs at other seeds, are
  not part of the bench's list.

Scan shift simulation
---------------------

The scan shift check (``make check-scan-shift``) runs each level's final
netlist in shift mode and sends a known stream through every chain. At the
top the four ``u_portN`` instances are the partition's own final netlist, so
the top's chains 4 to 35 run through the partitions. Standard cells are
behavioural models that ``scripts/cell_models.py`` writes at run time from the
function, ``ff`` and ``latch`` groups of the kit's typical Liberty, and the
macros are the models in ``tb/models``. The simulation has no delays.

Each chain is traced in the netlist from its ``scan_out`` bit back to its
``scan_in`` bit through ``SI`` pins, buffers and inverters, and through a
gate whose other inputs are held by ``scan_en`` or ``scan_mode``. The trace
counts the flops, the inversions (every SDFH stage inverts, since it has only
``QN``, and so do the inverters that the layout's repairs left on the chain)
and the clock root of the chain's flops. The chain length that the testbench expects
is the one that the placement stage's stitching report gives, and the trace
must agree with it in flops and clock. The expected clocks follow the shift
constraints:

=====================  ===============  ===============================
level                  ``clk_link``     ``clk_core``
=====================  ===============  ===============================
``voq_port``           chain 7          chains 0 to 6
``crotone_voq``        11, 19, 27, 35   0 to 3 (the top's own) and the
                                        other partition chains
=====================  ===============  ===============================

The testbench (``tb/scan/scan_shift_tb.sv``) holds ``scan_mode`` and
``scan_en`` at 1, both resets high and every other input at 0, and runs both
clocks at 5 ns, ``clk_link`` a quarter period behind ``clk_core``. Each chain
is driven and sampled at the falling edges of its own clock. The stream is 8
zeros, a walking one, a walking zero, the chain's number in Manchester code,
and then 0011 up to the length of the longest chain plus 64 bits, followed
by zeros. At shift cycle ``t`` from the chain's length ``L`` on, ``scan_out``
must equal the bit driven at ``t - L``, inverted when the chain's inversion
count is odd. A chain that differs is reported with its first mismatching
shift cycle, and the check also fails on a trace that does not reach the
chain's own ``scan_in``, on a count or clock that disagrees with the report,
on a report newer than the netlist, and on a missing result line.

Runs of this check:

===============  ============================  ====================  =====  ======
level            netlists (sha256, first 12)   chain lengths         wall   result
===============  ============================  ====================  =====  ======
``voq_port``     ``ff3a7b4ce1c7``              6 x 2336, 2337, 239   23 s   pass
``crotone_voq``  ``defe57945abc``,             4 x 2799, then the    90 s   pass
                 partition ``918b24da1457``    partition's, 4 times
``crotone_voq``  ``defe57945abc``,             as above              80 s   fail
                 partition ``ff3a7b4ce1c7``
``crotone_voq``  placed ``95562b4381c0``,      4 x 2863, then the    78 s   pass
                 partition ``0b6d10e7807a``    partition's, 4 times
===============  ============================  ====================  =====  ======

The partition's chains carry 76 to 164 inverters besides their flops, and
chain 7 carries 4, so partition chains 6 and 7 invert the stream and chains 0
to 5 do not. The top's own chains carry no inverter and invert it.

The second top run failed because the top's placement had been run again
(its report gives 2863 flops on each of chains 0 to 3) while the final
netlist still came from the earlier layout run with 2799. The check named
the four chains, their first mismatch at shift cycle 2865 and the newer
report. The route stage after that placement stopped on 6 router violations, so the
top has no final netlist of it. The last run above takes the placed netlist
instead (``SCAN_TOP_NETLIST=build/crotone_voq/place/crotone_voq.v``). Its
scan outputs leave through an AND with ``scan_en`` and an ``assign``, which
the trace passes, and all 36 chains matched.

The case (``scan-shift-case``) copies the partition's final netlist and joins
the ``SI`` of flop 1001 of chain 3 to the net that fed flop 1000, so that one
flop drops out of the chain. The check must fail on chain 3 and on no other
chain. On netlist ``ff3a7b4ce1c7`` it reported 2335 flops against 2336 in
the report, and the first mismatch at shift cycle 2336 (expected 0, got 1).
The case took 34 s.

Not checked here: shift timing (the shift-mode constraints cover it at
sign-off), capture, and the synchronizers' first stages, which stay off the
chains.

Four-state reset check
----------------------

The reset check (``make check-reset-x``) runs the top in four states from an
unknown start, on the RTL with the macro models (``reset-x-rtl``) and on the
final netlists of both levels with the cell models above
(``reset-x-netlist``). Both resets are low from time 0 with every input
driven to a known value, both clocks run at their functional periods, and
both resets rise together after 16 rising edges of ``clk_link``, the minimum
length that Crotone-VOQ interface gives under Resets. After the statistics sweep
the testbench (``tb/xcheck/reset_x_tb.sv``) enables destination ``p`` and
writes its window and one credit limit in partition ``p``, sends six flits to
each port, returns one credit on each link and reads two statistics words,
so that every valid below rises at least once. It runs 600 core cycles after
the release.

At every falling edge of ``clk_core`` the outputs below are sampled:

=========================================  ===========================  ===============================
output                                     level                        checked
=========================================  ===========================  ===============================
``nocI_ready``, ``macI_valid``,            top ports                    0 while ``rst_core_n`` is low,
``noc_rsp_valid``                                                       then 0 or 1
``ing_valid``, ``cfg_valid``,              partition ports, driven by   0 or 1 after release
``cfg_skip``                               the top
``ing_credit``, ``cfg_ready``,             partition ports              0 or 1 after release
``stat_valid``
``stat_flush_count``, ``stat_cap_count``,  partition ports              0 or 1 after release
``stat_clamp_count``, ``stat_ack_count``
``macI_dest``, ``macI_class``,             top ports                    0 or 1 while ``macI_valid``
``macI_last``, ``macI_tag``,                                            is 1
``macI_seq``, ``macI_data``
``noc_rsp_tag``, ``noc_rsp_data``          top ports                    while ``noc_rsp_valid`` is 1
``ing_dest``, ``ing_class``,               partition ports              while ``ing_valid`` is 1
``ing_last``
``cfg_addr``, ``cfg_data``                 partition ports              while ``cfg_valid`` is 1
``stat_queue``                             partition ports              while ``stat_valid`` is 1
=========================================  ===========================  ===============================

The MAC sideband is counted as control only while ``macI_valid`` is high,
because the dequeue stage's data registers have no reset. They stay unknown
until a port's first flit, and the run prints how often that was seen. The
scan outputs are not counted. In a netlist they carry a chain's last flop,
which is a data register in functional mode. The check fails on any unknown
sample, on a port that sent no flit, on a missing answer, on no samples, and
on any error of the simulation, assertions in the RTL included.

Runs of this check:

===============  ============================  ========  =====  ======================
input            netlists (sha256, first 12)   samples   wall   result
===============  ============================  ========  =====  ======================
RTL              none                          20, 599   1 s    fail (assertion, below)
final netlists   ``defe57945abc``,             20, 599   17 s   pass
                 partition ``ff3a7b4ce1c7``
===============  ============================  ========  =====  ======================

Samples are those in reset and those after release. On both inputs no
control output was unknown, every port sent its six flits and both answers
came back. In both runs 816 samples of ``macI_dest``, ``macI_class`` or
``macI_last`` were unknown while ``macI_valid`` was low.

The RTL run fails on the concurrent assertion of ``stat_unit`` that no
statistics event meets a query read. Its ``disable iff (!rst_n)`` reads the
unit's reset register, which is unknown until the first core edge, so the
assertion is not disabled there and fails on its unknown operands at the
first rising edge (0.435 ns), once for each port. A scratch copy with
``disable iff (rst_n !== 1'b1)`` passed the whole run. The RTL is left as it
is, so the RTL run stays a listed miss until the assertion is changed.

The case (``reset-x-case``) removes ``valid <= '0;`` from the reset branch of
``deq_path`` in a copy of the RTL. The check must then report ``macI_valid``
unknown. It did, for four samples from 20.868 ns, with ``stat_valid`` unknown
at the same samples.
