Tuolumne-CRP plan
=================

Tuolumne-CRP is the compressed reply packer of the GPU's memory return
network. The GPU has 96 L2 slices and places twelve of these blocks, each
serving eight slices and driving four return ports. Every slice feeds its own
partition, ``crp_partition``, which compresses 32-byte sectors into 64-bit
units and packs them with their headers into 256-bit flits. The top level,
``crp_top``, holds the eight partitions (``u_part0`` to ``u_part7``), the
8-to-4 flit crossbar, a round-robin arbiter and a credit counter for each
return port, and the register port. The partition is hardened once and placed
eight times.

The core clock ``clk`` runs at 1.1 GHz, one-eighth of the 8.8 Gb/s HBM3E pin
rate, which keeps the return network locked to the memory stacks. The block is
built in ASAP7 on the approved cell list and timed at the SS corner (0.63 V,
100 C) with 5% OCV, with hold also checked at FF. It holds about 215,000 cells
and 32 SRAM macros, which is about 25,000 cells in each partition and 15,000 in
the top, or 40,000 unique. These counts are estimates until the first
synthesis of each level.

Ports, registers, data formats, the lock and credit protocol and the resets
are specified in *Tuolumne-CRP interface* (the interface specification). This
document gives the structure behind them, its clocking, floorplan and budgets.

Partition
---------

Units and stages
~~~~~~~~~~~~~~~~

A sector moves from the slice port on the partition's south edge to the
crossbar link on its north edge through six units. E0 is the edge at which the
input register takes the sector, and stage En is the register loaded n edges
later.

===== ======================= =================================================================
Stage Unit                    Work
===== ======================= =================================================================
E0    ``crp_slice_in``        Input register for header and data. ``slice_ready`` is a register.
E1    ``crp_pattern``         Seven 32-bit differences from ``w0`` and the word equalities.
E2    ``crp_pattern``         Delta range detection (8 and 16 bits), zero and constant flags.
E3    ``crp_encoder``         Class choice under ``CLASS_ENABLE``, unit packing, class code in the header.
E4    ``crp_staging``,        Rotated write of the units into the banks, header pushed into the queue.
      ``crp_header_queue``
E5    ``crp_staging``         Bank read, with the address sampled at this edge.
E6    ``crp_packer``          Read data captured in the unit prefetch registers.
E7    ``crp_packer``          Flit issue into the ``xb_*`` output registers.
E8    ``crp_xbar`` (top)      Return register, driving ``ret<M>_*``.
===== ======================= =================================================================

Staging buffer
~~~~~~~~~~~~~~

The staging buffer ``crp_staging`` is a circular buffer of 512 units in four
banks of 128 x 64 bits (``fakeregfile_128x64`` behind the wrapper
``crp_sram_bank``), each with one read and one write port. Unit address ``u``
is held in bank ``u mod 4`` at row ``u div 4``. A sector of ``n`` units written
at pointer ``p`` goes to banks ``p mod 4`` to ``(p + n - 1) mod 4``, so the
encoder's unit vector is rotated by ``p mod 4`` and each bank is written at
most once per cycle. The read side takes the next four units of the stream,
which again lie in four different banks, so every bank can be written and read
in every cycle. This is the continuous-flow, rotated-bank addressing of *A
Continuous-Flow Mixed-Radix Dynamically-Configurable FFT Processor* (Jacobson),
section 2.2 (Memory-Based Architecture) and section 3.4 (Address Generation).
There the memory of a word is a sum of its address digits modulo four, so that
the four words of a butterfly come from four memories. Here the address is a
single stream counter and the bank is the address modulo four.

A unit counts as readable from the edge after its write, so no bank reads the
row that it writes at the same edge. Occupancy is bounded by the header queue,
at four units per entry, plus the packer's prefetch registers, so the banks
never fill. ``crp_staging`` asserts both rules.

Header queue
~~~~~~~~~~~~

