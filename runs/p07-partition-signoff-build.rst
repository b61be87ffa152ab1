Run p07: the partition in the first whole make signoff
======================================================

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record ECO=0`` built
the partition from an empty build folder on 8 threads. The first invocation
started at commit ``35a950f``. It was stopped twice and started again, and
each restart kept every stage whose inputs were unchanged. The route of the
first invocation stands. Its sign-off is run ``s02``.

::

    [INFO RSZ-0035] Found 6 fanout violations.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    worst slack max 60.0
    4_cts: setup WNS 8.0 ps TNS 0.0 ps at SS, hold 2.0 ps at FF and 17.2 ps at SS, 0 design rule misses
    5_1_grt: setup WNS 18.9 ps TNS 0.0 ps at SS, hold 10.0 ps at FF and 25.3 ps at SS, 0 design rule misses
    [INFO DRT-0199]   Number of violations = 8242.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 10:13:11, elapsed time = 01:25:35
    5_eco_before: setup WNS -22.4 ps TNS -123.9 ps at SS, hold 4.7 ps at FF and 17.2 ps at SS, 108 design rule misses
    6_final: setup WNS -22.4 ps TNS -123.9 ps at SS, hold 4.7 ps at FF and 17.2 ps at SS, 108 design rule misses

The fanout cap of 96 after the placement repair gave six nets their buffer
trees at no cost in slack. Two other caps were tried on the same placement
first. A cap of 24 ahead of the timing repair still left -6.6 ps after it,
against +60 ps without a cap, and a cap of 48 after the repair buffered 68
nets and left -152 ps, so neither was kept. The route margin of 15 ps took the global route from +7.3 ps
(``p06``) to +18.9 ps, and detailed routing took 86 minutes from 8,242
violations, against 95 minutes in ``p06``.

The cap did not remove the net that failed in ``p06``. ``repair_design``
reported six fanout violations and inserted six buffers, but the placement
report that follows still shows ``place1376`` (``BUFx24``) with 173 loads
against the cap of 96. The same command on the legalized placement of the
trial had split it. After routing, ``slice_valid`` misses setup by 22.4 ps
into ``u_slice_in.in_data``, and the 108 slew misses, up to 533 ps at FF
against 320 ps, are loads of this net. Among them is ``place1375``
(``BUFx5``), which enters its 38 AND gates with 444 ps at SS and 516 ps at FF
and takes 94 ps where a 160 ps edge would give 72 ps. Both estimates, at
placement and at global route, passed the net.

The ECO stage saw the misses, and its repair inserted one buffer, which
cleared the slew and the setup miss on the estimates of the changed nets. Its
detailed route then started from 813 violations and needed more than 12
minutes for its second pass, so at the limit of 24 passes it would have held
the run for hours. The run was restarted with ``ECO=0``, which keeps the
routed database. The partition therefore carries the route's misses into
sign-off.

Two faults of the make files were found on the way and fixed. A grouped
target (``5_route.odb 5_route.spef``) was remade "due to: unknown reasons"
after an interrupted make, which started the detailed route again, and which
explains the route that a second make redid in ``p06``. Each stage now has
one target. A kept routed database had the routed database's date, so every
later make ran the ECO stage again.

================================ ============ ============ ============
Figure                           5_1_grt      5_route      6_final
================================ ============ ============ ============
setup WNS at SS                  +18.9 ps     -22.4 ps     -22.4 ps
hold at FF                       +10.0 ps     +4.7 ps      +4.7 ps
slew misses                      0            108          108
router violations                             0            0
utilization                                                60%
cell area                                                  4,620 um2
================================ ============ ============ ============

Sign-off run ``s02`` of this partition ended SIGNOFF OPEN with 26 checks
passed and two open, slack (-21.574 ps, 8 of 9,878 endpoints) and electrical
(108 slew pins at FF, worst 533 ps at ``_23873_/C``, and 100 at SS, worst
459 ps). Gatesim passed 24 of 24 tests, DRC, LVS, static drop and the
mutation and coverage bars passed, and the power was 36.833 mW. The top of the
same invocation (``t06``) reached global route with -100.8 ps of setup at SS,
+9.8 ps of hold and no overflow, failing only on ``slice_valid`` into the
eight partitions (-107 to -114 ps), and the machine stopped during its
detailed route. No figure of ``s02`` stands for the top, and the whole run was
made again from an empty build folder as ``p08``, ``t07`` and ``s03``.

Open: a fanout repair on the legalized placement, repeated until no net is
over the cap, an ECO route that converges on a routed partition, and the
correlation of the placement and global route estimates with extraction on
wide nets.
