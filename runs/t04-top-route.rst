Run t04: detailed route and final of the top, without the ECO stage
===================================================================

``flow/route.tcl`` routed the global route of ``t03`` in detail on 12 threads,
and ``flow/final.tcl`` filled and extracted it. The ECO stage was not run on
the top, so the routed database went to the final stage as it was and carries
the misses that the ECO stage exists to repair. The final report was made with
the depth-24 partition's views; the sign-off run ``s01`` reads the depth-28
views of ``p06``.

::

    [INFO DRT-0199]   Number of violations = 5468.   (first pass)
    [INFO DRT-0199]   Number of violations = 383.
    [INFO DRT-0199]   Number of violations = 149.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:00:36, elapsed time = 00:52:08
    [INFO ANT-0002] Found 0 net violations.
    6_final: setup WNS -31.7 ps TNS -238.6 ps at SS, hold -0.5 ps at FF and 22.2 ps at SS, 15 design rule misses

Detailed routing converged in five passes and 52 minutes, against more than
an hour and 259 violations still open in the third pass of an earlier route
of the top with the first chain order. The total wire length is 646 mm.

The worst setup path runs from ``u_part7/xb_req[1]`` at the east end to the
arbiter of port 1 at the centre of the strip. The partition's output leaves
346 ps after its clock pin, about 280 ps of buffered wire bring it to the
arbiter, and an ``OR4x1`` with fanout 7 then takes 198 ps. The slew misses
are of the same kind: long single-driver nets into partition pins
(``cfg_enable[3]``, ``scan_en`` to ``u_part0``, a credit to ``u_part3``) and a
few arbiter inputs. The ECO stage (``flow/eco.tcl``) is written to repair
both from the extracted parasitics. A late clock for the arbiters, as the
credit counters have, is the next change to try on the arbiter paths.

================================ ============ ============
Figure                           5_1_grt      6_final
================================ ============ ============
setup WNS at SS                  +2.2 ps      -31.7 ps
TNS at SS                        0            -238.6 ps
hold at FF                       +0.8 ps      -0.5 ps
slew misses                      3            15
router violations                             0
antenna violations                            0
utilization                      62%          62%
================================ ============ ============

Not run on the top: the ECO stage and its detailed route.
