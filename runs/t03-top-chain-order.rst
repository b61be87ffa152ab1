Run t03: top through global route, chains returning west
========================================================

The top was placed, given its clock tree and globally routed with the
committed flow, in a build folder of its own, against the views of the
routed depth-24 partition. The partitions' outline and pins are those of the
depth-28 partition, so the placement and routing figures carry over, and the
timing inside the partitions does not.

An earlier global route of the top, with the chains as first stitched
(through the top's flops and then partitions 0 to 7), failed by 210 ps::

    5_1_grt: setup WNS -210.3 ps TNS -944.0 ps at SS, hold 10.0 ps at FF and 16.7 ps at SS, 3 design rule misses
       1   21.9  110.0  379.1  729.2 v u_part7/scan_out[2] (crp_partition)
       ...  six BUFx16f wire buffers, 840 ps
                28.4    0.7 1568.6 v scan_out[2] (out)

Each core chain ended with the hop from partition 7 at the east end to its
``scan_out`` port on the west edge, 840 ps of buffered wire against the 180 ps
functional-mode budget outside. ``flow/scan.py`` now starts each core chain
at partition 0 and returns it from partition 7 through the top's flops from
east to west (review case R12). The worst hop is now from partition 7 to the
first top flop of each band, which sits at the crossbar::

    4_cts: setup WNS 7.7 ps TNS 0.0 ps at SS, hold 9.6 ps at FF and 27.2 ps at SS, 1 design rule misses
    5_1_grt_initial: setup WNS -65.1 ps TNS -380.4 ps at SS, hold -70.2 ps at FF and 13.1 ps at SS, 77 design rule misses
    5_1_grt: setup WNS 2.2 ps TNS 0.0 ps at SS, hold 0.8 ps at FF and 26.8 ps at SS, 3 design rule misses

Global routing had no overflow, with M2 at 34%, M3 at 15%, M4 at 30%, M5 at
7%, M6 at 23% and M7 at 0.1%. The partitions' clock pins come within 3 ps
late and 19 ps early of their due time at FF and SS (tolerance 10 ps at FF).
Three slew misses of 20 to 84 ps remain on long nets into partition pins
(``scan_en`` to ``u_part0``, ``cfg_enable[3]`` and a credit to ``u_part3``),
left to the ECO stage.

================================ ============ ============
Figure                           first order  t03
================================ ============ ============
setup WNS at SS, global route    -210.3 ps    +2.2 ps
TNS at SS, global route          -944.0 ps    0
hold at FF, global route         +10.0 ps     +0.8 ps
overflow                         0            0
slew misses                      3            3
================================ ============ ============

Not judged here: timing inside the partitions, which come from the depth-24
views, and anything after global routing.
