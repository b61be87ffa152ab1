Run s20: release run of 1.1 with the packer and read data repairs
=================================================================

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record``
started from a clean checkout of commit ``56c1656`` with an empty build
folder, in one invocation, at 19:33. Against ``s18`` the RTL carries the
packer's delay budget and the register block's read data repair (review
cases R26 and R27), and the flow carries the ECO stage's probe removal and
changed-net estimate (R24 and R25).

The main line after this run differs from ``56c1656`` in the bench, the documents,
``flow/issue_path.tcl`` and the text of one expression of
``rtl/crp_packer.sv``, an OR over the four window entries written out term
by term, which Icarus elaborates and the loop form it replaced did not.
``make build/crp_partition/synth.v build/crp_top/synth.v`` from the main
line's RTL gave netlists byte-identical to this run's, so every stage
after synthesis has the same inputs.

Partition
---------

============================ ================ ================ ==================
Stage                        Setup at SS      Hold at FF       Design rule misses
============================ ================ ================ ==================
``3_place``                  +75.2 ps         –                –
``4_cts``                    +14.9 ps         +5.6 ps          0
``5_1_grt``                  +15.5 ps         +9.2 ps          0
routed, ``5_eco_before``     +30.6 ps         +4.6 ps          0
``6_final``                  +30.6 ps         +4.6 ps          0
============================ ================ ================ ==================

The tree stage and the global route were limited by ``rst_n`` into
``u_slice_in.slice_ready_reg``, an input with 545 ps of external delay
behind three hold buffers. The partition's ECO stage holds no margin of
its own, and its three rounds had nothing to repair. Sign-off passed
beside the top's layout::

    setup/func/SS pass 0.03056 ns (at least 0), u_packer.unit_head[2]_reg/QN to u_packer.xb_flit[202]_reg/D
    hold/func/FF pass 0.004746 ns (at least 0), scan_in[3] to u_packer.g_lane[0].g_entry[0].unit[61]_reg/SI
    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at sign-off is the prefetch head pointer
``unit_head[2]`` into the flit's slot muxes, through a chain of five BUFx2
buffers of 16 to 21 fF each that placement put on its fanout of 110. The
issue decision itself, from the packer's registers to the header queue's
pop state and back into the packer's state, was timed on the stage
databases with ``flow/issue_path.tcl``, and on the partition of
``6a8ad1f`` built to its tree stage at 4 threads for comparison (run
``e11``). The stage worst here is as the script reads it:

================================= ===================== ===================== =====================
Path                              ``6a8ad1f``, tree     ``s20``, tree         ``s20``, final
================================= ===================== ===================== =====================
issue decision                    +48.6 ps              +87.3 ps              +72.9 ps
issue selects into the flit data  at least +48.6 ps     +61.7 ps              +30.6 ps
stage worst                       +39.5 ps              +13.6 ps              +30.6 ps
================================= ===================== ===================== =====================

In ``s16`` and ``s18`` the decision was the partition's worst path at
sign-off, +46.1 ps from ``u_packer.below[17]_reg`` to
``u_header_queue.read_pointer[1][0]_reg`` (``runs/s16-paths.rst``). The
delay budget's flops feed the join chain and the hold only through
registered terms, and the decision kept its slack.

Top
---

============================ ================ ================ ==================
Stage                        Setup at SS      Hold at FF       Design rule misses
============================ ================ ================ ==================
``3_place``                  +12.0 ps         –                –
``4_cts``                    +0.1 ps          +9.6 ps          1
``5_1_grt``                  -11.7 ps         +10.1 ps         0
routed, ``5_eco_1_before``   -35.6 ps         +1.6 ps          4
round 1 session              +5.6 ps          +7.5 ps          0
============================ ================ ================ ==================

At global route the one failing endpoint was ``u_regs.flit_count[3]_reg``
behind ``u_part7``, and once routed the worst setup path ran from
``u_part4`` to ``g_port[1].u_arbiter.xb_grant[2]_reg`` (TNS -175.5 ps).
The four design rule misses are the slews of ``u_part0/scan_in[0]`` to
``[3]``, 328.0 to 441.8 ps against the views' 320 ps. The read data
crossing from ``u_reg_port.request_address`` to ``u_regs.read_data``,
which now also passes the ``repeated`` flag's enable, held +121.3 ps at
global route and +159.3 ps once routed.

The first ECO round balanced the partitions' clock pins from 5.9 ps before
to 22.3 ps after the top's mean at SS to 5.1 ps before and 3.8 ps after it
(4.4 ps before to 3.4 ps after at FF), sized the four scan input drivers
to BUFx3, and repaired the rest in its session, whose second pass on the
changed nets' estimates reached +5.6 ps of setup and +7.5 ps of hold::

    eco: round 1 session, pass 0, 56 changed nets estimated, setup -5.3 ps at SS, hold 7.5 ps at FF
    eco: round 1 session, pass 1, 62 changed nets estimated, setup 5.6 ps at SS, hold 7.5 ps at FF
    eco: 117 cells placed or moved, 534 beside them, 944 nets routed again
    eco: detailed route in 54.5 minutes
    eco: 960 nets changed, router 0 violations, check 4 new markers between changed nets and others, 16 new on one net alone, 224 others
    eco: the nets of the markers, net9779, net10904, net10757, are routed again
    eco: detailed route in 105.7 minutes
    eco: 960 nets changed, router 0 violations, check 3 new markers between changed nets and others, 16 new on one net alone, 224 others
    eco: the nets of the markers, net9779, net10757, are routed again
    eco: detailed route in 160.3 minutes
    eco: 960 nets changed, router 0 violations, check 3 new markers between changed nets and others, 16 new on one net alone, 224 others
    eco: violations left after routing, the routed database is kept
    eco: round 2 on 5_eco_1

Each pass of the route check sends the nets of the new markers back to
the router, which routes on the whole grid, so a pass for two or three
nets took 51 to 55 minutes, as long as the round's first route of 944
nets. Three markers between changed nets and others were left after the
third pass, the most that the stage allows, so the round kept its routed
source and its repairs were undone. The markers were not examined.

The run was stopped at 00:52, as the second round began, so that the
session's work could land. The top has no final
database from this run, and its sign-off, ``make views``, flat timing, the
clock balance check, the cell and floorplan checks and the netlist
simulations of the recipe did not run.

Left open
---------

- The top's ECO rounds, sign-off and own checks on the repaired RTL.
- The route check's passes for a few marked nets each take a whole-grid
  route. Routing them in a window of the grid stalled on the partition
  (run ``e01``) and grew past the machine's memory at the top (run ``s05``).
