Run b05: packing checks for three packer mutants
================================================

``signoff run signoff/crp_partition.toml --only
lock,design,bench,coverage,mutants`` left three control mutants of the
packer's delay budget alive besides the equivalents 2, 103 and 105 of
``b03``::

    survivor 91 (control): rtl/crp_packer.sv:527: u_packer.full inverted as the condition of 'full ? (boundary & allow_next) : (~packet_open | allow_this)', in the logic of u_packer.hold
    survivor 98 (control): rtl/crp_packer.sv:553: u_packer.hold stuck at 1 in 'delay_one | hold', in the logic of u_packer.delay_one
    survivor 108 (control): rtl/crp_packer.sv:216: u_packer.delay_two stuck at 1 in 'delay_two & fresh_entry[k]', in the logic of u_packer.excluded

The sector pairs of ``b04`` check only the first flit's latency, which
none of the three moves past its bound. Mutant 91 no longer spends the
budget on a hold of a flit that is not full, so the flit is held again at
every edge. Mutant 98 spends it in the first cycle of any wait, so a flit
that waited for its own units can no longer be held. Mutant 108 is the
term of window entry 0 (read from ``mutants/mutated.v``), which only
counts while the flit carries units of the sector before, and it keeps a
sector out of that flit in the cycle its header enters the head window.
Mutants 98 and 108 therefore make the next sector start a packet of its
own instead of joining.

Checks
------

The ``latency`` run now ends its pair checks with four cases on port 0 of
slice 0, each after a sector that takes the lock and a wait for every
credit. The plan's delay budget (section Packer) gives the packing and
the interface specification (section Latency) the bounds.

================================================ ================================= ==========
Case                                             Expected                          Kills
================================================ ================================= ==========
eight zero sectors on consecutive edges          four packets of one flit with     91
                                                 two sectors, each at most t+9
constant, constant one cycle later               one flit of four slots, t+9       none alone
constant, constant two cycles later              one flit of four slots, t+10      98
raw, constant two cycles later                   one packet of two flits, 3 slots  108
                                                 in the last, t+8
================================================ ================================= ==========

The bench records the slot count of each packet's last flit for these
checks. On the design the run prints::

    zero stream, lock held: 8 sectors to port 0 in 4 flits, 4 of them with two sectors, first flits at most t+8
    packed pair, lock held: first flit of a constant sector at t+9 with a constant sector to its port 1 cycles later, 1 packets, the first of 1 flits with 2 sectors and 4 slots in its last flit
    packed pair, lock held: first flit of a constant sector at t+10 with a constant sector to its port 2 cycles later, 1 packets, the first of 1 flits with 2 sectors and 4 slots in its last flit
    packed pair, lock held: first flit of a raw sector at t+8 with a constant sector to its port 2 cycles later, 1 packets, the first of 2 flits with 2 sectors and 3 slots in its last flit

The mutants fail as follows (each mutant's run repeated from
``mutants/runs``)::

    91:  BENCH FAIL 26956.395 ns cycle 29655 run latency: zero stream, lock held: 8 sectors in 2 flits, 0 of them with two sectors, first flits at most t+11, expected 4 flits of two sectors within t+9
    98:  BENCH FAIL 27008.208 ns cycle 29712 run latency: packed pair, lock held: first flit of a constant sector at t+8 with a constant sector to its port 2 cycles later, 2 packets, the first of 1 flits with 1 sectors and 2 slots in its last flit, expected t+10 and one packet of 1 flits with both sectors and 4 slots in its last flit
    108: BENCH FAIL 27036.387 ns cycle 29743 run latency: packed pair, lock held: first flit of a raw sector at t+8 with a constant sector to its port 2 cycles later, 2 packets, the first of 2 flits with 1 sectors and 1 slots in its last flit, expected t+8 and one packet of 2 flits with both sectors and 3 slots in its last flit

A pair of constant sectors one cycle apart, the case first thought to
catch mutants 98 and 108, joins on both mutants as on the design. It
stays in the run as a check of the plan's one-cycle wait.

Results
-------

======================== ====================== ======================
Figure                   Before                 After
======================== ====================== ======================
partition survivors      2, 91, 98, 103, 105,   2, 103, 105
                         108
partition mutants caught 44 of 50               47 of 50
top survivors            22, 26, 28, 93, 108    22, 26, 28, 93, 108
top mutants caught       45 of 50               45 of 50
latency run              35,062 cycles, 1.8 s   35,183 cycles, 1.5 s
======================== ====================== ======================

At the top a mutant changes one partition only, and every mutant has the
verdict and the catching run that it had before. The top's survivors were
not examined here. Mutants 93 and 108 there keep zero sectors out of a
flit in the cycle their header enters the head window once the budget is
spent, in ``u_part1`` and ``u_part0``. Mutant 28, which ``rate`` killed
in ``b03``, survives again, and mutant 26 is not among the survivors that
``b03`` lists.

The joins that these checks require are the plan's. The interface
specification leaves a sector taken one to six cycles after the one
before it free to join or not, so the checks hold the packer to its
plan, not the port to its specification.

Top level
---------

``signoff run signoff/crp_top.toml --only lock,design,bench,coverage,mutants``
left four further survivors besides the equivalent 22 of ``b03``. Each
changes one partition, so each check drives that partition's slice. The
``latency`` run ends with one check for each:

====== ================================================ ==========================================
Mutant Change                                           Check
====== ================================================ ==========================================
26     ``u_part4``'s header queue sees a fifth window   eight zero sectors queued on port 0 behind
       entry after a pop of four from exactly eight     held credits leave as one packet of two
                                                        flits on consecutive cycles
28     ``u_part4`` holds a flit of three joined         after 4 to 11 raw sectors, three zero
       sectors although a fourth entry is in the        sectors to port 0 and one to port 1, the
       window                                           last flit on port 0 leaves at the same
                                                        cycle whatever the fifth sector's port
93     ``u_part1`` keeps a zero sector out of a flit    behind a lock held by an idle partition,
       whose budget is spent (window entry 2)           a zero sector taken at t+6 or t+7 joins
                                                        the flit of a constant sector taken at t
108    ``u_part0`` does the same at window entry 0      a zero sector joins the flit that carries
                                                        a raw sector's last unit after a credit
                                                        wait
====== ================================================ ==========================================

The mutants fail as follows::

    26:  eight zero sectors released by credits: slice 4 still has sectors or an open packet after 60 cycles
    28:  8 raw sectors, ... last flit on port 0 at t+19, not at t+18 as with the last sector on port 1
    93:  slice 1: a zero sector taken at t+7 does not join the flit of a constant sector taken at t, which reaches port 3 at t+14
    108: a zero sector taken at z does not join the flit that ends a raw sector at z+7 after a credit wait

Afterwards 29 of the 30 mutants over all modules and all 20 control
mutants were caught at the top, with 22 left, and only these four changed
verdict against a run on the bench before them. Mutant 26's check rests
on an entry written before a core reset, since the queue's entries have no
reset. Only 8 and 9 raw sectors tell mutant 28 from the design.
