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
  entries is discarded at the cap when ``occ >= BUFFER_SHARE``, or when
  ``occ >= BUFFER_RESERVE`` and the pool is used up. The model derives
  ``BUFFER_RESERVE = floor(384 / DESTS)`` (21 at ``DESTS`` = 18) and
  ``BUFFER_POOL = 512 - DESTS x BUFFER_RESERVE`` (134) from ``DESTS``, and
  the pool's use is the sum over destinations of ``occ`` above the reserve.
  It cannot see the occupancy, so it bounds it. The upper bound counts every
  flit of the destination sent toward the port and not yet seen, plus 12 for
  flits of other channels that may pass it when another channel has sent
  toward the port within 32 edges. The lower bound counts only flits of the
  same channel ahead of it, admitted for sure, in queues that can get no
  grant (no credit, or not configured). A flit that both bounds admit must
  appear, one that both discard must not, and either outcome is taken for
  the others. A sure discard is dated by the next flit of its channel seen on
  that port, so a counter read after it is checked exactly.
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
                            less 1 and ``grant_to_flit_cycles``. Fails above 6 and 8. Then each
                            partition in turn, with its plane alone enabled, is filled to 512 entries
                            by every destination without credit (destination p + 4 exactly its
                            reserve, the others the pool). The first four flits, one per queue of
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
                            ``BUFFER_SHARE`` 512 and ``STALL_BOUND`` 64. The plane keeps taking
                            flits, which the reserves and pool bound: none may be stall-discarded and
                            some must be cap discards. A plane-enable write queued behind the traffic
                            must act within 400 cycles; no plane enabled (decode discards); a queued
                            destination disabled (flush); then the port drains.
``+test=reset``             Core reset in mid-traffic three times, asserted 0.05, 0.2 and 0.35 ns
                            after a falling edge with transfers offered, held 16 link cycles; a
                            statistics read, a write and two flits offered at the release must each
                            be taken at the first edge with ``nocI_ready`` high; queue words read 0
                            after the sweep. Then all four partitions filled as in ``bufmgr``. The
                            first flit of each partition after a core reset held without credit for
                            400 cycles of traffic, then released unchanged. Link reset alone in
                            mid-traffic twice, then reconfiguration (see ``link_reset``). During a link reset of 32 link
                            cycles a top write to ``DEST_ENABLE`` at ``DESTS`` or above (ignored) on
                            each channel, with a counter read behind it, must not wait: the reads are
                            answered before the release. After a link reset a queue with only its
                            limits, or only its window, written again must not send. Both resets
                            together at 16 link cycles. An
                            acknowledgement and a credit return at each link edge 1 to 7 after a link
                            reset's release (edges 1 to 4 dropped, 5 on taken, seen in the counters),
                            and at edges 4 and 5 after a core reset alone. Last, 300 cycles of the
                            rate workload with ``scan_mode`` high and ``scan_en`` low, drained.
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
                            filled with the plane alone enabled), at least 0.95; all four ports held
                            off and filled twice, each partition in turn with its plane alone
                            enabled, with exactly 512 flits over every destination (each its reserve,
                            the pool shared out), no stall discard, and nine flits more per
                            partition counted exactly as cap discards; two split fills, in which
                            alternate flits of one channel go to destinations without credit and
                            with credit (half of the entries each, so the held half fills one bank),
                            the second half is drained at full rate while 64 flits are offered for
                            the plane, which must wait for the full bank past ``STALL_BOUND`` 16 and
                            be stall-discarded, and the freed half must take exactly 256 flits again
                            and cap-discard nine more, once holding the odd and once the even flits;
                            a held port (``BUFFER_SHARE`` 512, ``STALL_BOUND`` 65535, port 1 held off
                            for 700 cycles, then pulsed) in which no flit may be lost.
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
                            class, and the rest after acknowledgements.
