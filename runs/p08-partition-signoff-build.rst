Run p08: the partition of the recorded make signoff
===================================================

``make signoff THREADS=8 PNR_THREADS=10 SIGNOFF_FLAGS=--record ECO=0`` built
the partition from an empty build folder at commit ``6decebd``, with the
detailed route on its pinned 8 threads. Its sign-off is run ``s03``. The
change from ``p07`` is the fanout cap, which now acts on the legalized
placement and is repeated until no net is over it.

::

    [INFO RSZ-0035] Found 6 fanout violations.
    [INFO RSZ-0038] Inserted 12 buffers in 6 nets.
    worst slack max 60.0
    4_cts: setup WNS 8.0 ps TNS 0.0 ps at SS, hold 2.0 ps at FF and 17.2 ps at SS, 0 design rule misses
    5_1_grt: setup WNS 17.2 ps TNS 0.0 ps at SS, hold 10.0 ps at FF and 26.6 ps at SS, 0 design rule misses
    [INFO DRT-0199]   Number of violations = 8059.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:10:48, elapsed time = 01:18:17
    6_final: setup WNS 7.4 ps TNS 0.0 ps at SS, hold 4.6 ps at FF and 17.2 ps at SS, 81 design rule misses

The cap split the six nets in one pass, and the placement report that follows
shows no net over 96 loads. The setup miss of ``p07`` on ``slice_valid`` is
gone, and the same path now passes with 7.4 ps. Global route ended without
overflow, with M2 at 46% and M3 at 49%.

The 81 slew misses, up to 364 ps at FF against 320 ps, are all loads of one
net, ``net1358``, driven by ``place1358`` (``BUFx10``) with 92 loads. The net
lies under the cap, and both estimates passed it. The cap of 96 therefore
does not bound a routed slew on this block. A change of the driver's
flavour, which needs no new routing, was timed on the final database with its
extracted parasitics. The SLVT twin left the worst slew at 362 ps and the RVT
twin at 368 ps, so the wire, not the driver, sets this slew, and the net needs
a split that only the ECO stage or a new placement can make.

The ECO stage was tried once on a copy of the routed database, outside
``make``, with the route on 4 threads. Its repair inserted two buffers on the
slew nets and one hold buffer, so that 3 cells moved, 37 stood beside them and
85 nets lost their wires. The router's first pass still worked through every
region of the block. It had 244 violations at 30% of the block and 673 at the
end of the pass, after 31.8 minutes, and the trial was stopped there. The
ECO stage's route therefore costs as much as the first pass of a full route
(12.5 minutes on 8 threads), and it adds violations instead of closing them.

::

    eco: 3 cells placed or moved, 37 beside them, 85 nets routed again
        Completing 30% with 244 violations.
    [INFO DRT-0199]   Number of violations = 673.
    [INFO DRT-0267] cpu time = 01:57:45, elapsed time = 00:31:50

================================ ============ ============ ============
Figure                           5_1_grt      6_final      ``p07`` final
================================ ============ ============ ============
setup WNS at SS                  +17.2 ps     +7.4 ps      -22.4 ps
hold at FF                       +10.0 ps     +4.6 ps      +4.7 ps
slew misses                      0            81           108
worst slew at FF                              364 ps       533 ps
router violations                             0            0
utilization                                   60%          60%
cell area                                     4,627 um2    4,620 um2
================================ ============ ============ ============

Open: a cap that bounds the routed slew (a lower cap, or a slew margin on
nets of more than 64 loads, to be judged at global route), and an ECO route
that converges on a routed partition.
