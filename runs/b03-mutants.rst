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
top       22     hold of a flit with four sectors joined  equivalent, proof below
partition 2      head window same bit, queue position 8   equivalent, proof below
partition 101    header position after window entry 2     equivalent, proof below
partition 103    next-port request valid                  equivalent, proof below
top       10     core side of the register-port reset     survives, not equivalent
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
clears the core's ``acknowledge``. After any register-port reset long
enough for the port's own synchronizer to clear ``request``, both designs
reach the same state, since ``acknowledge`` also falls once the request is
gone. The mutant changes only what happens inside such a reset with an
access in flight: the unmutated core repeats the access at every edge while
its side is reset, and the first request after a short reset can be taken
some cycles earlier. The interface specification fixes neither, so no check
drawn from it can tell the two apart. A sweep outside the bench of read
requests cut by ``reg_rst_n`` pulses of 0.5 to 24.5 ns, at fall times 0 to
9.75 ns after the request, followed by the first read after the reset,
returned the right data on both designs in all 1,000 cases. The mutant stays
a survivor.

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
runs of ``b02``, and those after come from ``make test``. The proofs above do
not enter the command's figures, so mutant 22 at the top and the three at
the partition still count there as survivors. The
uncovered branch is still the saturation of the packet's flit number in
``crp_packer.sv``.

Not done
--------

Mutant 10 is neither killed nor proved equivalent. The proofs are written
from the RTL and were not checked by a formal tool. Gate-level simulation
of the new cases (``gatesim``) was not run, since it needs the netlists of
``make signoff``. The sweep of short register-port resets is not part of
the bench.