``+test=share_stuck``       Registers at their reset values, limit 255 and window 4095 everywhere
                            except limit 0 on destinations 1, 5, 9 and 13. From one channel, 128
                            flits of each of these, then 300 of destination 17 over its four
                            classes. The 300 must leave port 1 as fast as the channel takes them, its
                            stall counter must stay 0, and the model must decide every held flit for
                            sure, so that the cap counter is checked exactly (218 admitted, 294
                            discarded). Then with ``PLANE_ENABLE`` 0x1 the same for 17 destinations
                            without credit and destination 17 with credit on port 0 (491 admitted,
                            1,685 discarded). Prints ``share_stuck_port_rate`` and
                            ``share_stuck_plane0_port_rate`` with the rates at which the channel took
                            the flits.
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

Runs on the RTL of commit ``a39b988`` (the reserve and pool, and the link
reset synchronizer), seed 1, ``+period_ns=0.8696``, in the simulator of the
tools/ page:

=====================================  ==========  ===========================
figure                                 value       run
=====================================  ==========  ===========================
``port_rate``                          0.6348      ``+test=uniform``
``permutation_port_rate``              0.9867      ``+test=workload``
``stat_read_latency_max``              13 cycles   ``+test=workload``
``random_port_rate``                   0.5575      ``+test=random,mac_hold``
``grant_to_flit_cycles``               5           ``+test=latency``
``ingress_to_eligible_cycles``         5           ``+test=latency``
``queues4_port_rate``                  0.9500      ``+test=bufmgr``
``queues8_port_rate``                  0.9900      ``+test=bufmgr``
``share_stuck_port_rate``              1.0000      ``+test=share_stuck``
``share_stuck_plane0_port_rate``       1.0000      ``+test=share_stuck``
=====================================  ==========  ===========================

``port_rate`` was 0.6336 at ``+seed=2`` and 0.6412 at ``+seed=3``. It misses
the specification's 0.95, as the head-of-line estimate of the specification's
rate section (0.65 with one-entry channels) leads us to expect, and the
sign-off goal on it fails. In ``share_stuck`` the channel took the 300 flits
of the destination with credit in 300 cycles and the port sent them in 300
cycles, each at most 11 edges after its handshake, in both cases. The
held-entry rates of ``bufmgr`` were 0.9850, 0.9925, 0.9900 and 0.9950 on
ports 0 to 3. All twelve entries passed. The longest is ``bufmgr`` at 34,082
core cycles.

On the RTL before this change (``a39b988^``), ``link_reset`` passed as well,
because at zero delay a link reset that falls between edges is seen at the
next edge by every register, and the race that the synchronizer removes
does not occur. ``share_stuck`` failed there as the change describes: none of
the 300 flits reached port 1, its stall counter read 292, and its cap counter
read 0 where the model expected 294.

In the sign-off bench and coverage check (``signoff run --only
bench,coverage``) on the same RTL, all twelve entries passed at both levels,
with the same figures. Verilator took 27.2 s for the twelve runs together, without the
build (11.1 s for ``bufmgr``), with both levels' checks sharing the machine.
Coverage reached 922 of 924 lines and 340 of 342 branches at the top, and
552 of 552 lines and 186 of 186 branches in the partition. The two lines and
two branches left are in ``noc_ingress``: the stall discard of a channel's
younger entry. The held MAC of ``mac_hold`` reached it before, and no run
stalls a plane while another plane's flit heads the same channel now.

Before the change, all twelve runs passed in both simulators, with the same figures. In the
sign-off bench check (``signoff run --only bench``, folders ``tbmut.bench``
and ``tbmut.bench_port``) Verilator took 6.2 s for the twelve runs together,
without the build. The simulator of the tools/ page took 6.8 s for twelve
calls with its build cached, on the shared machine. Every run also passed in
Verilator from a start with every register at 1 and from one at 0, as the
mutant check runs it. The coverage check has not been run again since the
``queues`` run and the scan-mode traffic were added. Before them it found
100% of the RTL's lines and 334 of 335 branches reached, the one left being
the scan-mode arm of the reset synchronizer, which the scan-mode traffic now
drives. The ``reset`` and ``workload`` runs passed from two random start
states of the design (the simulator's two-state random start, seeds 3 and
11) before these changes, and that has not been repeated.

