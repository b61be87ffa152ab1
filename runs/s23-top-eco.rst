Run s23, continued: the top's ECO rounds
========================================

The build folder of run ``s23`` was resumed with the same command from a
clean clone of ``e3e1b22``, whose flow equals that of ``s23``. The
partition's views and the top's placement were written again with the same
content, and the top went on from its first ECO round on the routed
database. The partition's sign-off ran again beside it. The run is on the
RTL before the repair of review case R32, and it was stopped in its third
ECO round so that run ``s24`` could route its own top, since two routes
of the top do not fit in the machine's memory together.

Rounds
------

============================ ============== ============= =====================================
Database                     Setup at SS    Hold at FF    Partitions from the top's mean, SS
============================ ============== ============= =====================================
routed                       -24.6 ps       -3.1 ps       -8.4 to +32.1 ps, mean +9.6 ps
round 1, session             +8.1 ps        +7.1 ps       -7.4 to +7.3 ps
round 1, routed              +4.8 ps        +7.4 ps       -8.9 to +9.4 ps, mean -3.3 ps
round 2, session             +9.7 ps        +8.6 ps       -9.3 to +9.2 ps, mean +2.6 ps
round 2, routed              +6.2 ps        +8.6 ps       -9.4 to +9.0 ps, mean +2.5 ps
============================ ============== ============= =====================================

The first round added the partitions' delay chains and repaired setup and
hold. Its route took 46.8 minutes and left one design rule miss, which the
second round cleared. The route moved ``u_part4`` to ``u_part7`` 13 to 14
ps earlier at SS than the session had placed them, and ``u_part0`` to
``u_part3`` about 2 ps later::

    eco: after balance, u_part6/clk registers +4.4 ps SS, -4.0 ps FF from the top's mean
    eco: after the route, u_part6/clk registers -8.9 ps SS, -9.5 ps FF from the top's mean

Cause of the clock balance miss
-------------------------------

After the first round's route the partitions spread over 18.1 ps at FF,
``u_part5`` at -10.7 ps and ``u_part2`` at +7.4 ps. The centring of a later
round scores the partitions' mean only while every partition stays within
the tolerance less the centring limit, 10 - 1 = 9 ps. Above that it tries
to bring the worst partition in. In round 2 no knob did so, the score
stayed over 1,000 from start to end, and the mean was never worked on::

    eco: centring, clkbuf_balance_017591 of u_part7/clk on BUFx2_ASAP7_75t_R, partitions on average 1009.3 ps from the top's mean at the worse corner
    eco: after the route, partitions on average +2.5 ps SS, -1.9 ps FF from the top's mean

The clock balance check fails a mean over 2 ps, so this database would
fail it at SS. The early partitions need more delay, and the later rounds
can only size existing buffers. The taps' sizes start at BUFx4, and a
chain is added only in the first round. The third round's session found
one more step, ``u_part6``'s chain on BUFx2 in LVT, which brought that
partition to -0.3 ps but took the mean to +3.6 ps at SS and -1.5 ps at FF,
with ``u_part4`` still at -9.1 ps. The run was stopped in that round's
route.

A trial session on the database of round 2, outside the flow, ran the
centring with three sweeps and with BUFx2 and BUFx3 added to the taps'
sizes (``balance_centre_sweeps`` 3). In its first sweep the score stayed
over 1,000. In the second, after ``u_part4``'s and ``u_part6``'s chains
had moved to BUFx2, every partition came within 9 ps and the mean was
scored at last::

    eco: centring, clkbuf_balance_117592 of u_part4/clk on BUFx2_ASAP7_75t_L, partitions on average 1009.2 ps from the top's mean at the worse corner
    eco: centring, the top's 8 chains, last buffers on BUFx2_ASAP7_75t_L, partitions on average 3.3 ps from the top's mean at the worse corner

The trial had run 87 minutes on a loaded machine when it was stopped, so
its final mean and the effect of a route after it are not known.

What is open
------------

The layer stage, the top's sign-off and the own checks did not run on
this build. The trial suggests more sweeps and smaller taps for the later
rounds, at the cost of their run time. Otherwise the chains of the first
round need a measure of the route's shift before they are chosen, or the
later rounds need the first round's chain step on the extracted wires when
a partition stands outside 9 ps. None of these is in the flow yet.
