Run e10: the top's ECO rounds on the routed top of s18
======================================================

Release run ``s18`` stopped in the top's first ECO round on the clock
balance's probe (review case R25). This run repeats the top's ECO stage
with commit ``b444078``, which takes the probe out when its group needs no
delay and times the nets that a round changes from their placement
estimate (review case R24, run ``e09``). It started from a copy of
``s18``'s build folder in a separate clone, with ``make finish-crp_top``
at 8 threads, and restarted from the first ECO round, whose inputs had
changed. The partition's databases and views are those of ``s18``.

The clone's files are all newer than the copied build, so the rules that
compare dates wrote the partition's views again, identical to ``s18``'s,
and then the top's floorplan and both placement steps again, with the
same databases, since those three steps take the views by date. This cost
about 9 minutes.

First round
-----------

The source is ``s18``'s routed top, at -25.5 ps of setup at SS, -19.3 ps
of hold at FF and 3 scan inputs of ``u_part0`` over their slew limit. The
clock balance probed ``clkbuf_column_0`` as in ``s18``, found that it needed
no delay, and went on::

    eco: group clkbuf_column_0 needs no delay, its probe buffer is removed
    eco: group clkbuf_column_0, 0 delay buffers, last BUFx4_ASAP7_75t_L, expected -6.8 ps SS, -6.6 ps FF from the target

``repair_design`` put a buffer on each of the three scan input nets, the
slew loop sized the three to BUFx3, and the hold repair added 3 buffers.
The session timed the 12 nets on these cells from their placement
estimate, and kept the margins on its first pass::

    eco: round 1 session, pass 0, 12 changed nets estimated, setup 12.0 ps at SS, hold 7.3 ps at FF
    eco: detailed route in 49.8 minutes
    eco: round 1 routed, setup 11.4 ps at SS (-0.6 ps from the session), hold -4.0 ps at FF (-11.2 ps)
    5_eco_1_after: setup WNS 11.4 ps TNS 0.0 ps at SS, hold -4.0 ps at FF and 16.6 ps at SS, 0 design rule misses

Setup held to 0.6 ps of the session. Hold lost 11.2 ps on a scan path
from ``u_xbar.ret_flit[647]_reg`` in the capture group of port 2 to
``u_xbar.ret_flit[900]_reg`` in that of port 3, whose clock gate the round
had put behind two balance buffers. The round's session, repeated on a
copy at 4 threads to report this path, read it at +13.8 ps. The launch
clock came within 1.1 ps of the routed one, and the capture clock came
16.6 ps later once routed, 15.9 ps of it on the clock gate's feed, which the
round had split::

    session   0.6    6.0   15.3  231.6 ^ clkbuf_balance_616592/Y (BUFx4_ASAP7_75t_L)
    routed    0.7    7.0   31.2  247.6 ^ clkbuf_balance_616592/Y (BUFx4_ASAP7_75t_L)

The session times that net on the route's old wire to the clock gate, six
resistors of 1,237 ohm in all and 13.1 fF. The ECO route laid it again in
34 resistors of 1,842 ohm and 12.8 fF. The clock balance keeps its nets
outside the changed-net estimate, since its own trials were judged on the
old wire, and a placement estimate would not have foreseen the reroute.
The second round repairs hold on the extracted wires.

The partitions' registers against the top's mean:

========== ======================== ========================
Partition  Before the round (SS/FF)  Routed (SS/FF)
========== ======================== ========================
u_part0    +17.4 / +9.6 ps          +0.1 / -0.7 ps
u_part1    +17.0 / +9.1 ps          -0.9 / -1.5 ps
u_part2    +29.7 / +19.9 ps         +8.3 / +7.7 ps
u_part3    +28.6 / +18.6 ps         +7.1 / +6.3 ps
u_part4    +15.1 / +10.1 ps         +1.4 / +0.9 ps
u_part5    +12.0 / +7.4 ps          -1.3 / -1.7 ps
u_part6    +2.8 / -1.0 ps           +0.9 / -2.7 ps
u_part7    +0.9 / -2.6 ps           -1.0 / -4.1 ps
mean       +15.4 / +8.9 ps          +1.8 / +0.5 ps
========== ======================== ========================

Second round
------------

The second round centred the partitions on the top's mean and added 64
hold buffers. The session timed the 128 nets on them from their estimate::

    eco: round 2 session, pass 0, 128 changed nets estimated, setup 12.7 ps at SS, hold 7.2 ps at FF
    eco: detailed route in 52.0 minutes
    eco: round 2 routed, setup 12.7 ps at SS (+0.0 ps from the session), hold 4.9 ps at FF (-2.4 ps)
    eco: after the route, partitions on average -0.5 ps SS, -0.0 ps FF from the top's mean

Rounds against their sessions, setup at SS and hold at FF:

======= ============== ============== ============== ==============
Round   Session setup  Routed setup   Session hold   Routed hold
======= ============== ============== ============== ==============
1       +12.0 ps       +11.4 ps       +7.3 ps        -4.0 ps
2       +12.7 ps       +12.7 ps       +7.2 ps        +4.9 ps
======= ============== ============== ============== ==============

After the second round's route the partitions stood 3.7 ps before to
6.0 ps after the top's mean at SS and 4.7 ps before to 7.1 ps after it at
FF, with a mean offset of -0.5 ps at SS and 0.0 ps at FF, by the stage's
own measure.

Not checked
-----------

The second round's routed hold of +4.9 ps at FF is 0.1 ps short of the
stage's 5 ps margin. The third round had begun its session when the run
was stopped, so the top's final database, its sign-off, flat timing on
the tabled views and the clock balance check did not run. The clock
figures above are the ECO stage's own, not the check's.