Each check has been seen to fail. ``+inject=NAME`` puts one fault into what
the monitors report (``drop``, ``duplicate``, ``corrupt``, ``sequence``,
``ready``, ``credit``, ``window``, ``statistics``, ``phantom``, ``latency``),
and each makes the workload, ``bufmgr`` or ``latency`` run fail with the check
named. The class priority, round robin and missed-grant checks were seen to
fail with the model's rule changed in a scratch copy, and the double fill of
port 0 fails on a scratch copy of the RTL in which one entry is never freed.

Mutants
-------

The mutant check of sign-off (``signoff run --only mutants``) draws 30
mutants over all modules and 20 in control logic. On the bench with eleven
runs, folder ``tbmut.m1``, it caught 20 of 30 and 11 of 20. Every survivor
lay in a queue, destination, bank entry or plane that no run reached in that
partition, or in a case that no run made. The bench was extended as below,
and each survivor was run against the new bench with the saved mutated
netlist of ``tbmut.m1`` before the check was repeated.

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

The new checks were seen to fail on these mutants: the four-cycle spacing on
mutant 20, the exact fills on 94, 98, 99 and 105, the split fill on 0, the
per-queue counts of the ``queues`` run on 95 and 104, the per-destination
window counts on 4, the scan-mode drain on 18, and the reads during a link
reset on 13. The held first flit after a core reset was not seen to fail on
any mutant.

The check on the twelve runs, folder ``tbmut.m2``, caught 26 of 30 over all
modules and 20 of 20 in control logic, against bars of 26 and 14, with four
survivors (11, 14, 16 and 28). The check repeated on the bench as committed, folder
``tbmut.m3``, passed with the same figures and survivors. In both runs the
equivalence proof of the survivors was killed before it finished (exit -9),
so these four were not tried for equivalence. The same check on ``voq_port`` (folder
``tbmut.port_m2``) caught 29 of 30 and 19 of 20. Its survivors are a ready
free entry refilled in every cycle (``~ready`` stuck at 1 in bank 0, parity
1) and the pending word of queue 47 taken on an enqueue into its empty queue.

Survivors of the current draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Later RTL changes moved the top's draw. On the bench before the changes
below, the check on the top (folder ``mut.top0``, mutants only) caught 24 of
30 and 19 of 20, under the bar of 26, with survivors 11, 14, 16, 19, 26 and
28 over all modules and 102 in control logic. The partition's survivors were
still the two above, numbers 26 and 96 in its draw.

To work on one mutant we built the check's mutated netlist with the bench,
by the command in ``mutants/bench0/build.log.cmd`` with the output folder
moved to one of our own, and ran single runs with ``+signoff_mutant=N``
(``N`` = 150 is the design without a mutant). A build took about 5 minutes
and a run under 7 s. Three runs were extended:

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

Without a mutant all twelve runs passed in Verilator (the bench check of
``mut.top1``, 10.6 s together) and in the simulator of the tools/ page
(11.3 s for twelve calls with its build cached), both on the shared machine
and with the same figures. The new checks gave held-entry rates of 0.9850,
0.9925, 0.9900 and 0.9950 on ports 0 to 3, and 11 edges with one free
entry. They add 3,040, 1,780 and 144 core cycles to the ``bufmgr``,
``latency`` and ``stat`` runs.

The whole check, ``--only bench,coverage,mutants``, on the bench with these
runs:

=========  =============  ===========  =============  =================================
level      folder         all modules  control logic  survivors
=========  =============  ===========  =============  =================================
top        ``mut.top1``   26 of 30     19 of 20       14, 16, 19, 26 and 102
partition  ``mut.port1``  30 of 30     19 of 20       96
=========  =============  ===========  =============  =================================

The bars are 26 and 14, and the bench and coverage checks passed at both
levels. The survivors left are listed weaknesses:

- Top 14, the first stage of port 0's link write pointer synchronizer never
  reset. The link side clears its pointer at the first link edge of a reset,
  and the stage follows it at the next core edge, long before the release.
  The core reset synchronizer then holds the read side for three edges
  after the release, longer than the pointer takes through its two stages.
  It shows with ``scan_mode`` high, so that the core side leaves reset at
  the release, and ``clk_core`` stopped after the first core edge of a
  reset, before the first ``clk_link`` edge, until after the release. The
  old pointer then passes the synchronizer and the stale update in the
  FIFO's first entry is taken again. A scratch copy of the bench with that
  stimulus (one credit return on port 0 before the reset, then the clamp
  counter read) read 1 on the mutant and 0 without it, and 0 on both with
  ``scan_mode`` low. Both clocks run in ``func``, so that stimulus lies
  outside the interface, and no run of the bench has it.
