Floorplan
=========

Tuolumne-CRP is built in two levels. The partition ``crp_partition`` is
hardened once and placed eight times in a row along the south edge of the top
level ``crp_top``, whose strip above the row holds the crossbar, the credit
logic and the register port. Data enters at the south edge of each partition,
flows north through it and leaves at its north edge towards the strip. The
sizes below follow from the synthesized netlist, the kit's grids and the
targets of the specification. The scripts find every object by query, so the
same rules hold when the netlist changes, and ``scripts/check_floorplan.py``
holds each database to them.

Grids
-----

Every dimension is taken on the grids of the ASAP7 kit.

============================ ============ =====================================
Grid                         Pitch (um)   Used for
============================ ============ =====================================
placement site               0.054        widths and horizontal offsets
row                          0.270        heights and vertical offsets
M4 tracks (horizontal)       0.048        west and east pins, bank pins
M5 tracks (vertical)         0.048        south and north pins
M7 tracks (vertical)         0.064        the top's reserved stripes
============================ ============ =====================================

The tracks repeat the platform's ``make_tracks.tcl``, with M2 on its pattern of
seven tracks in every pair of rows. A margin of 1.08 um (4 rows, 20 sites)
separates the core from the die edge at the partition, so rows, sites and the
M2 pattern start on their own grids.

Partition
---------

Size
~~~~

The core is sized so that the standard cells, the taps and the four banks fill
54% of it when placement starts. The cell area is taken from the synthesized
netlist after the scan swap, in which each ``DFFHQNx1`` (1.08 x 0.27 um) has
become an ``SDFHx1`` (1.35 x 0.27 um). The taps take a share ``t`` of the core
that the floorplan measures in a first pass, so the core area is

``A_core = (A_cells + A_banks) / (0.54 - t)``

Its width to height ratio is the plan's 64 to 132. The width is rounded to the
site and the height to the row. The first synthesis gave these figures.

=========================================== ==================
Item                                        Value
=========================================== ==================
cells after the scan swap                   16,339, 2,874.9 um2
flops swapped to ``SDFHx1``                 4,491
banks, 4 x 8.36 x 33.6 um                   1,123.6 um2
taps (1,252 ``TAPCELL_ASAP7_75t_R``)        36.5 um2, t = 0.5%
core                                        60.210 x 124.200 um
die                                         62.370 x 126.360 um
starting utilization                        53.96%
=========================================== ==================

Rounding to the grids moves the starting utilization by less than 0.1
points, and the floorplan check allows 54 +/- 0.5%. The plan's 64 x 132 um
assumed 25,000 cells. The partition grows with the netlist along the same
ratio.

Banks
~~~~~

The four ``fakeregfile_128x64`` banks stand two on the west edge and two on
the east edge of the core, flush with it, stacked without a gap and centred on
the core height. The pattern unit and the encoder fill the south part, the
header queue the centre between the banks and the packer the north part.

The bank's LEF has every signal pin on its west long edge (x = 0) on M4, with
``rdata_out`` at its south end (y = 0.05 to 9.14 um) and the clocks and enables
at its north end (y = 31.4 to 31.8 um). The orientations follow from that.

========== ============= ======================================================
Side       Orientation   Reason
========== ============= ======================================================
west       R180          flips x, which turns the pins east to the centre, and
                         flips y, which turns ``rdata_out`` north
east       MX            flips y only, which turns ``rdata_out`` north, since
                         the pins already face west to the centre
========== ============= ======================================================

The stack's base is moved to the nearest row at which every bank pin lies on
an M4 track. Rows step by 0.27 um and the tracks by 0.048 um, so such a base
lies 1.08 um plus a multiple of 2.16 um above the die's south edge. The first
synthesis puts the banks at y = 29.16 um and 62.76 um.

A keep-out of 2.16 um (8 rows, 40 sites) surrounds each bank. No row enters
it, so the router reaches the bank pins on M4 along the bank's inner edge, and
the buffers that hold fixing adds at the bank inputs stand just outside it.
Because the banks are flush with the core edges, the rows beside them are
single pieces of at least 39.2 um. A row piece shorter than 5 um between a
keep-out and the core edge or another keep-out would get a hard placement
blockage and be removed, and the current floorplan has none.

Taps
~~~~

``TAPCELL_ASAP7_75t_R`` stands at both ends of every row piece, and the
tapcell command adds more at a distance of 25 um in a checkerboard between
the rows, so every cell is within the kit's 30 um of a tap along both of its
wells.

Pins
~~~~

Pins are 0.24 um long, on the layer's minimum width, and each group is spread
evenly on its tracks over the given span of its edge.

======= ====== ================================================================ ============ ===========
Edge    Layer  Ports, from west to east or from south to north                  Span         Pitch (um)
======= ====== ================================================================ ============ ===========
south   M5     ``slice_valid``, ``slice_ready``, ``slice_header[0..63]``,       whole edge   0.192
               ``slice_data[0..255]``
