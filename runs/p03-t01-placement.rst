Runs p03 and t01: placement of both levels
==========================================

Both runs are ``make all THREADS=4`` on a clean checkout at depth 28, which
synthesizes, floorplans, places and stitches the scan chains of the
partition, writes its views from the placed database, and then places the
top on them. The run took 11 minutes 45 seconds.

The partition's floorplan script sized the core from the scan-swapped cell
area and the four banks at 54% starting utilization::

    floorplan: die 63.180 x 127.980 um, core 61.020 x 125.820 um
    floorplan: cells 2985.2 um2, taps 37.0 um2, macros 1123.6 um2, utilization 54.00%
    worst slack max 60.0
    tns max 0.0
    Design area 4198 um^2 55% utilization.

The worst path runs inside the header queue, from ``head_units[1]_reg`` to
``read_pointer[1][0]_reg``.

The top places the eight partitions in one row, flush with the south edge,
with seven channels of 10.21 um::

    floorplan: die 579.852 x 190.350 um, core 577.260 x 188.190 um
    floorplan: 7 channels, 33.3% of the width reserved on M7, top logic at 4.9% of the free core
    worst slack max 5.8
    Design area 67253 um^2 62% utilization.

The worst top path is the reset synchronizer's output through the AND gate
that drives ``ret_link_up`` across the strip to the north edge. One max-slew
miss is left at ``place8696/A`` (367 ps against 320 ps), a placement buffer
that repair did not fix.

An earlier placement of the top at a target density of 0.55 took 17 minutes
in global placement, since the strip's logic fills only 5% of the free core
and the placer spent its iterations spreading it. At 0.35 it took 5 minutes
with zero global-route overflow.

================================== ============ ============
Figure                             p03          t01
================================== ============ ============
die (um)                           63.18x127.98 579.85x190.35
starting utilization               54.00%       
WNS / TNS at SS (ps)               +60.0 / 0    +5.8 / 0
cell list, SLVT share              0%           0.1%
================================== ============ ============

Not run here: clock tree synthesis, routing and sign-off timing. The top is
timed by the partition's views written from its placed database with ideal
clocks, so its slack across the partition boundary is an estimate.