- Top 16, the write enable of one data macro of port 3 stuck at 1. Every
  read of bank 0 then also writes the bank's write data register into the
  entry being read. Each read is the dequeue or flush of that entry, the
  macro returns the old word, and the entry is written at its next
  allocation before it is read again, so no stimulus shows it at the ports.
  It would show only with a macro that returns the new word on a write, or
  with the macro's contents read. No test was written.
- Top 19, ``!scan_mode`` stuck at 1 in channel 0's reset bypass. The
  synchronizer's output falls with the raw reset, so the changed term equals
  the design's for every input.
- Top 26, bit 42 of the data of one write to port 1's free bitmap inverted,
  in the write of entry 92 of bank 0, whose enable does not cover bit 42.
- Top 102, the crossbar's source register not reset. It drives only the
  lane's data registers, which load only while the reset ``source_valid`` is
  high.
- Partition 96, the pending word of queue 47 loaded on an enqueue into its
  empty queue. Its valid flag stays low, so the word reaches only the
  address register of a link macro while that macro is idle.

The last four change no output by our reading of the RTL. The check's
proofs, which replace such mutants, did not run: every process of these runs
was held to 4.5 GB of memory to keep within this machine's share for
verification, and Yosys stopped on ``bad_alloc``. A first top run without
that limit had reached about 19 GB in each of its two proofs when we stopped
it. The four therefore count as survivors there.

The top's sign-off run 5 (runs/crotone_voq_signoff_5.rst), on the same bench
with no memory limit, finished those proofs. They found mutants 19, 26 and
102 equivalent and replaced them with new draws. The check passed: over all
modules 27 of 30 were caught, mutant 10 hung in the ``stat`` run, and 14 and
16 survived; in control logic 20 of 20 were caught.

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
  counted, not in the exact number of refused cycles before them.
- Counter wrap at 16 bits, statistics reads of unlisted addresses, writes to
  targets 5 to 7, partition writes to ``DEST_ENABLE``, and link updates for
  destinations at ``DESTS`` or above are not sent.
- Whether a disabled destination is flushed while ``macI_ready`` is low is
  left open: the ``mac_hold`` run accepts either.
- Configuration writes waiting in a channel across a reset, with flits of
  that destination still at the peer (case 7 of Crotone-VOQ models), wait
  for a decision of the specification and are not run.
- With the reserve and pool, a partition never holds a flit that it could
  admit while its entries are all in use, so a held MAC or a full buffer no
  longer fills the ingress buffer. The fills of ``bufmgr`` and ``reset`` therefore
  no longer show that every lane has its eight crossbar credits back (their
  old purpose), and a credit lost to a plane would now show only as stall
  discards in the split fills' drain. The stall bound is reached only there,
  by flits that wait for a full bank while the other bank is read in every
  cycle, and ``mac_hold`` now checks that a held plane keeps taking flits.
- A partition can hold 512 flits only when every destination reaches it, so
  each fill enables one plane at a time and the partitions fill in turn, not
  at once.
- The admission check is exact only where the flits ahead of a flit come from
  its own channel and cannot leave. Elsewhere the model takes a margin of 12
  flits for other channels, and a flit near the bound may be admitted or
  discarded, so a lost flit near it shows only in the discard totals at the
  end of the run.
- The partition change that followed (``fc1022b``) exempts from the pool a
  flit whose queue can send, so a held MAC fills the buffer and meets the
  stall bound again. The model and the runs above do not have that rule yet.
  On that RTL nine of the twelve entries pass and ``reset``,
  ``random,mac_hold`` and ``bufmgr`` fail: the fills see one stall discard on
  each port where the model expects none, and ``mac_hold`` sees 325 stall
  discards and no cap discard where it expects the reverse.
- The mutant tables below were made with the fills and ``mac_hold`` as they
  were before the reserve and pool. The mutant check has not been run on this
  bench, so whether the new fills catch mutants 94, 98, 99 and 105 is open.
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
