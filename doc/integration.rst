Integration notes
=================

Tuolumne-CRP is handed to chip integration as one block, ``crp_top``, which
the GPU places twelve times. Each block holds eight instances of the hardened
partition ``crp_partition``, placed in a row along its south edge, and the
top's own logic in a strip above them. The ports and registers are specified
in the interface specification, and the constraints are derived in *Timing
constraints*.

The block is not signed off. The partition is, and the top is not. The
figures below come from the recorded ``make signoff`` run ``s04`` unless
another run is named.
Every figure that rests on the register file's typical-only model is marked
as an estimate.

Hand-off views
--------------

``make views`` copies the hand-off views of the last run into
``build/handoff``, one folder a level, and ``make signoff`` calls it after
both sign-off runs. The target rebuilds nothing. It fails, and lists each
miss, when a view is missing or older than the file that it is written from,
when a layout's stream inputs have changed since it was written, or when a
final database is not as its pin order file lists. ``checksums.md5`` in the
same folder holds the MD5 sum of every file handed off. In the table,
``LEVEL`` stands for ``crp_partition`` or ``crp_top``.

================================== ========= ==============================================================
File                               Level     Content
================================== ========= ==============================================================
``LEVEL.gds``                      both      Final layout. The top holds the partition's layout.
``LEVEL.v``                        both      Final netlist, without taps, fillers and decaps.
``LEVEL.spef``                     both      Parasitics extracted from the final layout.
``LEVEL.func.sdc``                 both      Constraints of the functional mode.
``LEVEL.shift.sdc``                both      Constraints of the scan shift mode.
``LEVEL_pins.txt``                 both      Pin order, written by the floorplan.
``crp_partition.lef``              partition Abstract, with every used layer blocked over the outline.
``crp_partition_slow.lib``         partition Timing model at SS, 0.63 V, 100 C.
``crp_partition_typical.lib``      partition Timing model at TT.
``crp_partition_fast.lib``         partition Timing model at FF.
``cell_list.py``                   none      The approved cell list's script, described below.
================================== ========= ==============================================================

The kit's extraction rules hold a single RC model, so one SPEF serves the
slow, typical and fast corners alike. Sign-off extracts the same way and
times every corner with the one set of parasitics.

The partition's timing models and abstract are written from the final
database and its parasitics, one corner in each session, so that every
model has its own corner's clock-to-output. They are timed with the
functional SDC less its ``set_driving_cell`` commands, which would otherwise
add the clock port's driver to every arc. ``scan_en`` and ``scan_mode`` stay
free, so the models keep the shift arcs.

Each input's setup and hold constraints are tables over the input's own
slew, at 5, 20, 40, 80, 160 and 320 ps, written from one model at each of
these slews. Setup rises by about a third of the slew and hold falls with
it, so a single value would hold for one slew only (run ``e08``). Every
data input carries ``max_transition : 320``, the table's last point. The
register file
``fakeregfile_128x64`` has a typical view only, which serves all three
corners, so the arcs through the banks are estimates in each model.

Every SDC file sources the sign-off command's helper, whose
``at_mean_arrival`` returns the reference of each port delay (section Port
budgets). A tool without that helper needs the same reference set by hand.

The release run ``s16`` wrote this set, 17 files, and ``make views`` passed
on it.

================================ =========
File                             Size (MB)
================================ =========
``crp_partition.gds``            29.8
``crp_partition.spef``           35.2
``crp_partition.v``              2.7
``crp_partition.lef``            0.1
``crp_partition_slow.lib``       0.5
``crp_partition_typical.lib``    0.5
``crp_partition_fast.lib``       0.5
``crp_top.gds``                  83.9
``crp_top.spef``                 47.5
``crp_top.v``                    2.5
``crp_top_pins.txt``             0.2
================================ =========

The SDC files of both modes, the partition's pin order, the cell list script
and the checksums are each under 0.1 MB.

Outline
-------

================================== ============================================ =========
Item                               Value                                        Run
================================== ============================================ =========
partition die                      63.18 x 127.98 um                            ``p03``,
                                                                                ``p08``
