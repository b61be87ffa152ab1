Run s04: the recorded make signoff after the closure fixes
==========================================================

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record``
ran once from a clean checkout of commit ``4c6d388`` with an empty build
folder. It built the partition and the top to GDS with the ECO stage on, ran
``signoff run`` on both levels and then the project's own checks. The detailed
routes ran on their pinned 12 threads. ``runs/signoff.csv`` holds the figures
of both sign-offs. The run took 4 hours and 1 minute and ended with the
status of make's failure, since the top's sign-off failed.

The changes since ``s03`` are the fanout limit of 32 in every SDC (review case
R16, run ``p09``), the credit counter's precomputed next state (R14), the
top's shared clock trunk with no late clock (R15, run ``t08``), a second
repair of the design rules at global route with ``scan_mode`` set free for it,
and flat timing with the top's own port reference.

Partition
---------

The partition's stages gave the same figures as ``p09``, and the ECO stage
found nothing to repair and kept the routed database.

::

    worst slack max 73.5
    4_cts: setup WNS 40.5 ps TNS 0.0 ps at SS, hold 7.0 ps at FF and 23.3 ps at SS, 0 design rule misses
    5_1_grt: setup WNS 20.7 ps TNS 0.0 ps at SS, hold 10.0 ps at FF and 24.9 ps at SS, 0 design rule misses
    [INFO DRT-0199]   Number of violations = 8370.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:53:27, elapsed time = 00:55:20
    eco: nothing to repair
    6_final: setup WNS 40.7 ps TNS 0.0 ps at SS, hold 2.0 ps at FF and 21.5 ps at SS, 0 design rule misses
    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off. Every check that applies passed, among them
slack, electrical, clocks, power, IR drop, DRC, LVS, equivalence, gatesim,
the bench, coverage and mutants, and the die-area goal.

============== ======================================================= ================
Check          Figure                                                  Limit
============== ======================================================= ================
setup          +40.7 ps at SS, ``u_packer.below[17]_reg`` to           0 ps
               ``u_header_queue.read_pointer[1][0]_reg``
hold           +2.0 ps at FF, ``u_encoder.out_unit_data[246]_reg`` to  0 ps
               a bank's write data (estimate, typical-only bank model)
slew           291.1 ps at SS, 0 pins over                             320 ps
fanout         32, 0 pins over                                         32
port skew      15.6 ps at SS                                           45.5 ps
clock slew     35.2 ps at TT                                           60 ps
power          36.82 mW at TT on the workload (estimate)               
IR drop        0.623% on VDD, 0.619% on VSS (estimate)                 0.7%
DRC            0 markers judged on 36 of the die's 91 windows          
die area       8,085.8 um2                                             8,100 um2
============== ======================================================= ================

The DRC deck ran on 36 of the 91 windows that sign-off draws, and 12,560
markers in 15 rules that the kit's stock blocks break too are not judged.
The worst hold path ends on the register file's write data, whose 50 ps hold
time comes from its typical view alone.

::

    Startpoint: u_packer.below[17]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_header_queue.read_pointer[1][0]_reg (rising edge-triggered flip-flop clocked by clk)
                    0.0303    0.0018    0.2327 ^ u_packer.below[17]_reg/CLK (SDFHx1_ASAP7_75t_L)
         7    9.6514    0.1020    0.1115    0.3442 v u_packer.below[17]_reg/QN (SDFHx1_ASAP7_75t_L)
        13   10.2083    0.0750    0.0753    0.5312 ^ _17686_/Y (AND5x2_ASAP7_75t_L)
         8   12.6216    0.1192    0.0723    0.9019 v _17298_/Y (AO21x1_ASAP7_75t_L)
                        0.0325    0.0000    1.0221 ^ u_header_queue.read_pointer[1][0]_reg/D (SDFHx1_ASAP7_75t_L)
                                            1.0628   data required time
                                            0.0407   slack (MET)

    Startpoint: u_encoder.out_unit_data[246]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_staging.g_lane[3].u_bank.u_ram (rising edge-triggered flip-flop clocked by clk)
                        0.0385    0.0122    0.2178 v u_staging.g_lane[3].u_bank.u_ram/wdata_in[54] (fakeregfile_128x64)
         2   50.4133    0.0786    0.0512    0.1583 ^ clkbuf_macro_02350/Y (BUFx4_ASAP7_75t_L)
                                  0.0500    0.2159   library hold time
                                            0.0020   slack (MET)

