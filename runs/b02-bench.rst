Run b02: bench, coverage and mutants
====================================

``signoff run signoff/crp_top.toml --only lock,design,bench,coverage,mutants``
and the same for ``crp_partition``, on the RTL with ``HEADER_QUEUE_DEPTH`` at
28. All twelve runs pass in about 2 seconds of simulation::

    bench_sector_rate_pct=100 bench_sector_latency_cycles=14
    bench_credit_latency_cycles=4 bench_raw_flits_per_100_sectors=125

The sector latency of 14 cycles is the case of a port whose lock is held by
another idle partition, which must release it first. From a free port it is
10 cycles and with the lock held 8.

The first mutation run of the top caught 23 of 30 mutants (76.7%) and 15 of
20 in control logic. Most survivors sat in partitions 4 to 7, in the packet
join and hold logic, because the stressful runs used the lower slices only,
and in the credit overflow flag of ports other than 0. The bench then spread
its packing, backlog and saturation cases over all slices and ports and
checked that a packet never ends while the next sector of its port was ready
(a bound of seven cycles from the slice transfer, from the pipeline's
stages).

A later run of the partition level caught only 25 of 30: four survivors sat
in the header queue's head window, whose port, unit count and same-port bits
are refilled from four lanes after a pop of one to four entries. No run had
more than three zero sectors in a row on one port, so pops of four and the
lane alignments after them never occurred. The ``contention`` run now ends
with four rounds of backlogged small sectors on all eight slices (long zero
runs and short same-port blocks), drained by paced credits.

======================== ============= ============= =============
Figure                   top, first    top, last     partition, last
======================== ============= ============= =============
mutants, all             76.7%         90% (27/30)   96.7% (29/30)
mutants, control         75%           95% (19/20)   90% (18/20)
lines                    100%          100%          100%
branches                 99.2%         99.6%         99.4%
======================== ============= ============= =============

Survivors that remain at the top: two in the packer's hold logic that leave
port traces equal to the unmutated design in all runs (likely equivalent,
not proved), the register-port reset synchronized into the core stuck high,
and the write data capture held open, which no four-phase requester can see
since the data is stable until the acknowledge. At the partition: a swapped
lane pointer that is used only where the two pointers are always equal, a
unit-count bit read only when the third header already falls in the next
flit, and the open-packet condition of the next-port request, which changes
only which lock is requested early. None of these is proved equivalent. The uncovered branch is the
saturation of the packet's flit number in ``crp_packer.sv`` (the longest
legal packet is 16 flits).
