Run s05: the recorded make signoff with the new top grid
========================================================

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record``
started from a clean checkout of commit ``b6ce34d`` with an empty build
folder. The changes since ``s04`` are the top's power grid and bump sources
of run ``g01``, the partition's supply pins in pieces, and two changes to the
ECO stage: it sizes up each buffer or inverter that drives a net over the
slew limit against the extracted wires, and it repairs the top's setup to a
margin of 10 ps, since the ECO session of ``s04`` read +0.8 ps on the path
that the final extraction put at -2.5 ps.

The first invocation built the partition and the top up to the ECO stage.
The top's ECO route then ran on its gcell window of ``e01`` (841 x 113 of
1,017 x 341 gcells). Its first pass reached 36 GB at 20% of the window,
beside a sign-off of the partition that held about 5 GB, and the system
stopped it once the machine's 47 GB were taken::

    eco: 120 nets without wires on attempt 1, route in 841 x 113 of 1017 x 341 gcells
        Completing 20% with 0 violations.
        elapsed time = 00:07:12, memory = 36249.31 (MB).
    /bin/bash: line 1: 29293 Killed   ... openroad -no_splash -exit flow/eco.tcl

Commit ``bcc4189`` gives the top's ECO stage its own settings file, which
routes on the whole grid with the route stage's 64 passes, as the stage did
in ``s04``. The same make was then started again on the same build folder.
The stages are stamped by the content of their inputs, so it kept every
stage before the ECO, passed the partition's routed database through its ECO
stage again, and redid the top's ECO, final stage, both sign-offs, the views
and the own checks. Between the two, a make that was stopped within a minute
had rewritten the stamp of the top's tree stage. Its content was restored from the unchanged inputs, and global
route, rebuilt once with 4 threads by that make, gave a database identical to
the first (same MD5), so the detailed route was kept. Every figure below
comes from the second invocation or from the stages that it kept.

Partition
---------

The partition's stages gave the same figures as in ``s04``, and the ECO stage
found nothing to repair.

::

    4_cts: setup WNS 40.5 ps TNS 0.0 ps at SS, hold 7.0 ps at FF and 23.3 ps at SS, 0 design rule misses
    5_1_grt: setup WNS 20.7 ps TNS 0.0 ps at SS, hold 10.0 ps at FF and 24.9 ps at SS, 0 design rule misses
    [INFO DRT-0199]   Number of violations = 8370.   (first pass)
    [INFO DRT-0267] cpu time = 07:07:23, elapsed time = 00:43:42
    eco: nothing to repair
    6_final: setup WNS 40.7 ps TNS 0.0 ps at SS, hold 2.0 ps at FF and 21.5 ps at SS, 0 design rule misses
    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its abstract now gives each M6 supply strap as 12 pieces, 289 shapes for
``VDD``. The sign-off figures equal those of ``s04`` in every check:
setup +40.7 ps at SS, hold +2.0 ps at FF (estimate, typical-only bank
model), power 36.825 mW, IR drop 0.623% and 0.619%, die area 8,085.8 um2.

Top
---

::

    worst slack max 13.6
    4_cts: setup WNS 6.0 ps TNS 0.0 ps at SS, hold 9.6 ps at FF and 19.2 ps at SS, 0 design rule misses
    5_1_grt: setup WNS -8.7 ps TNS -13.8 ps at SS, hold 10.1 ps at FF and 23.6 ps at SS, 0 design rule misses
    [INFO DRT-0199]   Number of violations = 5353.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:12:08, elapsed time = 00:35:07
    5_eco_before: setup WNS -9.1 ps TNS -16.2 ps at SS, hold 0.0 ps at FF and 9.2 ps at SS, 7 design rule misses
    eco: place9015/Y sized from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, slew 228.9 ps
    eco: _13260_/Y sized from INVx2_ASAP7_75t_R to INVx3_ASAP7_75t_R, slew 229.1 ps
    eco: _11580_/Y sized from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, slew 169.9 ps
    eco: 13 cells placed or moved, 51 beside them, 120 nets routed again
    [INFO DRT-0199]   Number of violations = 417.   (first pass of the ECO route)
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed route in 54.5 minutes
    eco: 148 nets changed, router 0 violations, check 0 markers on changed nets and 254 others
    5_eco_after: setup WNS 9.7 ps TNS 0.0 ps at SS, hold 8.0 ps at FF and 25.4 ps at SS, 0 design rule misses

