Run p09: the partition with a fanout limit of 32
================================================

The partition was built from an empty build folder to its final database and
views, with placement and the route on 8 threads and ``ECO=0``. The change
from ``p08`` is the fanout limit. Both levels' SDC files now set
``set_max_fanout 32`` on the design, and placement builds it as buffer trees
on the legal placement after the timing repair, in place of the flow's own cap
of 96. Sign-off reads the same limit.

::

    worst slack max 73.5
    4_cts: setup WNS 40.5 ps TNS 0.0 ps at SS, hold 7.0 ps at FF and 23.3 ps at SS, 0 design rule misses
    5_1_grt: setup WNS 20.7 ps TNS 0.0 ps at SS, hold 10.0 ps at FF and 24.9 ps at SS, 0 design rule misses
    [INFO DRT-0199]   Number of violations = 8370.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:20:40, elapsed time = 01:18:59
    6_final: setup WNS 40.7 ps TNS 0.0 ps at SS, hold 2.0 ps at FF and 21.5 ps at SS, 0 design rule misses

The legal placement held no data net over 32 loads, so the fanout repair
inserted nothing there, and the tree and global route stages found the limit
met as well. Placement slack rose from +60.0 to +73.5 ps. After routing no pin
is over the slew limit, and setup kept +40.7 ps. Hold at FF is +2.0 ps, since the
route took 8 ps of the 10 ps margin that global route left, and the ECO stage
is the place to restore it.

================================ ============ ============ ============
Figure                           5_1_grt      6_final      ``p08`` final
================================ ============ ============ ============
setup WNS at SS                  +20.7 ps     +40.7 ps     +7.4 ps
hold at FF                       +10.0 ps     +2.0 ps      +4.6 ps
slew misses                      0            0            81
router violations                             0            0
utilization                                   60%          60%
cell area                                     4,581 um2    4,620 um2
================================ ============ ============ ============

The detailed route again took 79 minutes on 8 threads, with M2 at 46% and M3
at 49% after global route, and this is the longest stage of the flow.
Open: the hold margin at FF after routing.
