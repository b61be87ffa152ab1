Run b06: stream packing after the packer repair
===============================================

The packer repair of review case R26 allowed one cycle of hold per flit,
and none once a wait for the lock or a credit had spent the budget. A
stream of zero sectors offered every cycle then packed two sectors to a
flit, each flit a packet of its own, and a mixed stream ended packets
early. The packer now holds and waits for the next sector of a stream
without spending the budget, until the flit has been pending for seven
cycles (review case R30).

The bench's ``latency`` run gained four checks.

- A zero stream of 40 sectors to port 0 with its lock held, and one to
  port 1 with no owner, each with ``MAX_FLITS`` at 10, must leave as 10
  flits of four headers in one packet.
- A mixed stream of 96 sectors to one owned port, one sector per edge,
  must give exactly the flits of the reference model's queued packing,
  with ``MAX_FLITS`` at 3 and at 1.
- Each class of first sector is followed by a stream of one to five
  sectors to its port, mixed or zero, from one to seven cycles later, in
  each lock state, 1,050 streams in all. Every sector's first flit must
  come within 14 cycles.

The run was made with the bench of this commit on the packer of
``d65b596`` and on the repaired packer (``22ed83f``), built with Verilator
as ``signoff run --only bench`` builds it.

Before the repair
-----------------

The latency run failed with 67 errors at ``+max_errors=1000``::

    BENCH FAIL 46776.231 ns cycle 51459 run latency: zero stream, lock held: 40 sectors to port 0 in 20 flits, 0 of them with four headers, in 20 packets, expected 10 flits of four headers in 1 packet as if queued
    BENCH FAIL 46823.499 ns cycle 51511 run latency: zero stream, lock free: 40 sectors to port 1 in 19 flits, 1 of them with four headers, in 19 packets, expected 10 flits of four headers in 1 packet as if queued
    BENCH FAIL 46907.127 ns cycle 51603 run latency: slice 0 flit 41 on port 1 differs from the reference model: last 1 slots 3, expected last 0 slots 4, slot contents differ

After the repair
----------------

Every check passes, and the pairs, bursts and credit probes of run
``b04`` keep their figures::

    zero stream, lock held: 40 sectors to port 0 in 10 flits, 10 of them with four headers, in 1 packet, expected 10 flits of four headers in 1 packet, first flits at most t+11
    zero stream, lock free: 40 sectors to port 1 in 10 flits, 10 of them with four headers, in 1 packet, expected 10 flits of four headers in 1 packet, first flits at most t+11
    mixed stream, lock held, MAX_FLITS 3: 96 sectors to port 1 over 96 edges in 70 flits and 20 packets, queued packing 70 flits and 20 packets, 0 flits differ
    mixed stream, lock held, MAX_FLITS 1: 96 sectors to port 1 over 96 edges in 80 flits and 55 packets, queued packing 80 flits and 55 packets, 0 flits differ

============================================ ============ =============
First flit after the transfer, worst case    Before       After
============================================ ============ =============
lock held, sector followed by a stream       10           11
free port, sector followed by a stream       10           13
lock held by another idle partition          14           14
sectors of the streams                       14           14
credit pulse to its use                      4            4
flits for 40 zero sectors, lock held         20           10
packets for 40 zero sectors, lock held       20           1
============================================ ============ =============

A sector followed by its stream now waits for the stream, which takes a
zero sector with the lock held from 7 to 11 cycles and one from a free
port to 13. The issue decision, the partition's critical path, read
+87.3 ps at the tree stage and +72.9 ps at the final stage of ``s20``, and
+56.1 ps and +42.2 ps at those of ``s23`` (``flow/issue_path.tcl``).

The partition's sign-off in ``s23``, with the bench of ``5f2b4f9``, left
seven mutants alive, three of them in the stream repair's budget logic.
The bench then gained directed cases for them: a zero stream ending in a
constant sector behind an idle owner, four zero sectors behind a flit that
waits for a credit (the flit must leave at c+4), constant, delta8,
constant and constant sectors two cycles apart (packets of three sectors
and one), and a raw sector's packet with ``MAX_FLITS`` at 1 (its end at
t+9). ``make test`` on ``6b0c4ba`` passed both levels' lock, design,
bench, coverage and mutant checks. The partition's draw caught 29 of 30
mutants and 15 of 20 in control logic, and the top's 29 of 30 and 19 of
20. Mutants 90 and 107 of the partition (the hold's exemption from the
budget, and the seven-cycle limit on a stream entry's unit wait) and 102
of the top (the hold in the budget's charge) still survive. Mutant 107
changes only the stream term of the first window entry, which a stream
entry does not seem to reach. Mutants 90, 92 and 102 change only the
budget's bookkeeping, and the same faults put into copies of the packer
changed no output over 6,912 sequences of four sectors or the latency
run. Neither reading is proved. The full stream sweep uses slices 0 and 1
on fixed ports, and the other partitions get only the streams behind an
idle owner at gaps of 5 to 7 and behind a credit wait. The model writes
the mixed stream's packing for ``MAX_FLITS`` 1 and 3 only.
