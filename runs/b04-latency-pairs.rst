Run b04: sector pairs, credit probes and register-port resets
=============================================================

The bench's ``latency`` run measures each sector's first flit alone and
with a second sector behind it, for the three lock states, every class of
first and second sector, gaps of 1 to 9 cycles and the same or another
port, 1,365 measurements in all. Cases a to c of review case R26 are
checked on these pairs, and case d has credit probes of its own with the
next sector one or two cycles ahead of the credit pulse. ``make
read-data-hold`` runs the ``reset_reg`` run with a checker bound into
``crp_top`` that fails when ``u_regs.read_data`` changes while
``u_reg_port.acknowledge_seen`` is high, over 195 register-port resets
that fall between the core's acknowledge and ``reg_ack`` during reads of a
counting ``SECTOR_COUNT``.

Both were run with the bench of this commit on the RTL before the repairs
(the sources of ``6a8ad1f``) and on the repaired RTL, with ``signoff run
signoff/crp_top.toml --only bench`` and ``make read-data-hold``.

Before the repairs
------------------

The latency run failed with 398 errors when run with ``+max_errors=1000``,
35 in case a, 8 in case b, 88 in case c and 80 in case d::

    BENCH FAIL 26932.761 ns cycle 29629 run latency: case a, lock held: first flit of a zero sector at t+9 with a zero sector to another port 2 cycles later, expected t+7 as alone, at most t+7
    BENCH FAIL 26932.761 ns cycle 29629 run latency: sector latency 17 cycles, above the target of 14
    BENCH FAIL 31287.780 ns cycle 34420 run latency: credit latency 7 cycles, above the target of 5
    read data hold: 195 register-port resets fell after the core's acknowledge and before reg_ack, read_data changed 809 times while acknowledge_seen was high
    READ-HOLD FAIL

After the repairs
-----------------

Every case passes, and ``read_data`` did not change while the
synchronized acknowledge was high in any of the 195 resets.

============================================ ========================= =========================
First flit after the transfer, worst case    Before                    After
============================================ ========================= =========================
lock held, zero sector first                 7 alone, 10 in a pair     7 alone, 9 in a pair
lock held, other classes first               8 alone, 11 in a pair     8 alone, 10 in a pair
free port                                    10 alone, 13 in a pair    10 alone, 10 in a pair
lock held by another idle partition          14 alone, 17 in a pair    14 alone, 14 in a pair
credit pulse to its use, next sector close   7                         4
changes of ``read_data`` under acknowledge   809                       0
============================================ ========================= =========================

The bench's stream check counted seven cycles from a sector's transfer to
the return port's launch of a flit that the sector could join. The rule is
seven cycles to the partition's launch, which the return port follows one
edge later, so the check now counts eight at the return port. At seven it
failed 24 times on the repaired RTL, each time on a flit that the
partition launched six cycles after the next sector's transfer, when that
sector's header was in the head window and its units were not.

The pairs use slices 0 and 1, with slices 4 and 5 as the other owner, on
fixed port pairs. The read data checker runs on the RTL only, since the
bench itself reaches no further than the block's ports.