top die                            579.852 x 194.670 um, 2.98:1                 ``t07``
partition instances                ``u_part0`` to ``u_part7`` in R0, origins    ``t07``
                                   at x = 1.296 + 73.44k um, y = 5.400 um
channels between partitions        10.26 um                                     ``t07``
================================== ============================================ =========

``u_partN`` serves slice N, so the partitions stand in slice order from west
to east. The strip above them holds the crossbar and the return registers at
its centre and the register block at its west end.

Pins and pin order
------------------

Every signal pin lies on the die edge, 0.24 um long and on its layer's
minimum width, at the centre of a routing track. The south and north pins are
on M5 and the west and east pins on M4.

=========== ================================================ ====================================================
Edge        Top pins                                         Partition pins
=========== ================================================ ====================================================
south       ``slice<N>_*``, each straight below the          ``slice_*``
            partition pin that it drives or is driven
            by, in the same bit order
north       ``ret<M>_*`` grouped by port at 30 to 70% of     ``xb_*``, ``clk``, ``rst_n``, ``cfg_*``, ``stat_*``
            the edge, ``clk`` and ``ret_link_up`` between
            ports 1 and 2
west        ``reg_*``, ``rst_n``, ``scan_*`` at 72 to 98%    ``scan_in[7:0]``, ``scan_en``, ``scan_mode``
            of the height
east        none                                             ``scan_out[7:0]``
=========== ================================================ ====================================================

The pin order file of each level lists every signal pin in the order in
which the floorplan places it, one line each after a header line. The pins
of a group of the floorplan settings come in the group's order along its
edge, from west to east or from south to north. At the top the slice ports
follow the groups, one partition after another from ``u_part0``.

============== ===============================================================
Column         Content
============== ===============================================================
``pin``        Port name, with the bit in brackets.
``interface``  ``slice``, ``return``, ``credit``, ``register``, ``crossbar``,
               ``configuration``, ``status``, ``clock``, ``reset`` or ``test``.
``direction``  ``input`` or ``output``.
``edge``       ``south``, ``north``, ``west`` or ``east``.
``layer``      Pin layer.
``x_um``       Centre of the pin shape, in um from the die origin.
``y_um``       Centre of the pin shape, in um from the die origin.
============== ===============================================================

The floorplan check holds the placed database to the file, and
``make views`` holds the final database to it before the file is handed
off. Both fail when a pin is missing, added, or differs in direction, edge,
layer or position.

Routing layers and the M7 reservation
-------------------------------------

The partition routes signals on M2 to M6 and brings its supplies to M6. The
top routes signals on M2 to M7 and carries power on M7 to M9. A third of the
M7 tracks is kept free for the chip's return bus. In every period of 312 M7
tracks (19.968 um) a routing blockage covers 104 tracks (6.656 um) over the
whole die height. The first stripe starts 6.624 um from the west edge of the
die, and the top of ``t07`` has 29 of them. The top's M7 straps stand in the
free part of each period, and the floorplan check holds every supply strap
out of the stripes. The reserved share was 33.3% in the floorplan check of
``s03``.

Power
-----

The top's supply pins are its M9 straps, 2.0 um wide and running nearly the
whole height of the die, three under each of the chip's bump columns. The
bumps are expected on a 40 um grid with VDD and VSS in alternate columns,
each with a pad about 16 um across that covers its column's three straps.

========== ========= ================================== ==========================
Net        Layer     Strap centre lines                 Bump rows
========== ========= ================================== ==========================
``VSS``    M9        x = 20 + 80k + {-6, 0, 6} um,      y = 20 + 40j um, j = 0..4
                     k = 0..6
``VDD``    M9        x = 60 + 80k + {-6, 0, 6} um,      y = 20 + 40j um, j = 0..4
                     k = 0..6
========== ========= ================================== ==========================