These are signoff's reports of the functional mode, setup at SS and hold at
FF, shortened to the lines that carry the path's ends and its largest steps.

Top
---

The top was synthesized with the restructured credit counter and built on
the partition's final views. Its tree stage balanced the top's registers to
the partitions' as in ``t08``, with 36 delay buffers below the taps.

::

    worst slack max 18.6
    cts: top's mean arrival at SS 476.7 ps, partitions' registers 481.8 ps
    cts: top's mean arrival at FF 310.1 ps, partitions' registers 304.9 ps
    4_cts: setup WNS 4.7 ps TNS 0.0 ps at SS, hold 9.1 ps at FF and 21.2 ps at SS, 0 design rule misses
    5_1_grt: setup WNS 5.0 ps TNS 0.0 ps at SS, hold 10.1 ps at FF and 32.1 ps at SS, 0 design rule misses
    [INFO DRT-0199]   Number of violations = 5389.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:41:19, elapsed time = 00:38:25
    5_eco_before: setup WNS -12.7 ps TNS -12.7 ps at SS, hold -4.6 ps at FF and 17.9 ps at SS, 3 design rule misses
    eco: 22 cells placed or moved, 125 beside them, 245 nets routed again
    [INFO DRT-0199]   Number of violations = 413.   (first pass of the ECO route)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:28:42, elapsed time = 00:32:44
    6_final: setup WNS -2.5 ps TNS -2.5 ps at SS, hold 4.4 ps at FF and 25.7 ps at SS, 3 design rule misses

Global route again needed 13 extra passes and ended with M2 at 31%. The
routed top missed setup by 12.7 ps at one endpoint and hold by 4.6 ps at FF,
and kept three slew misses on placement buffers. The ECO stage, as it stood
before the window of ``e01``, inserted 21 hold buffers and resized one cell.
Its route again worked through the whole block, but on the top it converged,
from 413 violations after the first pass to none in 32.7 minutes. The three
slew misses stayed. The tree stage inserted 555 hold buffers, global route 39
and the ECO stage 21.

The worst setup path of the flow's final report runs from ``u_part6/xb_port[0]``
through the capture of port 3, the forward decision and two placement buffers
to ``g_port[3].u_credit.xb_credit[5]_reg``, which stands near partition 5. The
capture now meets the credit counter at its last multiplexer, but the
forwarded credit register still takes it through four gates and a long wire.

::

    SIGNOFF FAIL crp_top (not signed off): 26 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is not signed off. Its three misses had no pending row when the run
started, so the verdict reads FAIL, and each now has one.

============== ======================================================= ================
Check          Figure                                                  Limit
============== ======================================================= ================
setup          -2.5 ps at SS on 1 of 6,291 endpoints,                  0 ps
               ``u_part6/xb_port[0]`` to
               ``g_port[3].u_credit.xb_credit[5]_reg``
hold           +4.4 ps at FF, ``u_xbar.ret_flit[710]_reg`` to the      0 ps
               scan input of ``u_xbar.ret_flit[454]_reg``
slew           350.7 ps at SS, 3 pins over                             320 ps
port skew      23.5 ps at SS, 20.5 at TT, 19.6 at FF                   45.5 ps
clock slew     45.0 ps at TT                                           60 ps
power          303.4 mW at TT on the workload, each partition at       
               36.82 mW (estimate)
IR drop        7.96% on VDD at ``u_part0``, 11.86% on VSS at           1.8%
               ``u_part7`` (estimate)
DRC            0 markers judged on 232 of the die's 1,160 windows      
die area       112,880 um2                                             113,000 um2
============== ======================================================= ================

Port skew and clock slew, the misses of ``s03`` at 134.7 and 142.9 ps, now
pass, since no port register is clocked late. The levels check passed with
the partition's SIGNOFF PASS. The DRC deck ran on 232 of 1,160 windows, and
93,570 markers in 18 rules that the kit's stock blocks break too are not
judged. LVS, routing, equivalence, crossings, structure, gatesim, the bench,
coverage, mutants and the five goals pass.

The three slew misses are ``BUFx2`` placement buffers, each driving one
partition input, ``cfg_enable`` of ``u_part5`` and ``u_part4`` and
``xb_credit[1]`` of ``u_part6``, over about 180 um. Global route estimated
them under the limit with its 10% margin. The static drop is the first that
sign-off has judged at the top, since the locked limits now count each
partition with its own power. Both worst points lie inside the end
partitions, so the top's grid and its joins to the partitions' M6 pins are
the place to look. Neither was examined further in this run.

