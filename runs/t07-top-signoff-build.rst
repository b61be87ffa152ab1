Run t07: the top of the recorded make signoff
=============================================

The same ``make signoff`` as ``p08`` built the top from its synthesis on the
final views of that partition, with placement on 10 threads and the detailed
route on its pinned 12. Its sign-off is run ``s03``.

::

    floorplan: die 579.852 x 194.670 um, core 577.260 x 192.510 um
    floorplan: cells 1873.0 um2, taps 289.2 um2, macros 64686.2 um2, utilization 60.15%
    [INFO RSZ-0027] Inserted 2623 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 1107 BUFx2_ASAP7_75t_L output buffers.
    worst slack max 7.6
    4_cts: setup WNS -57.3 ps TNS -455.8 ps at SS, hold 8.5 ps at FF and 12.2 ps at SS, 1 design rule misses
    5_1_grt: setup WNS -66.3 ps TNS -487.8 ps at SS, hold 10.1 ps at FF and 16.1 ps at SS, 2 design rule misses
    [INFO DRT-0199]   Number of violations = 5200.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:59:26, elapsed time = 00:43:44
    6_final: setup WNS -50.4 ps TNS -1042.9 ps at SS, hold 3.2 ps at FF and 25.8 ps at SS, 2 design rule misses

Global route needed 14 extra passes before the overflow was gone, as in
``t05``, and ended with M2 at 31%, M4 at 27% and M6 at 22%. The tree stage
inserted 496 hold buffers and global route another 179.

Slice interface
---------------

At global route the worst path is ``slice7_valid`` into ``u_part7``
(-66.3 ps). The partition's view asks for the pin 237.7 ps before its clock,
since the pin feeds the whole input register. The input budget of 360 ps
counts from the register that the SDC chose near the mean arrival,
``g_port[2].u_credit.credit_count[4]_reg``, which is clocked at 645.3 ps at
SS. The partition pin is clocked at 319.0 ps, and with the partition's own
insertion delay of about 226 ps its registers stand some 45 ps before the
top's mean of 589.2 ps. The tree stage balances the partitions within its
tolerance at FF, where the same branch is shorter, so the early partition
clock at SS and the 5% derates on the two separate branches take what the
budget leaves. The miss is 34 ps smaller than in ``t06``, since the
partition's own input tree is faster after the fanout fix of ``p08``.

Final timing
------------

After routing, setup improved by 15.9 ps and the worst path moved to the
partitions' outputs. ``u_part6/xb_valid`` reaches
``g_port[3].u_credit.credit_count[4]_reg`` through three placement buffers
across the die (245 ps), thirteen gates and two hold buffers, and misses by
50.4 ps at SS. Sign-off counts 66 of 6,291 endpoints failing, by 1.084 ns in
all. The two slew misses are ``wire2846/A`` (380 ps at SS) and
``_13004_/Y`` (367 ps).

================================ ============ ============ ============
Figure                           4_cts        5_1_grt      6_final
================================ ============ ============ ============
setup WNS at SS                  -57.3 ps     -66.3 ps     -50.4 ps
setup TNS at SS                  -455.8 ps    -487.8 ps    -1042.9 ps
hold at FF                       +8.5 ps      +10.1 ps     +3.2 ps
slew misses                      1            2            2
router violations                                          0
utilization                                                61%
================================ ============ ============ ============

Stream fault
------------

The first sign-off of this top failed ``lvs``: "crp_partition is not drawn
as in its library". The partition cell in the top's GDS held its vias and
none of its standard cells. ``flow/stream.py`` mapped the partition's cells
into the top by name with a mapping that sees only the target cell's own
tree, which is empty at that point, so every standard cell was dropped
without a message. The stream now copies the block's tree cell by cell, and
the partition cell in the top's GDS holds the same 298,306 instances and the
same shapes on every layer as the partition's own GDS. The stream of the top
was run again inside the same ``make signoff``, and ``s03`` judges that GDS.
The stream of ``s01`` used the same mapping, so its lvs failure, put down
then to the outline, may have had this cause as well.

Open: the partition clock balanced at SS against the top's mean arrival
rather than at FF, the slice input budget against the partition's input
register, the route from ``u_part6`` and ``u_part7`` to the credit counters
of the far ports, and the hold buffers on those setup paths.
