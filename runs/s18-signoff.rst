Run s18: release run of 1.0.1 with tabled partition views
=========================================================

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record``
started from a clean checkout of commit ``76f9d03`` with an empty build
folder, in one invocation, at 03:17 and ended at 06:05 with status 2.
Against ``s17`` the partition's views table each input's setup and hold
over its slew (run ``e08``). The top's first ECO round stopped on an error
of its own clock balance, so the top has no final database and no verdict.

Partition
---------

The partition repeated ``s16`` and ``s17`` stage by stage. Its three ECO
rounds had nothing to repair, and its sign-off passed beside the top's
layout::

    6_final: setup WNS 46.1 ps TNS 0.0 ps at SS, hold 7.1 ps at FF and 18.7 ps at SS, 0 design rule misses
    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The tree stage and the global route gave the figures of the top that
``e08`` built on the same partition at 4 threads:

============================ ================ ================ ==================
Stage                        Setup at SS      Hold at FF       Design rule misses
============================ ================ ================ ==================
``4_cts``                    -4.1 ps          +8.9 ps          0
``5_1_grt``                  +5.7 ps          +10.0 ps         0
routed, ``5_eco_1_before``   -25.5 ps         -19.3 ps         3
============================ ================ ================ ==================

The routed setup miss is the credit path from ``u_part6/xb_release[1]`` to
``g_port[1].u_credit.xb_credit[5]_reg``, the hold miss the input
``ret0_credit`` to ``g_port[0].u_credit.pulse_reg``. The three design rule
misses are the scan inputs ``u_part0/scan_in[1]`` to ``[3]``, at 326.9 to
513.0 ps against the views' 320 ps.

The first ECO round first balances the partitions' clock pins and then the
top's register groups. To measure what one delay buffer adds to a group of
the top, it puts a probe buffer in front of the earliest column group,
``clkbuf_column_0``, and measures each size there. One buffer added 17.8 to
27.4 ps at SS and 9.8 to 15.7 ps at FF, more than that group lacked, so
the group needed none. The stage had no way to take the probe out again
and stopped by design::

    eco: group u_xbar.g_port\[3\].u_capture_gate.u_icg, 2 delay buffers, last BUFx6f_ASAP7_75t_L, expected +6.7 ps SS, +10.4 ps FF from the target
    Error: eco.tcl, 143 eco: the probe's group clkbuf_column_0 needs no delay

In every earlier run the probed group needed at least one buffer. The
recipe went on to the top's sign-off and the own checks without a final
database:

================================ ============================================
Check                            Result
================================ ============================================
``signoff run`` crp_partition    SIGNOFF PASS, 28 passed
``signoff run`` crp_top          SIGNOFF FAIL, 6 passed, the rest stopped on
                                 the missing ``6_final.odb``
``make views``                   VIEWS FAIL, the top's GDS, netlist, SPEF and
                                 pin order missing
cell list, both levels           CELL LIST PASS
floorplan and scan targets       met at both levels
flat timing, both modes          FAIL, ``6_final.v`` of the top missing
clock balance, partition         PASS at SS and FF
clock balance, top               FAIL, ``6_final.odb`` of the top missing
RESET-X                          PASS
scan shift                       SCAN PASS, 8 chains in the partition and 9
                                 at the top
================================ ============================================

Fix
---

Commit ``b444078`` takes the probe buffer out when its group needs no
delay: the group's root pin goes back to the net that fed the probe, and
the probe and its output net are removed. The first ECO round on the
routed top of this run is repeated with that fix in run ``e10``.

Not checked
-----------

No figure of the top after the route exists from this run. Flat timing on
the tabled views, the top's clock balance and the ECO rounds' routed
figures did not run. ``runs/signoff.csv`` stays at ``s16``, since this
run's record holds no top verdict.
