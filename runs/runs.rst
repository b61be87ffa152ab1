Runs
====

Each row is one run that decided something. Setup and hold slack are at the
SS and FF corners with 30 ps and 8 ps of uncertainty and 5% derates. Slack
before clock tree synthesis uses ideal clocks and estimated wires. Every
figure that rests on the register file's typical-only model is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``p01``
     - crp_partition
     - synthesis, depth 24
     - -3.4
     - -4.6
     - -14.5
     - 
     - 
     - 3,645 (16,321 cells)
   * - ``p02``
     - crp_partition
     - synthesis, depth 28, retimed queue
     - +208.0 (depth 24)
     - 0
     - 
     - 
     - 
     - 3,742 (16,699 cells)
   * - ``p03``
     - crp_partition
     - placement
     - +60.0
     - 0
     - 
     - 
     - 
     - 4,198, die 63.18 x 127.98
   * - ``p04``
     - crp_partition
     - detailed route, depth 24
     - +30.4 (global route)
     - 0
     - +10.0 at FF
     - 0
     - 0
     - 4,488, 60% of the core
   * - ``p05``
     - crp_partition
     - final, sign-off layout and timing checks, depth 24
     - +29.5
     - 0
     - +5.1
     - 
     - 9,396 router check markers
     - 3,328 cells, 60.0% of the core
   * - ``t01``
     - crp_top
     - placement
     - +5.8
     - 0
     - 
     - 
     - 
     - 67,253 with partitions, die 579.85 x 190.35
   * - ``t02``
     - crp_top
     - clock tree
     - +10.5
     - 0
     - -9.7 at FF
     - 
     - 
     - 
   * - ``t03``
     - crp_top
     - global route, chains returning west, depth-24 partition views
     - +2.2
     - 0
     - +0.8 at FF
     - 0
     - 
     - 65,674, 62% of the core
   * - ``t04``
     - crp_top
     - detailed route and final of ``t03``, no ECO
     - -31.7
     - -238.6
     - -0.5 at FF
     - 
     - 0 router violations
     - 65,674, 62% of the core
   * - ``p06``
     - crp_partition
     - final and GDS at depth 28, ECO set aside
     - -1.8
     - -2.4
     - +4.8 at FF
     - 0
     - 0 router violations
     - 4,623, 60% of the core
   * - ``s01``
     - both
     - whole sign-off run of ``p06`` and ``t04``
     - -0.041 partition, -76.2 top
     - 
     - +4.7 partition, -7.8 top
     - 
     - 0 in the partition's deck
     - 3,463 of cells, partition
   * - ``s01b``
     - crp_partition
     - bench, gatesim and structure again after the fixes of ``s01``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``t05``
     - crp_top
     - global route, trial on the views of ``p06`` with slice port buffers
     - -85.3
     - -638.2
     - +10.0 at FF
     - 0 after 14 extra passes
     - 
     - die 579.85 x 194.67
   * - ``p07``
     - crp_partition
     - final, in the first whole ``make signoff``, ECO stage off
     - -22.4
     - -123.9
     - +4.7 at FF
     - 0
     - 0 router violations
     - 4,620, 60% of the core
   * - ``s02``
     - crp_partition
     - sign-off of ``p07``, cut off during the route of the top ``t06``
     - -21.6
     - 
     - +4.7
     - 
     - 0 in the partition's deck
     - 
   * - ``p08``
     - crp_partition
     - final, in the recorded ``make signoff``, fanout cap on the legal placement
     - +7.4
     - 0
     - +4.6 at FF
     - 0
     - 0 router violations
     - 4,627, 60% of the core
   * - ``t07``
     - crp_top
     - final, in the recorded ``make signoff``
     - -50.4
     - -1,042.9
     - +3.2 at FF
     - 0 after 14 extra passes
     - 0 router violations
     - 67,506, 61% of the core
   * - ``s03``
     - both
     - whole sign-off run of ``p08`` and ``t07`` with the project's own checks
     - +7.1 partition, -50.4 top
     - 
     - +4.6 partition, +0.1 top
     - 
     - 0 at both levels
     - 3,466 of cells, partition
   * - ``p09``
     - crp_partition
     - detailed route and final, fanout limit of 32
     - +40.7
     - 0
     - +2.0 at FF
     - 0
     - 0
     - 4,581, 60% of the core
   * - ``t08``
     - crp_top
     - global route, shared clock trunk
     - +5.7
     - 0
     - +10.0 at FF
     - 0
     - 
     - 
   * - ``s04``
     - both
     - whole sign-off run after the closure fixes, partition SIGNOFF PASS,
       top SIGNOFF FAIL on setup, slew and static drop
     - +40.7 partition, -2.5 top
     - 0 partition, -2.5 top
     - +2.0 partition, +4.4 top
     - 0
     - 0 judged at both levels
     - 3,421 of cells, partition
   * - ``s05``
     - both
     - whole sign-off run with the grid of ``g01``, SIGNOFF PASS at both
       levels, own checks of clock balance and flat timing fail at the top
     - +40.7 partition, +9.7 top
     - 0 at both levels
     - +2.0 partition, +8.0 top
     - 0
     - 0 judged at both levels
     - 3,421 of cells, partition
   * - ``s09``
     - both
     - whole sign-off run with the ECO stage's clock balance and, in a second
       invocation, its second round, SIGNOFF PASS at both levels and every
       own check passes
     - +40.7 partition, +1.3 top (first round alone -1.6)
     - 0 at both levels
     - +2.0 partition, +4.4 top
     - 0
     - 0 judged at both levels
     - 3,421 of cells, partition
   * - ``s10``
     - both
     - ``s09`` repeated from a clean checkout of ``8a80892`` in one
       invocation, SIGNOFF PASS at both levels and every own check passes
     - +40.73 partition, +1.303 top
     - 
     - +1.955 partition, +4.426 top
     - 
     - 
     - 
   * - ``s12``
     - both
     - whole sign-off run with the banks' hold repaired at global route,
       stopped in the top's first ECO round on old check markers
     - +44.2 partition
     - 0 partition
     - +7.1 partition (s11: +2.0)
     - 0
     - 0 router violations, 273 check markers on the routed top
     - 4,599 partition, 388 hold buffers
   * - ``s13``
     - both
     - release run of 1.0.1 from a clean checkout of ``4ff99de``, partition
       SIGNOFF PASS, stopped in the top's sign-off; the first ECO round
       kept its source on one check marker, the second kept its margins
       once routed, and the clock balance missed its tolerance
     - +44.2 partition; top +13.4 session and +13.7 routed (second round),
       +13.7 routed (third)
     - 0
     - +7.1 partition; top +7.5 session and +8.0 routed (second round),
       +8.1 routed (third)
     - 0
     - 0 router violations, 0 new check markers (second round)
     - 
   * - ``c02``
     - crp_top
     - flat timing in shift mode on the final files of ``s09``, 22,800
       untimed endpoints before and 0 after
     - +42.1 at SS (shift)
     - 0
     - +23.0 at SS, +2.0 at FF (shift)
     - 
     - 
     - 
   * - ``e01``
     - crp_partition
     - ECO stage on a copy of a new route, ``ECO=force``, windowed route stopped at 30% of its first pass
     - +40.7 (routed)
     - 0
     - +2.0 at FF (routed)
     - 
     - 0 router violations (routed)
     - 
   * - ``e02``
     - crp_top
     - ECO stage with clock balance on a copy of the build of ``s05``, routed
       database kept on a new M3 corner spacing
     - +11.0 (session, before the route)
     - 
     - +5.0 at FF (session, before the route)
     - 
     - 0 router violations, 1 check marker
     - 219 hold buffers
   * - ``e03``
     - both
     - ECO rounds on copies of the build of ``s09``: the top's second round
       without pin swaps, the partition's hold repair stopped on
       ``DRT-1231`` in three attempts
     - +13.4 session, +11.6 routed (top, second round)
     - 0
     - +7.5 session, +7.2 routed at FF (top); +2.0 (partition, kept)
     - 
     - 0 router violations, 0 check markers (top, second round)
     - 
   * - ``e04``
     - crp_top
     - clock centring in the second ECO round on a copy of the build of
       ``s09``, partitions on average +1.9 ps at SS and -2.1 ps at FF once
       routed, from -3.9 and -6.4
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``e05``
     - crp_top
     - tree stage aimed at both corners on the placement of ``s13``, top's
       mean 1.9 ps before the partitions at SS and 0.2 ps after at FF; two
       routed trials with the partitions' pins spread by the trunk's layers
     - +7.7 (global route, gates two levels up)
     - 0
     - +10.0 at FF (global route)
     - 0
     - 
     - 
   * - ``g01``
     - crp_top
     - power grid on the floorplan, static drop estimate 0.53% and 1.05%
       against 7.22% and 10.70% for the grid of ``s04``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``b01``
     - crp_top
     - four-state reset simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``s14``
     - crp_top
     - release run started on ``6d560d5`` with the top's trunk on M6 and M7,
       stopped in the top's global route, still in overflow after an hour
     - 
     - 
     - 
     - overflow after 94 extra iterations
     - 
     - 
   * - ``s15``
     - both
     - release run of 1.0.1 from a clean checkout of ``a05cbea``, partition
       SIGNOFF PASS; the top's first ECO round kept its margins and the
       clock balance's tolerance once routed, the second kept its source on
       four check markers of one net
     - +46.1 partition; top +12.5 session and +14.2 routed (first round)
     - 0
     - +7.1 partition; top +7.0 session and +7.4 routed (first round)
     - 0
     - 0 router violations (first round)
     - 
   * - ``e06``
     - crp_top
     - second and third ECO rounds on a copy of ``s15``'s first round, with
       markers on one net left to sign-off's deck; mean offset +1.8 ps at
       SS and -1.8 ps at FF once routed
     - +12.1 routed (second round), +12.2 (third)
     - 0
     - +7.3 routed (second round), +7.4 (third)
     - 0
     - 0 router violations
     - 
   * - ``s16``
     - both
     - release run of 1.0.1 from a clean checkout of ``157cf7a``, SIGNOFF
       PASS at both levels; own checks in a second invocation after the
       first rebuilt the top; flat timing misses setup at SS by 9.0 ps,
       clock balance mean +1.7 ps at SS and -1.8 ps at FF
     - +46.1 partition; top +13.0 (third round routed, sign-off)
     - 0
     - +7.1 partition; top +7.5 (sign-off)
     - 0
     - 0 (sign-off's windows)
     - 
   * - ``e07``
     - both
     - flat session of ``s16`` with one input driver of ``u_part7`` sized up,
       its endpoint from -9.0 to +46.5 ps
     - -1.2 (flat, func, SS)
     - 
     - 
     - 
     - 
     - 
   * - ``s17``
     - both
     - release run of ``446c000``, views at an 80 ps input edge; the top's
       first two ECO rounds lost 66 and 54 ps once routed, stopped
     - -39.4 (top, second ECO round)
     - -94.6
     - +7.3
     - 
     - 
     - 
   * - ``e08``
     - crp_top
     - global route on partition views tabled over input slew
     - +5.7 (``s17``: -42.2)
     - 0.0
     - +10.0
     - 
     - 0 misses
     - 
   * - ``e09``
     - crp_top
     - ECO session on ``s17``'s routed top with the changed nets timed from
       their placement estimate; route stopped for want of memory
     - +12.3 (session; without the estimate +9.3, routed in ``s17`` -56.9)
     - 
     - +7.1
     - 
     - 
     - 
   * - ``s18``
     - both
     - release run of ``76f9d03`` with tabled views; partition signed off,
       the top's first ECO round stopped on the clock balance's probe
     - -25.5 (top, routed source)
     - -90.4
     - -19.3
     - 
     - 
     - 
   * - ``e10``
     - crp_top
     - ECO rounds of ``b444078`` on ``s18``'s routed top, two of three
       rounds routed, stopped in the third
     - +12.7 (second round routed; session +12.7)
     - 0.0
     - +4.9
     - 
     - 0 misses
     - 
   * - ``s20``
     - both
     - release run of ``56c1656`` with the packer and read data repairs;
       partition signed off; the top's first ECO round kept its source after
       three passes of its route check, stopped as the second began
     - +30.6 (partition, sign-off); -35.6 (top, routed source), +5.6 (top, first round's session)
     - 0.0
     - +4.7 (partition, sign-off); +1.6 (top, routed source)
     - 
     - 
     - 
   * - ``s21``
     - both
     - ``s20``'s build resumed with the ECO route check's listed markers and
       the layer stage, four invocations; SIGNOFF PASS at both levels, flat
       timing passed, clock balance missed its mean at SS by 0.3 ps
     - +30.6 (partition); +14.4 (top, sign-off), -14.5 (top, before the
       layer stage), +16.5 (flat)
     - 0.0
     - +4.7 (partition); +7.4 (top); +1.0 (flat)
     - 
     - 0 violations
     - 
   * - ``b02``
     - both
     - bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``b03``
     - both
     - bench, coverage and mutants, survivors killed or proved equivalent
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``e11``
     - crp_partition
     - partition of ``6a8ad1f`` to its tree stage at 4 threads, for the
       issue decision's slack before the repairs
     - +40.5 (decision +48.6)
     - 0.0
     - +7.0
     - 
     - 
     - 
   * - ``b04``
     - both
     - sector pairs, credit probes and register-port resets, before and
       after the packer and read data repairs
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``b05``
     - both
     - packing checks for packer mutants 91, 98 and 108
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``b06``
     - both
     - zero and mixed streams and streams behind a sector, before and after
       the stream repair of the packer
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``s22``
     - both
     - clean clone of ``22ed83f``; partition final, sign-off failed its die
       area goal (8,109.8 um2) and the old zero stream check; top routed,
       stopped in its first ECO round
     - +34.6 (partition); -9.8 (top, routed)
     - 0.0; -25.9 (top, routed)
     - +4.5 (partition); +0.4 (top, routed)
     - 
     - 0 violations (partition)
     - 8,109.8 (partition die)
   * - ``s23``
     - both
     - clean clone of ``26f42c2``; SIGNOFF PASS for the partition, top
       routed, stopped in its first ECO round
     - +39.2 (partition, sign-off), +45.6 (decision +56.1, tree); -24.6
       (top, routed)
     - 0.0; -24.6 (top, routed)
     - +4.2 (partition, sign-off); -3.1 (top, routed)
     - 
     - 0 violations (partition)
     - 8,092.7 (partition die)
   * - ``b07``
     - both
     - sectors behind a lock handover, before and after the packer's
       pending count carries over each issue
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``s23``, resumed
     - crp_top
     - build folder of ``s23`` resumed on ``e3e1b22``; two routed ECO rounds, the partitions'
       clock mean +2.5 ps at SS against 2.0 ps; stopped in the third
       round's route
     - +6.2 (top, round 2 routed)
     - 0.0
     - +8.6 (top, round 2 routed)
     - 
     - 0 misses (top, round 2 routed)
     - 
   * - ``s24``
     - both
     - clean clone of ``b32f52d``; SIGNOFF PASS for the partition, top
       routed, stopped in its first ECO round
     - +26.6 (partition, sign-off), +16.6 (decision +50.9, tree); -22.2
       (top, routed)
     - 0.0; -45.2 (top, routed)
     - +7.0 (partition, sign-off); -5.1 (top, routed)
     - 
     - 0 violations (partition)
     - 8,089.4 (partition die)
   * - ``b08``
     - both
     - bench cases for the packer mutants that outlived the bench;
       survivors 2, 105, 107 (partition) and 22 (top)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``s25``
     - both
     - clean clone of ``5e6cf11``, brought to ``b360ef9`` for the top's ECO
       stage; SIGNOFF PASS for the partition, top through its first ECO
       round, stopped in the second
     - +26.6 (partition, sign-off); +5.3 (top, round 1 routed)
     - 0.0
     - +7.0 (partition, sign-off); +7.3 (top, round 1 routed)
     - 
     - 0 misses (top, round 1 routed), 64 router markers left to the deck
     - 8,089.4 (partition die)

``c01`` records each of the project's own checks failing on a bad input.
The records are in this folder, one file a run, with the placement pictures
``crp_partition_place.png`` and ``crp_top_place.png`` of ``p03`` and ``t01``
and the final layout pictures ``crp_partition_final.png`` of ``s24`` and
``crp_top_final.png`` of ``s21``. ``signoff.csv`` holds the sign-off
figures of the partition of ``s24`` and of the top of ``s21``.
``s21-paths.rst`` holds the worst paths of ``s21``, ``s16-paths.rst``
those of ``s16`` and ``s09-paths.rst`` those of release 1.0, which
``scripts/path_excerpt.py`` generates from the sign-off reports.