::

    Startpoint: u_part6 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_port[3].u_credit.xb_credit[5]_reg (rising edge-triggered flip-flop clocked by clk)
         1   10.3   69.7  399.2  672.8 ^ u_part6/xb_port[0] (crp_partition)
         3   38.1   66.4   66.1  797.9 ^ place10264/Y (BUFx6f_ASAP7_75t_SL)
         1    1.1   30.8  129.3  927.2 ^ _23710_/Y (AND4x1_ASAP7_75t_SL)
         4   13.5   29.9   25.5 1001.0 ^ place8918/Y (BUFx6f_ASAP7_75t_SL)
         1   28.5   70.2   64.8 1282.5 ^ place8047/Y (BUFx6f_ASAP7_75t_L)
                  119.7   35.0 1317.5 ^ g_port[3].u_credit.xb_credit[5]_reg/D (SDFHx1_ASAP7_75t_L)
                              1315.0   data required time
                                -2.5   slack (VIOLATED)

    Startpoint: u_xbar.ret_flit[710]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_xbar.ret_flit[454]_reg (rising edge-triggered flip-flop clocked by clk)
                        0.0187    0.0023    0.2778 ^ u_xbar.ret_flit[710]_reg/CLK (SDFHx1_ASAP7_75t_L)
         1    0.7479    0.0060    0.0185    0.3342 v hold16049/Y (BUFx2_ASAP7_75t_R)
                        0.0197    0.0022    0.3350 ^ u_xbar.ret_flit[454]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0068    0.3299   library hold time
                                            0.0044   slack (MET)

The setup path is the flow's final report, in ps, and matches sign-off's
-2.546 ps. The hold path is sign-off's, in ns, a scan hop between the
return flits of two ports behind different clock gates.

Own checks
----------

============================ ================================================================== =======
Check                        Result                                                             Verdict
============================ ================================================================== =======
cell list and Vt             every netlist and database of both levels on the list              pass
floorplan, partition         utilization 54.00% at the start, floorplan and scan targets met    pass
floorplan, top               floorplan and scan targets met                                     pass
flat timing, func SS         setup +7.9 ps, hold +24.0 ps                                       pass
flat timing, func FF         setup +203.9 ps, hold +2.0 ps                                      pass
flat timing, shift SS        setup +77.1 ps, hold +25.9 ps                                      pass
flat timing, shift FF        setup +504.7 ps, hold +2.0 ps                                      pass
clock balance, partition     insertion 215.3 ps mean at SS and 125.2 ps at FF, skew 25.0 and    pass
                             24.7 ps
clock balance, top           partitions +7.2 ps from the top's mean at SS and -6.1 ps at FF,    pass
                             against 10 ps; top insertion 468.7 ps mean at SS, 300.5 ps at FF
reset, four-state            control outputs known within 120 clk and 19 reg_clk cycles of the  pass
                             first edge after reset release, on the synthesized netlists
scan shift, partition        8 chains of 594 to 595 flops on the final database                 pass
scan shift, top              9 chains of 79 to 4,969 flops through the eight partitions, on the pass
                             final databases
hand-off views               17 files in ``build/handoff``                                      pass
============================ ================================================================== =======

Flat timing counted every port budget from the register nearest the mean of
the top's own registers, as the top's sign-off does. Its setup at SS reads
+7.9 ps where the top's sign-off, which times the partitions by their views,
reads -2.5 ps. In shift mode 22,800 endpoints are unconstrained in the flat
view. The top's clock insertion fell from 577.3 ps at SS in ``s03`` to
468.7 ps.

================================ ============ ============
Figure                           ``s03``      ``s04``
================================ ============ ============
partition verdict                OPEN         PASS
partition setup at SS            +7.1 ps      +40.7 ps
partition slew misses            61           0
top verdict                      OPEN         FAIL
top setup at SS                  -50.4 ps     -2.5 ps
top hold at FF                   +0.1 ps      +4.4 ps
top port skew                    134.7 ps     23.5 ps
top clock slew at TT             142.9 ps     45.0 ps
top slew misses                  2            3
top static drop                  not judged   11.86%
flat timing setup at SS          -52.9 ps     +7.9 ps
flat timing hold at FF           -19.2 ps     +2.0 ps
clock balance at SS, top         -29.5 ps     +7.2 ps
clock balance at FF, top         +13.5 ps     -6.1 ps
================================ ============ ============
