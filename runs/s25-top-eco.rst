Run s25: the top's first ECO round on the current RTL
=====================================================

Run ``s25`` is ``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4
SIGNOFF_FLAGS=--record`` from a clean clone of ``5e6cf11`` on an empty
build folder. The same command was started again on that folder after
each change to the top's ECO stage, which a content stamp renews, and the
clone was brought up to ``b360ef9`` in three steps: ``2a59a30`` (centring
of the later rounds) before the partition's ECO rounds, and ``5bea10e``
(bench of run ``b08``), ``476cb81`` and its revert ``21ff2f5``, and
``b360ef9`` after the top's first round. No stage before the top's ECO
rounds changed its content, and the partition's sign-off ran again with
each start.

The partition
-------------

At the same thread count the partition repeated run ``s24`` to the
figure. It met its margins from the global route on, and its ECO rounds
and layer stage kept their sources.

=================== ================ ================ =====================
Stage               Setup at SS      Hold at FF       Design rule misses
=================== ================ ================ =====================
tree                +16.6 ps         -0.8 ps          0
global route        +16.7 ps         +9.5 ps          0
routed and final    +26.1 ps         +7.0 ps          0
sign-off            +26.6 ps         +7.0 ps          0
=================== ================ ================ =====================

The sign-off of the second start, with the bench of ``b08``, passed::

    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant check left 2, 105 and 107, as ``b08`` found with the
function checks alone. The partition took 34 minutes from synthesis to
its final database and its sign-off 16 minutes.

The top to its route
--------------------

The top's floorplan was 580.014 x 194.400 um with 7 channels. It read
+7.6 ps of setup at SS and +9.3 ps of hold at FF after its tree stage and
+5.4 ps and +10.0 ps at its global route, with no design rule miss, as in
``s24``. Its detailed route took 18 minutes and ended with 0 violations::

    5_eco_1_before: setup WNS -22.2 ps TNS -45.2 ps at SS, hold -5.1 ps at FF and 17.0 ps at SS, 6 design rule misses
    eco: before balance, partitions on average +11.0 ps SS, +4.4 ps FF from the top's mean

The first ECO round
-------------------

The round delayed ``u_part6`` and ``u_part7`` by one BUFx6f each, took the
taps of ``u_part4`` and ``u_part5`` from BUFx16f to BUFx5, delayed the
top's register groups and repaired setup and hold. Its session left
+4.4 ps of setup and +7.9 ps of hold, with every partition within 4.7 ps
of the top's mean. The route of its 608 nets then ended on router markers
that 60 passes did not clear, and the round kept its unbalanced source::

    eco: 636 nets changed, router 64 violations, check 0 new markers between changed nets and others, 0 new on one net alone, 210 others
    eco: violations left after routing, the routed database is kept

Sixty of the 64 markers were spacing markers on M1 and M2 at the pins of
the clock trees' BUFx12 cells beside the rails, between a clock net and a
rail or a signal wire, such as at ``clkbuf_0_clknet_column_2``. The other
four were three shorts between signal nets on M2 and one cut spacing on
V3::

    violation type: Metal Spacing
            srcs: net:VSS net:clknet_0_clknet_column_2
            bbox = (171.7420, 147.9690) - (171.7790, 147.9960) on Layer M2

Two changes to the nets routed again did not move them. With the clock
trees' non-default rule taken off the seven clock nets routed again
(``476cb81``), the route ended on the same 64 markers. With the clock nets
of the cells beside the changed ones left with their wires, a trial
outside the committed flow, 12 clock nets that were not routed again
still carried 85 markers. The router had moved the access via of
``clkbuf_0_clknet_column_2`` away from the rail, yet still reported the
marker where the via had been. The whole-area check of the written wires
found 210 markers, every one of them already in the source, and a check of
the box around that cell found the same 8 markers in the source and in
the failed route, none of them the router's. ``476cb81`` was reverted.

The round now keeps such a route when the check of its written wires finds
no marker that the source lacks, and leaves the router's markers to
sign-off's deck (``b360ef9``). A route that leaves a marker the source
lacks is still not kept, and is written as ``5_eco_1_failed.odb`` for
inspection. The third start then routed the same nets to the same 64
router markers in 48.2 minutes and kept the result::

    eco: the router's 64 violations are not in the check of the written wires, which finds no marker that the source lacks, so they are left to sign-off's deck
    5_eco_1_after: setup WNS 5.3 ps TNS 0.0 ps at SS, hold 7.3 ps at FF and 22.2 ps at SS, 0 design rule misses
    eco: after the route, partitions on average +0.7 ps SS, -2.0 ps FF from the top's mean

================= ============== ============== ==============================
Database          Setup at SS    Hold at FF     Partitions from the top's mean
================= ============== ============== ==============================
routed            -22.2 ps       -5.1 ps        -1.9 to +22.6 ps SS, mean +11.0
round 1, session  +4.4 ps        +7.9 ps        -4.7 to +4.4 ps SS
round 1, routed   +5.3 ps        +7.3 ps        -3.6 to +5.4 ps SS, -4.5 to
                                                +2.3 ps FF, mean +0.7 SS and
                                                -2.0 FF
================= ============== ============== ==============================

Unlike ``s23``, where the route moved four partitions 13 to 14 ps from the
session's figures, this route moved each partition by less than 1.5 ps.
The mean at FF lies on the clock balance check's 2 ps, so the second
round centres the clock with the three sweeps and the BUFx2 and BUFx3
taps of ``2a59a30``.

Each route of the round spent its first 20 minutes on two passes over the
whole grid before the router stopped on ``_12174_/A``, a pin that lost its
access point. The stage then removed that cell's wires and routed again,
so a first round costs about 60 minutes.

The second round
----------------

The second round found the margins kept and centred the clock on the
first round's extracted wires. Its first sweep brought the partitions'
mean from 2.0 ps to 1.1 ps from the top's mean at the worse corner, in
about 24 minutes, with SLVT flavours on two taps and two chains::

    eco: centring sweep 1, clkbuf_partitions_tree_0_0_0 of u_part0/clk on BUFx6f_ASAP7_75t_SL, partitions on average 1.3 ps from the top's mean at the worse corner
    eco: centring sweep 1, clkbuf_balance_116628 of u_part7/clk on BUFx4f_ASAP7_75t_SL, partitions on average 1.1 ps from the top's mean at the worse corner

A knob takes about two minutes, since every size in three flavours is
timed on the whole design, so three sweeps of the round's 12 knobs would
take more than an hour.

What is open
------------

The run was stopped in the second round's second sweep, so the later
rounds, the layer stage, the top's sign-off and the own checks did not run
on this build. The router's 64 markers are left to sign-off's DRC deck,
which has not judged them. Whether the second round's centring brings the
mean within the 0.5 ps at which the centring stops, and where the route
then leaves it, is not known. The centring's run time needs a cheaper
trial before three sweeps fit a round.