The header queue ``crp_header_queue`` holds ``HEADER_QUEUE_DEPTH`` entries
of the 64-bit header. The class code in bits 4:2 gives the sector's unit
count. Each entry is a row of flops written in place behind its own
``crp_clock_gate``, enabled by the write of that entry, with ``scan_en`` as
test enable. Write and read pointers are one-hot, so the packer sees the four
entries at the head through a plain AND-OR read and pops zero to four of them
per cycle. The queue keeps its entries in four lanes, entry ``e`` in lane
``e mod 4``, so the depth is a multiple of four.

``slice_ready`` is high in a cycle only when at least six entries were free
in the cycle before, whether or not E0 to E3 hold a sector. The six cover a
sector in each of E0 to E3 and a transfer at each of the next two edges.

``HEADER_QUEUE_DEPTH`` moves the partition's size most. It may be 16 to 30
and is chosen at trial synthesis. Each step of four entries is 260 scan flops
and four clock gates. Trial synthesis at SS gave 16,353 cells for the
partition at a depth of 24 and 16,699 at 28, so the depth is 28, the allowed
depth nearest to the plan's 25,000 cells (run ``p02-depth`` in the run table).
The partition is smaller than the plan's estimate because the staging buffer
holds the units and the header queue holds only headers.

Packer
~~~~~~

The packer ``crp_packer`` builds at most one flit per cycle from the slot
stream, a header slot followed by the sector's units, following the packet
rules of the interface specification. A flit that needs units not yet in the
prefetch registers waits, so no flit but the last of a packet has an empty
slot. The prefetch registers hold three units per bank lane.

A sector's header enters the head window one cycle before its units reach
the prefetch registers. A flit that ends where the next sector could start
is held for a cycle while that next sector is the one pushed at the last
edge and has the flit's port. A sector pushed one edge after the flit's
newest sector is the next sector of a stream. For it the flit is held, and
waits for its units, without cost. For any other sector each flit has a
budget of two delay cycles, renewed when a flit leaves. A hold needs an
unspent budget and spends one cycle. A sector with units whose header entered the window at the last edge
joins while at most one cycle is spent, and each cycle that the flit waits
for its units spends one. A sector without units joins whatever is spent.
A cycle in which the flit's port is not ready spends the whole budget.
Every hold and unit wait ends once the flit or its oldest sector has been
pending for ``WAIT_LIMIT`` (seven) cycles, the wait of a lone sector behind
a lock handover. The pending count does not restart at a flit's issue. It
passes to the sector that becomes the head, less one cycle for each sector
popped before it, since sectors are pushed at most one an edge. The count
is exact for a stream and never short, and it saturates at 15. A sector
that waited through an earlier flit's wait for its lock therefore holds no
later flit past 14 cycles. A stream offered every cycle on one port packs as if it were queued, four
zero sectors or two constant sectors to a flit, in packets of
``MAX_FLITS`` flits, except that its packet may end at a flit whose oldest
sector waited for a lock handover or a credit.

The packer keeps a lock state and a credit count for each return port.

========= ====================================================================================
State     Meaning and exit
========= ====================================================================================
FREE      No request. Goes to WANT at the next edge, raising ``xb_req``, when the port is the
          current port (head sector or open packet) or the next sector's port.
WANT      Goes to OWN at the edge after ``xb_grant`` is seen high. A request is never
          withdrawn before its grant, since a grant may be in flight.
OWN       Counts ``xb_credit`` pulses, at most four, less one per flit. Releases with the last
          flit of a packet when ``xb_wanted`` is high, or at once without a flit when the port
          is not the current port and ``xb_wanted`` is high.
GONE      Released, with ``xb_release`` high, ``xb_req`` low and the credits discarded.
          Ignores grant and credit pulses until ``xb_grant`` is seen low, then goes to FREE.
========= ====================================================================================

While no other partition wants a port, its lock and credits are kept after a
packet ends, on up to all four ports.

