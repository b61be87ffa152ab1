Run p04: clock tree and routing of the partition
================================================

``flow/cts.tcl`` and ``flow/route.tcl`` on the placed partition at a header
queue depth of 24 (the placement before ``p03``), with 8 threads. The SRAM
clock pins were taken off the tree during clock tree synthesis and hung on
the register tree after it.

::

    4_cts_tree: setup WNS 73.6 ps TNS 0.0 ps at SS, hold -34.9 ps at FF and -35.7 ps at SS, 0 design rule misses
    4_cts: setup WNS 38.8 ps TNS 0.0 ps at SS, hold 7.7 ps at FF and 21.3 ps at SS, 0 design rule misses
    5_1_grt: setup WNS 30.4 ps TNS 0.0 ps at SS, hold 10.0 ps at FF and 21.5 ps at SS, 0 design rule misses
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The tree's latency is 191.6 to 310.6 ps at SS, and the latest sinks are the
banks' read clocks, which hang at the end of the register tree. Hold repair
after the tree cleared -34.9 ps at FF and cost 7 to 35 ps of setup.

Global routing had no overflow, but put almost all demand on the lowest
layers::

    M2   46.61%    M3   48.54%    M4   27.89%    M5   16.41%    M6    0.93%

Detailed routing then started from 8,069 violations after its first pass and
took 67 minutes on 8 threads (460 CPU minutes) to reach zero. The cause is the
even layer adjustment, which lets global routing fill M2 and M3 beside the
pins while M5 and M6 stay empty. The next run raises the adjustment of M2 and
M3 so that longer nets go up, and is judged again at global routing.

========================= ========== ========== ==========
Figure                    4_cts      5_1_grt    5_route
========================= ========== ========== ==========
WNS at SS (ps)            +38.8      +30.4      not timed
hold at FF (ps)           +7.7       +10.0      not timed
overflow                             0
router violations                               0
utilization                          60%        60%
========================= ========== ========== ==========

Not run on this database: extraction and sign-off timing after routing,
fill, GDS and the sign-off checks. The depth-28 partition of ``p03`` has not
been routed.
