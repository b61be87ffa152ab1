Run s22: die area goal of the repaired partition
================================================

Run ``s22`` was ``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4
SIGNOFF_FLAGS=--record`` from a clean clone of ``22ed83f``, the first commit
with the stream repair of the packer, on an empty build folder.

The partition synthesized to 16,770 cells, and its standard cells grew
from 2,987.9 to 2,995.8 um2. The floorplan rounds the core's width and
height to the site and row grid, and this time rounded the height up::

    floorplan: die 63.234 x 128.250 um, core 61.074 x 126.090 um
    floorplan: cells 2995.8 um2, taps 37.1 um2, macros 1123.6 um2, utilization 53.98%

The partition routed and reached its final stage with +34.6 ps of setup at
SS and +4.5 ps of hold at FF. Its sign-off failed the goals check and the
bench (``latency``, whose zero stream still checked the packing of the
earlier repair)::

    fail die_area_um2: 8109.8 (at most 8100)
    SIGNOFF FAIL crp_partition (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, goals

The floorplan now takes rows off the core while the die is over the goal of
8,100 um2, which the partition's settings hold as ``die_area_goal``. On the
same netlist it gives 63.234 x 127.980 um, 8,092.7 um2 at 54.09%, within the
plan's 54% and its tolerance of 0.5%.

The top ran on with the partition of ``s22`` to its routed database,
-9.8 ps of setup at SS, +0.4 ps of hold at FF and 17 design rule misses,
with the partitions' registers from 10.5 ps early to 16.6 ps late against
the top's mean at SS. Its first ECO round read +5.2 ps and +7.0 ps in its
session, and the run was stopped during that round's route, since run
``s23`` was to route its own top and two top routes do not fit in the
machine's memory.