The issue decision (credit check, port compare, unit count) is taken in one
cycle from registered state and the registered ``xb_credit``, ``xb_grant`` and
``xb_wanted`` inputs, and the alignment muxes take their one-hot selects from
it. This is the partition's critical path, held to about 25 gate levels at the
SS corner. The slot types come only from the class codes of the four head
entries, the offset into the head sector and the number of valid entries, and
the 64-bit slot muxes are about three levels deep.

Every partition port except ``scan_*`` is registered inside the partition,
the crossbar-link and configuration inputs included. ``cfg_enable`` low
makes ``slice_ready`` fall, and what the partition holds drains.
``stat_idle`` is high when no entry, no sector in E0 to E3 and no prefetched
unit is held.

Top
---

The crossbar ``crp_xbar`` has one 8-to-1 mux per return port. Its select is the
port's owner register, which changes only between packets, so the path from a
partition's ``xb_*`` registers to the return register has no arbitration
logic in it. A flit is captured when the owner's ``xb_port`` names the port.
The return register's data bits sit behind a clock gate enabled by the capture.

Each return port has an arbiter ``crp_port_arbiter`` and a credit unit
``crp_credit``. The arbiter grants a free port in round-robin order after the
previous owner, drives ``xb_grant`` to the owner, raises ``xb_wanted`` while
another partition requests the port, and frees the port only when it samples
``xb_release`` from the owner. The credit unit keeps the counter of free
downstream flit buffers and the count of forwarded credits not yet used.
It forwards one credit per cycle to the owner while fewer than four are unused.
With the counter at zero it forwards a pulse registered in the same cycle,
bypassing the counter.

The register port is split between ``crp_reg_port``, which runs the four-phase
handshake on ``reg_clk``, and ``crp_regs``, which holds the registers and
counters on ``clk`` and drives ``cfg_*`` to the partitions. ``crp_reset_ctrl``
holds the reset synchronizers, the reset stretch and ``ret_link_up``.

Latency and throughput
----------------------

Latencies count from the edge that samples an input to the edge that launches
the output, with no contention. The targets are the specification's.

=============================================== ================================================= ====== ======
Path                                            Stages                                            Cycles Target
=============================================== ================================================= ====== ======
sector to its first flit, lock and credit held  E0 input, E1 and E2 pattern, E3 encode, E4 write  8      14
                                                and enqueue, E5 read, E6 prefetch, E7 issue,
                                                E8 return register
sector to its first flit, lock not held         as above, with the request, grant and first       10     14
                                                credit adding two
credit pulse to the flit that uses it           E0 top input register, E1 forward, E2 partition   4      5
                                                input register, E3 issue, E4 return register
=============================================== ================================================= ====== ======

The credit window is four unused forwarded credits. A credit forwarded at edge
``t`` is registered by the partition at ``t+1``, spent by the flit issued at
``t+2`` and counted as used when the top captures that flit at ``t+3``. The
forward decision at ``t+3`` still counts the credits of ``t``, ``t+1`` and
``t+2`` as unused, so a window of four lets the top forward at every edge and
an owner sends one flit per cycle.

The flit funded at ``t`` leaves the return register at ``t+3``. The return
network can take it at ``t+4`` and launch the buffer's credit pulse at the same
edge at the earliest, which the top samples at ``t+5`` and forwards again at
``t+6``. Full rate on one port therefore needs at least six downstream flit
buffers plus the network's turnaround. A delta16 stream, one flit per sector,
is the case that needs one credit per cycle.

Clocks
------

``clk`` has a period of 909 ps and drives every register except the register
port. It enters at the centre of the north edge. ``reg_clk`` has a period of
5 ns, is asynchronous to ``clk`` and drives only ``crp_reg_port`` and its
synchronizers, from the west edge. No clock is divided inside the block. In
scan shift both clocks run at 10 ns. Every clock carries 30 ps of
setup and 8 ps of hold uncertainty. Clock gates are the kit's ICG cell behind
``crp_clock_gate``.

