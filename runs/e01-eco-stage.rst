Run e01: the ECO stage on a routed partition
============================================

The ECO stage was run outside ``make`` on a copy of a freshly routed
partition (``5_route.odb`` and ``5_route.spef`` of a new build at commit
``6a0260f``), with 4 threads for every step and the stage of commit
``7ea84b6``. Its aim is an incremental route of the changed nets that ends
with no violation in minutes, where the stage of ``p08`` spent 31.8 minutes
on its first pass and ended it with 673 violations.

Cause of the whole-block first pass
-----------------------------------

The routed database keeps its wires and its guides, and fillers come only
after the stage, so neither lost wires nor re-inserted fillers explain
``p08``. On a scratch block of the kit (the platform's small example on an
enlarged core, 39 x 39 gcells), ``global_route -end_incremental`` left
exactly the nets whose wires the stage had removed without wires. The router
then ran in its incremental mode, in which only those nets are routed and
every routed net is fixed, but its first two passes still initialise every
region of 7 x 7 gcells of its grid: all 36 regions ran, 73 s of worker time
for two unrouted nets. This stayed so when every other net was held as
special wires, and when every other net was replaced by obstructions, so the
regions are not skipped for want of nets. Only the third pass skips the
regions without markers. The incremental passes may not move routed nets, so
a marker between a new and a routed wire waits for the fourth pass, which
fits the 673 markers of ``p08``. Those were not examined. A routed database
also shows markers when it is read again (5 on the platform's example, whose
route had ended with 0), so the router's own count is not a check of
unchanged wiring.

Change
------

The stage now cuts the router's gcell grid down to the box of the unrouted
nets' guides, widened by ``eco_route_margin`` (2.0 um) on the grid's own
lines, and puts the grid back after the route. The area is then checked with
``drt::check_drc`` on the whole grid, and each marker is sorted by whether a
net whose wires changed takes part in it. A route is written only with no
router violation and no marker on a changed net, and the stage extracts and
reports timing on the new wires. ``ECO=force`` repairs to the stage's margins
even when the database meets the bars. On the scratch block the window was
16 x 11 gcells and the first pass ran 6 regions instead of 36. The route
ended with no violation and no marker, but the pass took 17 s against 19 s,
since its 6 regions were the busiest of the block.

Partition
---------

::

    5_eco_before: setup WNS 40.7 ps TNS 0.0 ps at SS, hold 2.0 ps at FF and 21.5 ps at SS, 0 design rule misses
    eco: nothing to repair

With ``ECO=1`` the stage kept the routed database in 71 s. The trial with
``ECO=force`` then repaired hold to the margin of 5 ps::

    [INFO RSZ-0046] Found 3 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% |   6.796 |   0.000 | u_header_queue.entry_header[186]_reg/SI
    eco: 0 cells placed or moved, 0 beside them, 0 nets routed again
    eco: 1 nets without wires on attempt 1, route in 30 x 59 of 110 x 224 gcells
    [INFO DRT-0267] cpu time = 00:20:36, elapsed time = 00:05:10, memory = 1702.17 (MB), peak = 1708.27 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 0 violations.
        elapsed time = 00:01:36, memory = 10215.34 (MB).

Pin access took 5.2 minutes and track assignment 1.1 minutes. The first
pass reached 30% of its regions in 1.6 minutes, with up to 12.8 GB, and made
no progress in the 15 minutes that followed, on about two busy threads. The
trial was stopped there, 24.5 minutes after its start. Track assignment
put 40,028 vertical and 20,916 horizontal wires, the guides of the whole
block, into one and two panels::

    [INFO DRT-0184] Done with 40028 vertical wires in 1 frboxes and 20916 horizontal wires in 2 frboxes.

The guides of the routed nets outside the window thus fall onto the window's
own gcells, which is the likely cause of the stall. Keeping those guides out
of the route is the next step to try.

================================ ============ ============ ============
Figure                           5_route      ``ECO=1``    ``ECO=force``
================================ ============ ============ ============
setup WNS at SS                  +40.7 ps     +40.7 ps     not reached
hold at FF                       +2.0 ps      +2.0 ps      not reached
slew misses                      0            0            not reached
router violations                0            0            stopped at 30%
regions of the first pass        all          none         30 x 59 gcells
run time of the stage                         71 s         stopped at 24.5 min
================================ ============ ============ ============

What failed or went unchecked
-----------------------------

- The windowed route has not converged on the partition. That the outside
  guides cause its stall, with 10 to 12.8 GB on a window of 7% of the block,
  is not proven.
- The repair changed no cell and no pin, yet one net had no wire after
  global route. It was not identified.
- The hold repair reported 6.8 ps with no cell added or resized, which was
  not explained.
- The ``check_drc`` of the window and the timing after the route were not
  reached on the partition, and no sign-off run was made.
- The window is one box, so changes far apart give a window close to the
  whole block.
- The build needs no repair: with ``ECO=1`` the stage passes it through.
