Run s03: the whole make signoff
===============================

``make signoff THREADS=8 PNR_THREADS=10 SIGNOFF_FLAGS=--record ECO=0`` ran
from an empty build folder at commit ``6decebd``. It built the partition
(``p08``) and the top (``t07``) to GDS, ran ``signoff run`` on both and then
the project's own checks. In the first invocation the partition's sign-off
failed ``slack`` only because its pending row no longer matched a miss, and
the row was removed. The first sign-off of the top failed ``lvs`` on a
fault of the stream script (``t07``, section Stream fault). The script was
fixed at commit ``57857f2``, and the same ``make signoff`` was started again,
which streamed both levels anew, kept every other stage and ran both
sign-offs and all own checks again. The figures below come from that second
invocation. ``runs/signoff.csv`` holds its figures.

Verdicts
--------

::

    SIGNOFF OPEN crp_partition (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN crp_top (not signed off): 23 passed; open: power, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Neither level is signed off. Every failing check is on the pending list,
which is why both verdicts read OPEN.

============== ============================================================ ==============================================================
Check          crp_partition                                                crp_top
============== ============================================================ ==============================================================
slack          pass, setup +7.1 ps at SS, hold +4.6 ps at FF                open, setup -50.4 ps at SS on 66 of 6,291 endpoints,
                                                                            hold +0.1 ps at FF
electrical     open, 61 pins over 320 ps at FF, worst 364 ps, one net       open, 2 pins at SS, worst 380 ps at ``wire2846/A``
clocks         pass, skew 28.7 ps, clock slew 35.6 ps, port skew 10.2 ps    open, port skew 134.7 ps against 45.5 ps, clock slew
                                                                            142.9 ps against 60 ps at TT on 6 pins
power          pass, 36.83 mW                                               open, stops on the locked limits' bank power at the top
ir             pass, 0.622% (limit 0.7%)                                    open, stops with power
drc            pass, 36 of 91 windows                                       pass, 232 of 1,160 windows
lvs            pass                                                         pass
routing        pass, 0 router violations                                    pass, 0 router violations
gatesim        pass, 24 of 24                                               pass, 24 of 24
mutants        pass                                                         pass
levels         not applicable                                               open, the partition's run is OPEN
============== ============================================================ ==============================================================

The other checks pass at both levels, among them equivalence, the RTL
comparison, crossings, structure, macros, grid, the bench and coverage. The
bench gives 14 cycles from sector to first flit, 4 cycles from credit to its
use, 100 compressible sectors per 100 cycles and 125 flits per 100 raw
sectors at both levels. The locked limits give the register file's 1.5 mW as
a macro of the top, which signoff rejects since the banks sit inside the
partitions. That limit misstates the requirements, and the top's power and
static drop stay unmeasured until it is corrected.

Own checks
----------

============================ ================================================================== =======
Check                        Result                                                             Verdict
============================ ================================================================== =======
cell list and Vt             every netlist and database of both levels on the list, SLVT 0.0%   pass
                             in the partition (3 of 21,655 cells) and 0.9% at the top (186 of
                             21,294), limit 28%
floorplan, partition         utilization 54.00% at the start, banks on the edges facing the     pass
                             centre, pins and scan as planned
floorplan, top               die 579.85 x 194.67 um at 2.98:1, channels 10.26 um, partitions    pass
                             4.32 um above the core's edge over the port buffer rows, a top
                             buffer on each of 2,576 slice pins, 33.3% of M7 reserved
flat timing, func SS         setup -52.9 ps (144 endpoints), hold -3.5 ps (8)                   fail
flat timing, func FF         setup +165.4 ps, hold -19.2 ps (768)                               fail
flat timing, shift SS        setup +77.3 ps, hold -1.1 ps (3)                                   fail
flat timing, shift FF        setup +210.6 ps, hold -15.9 ps (482)                               fail
clock balance, partition     insertion 217.5 ps mean at SS and 127.0 ps at FF, skew 28.7 and    pass
                             23.8 ps
clock balance, top           partitions 29.5 ps before the top's mean at SS (for information)   fail
                             and 13.5 ps after it at FF against 10 ps
reset, four-state            control outputs known within 120 clk and 19 reg_clk cycles of the  pass
                             first edge after reset release, on the synthesized netlists
scan shift, partition        8 chains of 594 to 595 flops on the final database                 pass
scan shift, top              9 chains of 79 to 4,969 flops through the eight partitions, on the pass
                             final databases
============================ ================================================================== =======

``make signoff`` stopped its group of own checks at the failing flat timing,
so the clock balance did not run inside it. It was run by hand on the same
build right after (``make check-clock-balance``), and the make file now keeps
each group going past a failing check.

Flat timing links the top and its eight partitions into one netlist. The
hold misses that its reports list, at SS and FF, are on the partitions' slice
input registers. In the flat netlist the register nearest the mean arrival, against which the slice
inputs' minimum delay of 0 counts, lies inside a partition
(``u_part1/u_header_queue.entry_header[1152]_reg`` at 316.4 ps at FF), while
the slice input registers are clocked at 378 ps. The top's own sign-off picks
a register of the top, so it does not see these paths. The worst setup path
ends on the same register as in the top's sign-off,
``g_port[3].u_credit.credit_count[4]_reg``, 2.5 ps further out, and the slice
input registers of ``u_part6`` and ``u_part7`` follow at -36.6 ps.

What is open
------------

The partition's last miss is the routed slew of one 92-load net, which the
fanout cap of 96 does not reach and the ECO stage cannot yet route (``p08``).
At the top, the partitions' clock is balanced at FF and runs early at SS,
which costs the slice inputs their margin, and the partitions' outputs reach
the credit counters of the far ports through long buffered wires
(``t07``). The late clock of the credit counters and return registers gives
the port skew and clock slew misses. The slice input budget of the flat view
against a reference register inside a partition is still to be settled.