The top's ``clk`` tree is one trunk from the port to a tap above each
partition's ``clk`` pin. Each tap drives that pin and the tree of the top's
registers above the partition, and each clock gate of the top takes a buffer
two trunk levels higher. The top's trees are delayed until their registers
arrive with the partitions' registers, which lie the partition's own
insertion delay below the pin. For sign-off that delay comes from the routed
partition's clock report. Since the trunk is shared, only the trees below the
taps can scale apart between the corners. The partitions' trees grow more
from FF to SS than a chain of low-Vt buffers, so each group's delay chain
takes as many regular-Vt buffers, and drops as many, as bring its errors at
SS and FF both nearest zero, before its last buffer is sized. No register is
clocked late on purpose.

The route chooses the trunk's layers, so the partitions' pins can spread
after routing by more than the tree stage balanced on estimated wires. The
top's ECO stage therefore reads the pins and the top's mean arrival on the
extracted wires. When a partition stands more than half the balance
tolerance from the mean, it puts delay buffers above the early pins and in
front of the top's column buffers and clock gates, and then repairs the hold
that the moved clocks cost.

The ECO stage works in up to three rounds, each in a session of its own. A
round whose source keeps the stage's margins, 10 ps of setup at SS and 5 ps
of hold at FF at both levels, passes it on unchanged. Any other round repairs
its source on its extracted wires to the margins and a guard of 2 ps, routes
the changed nets on the whole grid, extracts them, and reports its session
figures beside the routed ones. The first round repairs the routed database
and balances the clock. The later rounds use Vt swaps, sizing and hold
buffers only. When the partitions' mean offset from the top's mean is over
1.5 ps at either corner, they first centre the top's clock balance on the
extracted wires. They size the last buffers of the delay chains, the top's
together and each partition's alone, in all three flavours, whose delays
scale differently between SS and FF, and stop once the mean offset is within
0.75 ps at both corners or the knobs are spent. No round swaps pins, since a
swapped pin is timed without its wire until it is routed again. The
partition's stage routes only the nets whose pins changed, and repairs only
what misses sign-off's bar, since the router could not route its hold
buffers at the banks (run ``e03``). The partition's global route instead
repairs the banks' input hold against 18 ps of hold uncertainty at their
clock pins, 10 ps more than the clock's, which covers what the detailed
route takes from those inputs (run ``s12``).

After each route the stage checks the area again with the whole gcell grid
in place. A new marker on a changed net that the router does not count is
listed in the stage's log and left to sign-off's deck. A round that repairs
setup alone and gains less than 1 ps on its source keeps the source without
a route.

A layer stage follows the ECO rounds at both levels. When setup at SS is
under the stage's 10 ps margin or a pin is over its slew limit, it takes the
nets of 40 um or more on the paths under the margin and those that drive the
pins over the limit, and routes them again on M6 and M5. Their guides run
on M6 for the horizontal and on M5 for the vertical lengths, with guides on
every layer from M2 up at the gcells of their pins and bends. The ECO rounds
time a changed net from its placement estimate on the platform's average
layer, and the router can lay a long net on M2 at four times the resistance
of M6 (run ``s21``). A result that times worse than its source, or has more
pins over their limits, gives way to the source.

The register request crosses into ``clk`` and the acknowledge into ``reg_clk``
through two-flop synchronizers (``crp_sync``). Address, write data and read
data are held stable while the request or acknowledge is high and cross as
qualified data. ``rst_n`` and ``reg_rst_n`` reach only reset synchronizers
(``crp_reset_sync``). Every crossing and both reset inputs are bounded by
``set_max_delay`` of one core period, 909 ps, with clock latency ignored and
no hold check, so held data settles well before the synchronized control that
qualifies it is sampled. Clock groups and false paths are not used, because
they would remove this bound.

Resets
------

