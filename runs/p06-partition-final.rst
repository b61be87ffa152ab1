Run p06: the depth-28 partition to GDS
======================================

``make finish-crp_partition`` took the partition at a header queue depth of
28 from synthesis to its final database on 8 threads, with the flow as
committed for this run. Synthesis, placement and the clock tree repeat
``p02`` and ``p03``. The ECO stage ran but its database was set aside, and the
final stage was run again on the routed database (see below).

::

    4_cts: setup WNS 8.0 ps TNS 0.0 ps at SS, hold 2.0 ps at FF and 17.2 ps at SS, 0 design rule misses
    5_1_grt: setup WNS 7.3 ps TNS 0.0 ps at SS, hold 10.0 ps at FF and 26.1 ps at SS, 0 design rule misses
    [INFO DRT-0199]   Number of violations = 8371.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 10:24:33, elapsed time = 01:34:32
    5_eco_before: setup WNS -1.8 ps TNS -2.4 ps at SS, hold 4.8 ps at FF and 15.8 ps at SS, 139 design rule misses
    [ERROR DRT-1231] Pin u_packer.g_lane\[3\].g_entry\[0\].unit\[30\]_reg/SI does not have access point
    [INFO DRT-0199]   Number of violations = 543.   (passes 2 to 64 of the retry)
    6_final: setup WNS -1.8 ps TNS -2.4 ps at SS, hold 4.8 ps at FF and 15.8 ps at SS, 139 design rule misses

The tree's mean insertion delay is 226.1 ps at SS and 130.2 ps at FF, with
the flops from 194.7 ps and the banks' read clocks last at 306.2 ps. Global
routing had no overflow but loaded M2 to 46% and M3 to 49%, against 17% on M5
and 2% on M6, as in ``p04``. Detailed routing again started from over 8,000
violations and took 95 minutes while other runs shared the machine.

Extraction after routing found two kinds of miss that the estimates had
hidden. One setup path misses by 1.8 ps. The 139 slew misses (up to 474 ps
against 320 ps) sit on four nets, the worst a ``BUFx24`` placement buffer
(``place1376``) that drives 174 ``AND3`` inputs of the packer's unit selection
across the partition. The estimate at global route put this net within the
limit.

The ECO stage inserted two buffers and one hold buffer, placed them with the
other cells locked, and removed the wires of 78 nets of the changed cells
and their neighbours. Its detailed route stopped on a pin without an access
point (DRT-1231). The retry in ``flow/eco.tcl`` removed the wires of that
flop too, and the router then held 543 violations from its second pass to
its 64th and wrote them into the database. That database was set aside, and
the final stage, GDS and views were made from the routed database instead,
so the final partition carries the setup and slew misses above. The next run
caps the fanout of the placement repair so that the packer's select nets get
their buffer trees before routing, and the ECO stage keeps the router from
writing a database with violations.

================================ ============ ============ ============
Figure                           5_1_grt      5_route      6_final
================================ ============ ============ ============
setup WNS at SS                  +7.3 ps      -1.8 ps      -1.8 ps
hold at FF                       +10.0 ps     +4.8 ps      +4.8 ps
slew misses                      0            139          139
router violations                             0            0
utilization                      60%                       60%
================================ ============ ============ ============

Sign-off of this database is recorded in ``s01-first-signoff.rst``.
