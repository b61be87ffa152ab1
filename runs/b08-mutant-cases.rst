Run b08: bench cases for the surviving packer mutants
=====================================================

``signoff run --only lock,design,bench,coverage,mutants`` on ``5e6cf11``
left seven mutants of the partition's draw and three of the top's alive,
all in the packer's hold and budget logic or in the head window behind
it::

    survivor 2 (all): rtl/crp_header_queue.sv:176: bit 1 of a constant inverted in 'read_pointer[lane]', in the logic of u_header_queue.lane_meta (Yosys's $memrd_v2, pin ADDR, bit 1 of 2)
    survivor 90 (control): rtl/crp_packer.sv:566: '~fresh' stuck at 0, in the logic of u_packer.budget_hold
    survivor 92 (control): rtl/crp_packer.sv:231: u_packer.stream_entry inverted in '~stream_entry', in the logic of u_packer.excluded
    survivor 93 (control): rtl/crp_packer.sv:544: u_packer.full inverted as the condition of 'full ? (boundary & allow_next) : (~packet_open | allow_this)', in the logic of u_packer.hold
    survivor 97 (control): rtl/crp_packer.sv:231: '~stream_entry & delay_two' stuck at 0 in '~wait_open | (~stream_entry & delay_two)', in the logic of u_packer.excluded
    survivor 105 (control): rtl/crp_packer.sv:158: u_header_queue.head_units[12] stuck at 1 in 'position[k][slot] & units[k][count]', in the logic of u_packer.position
    survivor 107 (control): rtl/crp_packer.sv:472: u_packer.packet_open stuck at 1 as the condition of 'if (packet_open) begin', in the logic of u_packer.u_lock.next_valid
    survivor 22 (all): rtl/crp_packer.sv:379: '~packet_open | allow_this' stuck at 1 in 'full_if[m] ? (boundary_if[m] & allow_next) : (~packet_open | allow_this)', in the logic of u_part7.u_packer.hold_if
    survivor 96 (control): rtl/crp_packer.sv:231: '~stream_entry' stuck at 1 in '~stream_entry & delay_two', in the logic of u_part0.u_packer.excluded
    survivor 103 (control): rtl/crp_packer.sv:566: u_part0.u_packer.hold inverted in 'hold & ~fresh', in the logic of u_part0.u_packer.budget_hold

The check's mutated netlist (``mutants/mutated.v``) shows which copy of a
generated term each mutant changes. Mutants 92, 96 and 97 change the
exclusion of window entry 3 only. An entry 3 can join a flit only behind
three zero sectors at slots 0 to 2, so its header takes slot 3 and its
units go to the next flit, and a flit carrying it has no wait of its own.
Its budget can then be spent only by a wait for the port. Mutant 97 lets a
sector that is not the next sector of a stream join after such a wait.
Mutant 96 keeps the next sector of a stream out after it, and mutant 92
does both. Mutant 90 spends nothing on a hold. Mutant 93 charges holds by
the wrong arm of the hold condition, which leaves the hold of a flit that
is not full free. Mutant 103 of the top charges the budget in the pending
cycles without a hold instead of those with one. With the hold free, a
flit that has been held for a sector that is not the next sector of a
stream can be held once more. None of these moves a first flit past the
latency figures, and a sector two to six cycles behind may or may not
join, so the earlier cases could not see them. Each sequence below was
found with a scratch run of the bench, not kept, against the mutated
netlists, by comparing the flits at the return ports with the design's.

Cases
-----

The ``latency`` run gains three checks, after its case of a zero sector
behind a raw sector's credit wait. Each runs on all eight partitions, four
at a time with one partition on each port, so the top's draw is covered
whichever partition it mutates. The rules come from the interface
specification (sections Packets and flits, and Latency) and from the
plan's delay budget (section Packer).

.. list-table::
   :header-rows: 1

   * - Case
     - Drives
     - Expected, and the rule
     - Kills
   * - spent hold
     - a raw sector at t, a zero sector at t+3, a constant sector at t+4
       and a zero sector at t+6, all to a held port
     - The first packet ends at t+12 with 2 flits, 3 sectors and 4 slots
       in its last flit, and the zero sector of t+6 leaves alone. A hold
       needs an unspent budget and spends one cycle, and the next sector
       of a stream is held for and waited on without cost.
     - 90, 93, top 103
   * - stream from a free port
     - after a core reset, zero sectors at t, t+1 and t+2 and a sector of
       each class with units at t+3
     - One packet of 2 flits with 4 sectors. A stream packs as if queued,
       and a free port's grant is neither a lock handover nor a credit
       wait.
     - 92, top 96
   * - sector with units after a credit wait
     - zero sectors at t, t+1 and t+2 waiting for a credit and a sector of
       each class with units at t+4, with the credit pulse at c 2 to 4
       cycles after it
     - The first flit at c+4. With a lead of 2 or 3 the zero sectors leave
       as a packet of one flit and the other sector alone, with a lead of
       4 all four in one packet. A wait for the port spends the whole
       budget, after which a sector with units whose header entered the
       window at the last edge does not join, and a sector taken at t
       joins every flit launched from t+7.
     - 92, 97

On the design every case passes on every partition::

    spent hold, lock held: slice 0, raw sector at t, zero at t+3, constant at t+4 and zero at t+6 to port 0: packets of 2 flits with 3 sectors and 4 slots in the last, 1 flit with 1 sector and 1 slot in the last, the first ending at t+12
    stream from a free port: zero sectors at t, t+1 and t+2 and a constant sector at t+3, every partition: 2 flits with 4 sectors and 1 slot in the last
    credit pulse at c: zero sectors at c-7 to c-5 waiting, a constant sector at c-3: first flit at c+4, packets of 1 flit with 3 sectors and 3 slots in the last, 1 flit with 1 sector and 2 slots in the last

Each mutant fails the first check that it reaches. The lines come from
each mutant's run repeated from ``mutants/runs``, since the stored logs
are cut before their end::

    90, 93, top 103: BENCH FAIL 70060.266 ns cycle 77074 run latency: spent hold, lock held: slice 0, raw sector at t, zero at t+3, constant at t+4 and zero at t+6 to port 0 leave as packets of 3 flits with 4 sectors and 1 slot in the last, the first ending at t+14, expected the first ending at t+12 with 2 flits, 3 sectors and 4 slots in the last, since the hold for the zero sector of t+3 spent the budget, and then 1 flit with the zero sector of t+6
    92, top 96:      BENCH FAIL 70145.712 ns cycle 77168 run latency: stream from a free port: slice 0, zero sectors at t, t+1 and t+2 and a constant sector at t+3 to port 0 leave as packets of 1 flit with 3 sectors and 3 slots in the last, 1 flit with 1 sector and 2 slots in the last, expected one packet of 2 flits with 4 sectors and 1 slot in the last, as if queued
    97:              BENCH FAIL 70581.123 ns cycle 77647 run latency: credit pulse at c: slice 0's zero sectors at c-7 to c-5 waiting on port 0 and a constant sector at c-3 leave from c+4 as packets of 2 flits with 4 sectors and 1 slot in the last, expected the first flit at c+4 and a packet of 1 flit with the 3 zero sectors, then the other sector in a packet of its own

With ``+max_errors=200`` mutant 92 fails the 32 stream cases and the 32
credit cases with a lead of 3, mutant 97 those 32 credit cases, and
mutants 90 and 93 the spent hold on all eight partitions. In the top's
draw mutants 96 and 103 fail only on slice 0, whose partition they mutate.

Results
-------

=============================== ======================= =======================
Figure                          Before (``5e6cf11``)    After
=============================== ======================= =======================
partition survivors             2, 90, 92, 93, 97,      2, 105, 107
                                105, 107
partition caught, all           29 of 30                29 of 30
partition caught, control       14 of 20                18 of 20
top survivors                   22, 96, 103             22
top caught, all                 29 of 30                29 of 30
top caught, control             18 of 20                20 of 20
latency run, simulated          77,076 cycles, 70.1 us  78,302 cycles, 71.2 us
latency run, wall               2.2 s and 3.1 s         1.9 s and 2.3 s
twelve runs, wall               4.6 s and 5.2 s         3.8 s and 4.4 s
partition coverage              508 of 508 lines,       unchanged
                                180 of 181 branches
top coverage                    704 of 704 lines,       unchanged
                                295 of 296 branches
=============================== ======================= =======================

Wall times are given for the partition's and then the top's sign-off, from
the runs' own lines in its bench logs. The machine is shared with a
place-and-route run, so they move with its load more than with the bench.
The new cases add 1,226 cycles to the latency run. The mutant check's
bench on the mutated netlist took 10.0 s for the partition's twelve runs
and their repeats, against 14.0 s before, and 9.1 s for the top's, against
11.7 s. The branch left uncovered at both levels is still
``rtl/crp_packer.sv:448``.

``signoff run signoff/crp_partition.toml --only
lock,design,bench,coverage,mutants`` and the same for ``crp_top`` were run
on the changed bench. Lock, design, bench, coverage and mutants passed at
both levels, and the figures are those of ``5e6cf11`` (sector rate 100%,
credit latency 4, sector latency 14, 125 raw flits per 100 sectors)::

    SIGNOFF PARTIAL crp_partition (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL crp_top (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Survivors left
--------------

The four mutants still alive change no output of the block, for the
reasons below. Each was also run through seven of the bench's runs
(``workload``, ``rate``, ``latency``, ``raw``, ``maxflits``,
``contention`` and ``credits``) with every transfer and flit traced, and
the traces equal the design's.

- Mutant 2 reads lane 3's read pointer for the entry of lane 1 at row 0,
  depth 2 of the head rows. That term feeds only window position 8, which
  lies in lane 1 only while the head entry is in lane 1. The lanes from
  the head's onwards are then on the head's row, so lanes 1 and 3 hold the
  same pointer and the term reads the same entry.
- Mutant 22 is the hold term of four joined window entries. Four header
  slots always fill a flit, so ``full_if[4]`` is high whenever that term is
  used and its other arm is never taken.
- Mutant 105 forces the unit count of 2 for entry 2 with its header at
  slot 3. From slot 3 every unit count already gives the next header's
  position as the next flit, and the entry's unit count is one-hot from a
  class code of 0 to 4, so the position does not change.
- Mutant 107 computes the next port's request as for an open packet. With
  no open packet it differs only when the queue holds exactly one sector,
  in the window or pushed at the last edge. That sector's port is then the
  last port pushed, which is the current port, so no request changes.

What failed or went unchecked
-----------------------------

Nothing failed. The stream case relies on the stream rule's exception,
which lets a packet end before a stream's next sector only at a flit that,
or whose oldest sector, has been pending seven cycles (interface
specification, Packets and flits). A free port's grant comes well before
that age. Review case R30 treats a stream ended after a wait for the lock
as a fault. The spent hold and credit cases check the plan's delay budget,
which the interface specification leaves open. It allows two delay cycles
in all and a later sector to join or not, and mutant 90 stays inside both.
The four survivors are reasoned from the RTL and the mutated netlist, not
proved. The gate-level runs were not made, and only the check's default
draw was examined.
