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
``u_xbar.ret_flit[900]_reg`` in that of port 3. Once routed, the capture
clock reached ``ret_flit[900]_reg`` at 346.6 ps at FF through the two
balance buffers that the round put in front of port 3's clock gate, and
the launch clock reached ``ret_flit[647]_reg`` at 281.8 ps. The session
times the balance buffers' nets on the route's old wire, outside the
changed-net estimate, so the loss most likely lies in that clock. The
session's own arrival on this path was not reported, so this is not
traced. The second round repairs hold on the extracted wires.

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