The static drop analysis feeds each bump as three points on each of its
three straps, at the bump's centre row and 6 um below and above it, 315
points a net. The partition's supply pins are its horizontal M6 straps,
0.288 um wide, with a pair of ``VDD`` and ``VSS`` every 5.4 um, on which the
top's M7 straps land. In the partition's LEF each M6 strap is written as
pieces that end midway between the M5 straps below it, so that a drop
analysis at the chip draws the partition's current along the strap, where
the M5 straps take it down, and not at the strap's centre alone.

The static IR-drop limit of 2.5% per rail is shared between the levels,
since their drops add.

========== ======= ============================================== =========
Level      Share   Result                                         Run
========== ======= ============================================== =========
partition  0.7%    0.623%, an estimate, since each bank is taken  ``s16``
                   at 1.5 mW for want of a corner model
top        1.8%    0.59% on VDD, 1.20% on VSS, an estimate, with  ``s16``
                   each partition at its own 36.84 mW
========== ======= ============================================== =========

Clocks
------

``clk`` (909 ps) enters the top at the centre of the north edge and
``reg_clk`` (5 ns) on the west edge. Both run at 10 ns in scan shift. The
clock trees are built inside the block, so the chip delivers each clock to
its pin only. The top's tree drives each partition's ``clk`` pin early by
the partition's own insertion delay, so the partitions' registers are
clocked with the top's.

Insertion delay is taken from the top's clock pin to the registers' clock
pins, and within a partition from the partition's ``clk`` pin, with the
extracted parasitics of ``s16``. The spread is the earliest and latest
register and the skew between them.

One trunk of ``BUFx16f`` repeaters runs from the ``clk`` port to a tap above
each partition. Each tap drives the partition's ``clk`` pin and the tree of
the top's registers above that partition, and each clock gate of the top
hangs two trunk levels higher. The top's trees are delayed until their
registers meet the partitions' registers at SS and FF, so both share the
trunk and no register of the top is clocked late on purpose.

================================ ======== ========== ================ ==========
Clock and registers              Corner   Mean (ps)  Spread (ps)      Skew (ps)
================================ ======== ========== ================ ==========
``clk``, top registers           SS       489.4      477.2 to 505.6   28.4
``clk``, top registers           FF       313.0      301.4 to 326.0   24.6
``clk``, partitions' registers   SS       491.1      484.5 to 494.3
``clk``, partitions' registers   FF       311.2      306.8 to 316.1
``reg_clk``, top registers       SS       77.1       71.3 to 81.7     10.4
``reg_clk``, top registers       FF       47.3       41.6 to 51.2     9.7
``clk`` within a partition       SS       215.1      205.0 to 230.6   25.6
``clk`` within a partition       FF       125.0      115.1 to 139.6   24.5
================================ ======== ========== ================ ==========

The rows come from the clock balance check of ``s16``. The partitions'
registers are given by each partition's clock pin plus its mean insertion,
and stand 4.9 ps before to 4.9 ps after the top's mean at SS and 6.1 ps
before to 3.1 ps after it at FF, against a tolerance of 10 ps. Their mean
offset is +1.7 ps at SS and -1.8 ps at FF, against 2 ps. The ECO stage set
them there on the extracted wires (13.3 ps before to 23.4 ps after at SS
before that stage).

Port budgets
------------

Each port delay counts from the register whose clock arrival is nearest the
mean arrival of its clock, at every corner. The chip must therefore treat the
block's clock pin as if its registers were clocked at the mean insertion
delay of the table above. Every minimum delay is 0, so every port keeps its
hold check. The constraints assume that every input is driven by
``BUFx4_ASAP7_75t_R`` and that the return outputs carry 10 fF and every
other output 5 fF.

===================================== ========= ========== ==========
Ports                                 Clock     Input      Output
===================================== ========= ========== ==========
``slice<N>_*``                        clk       360 ps     360 ps
``ret<M>_credit``                     clk       455 ps
``ret<M>_*`` outputs, ``ret_link_up`` clk                  455 ps
``reg_*``                             reg_clk   2.25 ns    2.25 ns
``scan_in[7:0]``, ``scan_out[7:0]``   clk       180 ps     180 ps
``scan_in[8]``, ``scan_out[8]``       reg_clk   2.25 ns    2.25 ns
===================================== ========= ========== ==========

