Run s16: the release run of 1.0.1
=================================

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record``
started from a clean checkout of commit ``157cf7a`` with an empty build
folder, in one invocation, at 16:24. It gave SIGNOFF PASS at both levels
and wrote the hand-off views. Its own checks then began to rebuild the top
and the invocation was stopped at 20:25 (section Own checks).
Against ``s15`` it adds one change, review case R22: a new marker of the ECO
stage's route check on one net alone is left to sign-off's deck (run
``e06``).

Partition
---------

The partition repeated ``s15`` stage by stage, with the same placement and
tree databases and the same reports::

    6_final: setup WNS 46.1 ps TNS 0.0 ps at SS, hold 7.1 ps at FF and 18.7 ps at SS, 0 design rule misses
    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top up to the ECO stage
-----------------------

The top also repeated ``s15`` up to its routed database::

    cts: top's mean arrival at SS 470.2 ps, partitions' registers 472.7 ps
    cts: top's mean arrival at FF 301.6 ps, partitions' registers 301.3 ps
    5_1_grt: setup WNS 6.1 ps TNS 0.0 ps at SS, hold 10.0 ps at FF and 21.5 ps at SS, 0 design rule misses
    5_eco_1_before: setup WNS -21.6 ps TNS -47.5 ps at SS, hold -5.3 ps at FF and 9.6 ps at SS, 11 design rule misses
    eco: before balance, partitions on average +5.9 ps SS, +1.0 ps FF from the top's mean

ECO rounds
----------

Every round routed in one pass. The first and second rounds each left four
new markers on one net alone, which now go to sign-off's deck, and no new
marker between nets::

    eco: 1300 nets changed, router 0 violations, check 0 new markers between changed nets and others, 4 new on one net alone, 210 others
    eco: round 1 routed, setup 14.2 ps at SS (+1.6 ps from the session), hold 7.4 ps at FF (+0.4 ps)
    eco: 163 nets changed, router 0 violations, check 0 new markers between changed nets and others, 4 new on one net alone, 210 others
    eco: round 2 routed, setup 13.2 ps at SS (-0.1 ps from the session), hold 7.3 ps at FF (+0.2 ps)
    eco: 71 nets changed, router 0 violations, check 0 new markers between changed nets and others, 0 new on one net alone, 214 others
    eco: round 3 routed, setup 13.0 ps at SS (+0.2 ps from the session), hold 7.5 ps at FF (-0.3 ps)

======= ============== ============== ============== ============== ============ =========
Round   Session setup  Routed setup   Session hold   Routed hold    Cells        Route
        at SS          at SS          at FF          at FF          changed
======= ============== ============== ============== ============== ============ =========
1       +12.5 ps       +14.2 ps       +7.0 ps        +7.4 ps        135          27.9 min
2       +13.3 ps       +13.2 ps       +7.1 ps        +7.3 ps        17           25.8 min
3       +12.8 ps       +13.0 ps       +7.8 ps        +7.5 ps        3            23.8 min
======= ============== ============== ============== ============== ============ =========

Each round's routed and extracted result lies within 1.6 ps of its session
and keeps the stage's margins of 10 ps of setup at SS and 5 ps of hold at
FF. In ``s15`` the first round needed a second route pass for markers on
``net9669`` alone, and the second round kept its source.

Clock balance
-------------

Partitions against the top's mean, from the stage's own report:

================== ========== ========== ====================== ======================
Point              SS mean    FF mean    SS range               FF range
================== ========== ========== ====================== ======================
before the stage   +5.9 ps    +1.0 ps    -13.3 to +23.4 ps      -13.9 to +14.7 ps
round 1, routed    -1.7 ps    -3.5 ps    -4.7 to +2.7 ps        -8.2 to +2.8 ps
round 2, routed    +1.7 ps    -1.8 ps    -4.6 to +6.5 ps        -6.1 to +4.4 ps
round 3, routed    +1.7 ps    -1.8 ps    -4.9 to +4.9 ps        -6.1 to +3.1 ps
================== ========== ========== ====================== ======================

The clock balance check on the final files agrees with the stage to
0.1 ps::

    CLOCK BALANCE crp_top SS: clk 1671 registers, insertion 477.2/489.4/505.6 ps, skew 28.4 ps; reg_clk 79 registers, insertion 71.3/77.1/81.7 ps, skew 10.4 ps; partitions off by up to -4.9 ps against 10 ps, mean +1.7 ps against 2.0 ps: PASS
    CLOCK BALANCE crp_top FF: clk 1671 registers, insertion 301.4/313.0/326.0 ps, skew 24.6 ps; reg_clk 79 registers, insertion 41.6/47.3/51.2 ps, skew 9.7 ps; partitions off by up to -6.1 ps against 10 ps, mean -1.8 ps against 2.0 ps: PASS

The mean offset is within the 2 ps bound at both corners, by 0.2 ps at
FF (run ``e06`` gives the limit of sizing).

Sign-off
--------

::

    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ============================ ============================