``rst_n`` passes through a two-stage synchronizer and a stretch that keeps the
core in reset for at least 16 cycles. The stretched reset is registered once as
the partitions' reset, which ``slice_ready`` takes directly and the datapath
takes one stage later, so ``slice_ready`` is low before the input register is
cleared. The top's own core logic takes the reset at the same stage as the
partitions' datapath, so every unit leaves reset at the same edge.
``ret_link_up`` falls with the synchronized reset and rises with the
partitions' reset register. Because the link stays down for at least 16 cycles
whatever the length of ``rst_n``, the return network can stop every credit
pulse that it launched before the reset.

``reg_rst_n`` is synchronized into both domains. It resets the register port
and the core side of the register handshake, which ``rst_n`` does not touch,
so a register access in flight survives a core reset and core traffic runs on
through a register-port reset. Every register has a synchronous reset, because
no ASAP7 scan flop has an asynchronous one.

The outcome of each reset alone is specified in the interface specification,
sections Core reset and Register-port reset.

Scan
----

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its test
enable. ``scan_mode`` bypasses the reset synchronizers, so the resets are
controlled from the pins during test.

Each partition has eight chains, ``scan_in[7:0]`` on its west edge and
``scan_out[7:0]`` on its east edge, stitched by location. At the top, core
chain ``k`` (0 to 7) runs through chain ``k`` of partitions 0 to 7 in order,
hopping across each 10 um channel, and then back through a share of the
top's own ``clk`` flops from east to west. Chain 8 holds the ``reg_clk``
flops. No chain changes clock domain. The top's scan ports are on the west
edge, where every core chain starts and ends, so no hop crosses the die.

Floorplan
---------

Die and strip
~~~~~~~~~~~~~

The eight partitions stand in one row along the south edge of the core, in
slice order from west to east and 4.32 um above the edge. Each slice port lies
straight below its partition's pin, in the same bit order, and drives it
through one buffer of the top in the rows beneath the partitions (review case
R13). The row is
8 x 64 + 7 x 10 = 582 um wide with 10 um channels, which carry only the scan
hops, power and clock and stay within the 12 um allowed for plain channels.
The partition pitch is rounded up to the 0.432 um grid common to the sites and
the M5 tracks, so the partitions' pins fall on the top's tracks. A strip of
60 um across the full width above the row holds the top's logic, so the core is
132 + 4 + 60 = 196 um high. With its margins the die is about 590 x 200 um, a
rectangle of about 3:1.

The crossbar, arbiters, credit units and return registers sit at the centre of
the strip under the return and credit pins, which are grouped by port at the
centre of the north edge with ``clk`` and ``ret_link_up`` between ports 1 and 2.
The register block sits at the west end of the strip beside the register, reset
and scan pins on the west edge.

The strip height is set by the crossbar. At the centre, the links of four
partitions arrive from each side, 4 x 263 = 1,052 wires for the flits with
their valid, port, last and slot bits, and 80 more for the lock and credit
signals. They run on the horizontal layers M4 and M6, since M2 serves the cell
pins and M7 is vertical. M4 gives 1 / 0.048 = 20.8 tracks per um and M6
1 / 0.064 = 15.6, together 36.4 tracks per um.

==================================================================== ==========
Case                                                                 Height, um
==================================================================== ==========
1,052 flit wires on every M4 and M6 track                            29
1,132 wires, M6 less its power straps (12%), 75% of track capacity   44
strip as planned                                                     60
==================================================================== ==========

The 60 um strip leaves about a quarter of the crossing tracks for the strip's
own logic and for detours. A third of the M7 tracks is reserved for the chip's
return bus, so M7 takes none of the crossing and two thirds of it remain for
the top's vertical signals and power. The height is confirmed from the global-route
congestion of the first full run.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's size follows from its cell area and its four banks.

================================================== ===================
Item                                               Area, um\ :sup:`2`
================================================== ===================
standard cells, 25,000 at 0.14 um\ :sup:`2` each   3,440
four banks, 4 x 8.36 x 33.6                        1,124
cells and banks                                    4,564
core at 54% starting utilization, 4,564 / 0.54     8,450
================================================== ===================

