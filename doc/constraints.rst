Constraints
===========

Each level has one SDC file per mode in ``constraints/``. Sign-off, synthesis
and layout read the same files, in ps and fF as ASAP7's Liberty gives them.

=============================================  =======  ======  ===================================
file                                           level    mode    case analysis
=============================================  =======  ======  ===================================
``constraints/voq_port.func.sdc``              port     func    ``scan_en`` = 0, ``scan_mode`` = 0
``constraints/voq_port.shift.sdc``             port     shift   ``scan_en`` = 1, ``scan_mode`` = 1
``constraints/crotone_voq.func.sdc``           top      func    ``scan_en`` = 0, ``scan_mode`` = 0
``constraints/crotone_voq.shift.sdc``          top      shift   ``scan_en`` = 1, ``scan_mode`` = 1
=============================================  =======  ======  ===================================

Every file follows the same order: clocks, mode, derates, drivers and loads,
port budgets by interface, clock crossings, resets. Only ports and leaf pins are
named, because sign-off reads the layout flat.

Clocks and margins
------------------

==========  ===========  ===========  ====================================
clock       func         shift        uncertainty (setup, hold)
==========  ===========  ===========  ====================================
clk_core    869.5 ps     5000 ps      26 ps, 8 ps
clk_link    1103.4 ps    5000 ps      26 ps, 8 ps
==========  ===========  ===========  ====================================

Cells and nets get 5% derates, early and late. The memories (fakeram_256x64,
fakeram7_256x32 and fakeregfile_128x64) have a typical view only, so their
cells get 10%. Every input is driven by BUFx4_ASAP7_75t_R and every output
carries 5 fF. The driver is an RVT cell while the design uses LVT and SLVT, so
the flow reads the RVT buffer Liberty for its timing model only, and synthesis
bars every RVT cell.

Port budgets
------------

All budgets count from the mean clock arrival at the level's own registers
(``at_mean_arrival``), so they leave out the insertion delay. Every ``-min``
is 0, which keeps a hold check on every clocked port without trusting any
outside path for it.

Top
~~~

The top's budgets are the specification's, unchanged.

===============================  =====  ========  ========
ports                            clock  input     output
===============================  =====  ========  ========
``noc*`` (incl. ``noc_rsp_``)    core   390 ps    390 ps
``mac*``                         core   350 ps    350 ps
``lnk*``                         link   500 ps
``scan_in``, ``scan_out``        chain  20%       20%
===============================  =====  ========  ========

Partition
~~~~~~~~~

The partition's budgets are derived from the top's, port group by port group.
The top's registers are balanced to the partitions' registers, so the two mean
arrivals are taken as equal. Flat timing of the hierarchy checks that.

=====================================  =====  ========  ========
ports                                  clock  input     output
=====================================  =====  ========  ========
``ing_*`` (crossbar lane)              core   300 ps    300 ps
``cfg_*``, ``stat_*``                  core   500 ps    500 ps
``mac_*``                              core   390 ps    390 ps
``lnk_*``                              link   540 ps
``scan_in``, ``scan_out``              chain  20%       20%
=====================================  =====  ========  ========

The figures rest on these estimates at the slow corner (LVT, 0.63 V, 100 C):

- A DFFHQN's clock-to-output is 76 to 84 ps (first synthesis of ``voq_port``,
  the synthesis estimate report).
- The top's port buffer and its 10 um of south strip take 40 ps. An OpenSTA run
  on the SS Liberty gave 38 ps for BUFx4_ASAP7_75t_L driving 6.7 fF (the 5 fF
  port load and 10 um of wire at 0.17 fF/um) from a BUFx4_ASAP7_75t_R driver,
  and the wire's own delay is below 1 ps.
- A buffered wire on M4 costs about 0.6 ps/um and on M6 about 0.45 ps/um, from
  the platform's resistance and capacitance per um with a repeater every 80 to
  130 um (about 25 ps each).

Each group:

- ``mac_*`` and ``lnk_*`` go straight to the top's south pins below the
  partition. The partition gets the top's budget plus the top's port buffer
  and wire: 350 + 40 = 390 ps for ``mac_*`` and 500 + 40 = 540 ps for
  ``lnk_*``.
