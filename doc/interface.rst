Tuolumne-CRP interface
======================

This manual gives what is seen at the ports and registers of ``crp_top``
and of its hardened partition ``crp_partition``. It is written to be
verified from. Every time is counted in cycles of ``clk`` (0.909 ns) unless
stated otherwise, and an edge means a rising edge of ``clk``.

Top-level ports
---------------

Slice ports (N = 0 to 7, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ==================================================
Port                  Dir   Width  Description
===================== ===== ====== ==================================================
``slice<N>_valid``    in    1      A sector is offered.
``slice<N>_ready``    out   1      The partition takes a sector at this edge. Register output.
``slice<N>_header``   in    64     Header. Bits 1:0 give the return port, bits 4:2 are ignored.
``slice<N>_data``     in    256    Sector data, word ``wi`` in bits ``32i+31:32i``.
===================== ===== ====== ==================================================

A sector is transferred at an edge where ``slice<N>_valid`` and
``slice<N>_ready`` are both high. ``slice<N>_ready`` does not depend on
``slice<N>_valid``. A slice may withdraw ``slice<N>_valid`` at any time.

Return ports (M = 0 to 3, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ==================================================
Port                  Dir   Width  Description
===================== ===== ====== ==================================================
``ret<M>_valid``      out   1      A flit is sent in this cycle.
``ret<M>_last``       out   1      The flit is the last of its packet.
``ret<M>_src``        out   3      Slice number of the partition that sent the flit.
``ret<M>_slots``      out   3      Number of valid slots, 1 to 4, from slot 0 upwards.
``ret<M>_flit``       out   256    Four 64-bit slots, slot ``s`` in bits ``64s+63:64s``.
``ret<M>_credit``     in    1      One free downstream flit buffer, one pulse per buffer.
``ret_link_up``       out   1      The return link is up. Low during and just after a core reset.
===================== ===== ====== ==================================================

Every return output is driven from a register, except ``ret_link_up``, which is the AND of two registers so that it falls one edge earlier. ``ret<M>_flit`` bits above
the last valid slot are zero. While ``ret<M>_valid`` is low the other
``ret<M>`` outputs are free. A credit pulse is a high level for one cycle
per buffer, and pulses on consecutive cycles count separately.

Register port (west edge, ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ==================================================
Port                  Dir   Width  Description
===================== ===== ====== ==================================================
``reg_clk``           in    1      Register-port clock, 200 MHz, asynchronous to ``clk``.
``reg_rst_n``         in    1      Register-port reset, active low, asynchronous to both clocks.
``reg_req``           in    1      Request, four-phase handshake.
``reg_write``         in    1      1 for a write, 0 for a read.
``reg_addr``          in    8      Word address.
``reg_wdata``         in    32     Write data.
``reg_ack``           out   1      Acknowledge. Register output in the ``reg_clk`` domain.
``reg_rdata``         out   32     Read data, valid while ``reg_ack`` is high after a read.
===================== ===== ====== ==================================================

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ==================================================
Port                  Dir   Width  Description
===================== ===== ====== ==================================================
``clk``               in    1      Core clock, 1.1 GHz, enters at the centre of the north edge.
``rst_n``             in    1      Core reset, active low, asynchronous to ``clk``.
``scan_en``           in    1      Scan shift enable. Low in functional mode.
``scan_mode``         in    1      Scan mode. Bypasses the reset synchronizers. Low in functional mode.
``scan_in``           in    9      Scan chain inputs. Chains 0 to 7 are core chains, chain 8 is the ``reg_clk`` chain.
``scan_out``          out   9      Scan chain outputs.
===================== ===== ====== ==================================================

Data formats
------------

Sector classes
~~~~~~~~~~~~~~

The pattern unit takes the first class, in the order of the table, that
fits the sector and is enabled. Differences ``di = wi - w0`` are taken
modulo 2^32 and read as signed 32-bit values. A delta fits in signed
``k`` bits when ``-2^(k-1) <= di < 2^(k-1)``.

========== ==== =============================== ===== =============================
Class      Code Condition                       Units Enable bit in ``CLASS_ENABLE``
========== ==== =============================== ===== =============================
zero       0    every word is zero              0     0
constant   1    every word equals ``w0``        1     1
delta8     2    every ``di`` fits in 8 bits     2     2
delta16    3    every ``di`` fits in 16 bits    3     3
raw        4    always                          4     always enabled
========== ==== =============================== ===== =============================

Units
~~~~~

A unit is 64 bits. For the delta classes a packed vector ``P`` is formed
with ``w0`` in bits 31:0 and the deltas above it, ``d1`` lowest. Unit
``k`` is ``P[64k+63:64k]``, and bits of ``P`` above the deltas are zero.

========== =================================================================
Class      Units
========== =================================================================
zero       none
constant   ``u0 = {32'b0, w0}``
delta8     ``P = {d7[7:0], ..., d1[7:0], w0}``, 88 bits, units ``u0``, ``u1``
delta16    ``P = {d7[15:0], ..., d1[15:0], w0}``, 144 bits, units ``u0`` to ``u2``
raw        ``uk = data[64k+63:64k]`` for k = 0 to 3
========== =================================================================

Header slot
~~~~~~~~~~~

The header slot holds the sector's header with bits 4:2 replaced by the
class code. Bits 63:5 and the port in bits 1:0 are passed unchanged.

Packets and flits
~~~~~~~~~~~~~~~~~

A sector occupies ``1 + units`` consecutive slots: its header slot, then
its units in order. A packet is a run of flits on one return port from one
partition. Its sectors come from one slice, in the order in which that
slice offered them, and all have the packet's port. Slots are filled from
slot 0 upwards and a sector may continue from one flit into the next.
Every flit of a packet has four valid slots except its last flit.

Each partition processes its sectors strictly in arrival order. A new
sector can join the open packet only when it has the packet's port and the
flit that it would start in is at most flit ``MAX_FLITS`` of the packet. A
sector transferred at edge ``t`` can join every such flit that the partition
launches at ``t + 7`` or later, one edge before ``ret<M>_valid``, so a packet
never ends while the next sector of its port has been in the partition for
seven cycles. A stream, in which each sector is transferred one cycle
after the sector before it and on the same port, packs as if the whole
stream were queued, except that a packet may end before the next sector of
a stream at a flit that has been pending, or whose oldest sector has been
in the packer, for seven cycles. In a stream only a wait for a lock
handover or a credit brings a flit to that age. A sector transferred two to six cycles after the sector before it,
on the same port, may or may not join that sector's packet. A packet that
the next sector does not join ends with the flit that completes the
previous sector. A sector that has started always completes in its packet,
so a packet can exceed ``MAX_FLITS`` flits only by the flits that finish
its last sector. Four raw sectors fill exactly
five flits, and the default ``MAX_FLITS`` of 10 holds eight raw sectors.

Because ``xb_last`` is decided when a flit is built, the packer may hold a
flit while the next sector of the flit's port is one stage short of the
header queue, and may then wait for that sector's units. For the next
sector of a stream, the flit is held and waits as the stream needs. For any
other sector, holds and such waits delay a flit by at most two cycles in
all, and a flit that has waited for its lock or a credit is neither held
nor kept waiting for that sector's units. No flit is held or kept waiting
once it has been pending for seven cycles or its oldest sector has been in
the packer for seven cycles, the wait of a lone sector behind a lock
handover. The oldest sector's wait includes the time it spent behind an
earlier flit, also behind one that waited for a lock handover.

Partitions and ports can meet on one return port in any order. Flits of
one packet are never interleaved with flits of another packet on the same
return port. Packets from one slice to one return port leave in the slice's
order. Packets from one slice to different return ports may leave in any
order relative to each other.

Normal operation
----------------

Latency
~~~~~~~

Latency is counted from the edge at which an input is sampled to the edge
at which the output that it causes is launched.

.. list-table::
   :header-rows: 1

   * - Path
     - Target
     - Design
   * - sector transfer to its first flit at ``ret<M>_valid``
     - 14
     - With the lock held, 8 alone, at most 10 with one more sector of
       its port and at most 11 with more, and 7 and 9 for a zero sector
       alone and with one more. From a free port, 10 alone or with one
       more sector and at most 13 with more. From a port whose lock
       another idle partition holds, 14 for every sector that waits for
       the handover.
   * - credit pulse at ``ret<M>_credit`` to the flit that uses it,
       partition starved of credits, the flit waiting only for its credit
     - 5
     - 4

The figures hold without contention, which means that no other partition
requests the port and the return network has a free buffer, and whatever
the slice sends next. The later sectors of the port count at any spacing.
A sector's first flit comes later than alone only when the packer holds it
for the next sector of its port. A zero sector can
wait for three more headers of its stream. A flit held for the next sector
of its stream after its credit has come waits for the stream, not for the
credit.

Throughput
~~~~~~~~~~

With the return ports of its sectors free, a partition accepts one
compressible sector per cycle, whether or not consecutive sectors share a
port. A delta16 sector takes one flit, so a stream of them needs one
credit per cycle on its port. A credit forwarded at an edge can be
returned to the block no earlier than six cycles later, so full rate on one
port needs at least six downstream flit buffers plus the return network's
own turnaround. A stream of raw sectors gives five flits per four sectors.

With its return ports blocked, a partition takes ``HEADER_QUEUE_DEPTH``
sectors offered on consecutive edges, and at least ``HEADER_QUEUE_DEPTH`` - 5
offered otherwise. ``HEADER_QUEUE_DEPTH`` is the depth of its header queue,
28 as built.

Lock and credit protocol
------------------------

Locks
~~~~~

Each return port has a lock, which one partition owns at a time. The
owner is the only partition whose flits reach the port. A partition
requests the lock of the port of the sector at the head of its header queue
(its current port) and of the port of the next sector. It keeps every lock
that it owns after its packets end, on up to all four ports, until another
partition wants the port.

=================================== ===================================================
Event                               Outcome
=================================== ===================================================
a free port with one requester      granted at the next edge; ``xb_grant`` rises one edge later at the partition's input register
a free port with several requesters granted in round-robin order, starting after the port's previous owner or, after a core reset, at partition 0
owner releases a port               the port is free for exactly one cycle and is then granted again, to the releasing partition only after every requester after it in round-robin order, and the next owner's first flit comes five cycles after the releasing owner's last flit at the earliest
a packet ends on ``MAX_FLITS``      the owner keeps the lock and its credits when no other partition wants the port, and otherwise releases the lock with the packet's last flit
an owned lock whose port is not     released at once, without a flit, when another partition wants the port
the current port
=================================== ===================================================

A lock of the current port is released only with the last flit of a
packet. The owner decides at the issue of every packet's last flit, from the
registered ``xb_wanted``, whether it keeps the lock, whatever ended the
packet. A partition whose header queue is empty has no current port, so all
its locks are released on demand. A lock of any other port is released as soon as another partition
wants it. Every lock is therefore either used by a packet that completes
or given up on demand, and no partition waits for a lock while holding a
lock that another partition is waiting for.

Credits
~~~~~~~

The top keeps, for each return port, a credit counter of free downstream
flit buffers and a count of forwarded credits that the owner has not yet
used.

======================================== ==================================================
Event                                    Outcome
======================================== ==================================================
``ret<M>_credit`` pulse, link up         counter increments one edge after the input register samples it
``ret<M>_credit`` pulse, link down       ignored
counter at 63 and a credit arrives       counter stays at 63, ``CREDIT_OVERFLOW`` bit M is set
port owned and a credit available        one credit is forwarded to the owner at each edge while fewer than four forwarded credits are unused, the first at the edge after the grant, from the counter or, with the counter at zero, from a pulse registered in the same cycle
pulse and forward at the same edge       the pulse is used by the forward, the counter does not change and no overflow bit is set
owner's flit captured                    one forwarded credit counts as used
owner releases the port                  no credit is forwarded at that edge, and the unused forwarded credits before it, less one when a flit is captured at the same edge, are added back to the counter
======================================== ==================================================

``xb_grant``, ``xb_wanted`` and ``xb_credit`` pass through the same number
of registers from the top's decision to the partition's issue logic, so a
credit forwarded before a release reaches the partition before it can see
its grant fall. A partition may send a flit at the edge after a credit pulse
reaches its input register.

A partition spends one credit per flit and sends a flit only with a credit
that it holds for that port. It discards the credits that it holds for a
port when it releases the lock, and ignores credit and grant pulses for a
port from the edge at which it releases it until it has seen ``xb_grant``
for that port low.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is sampled by a two-stage synchronizer and then stretched, so
that the core stays in reset for at least 16 cycles after the synchronized
reset ends. Every partition and the top's core logic leave reset at the
same edge. A core reset clears every sector held in the block, abandons
any open packet, clears the credit counters and their overflow bits, the
locks and the counters of the status registers, and returns the
configuration registers to their reset values.

``ret_link_up`` is low from the second edge after ``rst_n`` falls until
the first cycle after the core leaves reset, and so low for at least 16
cycles whatever the length of the reset, counted from its first low
cycle. While it is low the return
network must send no credit pulse, must discard any partial packet from
this block and takes back every credit that it had granted. It must stop
every credit pulse that it launched before ``ret_link_up`` fell within 16
cycles. Flits can still be sent in the first four cycles with
``ret_link_up`` low, and the network may keep or discard the whole packets
among them. Credit pulses seen while ``ret_link_up`` is low are ignored, and
so is a pulse sampled at the edge at which it rises.

``slice<N>_ready`` falls at the first edge that samples the partition's
reset and is low while the partition is in reset and in the first cycle
after. A sector transferred at the first edge at which
``slice<N>_ready`` is high is taken.

A register request taken before a core reset completes with the data read
before the reset. A request made during a core reset waits until the core
leaves reset and is then taken. A write to a configuration register that
meets the end of a core reset takes effect after it.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` resets only the register port, and core traffic continues
unchanged. It reaches the port through a two-stage synchronizer in
``reg_clk`` and the core side of the handshake through another in ``clk``.
The port is in reset at a ``reg_clk`` edge when the ``reg_clk`` edge two
before it sampled ``reg_rst_n`` low, and the core side is in reset at an
edge when the edge two before it did. While the port is in reset it takes
no request. At its first edge in reset it lowers ``reg_ack`` and
``reg_rdata`` and withdraws the request that it holds. A request can
therefore still be taken at the first two ``reg_clk`` edges after
``reg_rst_n`` falls. The first request made after ``reg_rst_n`` rises is
taken, and a request held high through a register-port reset is taken again
after it.

The port withdraws a request at the ``reg_clk`` edge at which ``reg_ack``
rises, or at its first edge in reset if that comes first. The core sees a
request from the third ``clk`` edge after the ``reg_clk`` edge that takes it
to the second ``clk`` edge after the ``reg_clk`` edge that withdraws it. A
core-side reset clears the acknowledge, so the core performs the access
again at every ``clk`` edge that follows an edge in reset and at which it
sees the request. A write taken before the port is in reset is thus
performed at least once and can be performed at several edges. The
repeated accesses load no read data, so a read that the port completes at
the first two ``reg_clk`` edges after ``reg_rst_n`` falls returns the value
of its first access, and a read that the reset withdraws returns no data. A counter written by a write that
the reset withdraws holds the written value up to the second ``clk`` edge
after the withdrawal and counts only the increments after that edge.

Registers
---------

Access
~~~~~~

The register port uses a four-phase handshake. The requester sets
``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``. It
keeps them stable until ``reg_ack`` is high, then lowers ``reg_req``. The
block lowers ``reg_ack`` after it sees ``reg_req`` low, and the requester
waits for ``reg_ack`` low before its next request. ``reg_rdata`` is valid
while ``reg_ack`` is high after a read and is zero otherwise. A request
takes about two ``reg_clk`` cycles plus four ``clk`` cycles to be
acknowledged.

Register map
~~~~~~~~~~~~

Word addresses are given. A read of an address not listed returns zero, and
a write to it is ignored. RW fields are written as given, RO fields ignore
writes, and W1C bits are cleared by writing one.

=================== ======= ===== ========== ========================================================
Register            Address Bits  Reset      Description
=================== ======= ===== ========== ========================================================
``ID``              0x00    31:0  0x43525001 Identification, RO.
``CONTROL``         0x01    7:0   0xFF       Partition enable ``cfg_enable``, bit N for slice N, RW.
``CLASS_ENABLE``    0x02    3:0   0xF        Enables of zero, constant, delta8 and delta16, RW, common to all partitions.
``MAX_FLITS``       0x03    3:0   10         Packet flit limit, RW. A write whose bits 3:0 are zero stores one.
``STATUS``          0x04    7:0   0xFF       Partition N holds no sector, RO.
\                           11:8  0          Return port M has an owner, RO.
``CREDIT_OVERFLOW`` 0x05    3:0   0          Credit counter of port M saturated, W1C.
``CREDIT_COUNT``    0x08+M  5:0   0          Credit counter of return port M, RO.
``SECTOR_COUNT``    0x10+N  31:0  0          Sectors accepted from slice N, RW, wraps.
``FLIT_COUNT``      0x18+M  31:0  0          Flits sent on return port M, RW, wraps.
=================== ======= ===== ========== ========================================================

A write takes effect at one ``clk`` edge, and a read samples at one edge.
A counter counts a sector at the edge after its transfer and a flit at the
edge after the one that launches it.

============================================ ==================================================
Meeting                                      Outcome
============================================ ==================================================
write to a counter and an increment          the written value is stored, and the increment of that edge is lost
W1C write and a new overflow at one edge     the bit stays set
write to ``CONTROL`` clearing bit N          ``slice<N>_ready`` falls within two cycles, sectors already taken are sent
write to ``CLASS_ENABLE`` in traffic          sectors classified after the write use the new value, earlier ones the old
write to ``MAX_FLITS`` in traffic             packets opened after the write use the new value, an open packet may use either
============================================ ==================================================

Partition ports
---------------

``crp_partition`` is hardened once and placed eight times. Its inputs and
outputs are registered except ``scan_*``. Port budgets are in the
floorplan section of the plan.

===================== ===== ====== ==================================================
Port                  Dir   Width  Description
===================== ===== ====== ==================================================
``clk``               in    1      Core clock.
``rst_n``             in    1      Core reset, active low, synchronous, from the top's reset pipeline.
``slice_valid``       in    1      As ``slice<N>_valid``.
``slice_ready``       out   1      As ``slice<N>_ready``.
``slice_header``      in    64     As ``slice<N>_header``.
``slice_data``        in    256    As ``slice<N>_data``.
``xb_req``            out   4      Bit M requests or keeps the lock of port M.
``xb_release``        out   4      Bit M releases the lock of port M, one-cycle pulse.
``xb_grant``          in    4      Bit M is high while the partition owns port M.
``xb_wanted``         in    4      Bit M is high while another partition requests port M.
``xb_credit``         in    4      Bit M forwards one credit of port M, one-cycle pulse.
``xb_valid``          out   1      A flit is sent in this cycle.
``xb_port``           out   2      Return port of the flit.
``xb_last``           out   1      The flit is the last of its packet.
``xb_slots``          out   3      Number of valid slots, 1 to 4.
``xb_flit``           out   256    The flit.
``cfg_enable``        in    1      Partition enable.
``cfg_class_enable``  in    4      ``CLASS_ENABLE``.
``cfg_max_flits``     in    4      ``MAX_FLITS``, 1 to 15.
``stat_sector``       out   1      One sector accepted, high in the cycle after each transfer.
``stat_idle``         out   1      The partition holds no sector.
``scan_en``           in    1      Scan shift enable, also the clock gates' test enable.
``scan_mode``         in    1      Scan mode.
``scan_in``           in    8      Scan chain inputs, west edge.
``scan_out``          out   8      Scan chain outputs, east edge.
===================== ===== ====== ==================================================

A flit with ``xb_release`` for its own port is the last flit of its
packet. ``xb_release`` and ``xb_req`` are never both high for one port at
the same edge in which the release takes effect, and a partition raises
``xb_req`` for a port again only after it has seen ``xb_grant`` for that
port low. The top captures a flit at the edge after the partition launches
it, and frees a port at the edge at which it samples ``xb_release`` from
the owner.