Figure                           crp_partition                crp_top
================================ ============================ ============================
setup, func, SS                  +46.08 ps                    +12.96 ps
hold, func, FF                   +7.069 ps (estimate)         +7.459 ps
setup, shift, SS                 +5,780 ps                    +114.6 ps
hold, shift, FF                  +7.069 ps                    +7.459 ps
slew, SS                         295.7 ps, no pin over        315.9 ps, no pin over
static drop, VDD and VSS         0.623% and 0.619%            0.587% and 1.203%
power                            36.839 mW                    303.54 mW
port skew of ``clk``, SS         15.4 ps                      14.3 ps
clock slew, TT                   34.5 ps                      49.3 ps
DRC windows                      36 of 91                     232 of 1,160
================================ ============================ ============================

The top's worst setup path at SS runs from ``u_part6/stat_sector`` to
``u_regs.sector_count[214]_reg``, and its worst hold path at FF from
``u_xbar.ret_flit[599]_reg`` to ``u_xbar.ret_flit[405]_reg/SI``
(``runs/s16-paths.rst``). ``runs/signoff.csv`` holds the figures that
``--record`` wrote.

Own checks
----------

After the top's sign-off and ``make views`` (VIEWS PASS, 17 files), the
recipe's ``make -k check-cells ...`` ran without the partition's final
views. ``check-cells`` takes every database of a level as a prerequisite,
and without those views the top's tree stage reads the partition's tree
stage clock report, so its content stamp changed and make rebuilt the top
from its tree stage on. The tree and global route stages had been rewritten
and the detailed route had started when the invocation was stopped. The
signed-off final database, its GDS and the ECO rounds were untouched.

The rewritten stages were put back from ``s15``, whose top is the same up
to its routed database: the routed database of ``s15`` and of this run have
the same MD5 (``339d1941``), and every content stamp of the top's stages
then matched its inputs again. Their logs and reports are those of
``s15``. Commit ``6133227`` makes every make of the recipe read the
partition's final views. The recipe's own-check lines then ran as a second
invocation on the same build folder, with ``PARTITION_VIEWS=final``:

::

    VIEWS PASS: 17 files in build/handoff
    CELL LIST PASS
    FLAT crp_top func SS: setup WNS -9.0 ps (2 failing), hold WNS 19.3 ps (0 failing), 0 unconstrained endpoints: FAIL
    FLAT crp_top func FF: setup WNS 210.1 ps (0 failing), hold WNS 2.9 ps (0 failing), 0 unconstrained endpoints: PASS
    FLAT crp_top shift SS: setup WNS 114.6 ps (0 failing), hold WNS 19.3 ps (0 failing), 0 unconstrained endpoints: PASS
    FLAT crp_top shift FF: setup WNS 231.1 ps (0 failing), hold WNS 2.9 ps (0 failing), 0 unconstrained endpoints: PASS
    RESET-X PASS: control outputs known in 120 clk cycles and 19 reg_clk cycles from the first edge after reset release, ret_link_up high from cycle 19, every slice_ready high from cycle 20
    SCAN PASS: 8 chains of 594 to 595 flops, every pattern bit out after exactly the chain length

Both floorplan checks passed ("floorplan and scan targets met"), and the
cell checks gave 0.0% SLVT in the partition (0 of 21,951 cells) and 0.4% at
the top (93 of 21,874).::

    SCAN PASS: 9 chains of 79 to 4969 flops, every pattern bit out after exactly the chain length

The second invocation ended with status 1, from flat timing alone.

Flat timing fails on two endpoints::

    u_part7/class_enable[2]_reg/D (SDFHx1_ASAP7_75t_L) 1314.1 1323.0   -9.0 (VIOLATED)
    u_part7/class_enable[3]_reg/D (SDFHx1_ASAP7_75t_L) 1307.7 1308.9   -1.2 (VIOLATED)

Both start at ``u_regs.cfg_class_enable`` and reach ``u_part7`` through
``place9084``, ``place9083`` and ``place9082``. The last is a BUFx2 on
41.1 fF, with 207.6 ps of slew, and the partition's first hold buffer
behind the pin then takes 167.3 ps::

     3   41.1  207.6  135.9 1040.8 v place9082/Y (BUFx2_ASAP7_75t_L)
     1    0.8   24.0  167.3 1208.1 v u_part7/hold6318/Y (BUFx2_ASAP7_75t_R)

The top's sign-off reads +62.4 ps at the pin ``u_part7/cfg_class_enable[2]``
through the partition's slow view, whose setup constraint there is a single
value::

    timing_type : setup_rising;
    rise_constraint(scalar) { values("-48.82247"); }
    fall_constraint(scalar) { values("-39.97130"); }

The views are written from the constraints without an input driver, so the
constraint holds for an edge of no slew. At this pin's slew the partition's
input path is about 71 ps longer than the view says. In ``s09`` flat timing
gave +9.8 ps on the same mode and corner.

What failed or went unchecked
-----------------------------

* Flat timing fails in func mode at SS by 9.0 ps, so release 1.0.1 is not
  made. A probe on the flat session alone sized one driver up and read
  +46.5 ps on that endpoint (run ``e07``). No fix is in the flow. Bounding the slew at the partitions' inputs in
  the top, and writing the views for that slew, is the fix to try.
* The own checks did not run in the first invocation, and the top's tree
  and global route stages were restored from ``s15`` by their content.
* Whether sign-off's 232 DRC windows of the top hold the single-net markers
  that the ECO rounds left was not checked.
* The partition's hold at FF rests on the register file's typical view.