north   M5     ``xb_flit[0..127]``, ``xb_valid``, ``xb_last``, ``xb_port``,     whole edge   0.192
               ``xb_slots``, ``xb_req``, ``xb_release``, ``xb_grant``,
               ``xb_wanted``, ``xb_credit``, ``clk``, ``rst_n``, ``cfg_*``,
               ``stat_*``, ``xb_flit[128..255]``
west    M4     ``scan_in[0..3]``, ``scan_en``, ``scan_mode``                    4 to 20%     3.360
west    M4     ``scan_in[4..7]``                                                80 to 96%    5.040
east    M4     ``scan_out[0..3]``                                               4 to 20%     5.040
east    M4     ``scan_out[4..7]``                                               80 to 96%    5.040
======= ====== ================================================================ ============ ===========

The west and east spans lie below and above the banks, whose edge they would
otherwise face. ``clk`` is near the middle of the north edge.

Power grid
~~~~~~~~~~

========== ======== ============ ============ ==========================================
Layer      Width    Pair space   Pitch        Purpose
========== ======== ============ ============ ==========================================
M1, M2     0.018    (rails)      0.54         cell rails, on every row boundary
M5         0.120    0.072        5.4          vertical straps, also over the banks
M6         0.288    0.096        5.4          horizontal straps, the partition's pins
========== ======== ============ ============ ==========================================

The bank's supply pins are M4 bars across the whole bank, so the M5 straps that
cross a bank (at least one pair, since the bank is 8.36 um wide) are joined to
them by M4 to M5 vias. The M6 straps are the ``VDD`` and ``VSS`` pins through
which the top feeds the partition. Signals route on M2 to M6 and the clock on
M4 to M6.

Scan
~~~~

Every ``DFFHQNx1`` of the netlist is replaced by ``SDFHx1`` of the same Vt
flavour before placement, with ``SE`` on ``scan_en``. ``SDFHx1`` has ``QN``
only, so each chain inverts at every stage. After global placement the flops
are sorted from south to north into eight bands of equal count, and each band
runs from west to east in columns of 5.4 um, alternately upwards and
downwards. Chain k starts at ``scan_in[k]`` and ends at ``scan_out[k]``. A
chain never ends on the first stage of a synchronizer or on a flop that drives
a port. The order is written to ``build/crp_partition/scan_chains.txt``. The
first synthesis gives chains of 561 and 562 flops.

Top
---

Partitions
~~~~~~~~~~

The eight partitions stand in one row, 4.32 um above the south edge of the
core, in slice order from west to east. Of the sixteen rows below them, the
lowest eight hold one buffer for each slice port (review case R13). The other
eight stay empty, because ``tapcell`` cuts the rows within 2 um of a macro
whatever halo ``cut_rows`` was given. The lift is a multiple of the row pair
and the M4 pitch, so the rows keep their orientation and the partitions' west
and east pins stay on the top's tracks. Each partition's slice is found from the
top port that drives its ``slice_valid`` pin. Partition origins lie on a grid
of 0.432 um, the least common multiple of the site and the M5 pitch, so the
partition pins fall on the top's tracks. The pitch is the partition width plus
10 um, rounded up to that grid, which leaves channels of 10.0 to 10.4 um,
within the specification's 12 um. The channels carry only scan hops, power
and clock, so soft blockages keep logic out of them.

The core is seven pitches plus one partition wide and one partition, the
lift and a 60 um strip high. Its west margin is 1.296 um (3 x 0.432 um) and its
south margin 1.08 um. With the depth-28 partition this gives the figures
below (run ``t05``), near the plan's 590 x 200 um and its ratio of 3 to 1.
The floorplan check holds the die between 2.8:1 and 3.2:1.

=========================================== ==================
Item                                        Value
=========================================== ==================
partition                                   63.180 x 127.980 um
partition pitch                             73.440 um
channels                                    10.26 um
partition origin above the die's south edge 5.400 um
core                                        577.260 x 192.510 um
die                                         579.852 x 194.670 um
=========================================== ==================

The strip holds the top's logic. The plan sets its height from the crossbar,
whose 1,050 flit wires arrive at the centre from each side on M4 and M6. A
global route of the first placed top ended without overflow, with M2 at 31%,
M4 at 25% and M6 at 19% of their capacity, so 60 um holds for now and the
routed top confirms it.

Pins
~~~~

============== ====== ===================================================== =========================
Edge           Layer  Ports                                                 Place
============== ====== ===================================================== =========================
south          M5     ``slice<N>_*``                                        straight below the pin of
                                                                            partition N that they
                                                                            reach through one buffer,
                                                                            in its bit order
