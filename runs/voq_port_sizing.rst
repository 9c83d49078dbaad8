voq_port sizing, runs s1 to s5
==============================

The first synthesis of the partition at the planned 32 destinations gave
99,057 cells, well above the 70,000 that the requirements estimate and close
to the 110,000 that one level of sign-off fits on this machine. Scan swap,
repair and the clock tree add to that count, so we set ``DESTS`` from a trial
synthesis at each size, on the RTL of commit 8168160 with the synthesis script
of that day (slow corner, LVT first, SLVT capped at 25%, registers kept by name).

Each destination costs about 2,100 cells: its four queues' pointers, pending
words, credit and limit registers, and the destination's window and sequence
counters, and the wider arbiter and eligibility logic.

=======  =======  =========  ===========  =======================
run      DESTS    cells      SLVT share   area um2 (with macros)
=======  =======  =========  ===========  =======================
s1       32       99,057     8.7%         25,807
s2       24       81,866     5.2%         23,379
s3       20       74,212     4.9%         22,235
s4       18       69,865     4.5%         21,622
s5       16       65,923     5.0%         21,095
=======  =======  =========  ===========  =======================

We chose ``DESTS = 18``, the size nearest 70,000 cells. With four planes the
plane choice ``d mod 4`` gives planes 0 and 1 five destinations each and
planes 2 and 3 four, so every plane still has 16 or more queues under the rate
workload, against the four eligible queues that full rate needs.

The top synthesized to 42,053 cells at that time, against an estimate of
35,000. Its size does not depend on ``DESTS`` beyond the destination enables,
so it is recorded and left as it is.

Not checked here: timing (each run met or missed the clock by the synthesis
estimate only, between -60 and -158 ps with ideal clocks) and placement.