A core of 64 x 132 um (8,448 um\ :sup:`2`) holds this area, and its width sets
the row above. The floorplan script sizes the core from the synthesized
netlist at the same utilization and aspect ratio.

The four banks stand two on the west edge and two on the east edge, flush with
the edges and stacked at the centre of the core height, 2 x 33.6 = 67.2 um of
the 132 um. Every bank pin is on the macro's one long side. The west banks are
placed in R180 and the east banks in MX, so the pins face the centre and the
read-data pins are at the north end, towards the packer. The bank pins are on
the M4 tracks, and each bank carries a 2.16 um halo, which leaves
64 - 2 x (8.36 + 2.16) = 43 um between the stacks for the header queue. The
pattern unit and encoder fill the south third and the packer the north third.

===================== ======================================================= ======
Edge                  Pins                                                    Layer
===================== ======================================================= ======
south                 ``slice_*``, 322 pins                                   M5
north                 ``xb_*``, ``clk``, ``rst_n``, ``cfg_*``, ``stat_*``,    M5
                      296 pins
west                  ``scan_in[7:0]``, ``scan_en``, ``scan_mode``            M4
east                  ``scan_out[7:0]``                                       M4
===================== ======================================================= ======

The 64 um edges have 1,333 M5 tracks, of which the north and south pins take
about a quarter. The west and east pins sit above and below the banks.

Power
~~~~~

Partitions route on M1 to M6 and bring power to the top on M6. The top routes
signals on M1 to M7 and carries power on M7 to M9. The reserved third of M7 is
kept free by routing blockages in vertical stripes across the whole die, 104 of
every 312 tracks. The top's power sources are the chip's bumps over the block,
VDD and VSS alternating on a 40 um grid, taken as points on the M9 straps under
each bump.

The static IR-drop limit of 2.5% per rail is shared between the levels, since
the partition's drop adds to the top's. The partition gets 0.7% and the top
1.8%. The top carries the whole block's current from the bumps down to the
partitions' M6 pins, while the partition's own path from its pins to its cells
is short and densely strapped. Each SRAM macro is counted at 1.5 mW, since the
register file's model is typical only, and the standard cells take their
activity from the bench's workload run.

Port budgets
~~~~~~~~~~~~

Port delays count from the register whose clock arrives nearest the mean
arrival of its clock, at both levels, so a budget does not move with the
insertion delay. The top's clock tree delivers each partition's ``clk`` pin
ahead of the top's mean arrival by the partition's insertion delay, so the
partition's registers see the clock at the top's mean arrival.

===================================== ======== ======== ======== ======================
Top ports                             Clock    Input    Output   Edge
===================================== ======== ======== ======== ======================
``slice<N>_*``                        clk      360 ps   360 ps   south
``ret<M>_credit``                     clk      455 ps            north
``ret<M>_*`` outputs, ``ret_link_up`` clk               455 ps   north
``reg_*``                             reg_clk  2.25 ns  2.25 ns  west
===================================== ======== ======== ======== ======================

The partition's budgets follow from the top's. A partition port sees either a
top-level port through the top's wire or a register of the top.

=========================================== ======== ======== ========================================
Partition ports                             Input    Output   Derivation
=========================================== ======== ======== ========================================
``slice_*``                                 380 ps   380 ps   top's 360 ps and 20 ps of wire from the
                                                              top's pin to the partition's pin
``xb_*``, ``cfg_*``, ``rst_n``,             545 ps   545 ps   60% of the period outside, since the
``stat_*``, ``scan_*``                                        top carries the long wires
=========================================== ======== ======== ========================================

The partition keeps 909 - 30 - 380 = 499 ps inside for the slice ports and
909 - 30 - 545 = 334 ps for the others, which are registered at the pin. The
20 ps wire and the 60% share are estimates. The paths behind them are worked in
*Timing constraints*, section Partition budgets, and are checked by flat timing
across the hierarchy.

