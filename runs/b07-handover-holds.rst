Run b07: holds behind a lock handover
=====================================

The packer renewed its delay budget and its stream allowance at every
flit. Behind a lock handover, the flit after the one that waited for the
lock therefore started with a whole allowance, although its sectors had
waited through the same handover. When the sector pushed at the last edge
had the flit's port, the flit was held, and for a sector with units it
also waited for the units. A sector of that flit took 15 or 16 cycles to
its first flit (review case R32).

The packer's pending count now carries over a flit's issue to the sector
that becomes the head, less one cycle for each sector popped before it.
Sectors are pushed at most one an edge, so the count is exact for a stream
and never short of the head sector's wait. Every hold and unit wait ends
once the count reaches seven. The assertion ``pending_time_bound`` checks
a consequence of the bound in every bench run, that no flit pops more
sectors ahead of a head sector than the count. With the count cleared at
each issue, as before the repair, it fails in the latency run::

    [27386000] %Error: crp_packer.sv:628: Assertion failed in crp_top_tb.dut.u_part0.u_packer.pending_time_bound: 'assert' failed.

The first form of the repair kept a push stamp with each header queue
entry and an age for each window entry. Its synthesis, in a first start
of run ``s24``, gave 17,806 cells and 3,913.5 um2 against 16,774 cells
and 3,749.2 um2 in ``s23``. Inside the 8,100 um2 die goal the floorplan
then came to 56.41% starting utilization, against the 54% target. That
start was stopped after its floorplan, and the repair moved into the
packer's own count. With it, synthesis gave 16,966 cells and 3,759.5 um2,
and the floorplan 54.24%.

Cases
-----

The bench's ``latency`` run gained three cases, each on all 32 pairs of
partition and port, behind an idle owner, with the lock held and from a
free port. A delta16 sector at t fills a flit of its own.

============================================ ============ =============
Sector of t+1, first flit, behind idle owner ``e3e1b22``  ``b32f52d``
============================================ ============ =============
delta16 at t, zero at t+1 and t+9            15           14
delta16 at t, zero at t+1, delta16 at t+9    16           14
delta16 at t, zero at t+1, t+8 and t+9       15           14
============================================ ============ =============

On the old packer each case fails on all 32 pairs::

    BENCH FAIL ... the first flit of the sector of t+1 reaches port 0 from slice 0 16 cycles after its transfer, above the target of 14, on 32 of 32 partition and port pairs

On the repaired packer the first sector comes at 14 cycles behind the
idle owner, 8 with the lock held and 10 from a free port, and every sector
of every case within 14. The run now reports the worst first flit over
every sector that it measures, by the lock state at the sector's
transfer::

    sector latency by lock state, every measured sector: lock held at most 11 cycles over 3127 sectors, lock free at most 13 over 2921, lock held by another idle partition at most 14 over 3844
    FIGURE sector_latency_cycles 14

The old packer gave ``FIGURE sector_latency_cycles 16``. Apart from the new
lines, the latency run's output on ``b32f52d`` is the same as on
``e3e1b22``, so the pairs, bursts, streams and credit probes of runs
``b04`` and ``b06`` keep their figures. The other eleven runs of the bench
pass on both packers. The latency run takes 70 us of simulated time, 3 us
more than before.

What was not run
----------------

The gate-level runs of the bench and the mutant check on the repaired
packer come with ``make test`` and ``signoff run``. Cases with contention
are not sorted by lock state, and the lock state of a burst is the one
that its first measured sector saw.