- ``ing_*`` faces the crossbar output register, which stands in the north
  strip right above the partition. The top's side is its clock-to-output
  (80 ps), up to 85 um of strip wire with one buffer (75 ps), and 120 ps for
  the difference between the two levels' clock arrivals that the skew target
  across the hierarchy allows. That is 275 ps, and we give the top 300 ps. The
  partition keeps 869.5 - 26 - 300 = 543.5 ps, enough for the ingress buffer's
  write decode. ``ing_credit`` goes back to the crossbar's credit counters over
  the same distance and gets the same split.
- ``cfg_*`` and ``stat_*`` face the configuration and statistics units at the
  east end of the north strip, up to 800 um from partition 0's pins. On M6 that
  is about 360 ps of wire and buffers, and with the top's clock-to-output
  80 ps, about 440 ps. We give the top 500 ps. The partition keeps 343.5 ps, so
  it must register ``cfg_*`` at its north edge and drive ``cfg_ready`` and
  ``stat_*`` from registers. The top may add a pipeline register in the strip
  on these paths, since only the ``cfg_skip`` to ``stat_valid`` timing is fixed
  and that is counted at the partition's pins.
- ``scan_in`` and ``scan_out`` are idle in ``func``. They are timed against
  the clock of their chain with a fifth of its period (174 ps on ``clk_core``,
  221 ps on ``clk_link``), as in ``shift``, so that every scan path stays
  timed. Sign-off takes no port budget of 0. At the top each ``scan_out`` bit
  leaves through an AND with ``scan_en``, so in ``func`` the outputs are
  constant and the far chain's 700 um to the west edge is timed in ``shift``
  only.
- The top's link inputs count from the ``clk_link`` pin of their own
  partition (``-reference_pin``), not from the top's mean arrival. The top has
  no ``clk_link`` register, so that mean is the ideal edge, some 350 ps ahead
  of the link registers inside the partitions, and the minimum input delay of
  0 then asked for 770 ps of hold buffers at the slow corner (run r6 and the
  first run after it), which broke setup. The partition's pin is the nearest
  point to those registers that the top sees.

Reset budgets between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top bounds every path from ``rst_core_n`` to one core period, less the
output delay where it ends at a port. The path to ``macI_valid`` runs through
partition ``I`` and leaves 869.5 - 350 = 519.5 ps. The partitions' handshake
gates also feed the top's credit counters and configuration unit. So the
partition bounds its own share, from its reset pins (at the west end of its
north edge) to each gated output:

==================================  ===============  ==========================
output                              ``max_delay``    inside the partition
==================================  ===============  ==========================
``mac_valid`` (south edge)          600 ps           210 ps (390 output delay)
``cfg_ready``, ``stat_valid``       610 ps           110 ps (500 output delay)
``ing_credit``                      410 ps           110 ps (300 output delay)
==================================  ===============  ==========================

110 ps is the input and output port buffers and two gates. The rest belongs to
the top, whose reset pins stand at the north end of its west edge so that the
far partition's reset pin is some 630 um of strip away.

The paths from the reset pins into the partition's synchronizers share the
period in the same way. The top's trunk reaches the far partition's pins
about 270 ps after the top's ports (run r10), so we give the trunk 310 ps and
bound every other path from the partition's reset pins to 560 ps. With the
whole period on both sides, flat timing of run r10 found the two shares
adding up to about 990 ps (-127.0 ps at SS).

In ``shift`` every port gets 20% of the 5 ns period (1000 ps) at both levels.

The sign-off configuration holds these as the partition's port limits, each as
a ``[[timing.port]]`` entry in ``func`` with the figures above as the largest
``-max`` and 0 as the ``-min``, the scan ports at both levels in ``func`` as
``input_pct`` and ``output_pct`` of [0, 20], as every port in ``shift``.

Exceptions
----------

There are no clock groups and no false paths on setup. Every exception has its
reason in a comment above it.

