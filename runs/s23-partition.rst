Run s23: partition of the stream repair
=======================================

Run ``s23`` is ``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4
SIGNOFF_FLAGS=--record`` from a clean clone of ``26f42c2`` on an empty
build folder. The clone took the bench commits up to ``5f2b4f9`` before
the partition's sign-off began. They change no input of a flow stage.

The partition's floorplan now keeps the die within its goal::

    floorplan: die 63.234 x 127.980 um, core 61.074 x 125.820 um
    floorplan: cells 2995.8 um2, taps 37.0 um2, macros 1123.6 um2, utilization 54.09%

The partition met its margins at every stage, and the ECO rounds and the
layer stage kept their sources.

=================== ================ ================ =====================
Stage               Setup at SS      Hold at FF       Design rule misses
=================== ================ ================ =====================
tree                +45.6 ps         +6.8 ps          0
global route        +20.2 ps         +10.0 ps         0
routed and final    +39.2 ps         +3.3 ps          0
sign-off            +39.2 ps         +4.2 ps          0
=================== ================ ================ =====================

Sign-off passed every check that applies::

    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path runs from ``u_header_queue.head_units[0]_reg`` to the
lock state of port 3 in ``u_packer.u_lock``. Slew peaked at 288.1 ps at
SS, and the static drop at 0.623% on VDD and 0.620% on VSS, both at the
register file of lane 3. The die is 8,092.7 um2 against 8,100, with 16,770
cells after synthesis. The issue decision read +56.1 ps at the tree stage
and +42.2 ps at the final stage, against +87.3 ps and +72.9 ps in ``s20``,
ending at ``u_header_queue.count[0]_reg`` from ``u_packer.packet_open_reg``.

The mutant check caught 28 of 30 mutants and 15 of 20 in control logic.
Seven survived, three of them in the stream repair's budget logic
(numbers 20, 90 and 107: the unit wait's and the hold's exemption from the
budget, and the seven-cycle limit on a stream entry's unit wait). The
partition's final clock report gives a mean insertion of 213.6 ps at SS
and 124.3 ps at FF.

The top of ``s23`` read +7.8 ps of setup at SS and +9.2 ps of hold at FF
after its tree stage and +7.0 ps and +9.8 ps at its global route. Its
detailed route took 43.2 minutes, ended with 0 violations, and left::

    5_eco_1_before: setup WNS -24.6 ps TNS -24.6 ps at SS, hold -3.1 ps at FF and -2.3 ps at SS, 8 design rule misses
    eco: before balance, partitions on average +9.6 ps SS, +2.2 ps FF from the top's mean

The worst setup path runs from ``u_reg_port.request_address[0]_reg`` to
``u_regs.sector_count[79]_reg``. The partitions' registers stand from
8.4 ps before to 32.1 ps after the top's mean at SS, which the first ECO
round balances. The run was stopped in that round, with the top's routed
database and parasitics kept in its build folder. The own checks of both
levels have not run on this build.
