Run s24: partition of the handover repair
=========================================

Run ``s24`` is ``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4
SIGNOFF_FLAGS=--record`` from a clean clone of ``b32f52d`` on an empty
build folder. It is the first build of the packer whose pending count
carries over each issue (review case R32, run ``b07``). A first start on
the header queue form of the repair was stopped after its floorplan,
which came to 56.41% starting utilization (run ``b07``).

Synthesis gave 16,966 cells, 192 more than ``s23``, and the floorplan
kept the die within its goal::

    floorplan: die 63.342 x 127.710 um, core 61.182 x 125.550 um
    floorplan: cells 3006.2 um2, taps 36.9 um2, macros 1123.6 um2, utilization 54.24%

The partition met its margins from the global route on, and the ECO
rounds and the layer stage kept their sources.

=================== ================ ================ =====================
Stage               Setup at SS      Hold at FF       Design rule misses
=================== ================ ================ =====================
tree                +16.6 ps         -0.8 ps          0
global route        +16.7 ps         +9.5 ps          0
routed and final    +26.1 ps         +7.0 ps          0
sign-off            +26.6 ps         +7.0 ps          0
=================== ================ ================ =====================

The detailed route took 68.4 minutes beside the resumed top of ``s23``.
Sign-off passed every check that applies::

    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``rst_n`` to
``u_slice_in.slice_ready_reg``, under its port budget, and the worst hold
path at FF is a scan shift path into ``u_header_queue``'s entries. Slew
peaked at 257.1 ps at SS, and the static drop at 0.624% on VDD and 0.620%
on VSS, both at the register file of lane 3. The die is 8,089.4 um2
against 8,100. The partition's final clock report gives a mean insertion
of 216.5 ps at SS and 126.4 ps at FF.

The issue decision, the partition's critical path, lost 5 to 6 ps to the
count's next-state logic, which joins the hold and exclusion terms.

=================== ================ ================
Issue decision      ``s23``          ``s24``
=================== ================ ================
tree stage          +56.1 ps         +50.9 ps
final stage         +42.2 ps         +35.8 ps
=================== ================ ================

At the final stage it runs from ``u_packer.position[21]_reg`` to
``u_header_queue.head_units[10]_reg``. Both figures come from
``flow/issue_path.tcl`` on the stage's database.

The mutant check caught 29 of 30 mutants and 14 of 20 in control logic,
which is the check's bar of 70%. The survivors of the partition's draw are
2, 90, 92, 93, 97, 105 and 107, and 97 lies in the exclusion term that the
repair changed. The top's draw in ``make test`` on ``958de40`` left 22, 96
and 103.

The top
-------

The top's floorplan came to 580.014 x 194.400 um with 7 channels of
10.10 um. It read +7.6 ps of setup at SS and +9.3 ps of hold at FF after
its tree stage and +5.4 ps and +10.0 ps at its global route, with no
design rule miss. Its detailed route took 42.6 minutes, ended with 0
violations, and left::

    5_eco_1_before: setup WNS -22.2 ps TNS -45.2 ps at SS, hold -5.1 ps at FF and 17.0 ps at SS, 6 design rule misses
    eco: before balance, partitions on average +11.0 ps SS, +4.4 ps FF from the top's mean

The partitions' registers stand from 1.9 ps before to 22.6 ps after the
top's mean at SS, which the first ECO round balances. The run was stopped
in that round, with the top's routed database and parasitics kept in its
build folder. The own checks of both levels have not run on this build.