- Clock crossing, partition only: the link FIFO's Gray write pointer enters a
  two-flop synchronizer in ``clk_core``, and its storage words are read only
  once that pointer has passed them. ``set_max_delay 869.5 -ignore_clock_latency``
  from ``clk_link`` to ``clk_core`` keeps the pointer bits within one core
  period of each other, and ``set_false_path -hold`` on the same pair removes
  the hold check, which has no meaning between asynchronous clocks. Nothing
  crosses from ``clk_core`` to ``clk_link`` (the FIFO has no back-pressure), and
  the top has no ``clk_link`` register, so neither has an exception there.
- Resets: ``rst_core_n`` and ``rst_link_n`` are asserted asynchronously and
  released through synchronizers in each domain; on the partition's core side
  ``rst_link_n`` is also asserted through its synchronizer, and it gates no
  handshake. Their paths get no hold or
  removal check. At the top they get one period, in the partition 560 ps and
  the tighter bounds above to its handshake gates. In ``shift``, ``scan_mode``
  hands the raw reset to the logic, and a one-period bound covers that path
  (the sign-off limits allow no longer ``set_max_delay``). The handshake
  outputs are held low by ``scan_en`` in ``shift``, so no reset path ends at
  an output there, where the 1000 ps output delay would exceed the bound.
- ``scan_en`` and ``scan_mode`` are static and held by case analysis in each
  mode. The resets are not held in any mode.

Scan chains
-----------

Each clock domain has chains of its own, and every scan port is timed
against the clock of its chain only, so no scan path crosses the two
asynchronous clocks.

=============  ============================  =========
level          chains                        clock
=============  ============================  =========
partition      0 to 6                        clk_core
partition      7 (the link FIFO registers)   clk_link
top            0 to 3 (its own registers)    clk_core
top            4 + 8p + k for partition p    as the partition's chain k
=============  ============================  =========

The top's ``clk_link`` bits are therefore 11, 19, 27 and 35. If the layout
moves the ``clk_link`` registers to another chain, these lists change with it.

Modes in layout
---------------

Synthesis and placement repair against ``func`` alone. From the clock tree
on, the flow times ``shift`` as a scene of its own at the slow corner, beside
the functional scenes at SS and FF, so that every setup and hold repair keeps
both modes. In ``shift`` the raw reset reaches the logic through the bypass of
its synchronizer, a path of some 900 ps at SS from the partition's reset pins
through 25 gate levels of next-state logic to the registers' D inputs, which
the functional constraints hold off. Sign-off found it 503.8 ps short in
the partition's full run 2. A repair of ``shift`` in a pass of its own did not
last: the functional repair after it sized the bypass path down again
(-76.6 ps in ``shift``), and a shift pass after the functional repair sized
the functional logic down under the shift period's slack (-129.2 ps in
``func``).

Runs
----

An early sign-off run (``signoff run ... --early``) on each level's
synthesized netlist passed sdc, constrained and exceptions in both modes, with
the port limits above in the sign-off configurations. The netlists were built
from the committed RTL with ``DESTS`` = 18 (partition 69,865 cells, top 42,674
cells). SIGNOFF PARTIAL is the best verdict of an early run. In that run the
partitions were black boxes at the top. A second run of the top, with the
partition's abstract timing views from its first placement, also passed. Slack,
clock latencies and the reference pins of the port budgets are judged only by
a whole run on a routed layout. On these constraints the partition's whole
run 5 on r12 and the top's whole run 7 on r13 end in SIGNOFF PASS, with sdc,
constrained, exceptions and clocks passing in both modes
(runs/voq_port_signoff_full_5.rst, runs/crotone_voq_signoff_7.rst).

The first placements (runs ``voq_port_place_r5`` and ``crotone_voq_place_r2``)
used an earlier version of these files, in which every scan port was timed
against both clocks. The scan paths that they report between the two clocks
are gone with the chain assignment above. The reset path that
``crotone_voq_place_r2`` reports is still open: in ``func`` the raw
``rst_core_n`` reaches ``noc_rsp_valid`` at the east end of the north strip
through the bypass of the reset synchronizer, which synthesis merges into one
complex gate, so the case analysis on ``scan_mode`` does not cut it. That path
has 869.5 - 390 = 479.5 ps for about 1,300 um of wire, and no bound of the
specification is longer than one core period.
