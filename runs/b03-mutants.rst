Run b03: surviving mutants
==========================

``signoff run --only lock,design,bench,coverage,mutants`` was run on both
levels with the bench of ``b02`` and again, through ``make test THREADS=3``,
after the bench changes below. The sign-off command draws 30 mutants over
all modules (numbers 0 to 29) and 20 in control logic (numbers 90 to 109)
from the text of each expression, so a change to the bench leaves the draw
as it is. Every mutant sits in one netlist that a plusarg switches, and a
run of the bench catches a mutant by failing or hanging. At the top a
mutant changes one instance (``u_part4`` below), while at the partition
level it changes the module and so all eight partitions. The command's own
equivalence proof replaced no mutant at either level. The first runs
reported the survivors of ``b02`` again::

    crp_top  survivor 10 (all): rtl/crp_reset_sync.sv:19: u_reset_ctrl.u_register_core_sync.rst_n_sync stuck at 1
    crp_top  survivor 22 (all): rtl/crp_packer.sv:335: '~packet_open | allow_this' stuck at 1 in
             'full_if[m] ? (boundary_if[m] & allow_next) : (~packet_open | allow_this)', in the logic of u_part7.u_packer.hold_if
    crp_top  survivor 28 (all): rtl/crp_packer.sv:334: u_part4.u_header_queue.head_valid[3] stuck at 0 in '~head_valid[m]',
             in the logic of u_part4.u_packer.hold_if
    crp_top  survivor 108 (control): rtl/crp_reg_port.sv:48: u_reg_port.take stuck at 1 as the condition of 'if (take) begin',
             in the logic of u_reg_port.request_wdata
    crp_partition  survivor 2 (all): rtl/crp_header_queue.sv:176: bit 1 of a constant inverted in 'read_pointer[lane]',
             in the logic of u_header_queue.lane_meta
    crp_partition  survivor 101 (control): rtl/crp_packer.sv:159: u_header_queue.head_units[12] stuck at 1 in
             'position[k][slot] & units[k][count]', in the logic of u_packer.position
    crp_partition  survivor 103 (control): rtl/crp_packer.sv:429: u_packer.packet_open stuck at 1 as the condition of
             'if (packet_open) begin', in the logic of u_packer.u_lock.next_valid

The loop index that a survivor sits in was read from the mutated netlist
(``mutants/mutated.v``), where each mutant is one gate on a bit of the
select vector.

========= ====== ======================================== ===============================
Level     Number Place                                    Outcome
========= ====== ======================================== ===============================
top       28     hold of a flit with three sectors joined killed by ``rate``
top       108    write data register of the register port killed by ``reset_reg``
top       10     core side of the register-port reset     killed by ``reset_reg``
top       22     hold of a flit with four sectors joined  equivalent, proof below
partition 2      head window same bit, queue position 8   equivalent, proof below
partition 101    header position after window entry 2     equivalent, proof below
partition 103    next-port request valid                  equivalent, proof below
========= ====== ======================================== ===============================

Directed tests
--------------

Mutant 28 keeps a flit whose three joined sectors are followed in the head
window by a sector for another port on hold for as long as sectors keep
arriving, because the mutant no longer sees that the fourth entry is
present. A backlog hides it, since a full queue takes no sector and the hold
ends. The ``rate`` run now ends with each slice alone sending zero sectors
in blocks of one to four, each block to the next port, at one sector per
cycle over 200 cycles. The unmutated design takes every slice's stream at
100 sectors per 100 cycles, and mutant 28 fails the run::

    BENCH FAIL 5951.223 ns cycle 6547 run rate: blocks of zero sectors to the ports in turn are taken at 72 per 100 cycles

