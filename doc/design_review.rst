Design review
=============

Each case below was worked through the plan from the requirements and the
plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - With a window of two unused credits, a credit forwarded at edge t is
       seen used at t+3, so credits are forwarded at t, t+1, t+3 and t+4. A
       delta16 stream on a free port is taken at 0.67 sectors per cycle and a
       delta8 stream at 0.89.
     - high
     - A window of four unused credits. Use is counted when the top captures
       the owner's flit in its return register.
     - ``rate``
   * - R2
     - Every packet end on ``MAX_FLITS`` gave up the lock and the credits, so
       an uncontended delta16 stream sent 8 flits in 10 to 11 cycles.
     - high
     - A packet that ends on ``MAX_FLITS`` keeps its lock and credits while no
       other partition wants the port (widened by S3).
     - ``rate`` for the uncontended stream, ``maxflits`` for the hand-over at
       packet ends under contention
   * - R3
     - With ``MAX_FLITS`` at 8, six raw sectors fill 7.5 flits and the seventh
       opens a new packet, so twelve raw sectors take 16 flits, not 15.
     - medium
     - ``MAX_FLITS`` resets to 10, a multiple of five.
     - ``raw``
   * - R4
     - With ``MAX_FLITS`` at 1, a raw sector needs two flits and is never sent,
       so its partition holds the port for ever.
     - medium
     - The limit only stops new sectors from joining, and a started sector
       always completes. The range is 1 to 15.
     - ``maxflits``
   * - R5
     - A credit sampled at E0 is used at E4, taken downstream at E5 and can
       return at E6 at the earliest, so four downstream credits give at most
       0.67 flits per cycle.
     - medium
     - Full rate needs at least six downstream credits plus the return
       network's turnaround, as the interface specification states.
     - ``rate``, run with exactly six credits and no turnaround
   * - R6
     - A credit through the input register, the counter, the forward, the
       partition's input register, the issue and the return register takes six
       stages against a target of five.
     - medium
     - The forward decision takes the registered pulse directly and bypasses
       the counter.
     - ``latency``
   * - R7
     - A core reset alone cleared the credit counters while the return network
       kept its count, so a port with 8 buffers and 3 flits downstream was left
       without credits for ever and an open packet never closed. Credits sent
       at power-up before the synchronized reset ended were lost.
     - high
     - New output ``ret_link_up``, low during a core reset. The network grants
       credits only while it is high, and when it falls discards partial
       packets and takes back its credits. Pulses are ignored while it is low.
     - ``reset_core`` for resets in traffic, ``credits`` for credits offered
       from power-up
   * - R8
     - ``slice_ready`` loaded 1 at edge E while the partition's reset cleared
       the input register at E+1, so the slice saw a transfer that was
       dropped.
     - medium
     - ``slice_ready`` takes its reset one stage earlier than the datapath.
     - A monitor in every run fails on a transfer at an edge with the
       partition in reset, and ``reset_core`` holds ``slice<N>_valid`` high
       through a long reset and a two-cycle pulse. A transfer in the first
       cycles after ``ret_link_up`` falls is counted as lost, not checked.
   * - R9
     - A read acknowledged by the core at 2.7 ns meets a core reset at 5.5 ns
       that clears the acknowledge and the held data, so the ``reg_clk`` side
       samples an acknowledge with data 0.
     - medium
     - The core side of the register handshake is reset by ``reg_rst_n``
       synchronized into ``clk``, not by ``rst_n``.
     - ``reset_core`` for a read in flight across a core reset and an access
       in the first cycle after it, ``reset_reg`` for the first access after a
       register-port reset
   * - R10
     - Dropping every drive with a ``p`` removed ``FILLERxp5``, the only
       one-site filler, while many approved cells are an odd number of sites
       wide, so a filled database breaks the list or leaves gaps.
     - medium
     - Physical-only cells (taps, fillers, decaps) stay on the approved list.
     - Cell-list check on the filled partition and top databases and DRC at
       sign-off. Not yet covered, since no level has been filled and signed
       off.
   * - S1
     - After a packet ends on ``MAX_FLITS``, the old owner still sees its grant
       for two cycles while the top already selects the next owner, so the old
       owner's next flits are lost.
     - high
     - ``xb_wanted`` is registered in the partition, the owner decides at issue
       whether it keeps the lock and sends ``xb_release`` with its last flit,
       and the top frees a port only on ``xb_release``.
     - ``maxflits`` for the hand-over at ``MAX_FLITS`` ends, ``contention``,
       protocol model ``lock_messages``
   * - S2
     - Two partitions each hold the lock of the other's next port, and both
       packets are cut by ``MAX_FLITS``. Neither can release its current port
       and the two wait for ever.
     - high
     - A lock of a port other than the current one is released as soon as
       another partition wants it. Only the current port's lock waits for a
       packet end.
     - ``contention`` for crossing port sequences, protocol model
       ``lock_messages``
   * - S3
     - With two locks per partition, a slice that cycles through ports 0, 1, 2
       and 3 gets half of its throughput.
     - medium
     - Locks and credits are kept between packets on up to all four ports
       while no other partition wants them.
     - ``rate`` measures a lone slice cycling through the four ports at 100
       sectors per 100 cycles, and ``contention`` runs it beside other
       slices.
   * - S4
     - After a two-cycle core reset, credit pulses launched before the reset
       are counted again and overrun the return buffers.
     - high
     - The core reset is stretched, so ``ret_link_up`` stays low for at least
       16 cycles, and the return network must stop its earlier pulses within
       that time.
     - ``reset_core`` for a two-cycle reset and for pulses arriving after the
       link falls
   * - S5
     - The partition was closed against the full 360 ps slice budget from its
       own clock pin, while the top's clock reaches partition 0 later than the
       top's mean arrival.
     - medium
     - Port budgets count from the mean clock arrival at the registers at both
       levels, the partition's slice budget is reduced by the top's pin-to-pin
       wire, and the top's clock tree delivers the partitions' clock at the
       top's mean arrival, balanced against the partition's insertion delay.
       Closed at the first full layout run.
     - Flat timing across the hierarchy at the first full layout run, not yet
       covered
   * - R11
     - The same partition is granted the same port again while its
       ``xb_grant`` is still high, with a credit forwarded during the previous
       ownership still in flight, and takes the old grant and credit as new.
     - high
     - After a release the partition ignores grant and credit pulses of the
       port until it has seen ``xb_grant`` low. The top leaves a released port
       free for one cycle, grants the releasing partition again only after the
       other requesters, and returns the unused forwarded credits to the
       counter.
     - Protocol model ``lock_messages``, ``maxflits`` for alternating
       hand-over, ``contention``

   * - R12
     - Each core chain ended with the hop from partition 7 at the east end to
       ``scan_out[k]`` on the west edge, 840 ps of buffered wire at global
       route, and failed its functional-mode budget by 210 ps.
     - medium
     - The chains enter the partitions first and return from partition 7
       through the top's flops from east to west, so they start and end on the
       west edge and no hop crosses the die.
     - Top timing from the clock tree on, scan shift simulation of the top
   * - R13
     - The slice ports dropped straight onto the partitions' pins with no
       buffer of the top. Sign-off's electrical check wants a buffer at every
       port that switches and failed on 2,576 ports, and 162 of them missed
       hold at FF by up to 7.8 ps, since the top held their nets untouched
       (run ``s01``).
     - medium
     - The partitions stand 4.32 um, sixteen rows, above the core's south
       edge. The lowest eight rows hold one buffer for each slice port, below
       its partition pin, and the other eight are the partitions' halo.
     - Floorplan check of the top, sign-off's electrical and slack checks of
       the top
   * - R14
     - The credit counter's next value was chosen by ``forward``, which
       depends on the capture of the owner's flit, and then compared for
       saturation. The capture comes from a partition across the die, so the
       path from ``u_part6/xb_valid`` to ``credit_count`` ran through thirteen
       gates after 245 ps of wire and missed setup by 50.4 ps at SS (run
       ``s03``).
     - medium
     - The counter, the window count and the forwarded credit are worked out
       for each value of the release and the capture, saturated, and chosen
       by them at the last multiplexer. The function is unchanged.
     - ``make check-credit-equivalence`` (the two counters equal by
       induction), bench and mutants at the top, top timing from the clock
       tree on
   * - R15
     - The partitions' clock pins had an H-tree of their own and the top's
       registers a separate tree, balanced at FF. The two trees scale apart
       between corners, so the partitions' registers stood 29.5 ps before the
       top's mean at SS and 13.5 ps after it at FF (run ``s03``), and the
       port budgets lost that margin.
     - high
     - One trunk from the clock port ends in a tap above each partition. Each
       tap drives the partition's clock pin and the trees of the top's
       registers and clock gates above it, which are delayed to meet the
       partitions' registers at the mean of both corners. The trunk is shared,
       so only the trees below the taps can scale apart. After routing, the
       ECO stage balances the partitions' pins and the top's register groups
       again on the extracted wires.
     - Clock balance at both levels and corners, flat timing, both passing
       in run ``s09``
   * - R16
     - A net of 92 loads in the partition reached a routed slew of 364 ps at
       FF against 320 ps, though its estimate passed under the flow's fanout
       cap of 96 (run ``s03``).
     - medium
     - Both levels' constraints set a fanout limit of 32 loads, which
       placement builds as buffer trees on the legal placement and sign-off
       holds.
     - Sign-off's electrical check at both levels
   * - R17
     - Flat timing passed shift mode with 22,800 endpoints untimed, the
       registers behind the clock gates of every partition's header queue
       and packer and the top's return outputs, because the kit's ICG clock
       arcs carry a condition that OpenSTA reads as closed once ``SE`` is
       held at 1 (run ``s09``).
     - medium
     - The flat check reads copies of the sequential libraries without that
       condition, and fails on any unconstrained endpoint.
     - ``make flat-timing-selftest``, which fails the 1.0 session on its
       22,800 endpoints, and flat timing in the release run
   * - R18
     - The ECO stage timed a swapped pin without its wire. The top's second
       round read 11.9 ps of setup in its session and 1.3 ps once routed, on
       a path that its session put 69 ps faster than the route made it. The
       partition's routed hold of 2.0 ps at FF passed the stage unrepaired,
       under its 5 ps margin (run ``s09``).
     - medium
     - No round swaps pins. Up to three rounds each repair their source on
       its extracted wires to the margins and a guard of 2 ps, route and
       extract, and a source that keeps the margins passes unchanged. The
       partition's repair could not be routed (``DRT-1231`` on a scan enable
       pin in three attempts, run ``e03``), so its global route repairs the
       banks' input hold against 10 ps more uncertainty than the clock's,
       ahead of the detailed route.
     - Runs ``e03`` and ``s12``, and the rounds' session and routed figures
       in the release run ``s13``
   * - R19
     - The clock balance aimed at the session's estimate. Once routed, every
       partition stood 2.5 to 9.1 ps before the top's mean, on average
       4.0 ps at SS and 6.5 ps at FF (run ``s09``).
     - low
     - The later ECO rounds centre the partitions on the extracted wires,
       and the clock balance check fails a mean offset over 2 ps.
     - The clock balance check, which fails ``s09``, its self-test, run
       ``e04`` and the check in the release run
   * - R20
     - The first ECO round delayed each partition pin towards the latest one
       on its own. A delay buffer adds 27 to 42 ps at SS to pins 13 to 17 ps
       early, so the partitions still spread over 24.0 ps at SS. Its route
       check then counted 16 markers on changed nets, 8 of which the routed
       source already had, and would have kept the routed database without
       the round's repairs (run ``s12``).
     - medium
     - The first round chooses the partitions' chains together, for the
       least spread at the worse corner. A check marker is new only where
       the source's own check lacks it.
     - Run ``s12``, and the first round's balance and route check in the
       release run ``s13``

   * - R21
     - The top's tree stage balanced to the partition's tree stage insertion,
       10.0 ps longer at SS and 4.1 ps at FF than the routed partition's, and
       built every delay chain of low-Vt buffers, which grow less from FF to
       SS than the partitions' trees. The clock gates' groups had no chain.
       The routed top of ``s13`` had the partitions' mean 6.7 ps apart
       between the corners, which no buffer in the ECO stage can close
       (run ``e05``).
     - medium
     - The tree stage reads the routed partition's clock report for
       sign-off, chooses each chain's regular-Vt and dropped buffers for
       both corners, and hangs the clock gates two trunk levels above their
       taps.
     - Run ``e05``, and the clock balance check in the release run ``s15``
   * - R22
     - The ECO stage's route check sent every new marker on a changed net
       back to the router. Markers between shapes of one net alone, which
       the router leaves on every clean route of the top (196 on the routed
       top of ``s15``), outlived three passes on ``net8883`` and kept the
       second round's source, with its centring, in ``s15``.
     - medium
     - A new marker on one net alone is counted and left to sign-off's
       deck. A marker between a changed net and another shape still sends
       the net back to the router.
     - Run ``e06``, and sign-off's DRC in the release run ``s16``
   * - R23
     - The partition's views gave each input setup and hold values written
       for an edge of no slew. At the top of ``s16``, BUFx2 drivers on about
       42 fF gave 207.6 ps and 292.1 ps of slew at ``u_part7``'s
       ``cfg_class_enable[2]`` and ``[3]``. The top's sign-off read +62.4 ps
       at the first pin while flat timing missed setup at SS by 9.0 ps behind
       it (run ``e07``).
     - high
     - The views table each input's setup and hold over its slew from 5 to
       320 ps. A single value at 80 ps, tried first, charged every input
       about 26 ps and left the top's global route at -42.2 ps in ``s17``
       (run ``e08``). The ECO stage sizes the driver of a load pin over
       its slew limit.
     - The top's global route in run ``e08``. Flat timing on the tabled
       views has not run.
   * - R24
     - The ECO round's session timed every cell that its repair added
       without a wire, since the route's parasitics have none for it. In
       ``s17`` a BUFx2 that ``repair_design`` put on a configuration net
       drove 20.2 fF at 102.4 ps once routed, and the first round read
       +9.3 ps in its session and -56.9 ps once routed.
     - high
     - Each net on a new cell and each net whose pins the repair changed
       takes its placement estimate inside the route's parasitics, and the
       repair runs again on that timing. On ``s17``'s first round the
       session then read -58.3 ps before the second pass.
     - Run ``e09`` (session), ``tests/test_spef_merge.py``, and the routed
       rounds of run ``e10``
   * - R25
     - The first ECO round measures its delay steps with a probe buffer in
       front of the earliest group of the top's registers and could not
       take it out when that group needed no delay. It stopped the top of
       release run ``s18``.
     - high
     - The probe is removed when its group needs no delay.
     - The first ECO round of run ``e10``
   * - R26
     - The packer held a flit for a sector of any port one or two stages
       short of the header queue, also after the flit had waited for its
       lock or a credit, and then waited a cycle for that sector's units.
       A sector's first flit came at 15 to 17 cycles behind a lock
       handover and a credit's use at 6 or 7 cycles, with the next sector
       close behind.
     - high
     - The packer holds a flit only for the sector pushed at the last edge
       with the flit's port. Holds and waits for a later sector's units
       delay a flit by two cycles at most, and a wait for the port spends
       the whole budget, after which a sector whose units are not yet
       prefetched does not join.
     - ``latency`` (cases a to d and 1,365 sector pairs), run ``b04``
   * - R27
     - The core side of the register port performed the access again at
       every edge of a register-port reset and reloaded ``read_data`` each
       time, while the port could still sample it at its first two
       ``reg_clk`` edges. A read of a counting ``SECTOR_COUNT`` could
       return a value that the counter never held.
     - high
     - The accesses that a register-port reset repeats load no read data
       up to the fall of their request.
     - ``make read-data-hold``, run ``b04``
   * - R28
     - The ECO stage's route check sent the nets of each new marker between
       a changed net and another shape back to the router for a whole-grid
       pass, up to three passes. The router counted none of these markers,
       and routing the nets again cleared few. In ``s20`` three of four
       markers outlived three passes of 51 to 55 minutes each, and the
       first round kept its source with none of its repairs.
     - medium
     - A new marker that the router does not count is listed in the
       stage's log and left to sign-off's deck. A round that repairs setup
       alone and gains less than 1 ps on its source keeps the source
       without a route.
     - Run ``s21``, and sign-off's DRC in it
   * - R29
     - The ECO rounds time a changed net from its placement estimate on the
       platform's average layer. The first round of ``s21`` read +5.6 ps of
       setup at SS in its session, and its route laid 127 um of M2 behind
       ``place9784`` on the way to a capture gate's enable, which then
       missed by 14.5 ps. The later rounds size cells only and gained
       nothing. A net of 191 um kept 393.5 ps of slew at its far load with its
       driver at the largest size.
     - medium
     - A layer stage after the ECO rounds routes the long nets of the
       paths under the setup margin, and of the pins over their slew limit,
       again on M6 and M5.
     - Run ``s21``
   * - R30
     - The repair of R26 allowed one cycle of hold per flit and none once a
       wait for the port had spent the budget, and left out a sector with
       units whose header entered the window at the last edge once the
       budget was spent. It did not tell the next sector of a stream from
       a sector further behind. A stream of zero sectors packed two to a
       flit, each flit a packet of its own, and after a wait for the lock
       or a credit a stream's packet ended with its first flit.
     - high
     - The next sector of a stream, pushed one edge after the flit's newest
       sector, is held for and waited on without spending the budget, until
       the flit has been pending for seven cycles.
     - ``latency`` (zero streams with the lock held and from a free port, a
       mixed stream, streams behind a sector in every lock state), run
       ``b06``
   * - R31
     - The ECO rounds centred the top's clock only when the partitions'
       mean offset from the top's mean was over 1.5 ps. The layer stage's
       route after the last round moved four partition pins 1.7 ps later in
       ``s21``, which took the mean at SS from +1.5 ps to +2.3 ps against
       the clock balance check's 2 ps.
     - medium
     - The rounds centre the clock once the mean is over 1.0 ps, and stop
       at 0.5 ps.
     - Run ``s22``
   * - R32
     - The packer renewed the delay budget and the stream allowance at
       every flit. The flit after one that waited for a lock handover could
       still be held, and wait for a sector's units, although its sectors
       had waited through the same handover. Behind an idle owner, a
       delta16 sector at t and zero sectors at t+1 and t+9 gave the sector
       of t+1 its first flit after 15 cycles, and 16 with a delta16 sector
       at t+9.
     - high
     - Every hold and unit wait ends once the flit or its oldest sector
       has been pending for seven cycles. The pending count passes at each
       issue to the new head sector, less one cycle for each sector popped
       before it.
     - ``latency`` (the three cases on every partition and port), run
       ``b07``
   * - R33
     - The interface specification promised that a stream packs as if it
       were queued, while the seven-cycle limit ends a packet before the
       stream's next sector at a flit whose sectors waited for a lock
       handover or a credit. Its latency table gave a figure for a sector
       "followed by a stream" without saying which later sectors that
       covers.
     - low
     - The stream rule states the exception, and the latency table gives
       the figure with one more sector of the port and with more, at any
       spacing.
     - ``latency`` (worst over every measured sector), run ``b07``
   * - R34
     - An ECO round kept its source whenever the router ended with
       markers. In the first round of ``s25`` the router ended three times
       on 64 to 85 markers at the clock trees' BUFx12 pins beside the
       rails, which the check of the written wires did not find, and the
       top's clock stayed 11.0 ps off balance at SS.
     - medium
     - A round keeps such a route when the check of its written wires
       finds no marker that the source lacks, and leaves the router's
       markers to sign-off's DRC deck.
     - Run ``s25``, first round; DRC at sign-off

Rows S1 to S5 come from a second review of the revised lock and credit
protocol, made in the same way, and row R11 is a case that the first review
left to the protocol model. Row R12 was found at the top's first global
route, row R13 at its first sign-off, rows R14 to R16 at the first whole
``make signoff``, rows R17 to R19 in the records of release 1.0, row R20 in
the first run of release 1.0.1, row R21 in run ``e05``, row R22 in run
``e06``, row R23 in run ``e07``, row R24 in run ``s17``, row R25 in run
``s18``, rows R26 and R27 in directed cases of the bench after ``s18``,
row R28 in run ``s20``, row R29 in run ``s21``, row R30 in directed cases
of the bench after ``s21``, row R31 in the own checks of ``s21``, rows
R32 and R33 in directed cases of the bench after ``s23`` and row R34 in
run ``s25``.