In shift mode the scan ports take 4 ns on their chain's clock and every
other port keeps its functional budget. ``rst_n`` and ``reg_rst_n`` are
asynchronous and bounded only by one core period into their synchronizers.
The partition's own budgets, 380 ps on its slice ports and 545 ps on the
others, are derived from the top's in *Timing constraints*, section
Partition budgets.

Resets
------

Both resets are active low and asynchronous to the clocks. Every register
resets synchronously, so the clocks must run while a reset is low, and a
reset must stay low for at least two cycles of the clock that samples it
(``clk`` for ``rst_n``, ``reg_clk`` for ``reg_rst_n``). The bench of ``s03``
passed with a two-cycle ``rst_n`` and a five-cycle ``reg_rst_n``, its
shortest. At power-up both resets must stay low until both clocks have run
for that long.

A core reset clears every sector in the block and abandons every open
packet. The core stays in reset for at least 16 cycles after the
synchronized ``rst_n`` rises. ``ret_link_up`` falls at the second edge after
``rst_n`` falls, stays low for at least 16 cycles and rises in the first
cycle after the core leaves reset. In the four-state reset simulation
(run ``b01``), counted from the first edge after ``rst_n`` was released as
cycle 0, ``ret_link_up`` rose in cycle 19 and every ``slice<N>_ready`` in
cycle 20.

The return network must follow ``ret_link_up``.

- While it is low, the network sends no credit pulse and takes back every
  credit that it had granted. Which packets from this block it must discard
  is given in the interface specification, section Core reset.
- Every credit pulse that the network launched before ``ret_link_up`` fell
  must stop within 16 cycles. Pulses while it is low, and at the edge at
  which it rises, are ignored.
- Once it is high, the network grants its free flit buffers of each port by
  one credit pulse per buffer. Full rate on one port needs at least six
  buffers plus the network's own turnaround. A port's counter saturates at
  63 credits and sets its bit in ``CREDIT_OVERFLOW``.

``reg_rst_n`` resets the register port alone, and core traffic runs on
through it. The outcome of each reset in flight is specified in the
interface specification, sections Core reset and Register-port reset.

Scan
----

Every flop is an ``SDFH`` scan flop, whose only output is inverting, so
each chain inverts at every stage. Clock gates are open while ``scan_en`` is
high. ``scan_mode`` high bypasses the reset synchronizers, so both resets
act directly from their pins during test. Shift runs with ``scan_en`` and
``scan_mode`` high and both clocks at 10 ns, and functional mode needs both
low.

======= ============= ============= ========================================== =======
Chain   Clock         Flops         Order from ``scan_in`` to ``scan_out``     Run
======= ============= ============= ========================================== =======
0 to 6  ``clk``       4,969 each    chain k of ``u_part0`` to ``u_part7``,     ``p08``,
                                    595 flops each, then 209 top flops         ``t07``
7       ``clk``       4,960         chain 7 of ``u_part0`` to ``u_part7``,     ``p08``,
                                    594 flops each, then 208 top flops         ``t07``
8       ``reg_clk``   79            the register port's flops                  ``t07``
======= ============= ============= ========================================== =======

Each core chain enters at the west edge, crosses every channel from a
partition's ``scan_out[k]`` on its east edge to the next one's
``scan_in[k]``, and returns through the top's flops from east to west to
``scan_out[k]`` on the west edge. No chain changes clock domain. The scan
shift simulation of ``s03`` passed on every chain of both levels, with every
pattern bit out after exactly the chain length.

