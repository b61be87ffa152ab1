Run s01: first whole sign-off of both levels
============================================

``signoff run`` ran every check on the depth-28 partition of ``p06`` and on
the top of ``t04``, each as one whole run with ``--record``, from the
committed configuration. ``make signoff`` was not run end to end: the stages
were run one by one with the flow's scripts, and the top was built in a
folder of its own and copied into the top's build for the sign-off run.

Partition
---------

::

    SIGNOFF FAIL crp_partition (not signed off): 24 passed; failed: gatesim, structure, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=16681 die_area_um2=8085.8 core_area_um2=7677.5 cell_area_um2=3462.7 power_mw=36.829 setup_slack_ns=-4.1e-05 hold_slack_ns=0.004716

Routing, DRC, LVS, grid, macros, equivalence, the RTL comparison, crossings,
clocks, power and static drop pass. The drop is 0.622% on ``VDD`` and 0.619%
on ``VSS`` against 0.7%, worst at bank 3. The DRC deck ran 258 rules on 36 of
the die's 91 windows and found no violation. Mutants are 29 of 30 and 18 of
20, lines 100% and branches 99.4%.

====================== ==================================================================
Failing check          Figure and cause
====================== ==================================================================
slack                  -0.041 ps setup at SS, ``slice_valid`` to
                       ``u_slice_in.in_data[202]_reg/D``, 1 of 9,878 endpoints
electrical             139 pins over the 320 ps slew limit at FF (95 at SS), worst 474 ps
                       on the ``place1376`` net of 174 loads (``p06``)
structure              unread inputs ``scan_mode`` and ``slice_header[4:2]``, which the
                       interface specification leaves unread, not yet listed
gatesim                every run fails from random starts and all ones at time 0, on an
                       assertion of the top's RTL whose reset guard is itself random
                       before the first reset
====================== ==================================================================

Top
---

::

    SIGNOFF FAIL crp_top (not signed off): 17 passed; failed: gatesim, rtl, structure, macros, power, ir, drc, lvs, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=13837 die_area_um2=1.0815e+05 core_area_um2=1.0643e+05 cell_area_um2=2349.2 wire_length_um=6.4585e+05 setup_slack_ns=-0.56156 hold_slack_ns=-0.007839

    FAIL  structure    4 of 6 items passed
    FAIL  electrical   6 of 13 items passed
    FAIL  slack        23 of 30 items passed
    FAIL  lvs          1 of 3 items passed
    FAIL  macros       6 of 7 items passed
    FAIL  rtl          5 of 6 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    FAIL  clocks       13 of 16 items passed
    FAIL  gatesim      0 of 24 items passed

Placement, grid, routing, parasitics, corners, crossings, equivalence,
exceptions, constraints, the SDC check, the bench, coverage, mutants and the
goals pass. Levels is open, since the partition has no passing whole run.
The failures have these causes.

====================== ==================================================================
Failing check          Figure and cause
====================== ==================================================================
rtl                    4 of 1,750 registers differ from the RTL (``ret<M>_last``). The
                       top's layout was built from a synthesized netlist older than the
                       ``ret_last`` reset fix of ``b01``.
lvs, macros            the partition's cell differs from its library, and its LEF from
                       the one the layout was made with (649 differences, size first).
                       The top was placed with the depth-24 partition's abstract
                       (62.37 x 126.36 um), and the depth-28 partition is 63.18 x
                       127.98 um.
structure              12 undriven pins and 8 ``scan_out`` ports with two drivers, left
                       by stitching, which kept the placement's wire buffers of the
                       replaced hop from partition 7 to the port
slack                  setup -76.2 ps at SS in functional mode, ``u_part7/xb_req[1]`` to
                       ``g_port[1].u_arbiter.xb_grant[7]_reg``, 49 endpoints. Hold
                       -7.8 ps at FF, ``slice2_header[5]`` to ``u_part2/slice_header[5]``,
                       162 endpoints, on the slice ports that reach the partitions
                       without a cell of the top. In shift mode, ``rst_n`` to
                       ``ret_link_up`` -561.6 ps against the 909 ps bound through the
                       reset bypass.
clocks                 port skew 67.6 ps (at most 45.5 ps) at three port registers, the
                       worst ``u_xbar.ret_valid[3]_reg`` at 522 ps against the mean of
                       589.5 ps. Clock slew 224 ps (at most 60 ps) at TT on 9 arbiter
                       clock pins.
electrical             15 pins over the slew limit at SS, worst 434 ps on a credit into
                       ``u_part3``. The 2,576 slice ports meet the partitions' pins with
                       no buffer of the top between.
power, ir              stopped: the locked limits give the register file 1.5 mW as a
                       macro of the top, and at the top the banks are inside the
                       partitions
gatesim                every run fails at time 0 on an assertion of the partition's
                       RTL, as at the partition
drc                    the partition's cell differs from its library, and the deck's
                       markers (32,678 on M1 minimum area, and a few of spacing and
                       bends on M2 to M6) lie along y = 127.2 to 127.9 um, where the
                       depth-28 partition reaches 1.62 um above the outline the top
                       was placed with. The deck ran on 221 of the die's 1,102
                       windows.
====================== ==================================================================

Own checks
----------

The project's own checks ran on the same databases.

====================================== ======== ==================================================
Check                                  Result   Figure
====================================== ======== ==================================================
cell list and Vt mix, both levels      pass     every netlist and database of each level
floorplan and scan targets, partition  pass     chains of 594 to 595 flops, banks and keep-outs
floorplan and scan targets, top        pass     die 573.05 x 188.73 um (3.04:1), channels 10.21
                                                um, measured on the depth-24 outline
scan shift, partition                  pass     8 chains of 594 to 595 flops
scan shift, top                        pass     9 chains of 79 to 4,969 flops, through the
                                                eight partitions
four-state reset, netlists             fail     ``ret<M>_last`` unknown in every sampled cycle,
                                                from the top's out-of-date netlist
clock balance, partition               pass     insertion 206.4, 217.1 and 238.1 ps (least,
                                                mean, most) at SS with 31.7 ps of skew,
                                                126.9 ps mean at FF with 25.7 ps
clock balance, top                     fail     stopped: 12 pins without parasitics, the
                                                dead buffers that stitching left
flat timing, both modes at SS and FF   fail     stopped for the same 12 pins
====================================== ======== ==================================================

Fixes that followed
-------------------

- ``flow/scan.py`` reads ``BUFx16f`` as a buffer, so stitching removes the
  replaced hop's buffers. The top's global placement of ``t03`` then stitches
  with no undriven net and no net without a load.
- A shift-mode bound of one shift period on ``rst_n`` and ``reg_rst_n`` was
  tried and taken back, since the locked limits bound every maximum delay by
  909 ps in every mode (``signoff run --early`` failed it). The reset bypass
  to ``ret_link_up`` must meet 909 ps in shift mode, so the flow has to time
  that path.
- The partition lists ``scan_mode`` and ``slice_header[4:2]`` as unread, with
  the interface specification's reason.
- The bench switches the design's assertions on once the link is up, so that a
  netlist's random start before the first reset is not judged. A run of
  ``signoff run --only bench,gatesim`` on the partition then passed 15 of 15
  bench items and 24 of 24 gatesim items, and ``--only structure`` passed 7
  of 7 items with the unread inputs listed (``s01b``).

Still open: the top rebuilt by ``make`` from the depth-28 partition and a
fresh top netlist, the ECO stage's routing, the fanout of the partition's
select nets, the arbiter paths, hold on the direct slice ports, buffers on
the slice ports, and the top's power and drop under the locked limits.