Cell list
---------

The approved list is the kit's LVT, RVT and SLVT cells without the
fractional-drive logic cells (every logic cell whose drive has a ``p``, such as
``xp33``, ``xp5``, ``x1p5`` and ``x5p33DC``), without ``AO333``, ``OA333``,
``AOI333`` and ``OAI333``, and without any SLVT flop, latch or clock gate.
Physical-only cells (taps, fillers and decaps) stay on the list, since
``FILLERxp5`` is the only filler for odd gaps. The flow also leaves out the
approved flops that no scan flop can replace (``DFFHQx4``, ``DFFLQx4`` and
``DFFASRHQNx1``). Synthesis maps flops to ``DFFHQNx1``, which scan insertion
swaps for ``SDFHx1``.

``scripts/cell_list.py`` derives the restricted Liberty and LEF files from the
kit into ``build/``, and the flow reads only those. The same script checks every
netlist and database of both levels at every stage for off-list cells and
reports the Vt mix. SLVT is held to at most 28% of the instances of each level.

RTL freeze
----------

The RTL is frozen. The first whole sign-off run of both levels (run ``s01``)
and the own checks that followed it called for no change to the RTL. Their
failures lie in the flow, the bench and the constraints. ``rtl/frozen.md5``
lists the frozen sources with their checksums, and ``make test`` fails when a
source differs from it or a source is added or removed. A later RTL change
needs a reason from a report, a review or a failing test, is recorded in
this plan and in the run table, and renews the list with ``make rtl-freeze``.

One change has been made since. The top's sign-off of ``s03`` missed setup by
50.4 ps from a partition's flit valid through thirteen gates to a credit
counter, so ``crp_credit`` now works out its next state for each value of the
release and the capture (review case R14). The counter's function is
unchanged, ``make check-credit-equivalence`` proves it equal to the counter
of ``s03``, and the list was renewed. Run ``s04`` is the first built from it.

Further changes followed from failing cases (review cases R26, R27 and
R30 and R32). The packer holds a flit only for a sector of its own port,
within the budget of section Packer or, for the next sector of a stream,
and only while the flit and its oldest sector have waited fewer than seven
cycles. ``crp_regs`` loads no read data at the accesses that a
register-port reset repeats, up to the fall of their request. Run ``s24``
is the first built from these sources.

Results so far
--------------

The figures of the plan that runs have measured so far are below, each with
its run in the run table. The rest are still estimates.

============================== ============================================= =========
Figure                         Result                                        Run
============================== ============================================= =========
cells, partition               16,681 after synthesis and 21,708 standard    ``s04``
                               cells final at depth 28 (plan: about 25,000)
cells, top's own logic         13,957 after synthesis and 21,651 standard    ``s04``
                               cells final (plan: about 15,000)
cells, whole block             about 195,300 standard cells final (plan:     ``s04``
                               about 215,000)
partition outline              63.18 x 127.98 um, 54.00% at the start,       ``s04``
                               60% final
die outline                    579.852 x 194.670 um, channels 10.26 um       ``s04``
partition insertion delay      215.3 ps at SS, 125.2 ps at FF (mean)         ``s04``
top insertion delay            468.7 ps at SS, 300.5 ps at FF (mean)         ``s04``
partition static drop          0.623% (limit 0.7%)                           ``s04``
top static drop                7.96% on VDD, 11.86% on VSS (limit 1.8%)      ``s04``
partition power                36.8 mW in the workload run                   ``s04``
block power                    303.4 mW in the workload run                  ``s04``
latencies                      14 and 4 cycles (targets 14 and 5)            ``s04``
credit loop                    100 sectors per 100 cycles with six credits   ``b02``
============================== ============================================= =========

Still estimates: every SRAM figure, since the register file has a typical
model only, and with them both power figures and both static drops. Flat
timing of ``s04`` passes the partition port budgets in both modes at SS and
FF on one build (``runs/s04-signoff.rst``).