Registers
---------

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` with 8-bit word addresses and 32-bit data. The register map, the
access protocol and the outcome of accesses that meet traffic or a reset are
specified in the interface specification, sections Registers and Resets.
The ``ID`` register reads ``0x43525001``.

Cell list script
----------------

``cell_list.py`` derives the approved cell list from the installed ASAP7 kit
and checks netlists and databases against it. It needs Python 3, and
OpenROAD for databases. The commands below are run from the repository's
root with ``$FLOW_HOME`` set.

::

    python3 scripts/cell_list.py derive --out build/kit
    python3 scripts/cell_list.py check build/crp_partition/6_final.v build/crp_partition/6_final.odb \
      --level crp_partition --kit build/kit
    python3 scripts/cell_list.py check build/crp_top/6_final.v --level crp_top --macro crp_partition --kit build/kit

``derive`` reads the kit from ``$FLOW_HOME/platforms/asap7`` (``--platform``
names another copy). It takes the NLDM Liberty files of the AO, INVBUF, OA,
SEQ and SIMPLE groups in the LVT, RVT and SLVT flavours, from the newest
release that covers SS, TT and FF, and the cell LEF of each flavour. A cell
is sequential when its Liberty group has a flop, latch, state table or
integrated clock gate, and physical-only when its LEF class is
``CORE SPACER`` or ``CORE WELLTAP``. The script removes every logic cell
whose drive has a ``p``, the ``AO333``, ``OA333``, ``AOI333`` and ``OAI333``
cells and every SLVT sequential cell, and keeps the physical-only cells. The
SRAM flavour and the multi-bit flop views are left out whole. It writes
these files into the output folder.

================== ==============================================================
File               Content
================== ==============================================================
``lib/``, ``lef/`` The kit's Liberty and LEF files with the removed cells' groups
                   and macros cut out and nothing else changed, so the kit's
                   decks still apply. A file with no approved cell is not
                   written. The technology LEF and the register file's views are
                   copied.
``approved.txt``   Each approved cell with its flavour and kind.
``removed.txt``    Each removed cell with the reason.
``dont_use.txt``   The approved flops that no scan flop replaces (``DFFHQx4``,
                   ``DFFLQx4``, ``DFFASRHQNx1``), which synthesis leaves out.
================== ==============================================================

A file whose content does not change keeps its date, so a repeated
derivation rebuilds nothing. The script stops with a failure when a cell has
no Liberty at one of the corners, no LEF, or a name and Liberty that
disagree on whether it is sequential.

``check`` reads structural Verilog, DEF or an OpenROAD database (through
``openroad``) and walks the hierarchy under the module given by ``--level``
down to its leaf instances. It fails on any instance whose master is not on
``approved.txt``, on an SLVT share above 28% of the standard cells, on a
file that it cannot read completely and on a file without standard cells.
Physical-only cells and macros are not counted in the share, and
``--macro`` names a hardened block (``crp_partition`` at the top) that is
counted as a macro. For each file it prints the instance count, the Vt mix
and the share, and it ends with ``CELL LIST PASS`` or ``CELL LIST FAIL``
(exit status 0 or 1). ``selftest`` runs ``check`` on two bad netlists of the
repository, which must fail. The check of ``s16`` passed on every netlist
and database of both levels, with 0.0% SLVT in the partition (0 of 21,951
cells) and 0.4% at the top (93 of 21,874).

Open items
----------

These stand at ``s16``, and none is on the pending list.

- Flat timing misses setup at SS in func mode by 9.0 ps where the top's
  ``u_regs.cfg_class_enable`` reach ``u_part7`` with 207.6 ps of slew. The
  partition's views carry single-valued setup constraints written for an
  input edge of no slew, so a chip that times the partition by its views
  reads this path 71 ps too short. Slow edges into the partition's inputs
  need the netlist or a margin of that size.
- The partitions' mean clock offset is -1.8 ps at FF against 2 ps.
- The register file has no layout. Its instances are empty cells named
  ``fakeregfile_128x64`` in both GDS files, and the chip must supply that
  cell's layout.
- The ECO stage's route works through the whole block at the top, where its
  three rounds took 27.9, 25.8 and 23.8 minutes in one pass each in
  ``s16``. Its windowed form has not converged on a partition
  (run ``e01``) and ran out of memory at the top (``s05``).