Mutant 108 loads the held write data at every ``reg_clk`` edge. During a
register-port reset the core side is reset first and repeats the access of
a request still in flight until the port's own reset clears the request.
The first case of ``reset_reg`` cuts a write to ``SECTOR_COUNT`` of slice 7
with ``reg_rst_n``. The requester now abandons the request when it lowers
``reg_req`` and drives another address, direction and data
(``32'hEEEE_EEEE``). The write must still store its own data or nothing, and
mutant 108 fails::

    BENCH FAIL 256.300 ns cycle 282 run reset_reg: SECTOR_COUNT slice 7 reads eeeeeeee after a cut write

Equivalence proofs
------------------

The proofs hold from the first edge after the core reset, in functional
mode. Two facts are used throughout. The unit count ``head_units[k]``
compares an entry's class code with 0 to 4, so it never has more than one
bit set. Every valid entry was pushed after reset from ``crp_encoder``,
whose class code is one of 0 to 4, so its unit count has exactly one bit. The header position ``position[0]`` (``remaining``) has exactly
one bit set: it resets to ``5'b00001``, and at an issue it takes bit 0, or
the spill of the last joined entry, whose header lies below slot 4 (the
join conditions ``~remaining[4]`` and ``~position[k][4]``), so the spill is
one bit. Each ``position[k + 1]`` then has at most one bit, at
``min(4, s + 1 + c)`` for the bit ``s`` of ``position[k]`` and ``c`` of the
unit count, and exactly one while the entries before it are valid.

Mutant 22 (``u_part7``) replaces the branch ``~packet_open | allow_this`` of
``hold_if[4]`` by 1. That branch is taken only when ``full_if[4]``
(``position[4][4]``) is low. ``hold_if[4]`` reaches only ``go_if[4]``, which
``go_joined`` selects only with ``join_step[1]`` to ``join_step[3]`` high, and
``issue`` uses ``go_joined`` only with ``join_flit[0]``, so entries 0 to 3
are valid and join. Each of them moves the header position up by at least
one slot, so ``position[4]`` is bit 4 and the mutated branch is never
selected.

Mutant 2 makes the row-0, depth-2 term of ``lane_meta[1][2]`` read bit 5 of
``read_pointer[3]`` in place of ``read_pointer[1]`` (ROWS is 7 at a depth of
28). ``lane_meta[1][2]`` reaches only ``candidate[8]``, which selects lane 1
only while ``head_lane`` is lane 1, and ``candidate[8]`` feeds only the same
bit of window entry 4 after a pop of four. Each lane pointer points at the
row of the first entry at or after the head in its lane: a pop of ``s``
entries (``pop_count`` is one-hot) advances exactly lanes ``h`` to
``h + s - 1`` modulo 4 and rotates ``head_lane`` by ``s``, which keeps this
true from the reset values (all pointers at row 0, ``head_lane`` at lane 0).
With the head in lane 1, lanes 1 to 3 point at the head's row, so
``read_pointer[3]`` equals ``read_pointer[1]`` wherever the term is used.

Mutant 101 drops the unit count from the term ``position[2][3] &
head_units[2][2]`` of ``position[3][4]``. With the header of entry 2 at slot
3, every unit count of entry 2 already sets ``position[3][4]``
(``3 + 1 + c >= 4``), so the mutant differs only when ``head_units[2]`` has
no bit set, which means that entry 2 is not valid. Then ``join_flit[2]`` is
low, and ``position[3]`` and ``position[4]`` reach the flit only through
``join_flit[2]``, ``join_flit[3]``, ``joined[3]``, ``joined[4]``, ``go_if[3]``
and ``go_if[4]`` (selected only with ``join_step[2]``), and through the unit
select of slot 3 after three headers, which also needs ``below[2][3]``.
``position[2]`` is one bit, at slot 3, so ``below[2][3]`` is low.

Mutant 103 forms ``next_valid`` as for an open packet while no packet is
open, as ``head_valid[0] | head_more`` in place of
``head_valid[1] | (head_valid[0] & head_more)``. The two differ only when
``head_valid[1]`` is low and exactly one of ``head_valid[0]`` and
``head_more`` is high, so exactly one sector is queued and it is the last
one pushed. ``next_port`` is then ``tail_port``, the port of that sector,
and ``current_port`` is the same port with ``current_valid`` high. ``needed``
in ``crp_lock`` is ``current`` or the next port, so every port's request is
unchanged.

Survivor
--------

Mutant 10 holds ``register_core_rst_n`` high, so ``reg_rst_n`` no longer
clears the core's ``acknowledge``. After a register-port reset long enough
for the port's own synchronizer to clear ``request``, both designs reach the
same state, since ``acknowledge`` also falls once the request is gone. The
mutant changes only what happens inside such a reset with an access in
flight. The unmutated core performs the access again at every edge while
its side is reset and it still sees the request, and the first request
after a short reset can be taken some cycles earlier. The interface
specification fixed neither. A sweep outside the bench of read requests cut
by ``reg_rst_n`` pulses of 0.5 to 24.5 ns, at fall times 0 to 9.75 ns after
the request, followed by the first read after the reset, returned the right
data on both designs in all 1,000 cases, so the first runs left the mutant
as a survivor.

A repeated read leaves no trace at the ports, but a repeated write to a
counter does. Each repeat stores the written value again and loses that
edge's increment, so the counter counts only from the last repeat. The
specification has to say what a reset of one clock domain alone does, and
give the outcome wherever requests meet on one register, and a write cut by
``reg_rst_n`` meets the increments of the counter that it writes. The
interface specification, section Register-port reset, now gives the edges
at which the port and the core side are in reset, the edge at which the
port withdraws a request and the edges at which the core sees it, and the
rule that the core performs the access again at every edge that follows an
edge in reset and at which it sees the request. A counter written by a
write that the reset withdraws therefore counts only the increments after
the second edge after the withdrawal. Section Register map adds that a
counter counts a sector at the edge after its transfer. The old sentence
that no request is taken while ``reg_rst_n`` is low did not hold for the
frozen RTL, which can still take one at the first two ``reg_clk`` edges
after the fall, and was replaced.

The ``reset_reg`` run has a fourth case. Slice 7 sends zero sectors to port
3 in every cycle, starting from an empty partition, while a write of
``32'h3333_0000`` to its ``SECTOR_COUNT`` is cut by ``reg_rst_n`` 3.6 ns
after the ``reg_clk`` edge that takes it. The bench takes the withdrawal as
the third ``reg_clk`` edge after the fall and the last write as the second
edge after that, from its own clocks and reset, and expects the written
value plus the sectors transferred at or after that edge. Mutant 10 was
built by hand as that one change to a copy of the RTL (``rst_n_sync`` of
``u_register_core_sync`` replaced by 1) and run with the bench's Verilator
options. It writes once, counts 16 sectors more and fails the run, and the
mutant run gives the same line::

    BENCH FAIL 576.300 ns cycle 634 run reset_reg: SECTOR_COUNT slice 7 after a write cut by reg_rst_n and held to cycle 573: address 17 reads 33330028, expected 33330018

The unmutated design passes ``reset_reg`` with seeds 1 to 16, and mutant 10
fails with each of them. A sweep outside the bench cut the same write at
150 fall times, from 4.9 ns before to 24.9 ns after the request, and worked
out the last write from the rule, with the withdrawal taken at ``reg_ack``
where it rises first. It matched the design in all 144 cases in which
``reg_rst_n`` does not fall on a clock edge, 101 of them with the write
repeated, and failed mutant 10 in exactly those 101. The case also fails
when no slice 7 sector is taken while the write is held, which a copy of
the bench with slice 7 idle showed::

    BENCH FAIL 544.591 ns cycle 599 run reset_reg: no slice 7 sector is taken while the cut write is held

``signoff run signoff/crp_top.toml --only bench`` then passed all 12 runs
(16 of 16 items, 2.7 s of simulation), and the partition's bench passed
too. ``signoff run signoff/crp_top.toml --only mutants`` gave::

    PASS  mutants      2 of 2 items passed, 484 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
            note: survivor 22 (all): rtl/crp_packer.sv:335: '~packet_open | allow_this' stuck at 1 in ...

The mutant is number 11 in that run, caught by ``reset_reg``, because the
credit counter rewritten since the first runs of ``b03`` changed the draw in
``crp_credit.sv``. The only survivor at the top is mutant 22, equivalent by
the proof above.

Figures
-------

================ =============== =============== ================= =================
Figure           top, before     top, after      partition, before partition, after
================ =============== =============== ================= =================
mutants, all     90% (27/30)     93.3% (28/30)   96.7% (29/30)     96.7% (29/30)
mutants, control 95% (19/20)     100% (20/20)    90% (18/20)       90% (18/20)
lines            100% (652)      100% (652)      100% (474)        100% (474)
branches         99.6% (258/259) 99.6% (258/259) 99.4% (168/169)   99.4% (168/169)
================ =============== =============== ================= =================

The figures before are those of the first runs of ``b03``, equal to the last
runs of ``b02``, and those after come from ``make test``. The later mutant
run at the top, with the fourth case of ``reset_reg``, gives 96.7% (29/30)
of all and 100% (20/20) of control mutants. The proofs above do
not enter the command's figures, so mutant 22 at the top and the three at
the partition still count there as survivors. The
uncovered branch is still the saturation of the packet's flit number in
``crp_packer.sv``.

Not done
--------

The earlier take of the first request after a short register-port reset, the
other difference of mutant 10, is neither specified nor tested. The proofs
are written from the RTL and were not checked by a formal tool. Gate-level
simulation of the new cases (``gatesim``) was not run, since it needs the
netlists of ``make signoff``. Neither sweep of register-port resets is part
of the bench. The partition's mutants were not run again.