north          M5     ``ret0_*``, ``ret1_*``, ``clk``, ``ret_link_up``,     30 to 70% of the edge,
                      ``ret2_*``, ``ret3_*``, each port's group in the      grouped by port
                      order valid, last, src, slots, flit, credit
west           M4     ``reg_*``, ``rst_n``, ``scan_*``                      72 to 98% of the height,
                                                                            beside the strip
============== ====== ===================================================== =========================

The crossbar and the return registers sit at the centre of the strip under the
return pins, and the register block at its west end beside the register pins.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

In every period of 312 M7 tracks (19.968 um), 104 tracks (6.656 um) are
covered by a routing blockage over the whole die height, which keeps exactly a
third of M7 free for the chip's return bus.

Power grid
~~~~~~~~~~

========== ======== ============ ============ ==================================================
Layer      Width    Pair space   Pitch        Purpose
========== ======== ============ ============ ==================================================
M1, M2     0.018    (rails)      0.54         cell rails in the strip and channels
M5         0.12     0.072        5.4          straps over the top's own rows, as in the
                                              partition
M6         0.288    0.096        5.4          straps over the top's own rows, as in the
                                              partition
M7         0.544    0.352        19.968       three vertical pairs in the free part of each
                                              period, joined to the partitions' M6 pins
M8         2.0      1.0          6.0          horizontal straps over the whole die
M9         2.0      38.0         80           three vertical straps 6 um apart under each
                                              bump column
========== ======== ============ ============ ==================================================

The bumps stand on a 40 um grid with VDD and VSS in alternate columns, so the
M9 straps lie under the columns, ``VSS`` at x = 20 + 80k um and ``VDD`` at
x = 60 + 80k um, each column's three straps centred 6 um apart under its
bumps. Vias between M6 and M7 are drawn at a cut pitch of 0.078 um and
between M8 and M9 at 0.114 um, as the kit's spacing rules want. M8 and M9
carry no resistance in the platform's RC setup, so the flow gives them the
extraction rules' 8.4e-3 and 8.9e-3 ohm per square. The static drop budget
of 2.5% per rail is split 0.7% to the partition and 1.8% to the top.

Nearly all of the top's current is the partitions' (294.6 of 303.4 mW in
``s04``), and it must reach them sideways from bump columns 80 um apart on
each rail. M8, which is the only horizontal power layer above the
partitions, therefore takes as much metal as its rules allow. Its straps are
at the layer's widest (2.0 um) with the wide-metal spacing of 1.0 um, so each
rail covers a third of the layer. The end partitions have their nearest bump
column of one rail at their inner edge (``VDD`` at x = 60 um for
``u_part0``, ``VSS`` at x = 500 um for ``u_part7``), and their drop sets the
grid. M7 is nearly free of signals at the top (0.10% of its tracks at global
route in ``s04``), so it carries three strap pairs in each period outside the
reserved stripes.

The static drop is analysed from the supplies' real entry points, not over
every M9 strap. The bump rows stand at y = 20 + 40j um. Each bump's pad
covers the three M9 straps of its column, and is taken as three points on
each strap, at the bump's centre row and 6 um below and above it. The list
in the sign-off configuration is written by ``scripts/bump_sources.py``. The
partition is fed at its M6 pins, where the top's M7 straps land.

The top's drop analysis takes a block's current at the centre of each of
its supply pin shapes. A partition's current leaves its M6 straps where the
M5 straps cross them, every 5.4 um, so the partition's abstract gives each
M6 strap as one piece around each crossing. The partition's own analysis
takes its M6 straps as ideal sources along their whole length, and the top's
analysis then draws the current along the same length.

========== ====== ====================================================== ========
Level      Net    Sources                                                Points
========== ====== ====================================================== ========
top        VSS    bumps at x = 20 + 80k, y = 20 + 40j um (k = 0 to 6,      315
                  j = 0 to 4), nine points on each
top        VDD    bumps at x = 60 + 80k, y = 20 + 40j um (k = 0 to 6,      315
                  j = 0 to 4), nine points on each
partition  both   the M6 pins                                            23 each
========== ====== ====================================================== ========

``make pdn-estimate-crp_top`` solves the top's grid on the floorplan's
database, fed at the same points and with each partition at its own
sign-off power. It has no cells of the top yet, and its M8 and M9 take the
flow's values, so it reads about a tenth below sign-off (``g01``).

Scan
~~~~

Chain k (0 to 7) enters partition 0 from ``scan_in[k]`` on the west edge,
runs through chain k of partitions 0 to 7 in order, hopping across the
channels from each partition's ``scan_out[k]`` on its east edge to the next
one's ``scan_in[k]`` on its west edge, and returns from partition 7 through
the top's own ``clk`` flops to ``scan_out[k]``. The top's flops are sorted
into bands from south to north like the partition's, and each band runs from
east to west, so no hop crosses the die. Chain 8 holds the ``reg_clk`` flops,
so no chain changes clock domain.
