Run s15: the second release run of 1.0.1
=========================================

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record``
started from a clean checkout of commit ``a05cbea`` with an empty build
folder, in one invocation, at 11:52. It carries the tree stage of run
``e05``: the top balances to the routed partition's insertion, each delay
chain chooses regular-Vt and dropped buffers for both corners, and the clock
gates hang two trunk levels above their taps. A first start of the same
command on ``6d560d5``, run ``s14``, held the top's trunk to M6 and M7 and
was stopped in the top's global route, which still had overflow after an
hour (run ``e05``).

Partition
---------

The partition's global route equals that of ``s13``. Its detailed route
gave 1.9 ps more setup slack from the same global routes, and its three ECO
rounds found nothing to repair.

::

    5_1_grt: setup WNS 20.7 ps TNS 0.0 ps at SS, hold 9.6 ps at FF and 24.9 ps at SS, 0 design rule misses
    6_final: setup WNS 46.1 ps TNS 0.0 ps at SS, hold 7.1 ps at FF and 18.7 ps at SS, 0 design rule misses
    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= ============================ ======================
Check                     Figure                       Limit
========================= ============================ ======================
setup                     +46.08 ps at SS              0 ps
hold                      +7.069 ps at FF (estimate)   0 ps, 5 ps ECO margin
power                     36.839 mW
========================= ============================ ======================

Top up to the ECO stage
-----------------------

The tree stage left the top's mean 2.5 ps before the partitions' registers
at SS and 0.3 ps after them at FF, with 33 delay buffers (``s13``: 3.8 ps
after and 6.6 ps before, 58 buffers)::

    cts: top's mean arrival at SS 470.2 ps, partitions' registers 472.7 ps
    cts: top's mean arrival at FF 301.6 ps, partitions' registers 301.3 ps
    5_1_grt: setup WNS 6.1 ps TNS 0.0 ps at SS, hold 10.0 ps at FF and 21.5 ps at SS, 0 design rule misses
    5_eco_1_before: setup WNS -21.6 ps TNS -47.5 ps at SS, hold -5.3 ps at FF and 9.6 ps at SS, 11 design rule misses
    eco: before balance, partitions on average +5.9 ps SS, +1.0 ps FF from the top's mean

The corners' means now stand 4.9 ps apart, against 6.7 ps in ``s13``. The
route spread the partitions from 13.3 ps before to 23.4 ps after the top's
mean at SS, with the west half late as in the routed trial of ``e05``, and
the clock skew that this spread adds cost 21.6 ps of setup and 5.3 ps of
hold against the global route.

ECO rounds
----------

============== ============================== ============================== ==============================
Round          Session                        Routed                         Kept
============== ============================== ============================== ==============================
1              setup +12.5 ps, hold +7.0 ps   setup +14.2 ps, hold +7.4 ps   round, after 2 route passes
2              setup +12.0 ps, hold +7.1 ps   not extracted                  source, 4 new markers on one
                                                                             net after 3 passes
3              setup +12.0 ps, hold +7.1 ps   see below                      see below
============== ============================== ============================== ==============================

The first round's joint balance expected the partitions to spread over
9.4 ps, and once routed they spread from 4.7 ps before to 2.7 ps after the
top's mean at SS and from 8.2 ps before to 2.8 ps after it at FF, within the
10 ps tolerance::

    eco: round 1 routed, setup 14.2 ps at SS (+1.6 ps from the session), hold 7.4 ps at FF (+0.4 ps)
    eco: after the route, partitions on average -1.7 ps SS, -3.5 ps FF from the top's mean

The second round's centring brought the mean offset to +1.7 ps at SS and
-1.8 ps at FF in its session. Its route left four markers of the stage's
own check on ``net8883``, a metal spacing and three end-of-line keep-outs
between shapes of that one net on M3 at (271.33, 174.82), which the router
did not count. They outlived three passes (18.1, 18.4 and 18.9 minutes), so
the round kept its source. The third round started from that same source,
made the same edits and met the same route.

Partition views overwritten and rewritten
-----------------------------------------

At 15:18 a trial beside the run, on a build folder that shared this run's
partition folder, started ``make`` for the top's GDS there. That make
rewrote the partition's three timing views and LEF from the placed
database, whose ``clk`` pin carries the whole unbuilt clock net (1,355 fF at
TT against 7.9 fF), and reran the partition's three ECO rounds, which again
found nothing to repair and copied the routed database. It was stopped, and
at 15:50 the three final views were written again by this run's own recipe
(``flow/views.tcl`` on the unchanged final database and parasitics, one
corner a session). The LEF came out equal to that of ``s13``. No stage of
this run read the views between 15:18 and 15:50, since the third ECO round
had loaded its libraries at 15:09. A sign-off of the first round's database
that the trial started at 15:23 read the overwritten views and failed on
slew, slack and port skew at the partitions' clock pins, so its result does
not count. It was started again at 15:50 on the rewritten views.

Sign-off of the first round's database
---------------------------------------

Since the second and third rounds keep their source, the first round's
routed database is what the stage hands on. Its final stage and GDS were
built on a copy and ``signoff run signoff/crp_top.toml`` was started on it
with its own output folder at 15:50. By this record its first 15 checks had
passed, among them slack (30 of 30), electrical (19 of 19), parasitics,
corners, LVS and crossings. The worst slack in its timing reports:

======= ======= ============ ============
Mode    Corner  Setup        Hold
======= ======= ============ ============
func    SS      +14.2 ps     +18.8 ps
func    FF      +211.5 ps    +7.4 ps
shift   SS      +114.6 ps    +18.8 ps
shift   FF      +231.1 ps    +7.4 ps
======= ======= ============ ============

Its clocks, DRC, gate simulation and remaining checks had not finished, so
it has no verdict.

State at this record
--------------------

When this record was written, the third round was in its route, the top's
sign-off, the views and the own checks had not run, and the run had no
verdict for the top.