Global route needed 11 extra passes and ended with M7 at 0.12% of its
tracks, against 0.10% in ``s04`` with a third as many M7 straps. The worst
path at global route now ran from ``u_part6/stat_sector`` across the die to
a sector counter of the register block at its west end (-8.7 ps). The routed
top missed setup by 9.1 ps, met hold with 0.0 ps at FF and had seven slew
misses. In the ECO stage ``repair_design`` buffered one net, the new sizing
step mended three drivers, the setup repair swapped six cells to a faster Vt
and reached +10.2 ps in its own session, and the hold repair inserted three
buffers.

::

    6_final: setup WNS 9.7 ps TNS 0.0 ps at SS, hold 8.0 ps at FF and 25.4 ps at SS, 0 design rule misses
    SIGNOFF PASS crp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off, and both levels give SIGNOFF PASS in the same run.

============== ======================================================= ================
Check          Figure                                                  Limit
============== ======================================================= ================
setup          +9.7 ps at SS                                           0 ps
hold           +8.0 ps at FF, ``u_regs.status_owned[1]_reg`` to        0 ps
               ``u_regs.flit_count[98]_reg``
slew           317.3 ps at SS at ``place9013/Y``, 0 pins over          320 ps
power          303.34 mW at TT on the workload, each partition at      
               36.82 mW (estimate)
IR drop        0.59% on VDD, 1.20% on VSS at the east edge (estimate)  1.8%
DRC            0 markers judged on 232 of the die's 1,160 windows      
die area       112,880 um2                                             113,000 um2
============== ======================================================= ================

The static drop fell from 7.96% and 11.86% in ``s04`` to 0.59% and 1.20%,
as the estimate of ``g01`` foresaw with sign-off's resistances. Sign-off's
DRC does not judge 297,996 markers in 18 rules that the kit's stock blocks
break too, against 93,570 in ``s04``. Of these, 274,867 are ``V7.M8.AUX.2``
(18,606 in ``s04``) and 48,315 ``V6.M7.AUX.2`` (14,245), the kit's rule that
a via be exactly as wide as a minimum-width wire across it. Every via on a
power strap breaks it, and the new grid has many more vias between M7 and
M8.

Own checks
----------

================================ ====================================================== =========
Check                            Result                                                 Verdict
================================ ====================================================== =========
flat timing, func, SS            setup +13.1 ps, hold +23.9 ps                          pass
flat timing, func, FF            setup +193.0 ps, hold -0.7 ps on 4 endpoints           fail
flat timing, shift, SS           setup +43.0 ps, hold +25.2 ps                          pass
flat timing, shift, FF           setup +527.1 ps, hold +2.0 ps                          pass
clock balance, partition         215.3 ps mean at SS, 125.2 ps at FF, skew 25.0 ps      pass
clock balance, top, SS           partitions up to +16.6 ps from the top's mean          fail
clock balance, top, FF           partitions up to -11.8 ps from the top's mean          fail
cell list                        SLVT 0.0% in the partition, 0.4% at the top            pass
floorplans                       both levels, 33.3% of M7 reserved, no strap on it      pass
four-state reset                 control outputs known 120 clk cycles after reset       pass
scan shift                       8 chains in the partition, 9 at the top                pass
hand-off views                   17 files                                               pass
================================ ====================================================== =========

The two misses have one cause. After routing, the partitions' clock pins
arrive over a spread of 25.2 ps at SS (242.1 to 267.3 ps), where ``s04``
had 7.7 ps (252.9 to 260.6 ps). The middle partitions ``u_part2`` to
``u_part5`` now come last, and ``u_part4`` is 16.6 ps after the top's mean
at SS and 9.1 ps at FF. Its direct slice inputs then miss hold at FF by up to
0.7 ps in flat timing. The tree stage's balance in this run was judged on
estimated clock wires, and its log was overwritten by the make that was
stopped, so its own figures are lost. Whether the new M7 straps lengthened
the trunk's routes to the middle taps was not examined. Both misses have a
row in ``signoff/pending``, and this is their first recorded attempt.

Not done
--------

The release run of ``make signoff`` from an empty build folder at the
release commit was not started, since the own checks fail. ``signoff run
--release`` was not run on either level. The run took 2 hours and 36
minutes in its first invocation and 2 hours and 6 minutes in its second, and
make ended with the status of the own checks' failure.
