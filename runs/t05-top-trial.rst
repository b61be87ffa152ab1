Run t05: trial top with slice port buffers
==========================================

The top was taken from its synthesis to global route on the final views of
the partition of run ``p06``, outside ``make``, to try the slice port buffers
of review case R13 and the later clocks of the arbiters before the full run.
The stages were the committed scripts, with the settings named below.

Port buffer rows
----------------

With the partitions lifted by 2.16 um, ``tapcell`` cut every row under them,
since it keeps its own halo of 2 um around a macro whatever ``cut_rows`` was
given. ``buffer_ports`` then had no row near the slice pins, and the 2,576
slice buffers were legalized into the channels, all of them more than 5 um and
the farthest 169 um from the partition pin they drive. ``slice0_valid`` missed
setup by 25.2 ps at placement. A lift of 4.32 um leaves eight full rows below
the partitions, and the placement then ended at +4.7 ps with 2,623 input and
1,107 output buffers.

::

    floorplan: die 579.852 x 194.670 um, core 577.260 x 192.510 um
    floorplan: crp_partition u_part0 south R0 at (1.296, 5.400)
    [INFO RSZ-0027] Inserted 2623 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 1107 BUFx2_ASAP7_75t_L output buffers.
    worst slack max 4.7

The floorplan check, run on the top of ``t04``, fails its two new items there
as it should: the partitions stand on the core's edge, and none of the 2,576
slice pins has a buffer of the top.

Clock tree and global route
---------------------------

=========================================== =========== =========== ===========
Figure                                      4_cts_tree  4_cts       5_1_grt
=========================================== =========== =========== ===========
setup WNS at SS, late buffers BUFx4         -151.8 ps   -78.7 ps    -85.3 ps
hold at FF, late buffers BUFx4              -160.7 ps   +8.4 ps     +10.0 ps
setup WNS at SS, late buffers BUFx12        -130.7 ps   -74.7 ps
partitions 25 ps late at FF                 -198.4 ps
=========================================== =========== =========== ===========

The arbiters no longer appear among the failing endpoints at the clock tree.
What fails there falls into three groups.

``slice_valid`` into each partition misses by 72 to 79 ps. The partition's
view asks for the pin 247.3 ps before its clock, since the pin fans out to the
whole input register. The top's register nearest the mean arrival, against
which the 360 ps budget counts, arrives at 601.5 ps at SS, and the partition
pins at 325 to 361 ps. Launch and capture share only the clock port, so the
5% derates on both sides cost about 45 ps, the port buffer about 20 ps, and
the partitions run 42 ps early at SS once balanced at FF, against 16 ps in
``t03``. Clocking the partitions 25 ps late at FF (a tolerance of -25 ps)
moved the misses to the partitions' outputs and made the tree stage 47 ps
worse, so that setting was not kept.

The capture gates' enables miss by 34 to 72 ps and the credit counters by up
to 41 ps, on paths from ``u_part7`` at the east end. The gate's own clock pin
arrives 130 ps before the flops behind it.

The late clocks spread widely. At ``4_cts`` the arbiters' and credit
counters' flops arrive from 570 to 799 ps at SS, against a mean of 590 ps. One
leaf reaches them through two buffers that ``repair_clock_nets`` put on a long
branch (``wire15440``, ``max_length15439``), and the late buffers add their
delay on top. At global route this shows as a miss of 68.4 ps from
``g_port[1].u_arbiter.xb_grant[6]_reg``, clocked at 889 ps, to
``u_part6/xb_grant[1]``.

Global route needed 14 extra passes before the overflow was gone, with M2 at
31% and M4 at 28%. The overflow lay on the ``scan_mode`` and ``scan_en``
nets, whose wire buffers stand in the channels at the height of the
partitions' west pins, so the nets have to pass under or over the
partitions. The same happened in ``t03``, where it also cleared.

What was kept
-------------

The full run takes the lift of 4.32 um, the arbiters and the return valid and
last flops on the late clock with BUFx12 late buffers, and the partition
tolerance of 10 ps. The balance of the partitions against the top's flops,
the clock of the capture gates and a late clock that is built as a branch of
its own rather than as buffers on a leaf remain open.
