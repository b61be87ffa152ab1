Lock and credit protocol models
===============================

The lock and credit protocol between the partitions and the top is checked
on two Murphi models before the RTL of the packer and the top is written.
They follow the interface specification, sections Lock and credit protocol,
Resets and Partition ports. ``lock_messages`` is a model of the messages on
the crossbar link, in which a message that a state does not expect is an
error. ``credit_pipeline`` is a cycle-by-cycle model of the credit path of
one return port, with every register that the specification names between
the return network and the flit issue. Both are checked by the explicit-state
checker Rumur (Debian package ``rumur``), and ``make model`` runs them
outside CI.

Message model
-------------

Two partitions, the top and two return ports exchange messages over four
queues, one per partition and direction. The queues keep their order,
because every ``xb_*`` signal of one direction passes one register at each
end, and they allow any delay.

=============== ===========================================================
Message         Meaning
=============== ===========================================================
``REQ``         ``xb_req`` of a port rises
``REL``         ``xb_release`` without a flit
``FLIT``        a flit with its sector number, ``xb_last`` and ``xb_release``
``GRANT_ON``    ``xb_grant`` of a port rises
``GRANT_OFF``   ``xb_grant`` of a port falls
``WANT_ON``     ``xb_wanted`` of a port rises
``WANT_OFF``    ``xb_wanted`` of a port falls
``CREDIT``      one ``xb_credit`` pulse
=============== ===========================================================

Each partition sends a sequence of three sectors of one flit each, and every
one of the 64 pairs of sequences over the two ports is a start state. The
partition requests the port of its head sector (the current port) and of the
next sector. A packet ends on ``MAX_FLITS`` of two, on a change of port or
at the end of the sequence. The owner releases a port with a last flit when
it sees ``xb_wanted``, and releases a lock that is not its current port, with
no flit, when it sees ``xb_wanted``. After a release it ignores ``CREDIT``
and ``GRANT_ON`` for that port until ``GRANT_OFF`` arrives, and requests the
port again only after it. The top frees a port only on a release, keeps it
free for one step, grants in round-robin order starting after the previous
owner, forwards credits within a window of four, and returns the unused
forwarded credits to the counter on a release. Each return port has two
buffers, and the network returns a credit for a drained buffer at any later
step.

Pipeline model
--------------

One firing of the single rule is one edge of ``clk``. The rule is quantified
over the choices of the environment in that cycle: whether the network
drains a buffer, whether it launches a credit pulse, whether a core reset
starts, and for each partition whether a sector for the port arrives and
whether the open packet goes on. Every register takes its next value from
the values before the edge.

======================== =================================================
Stage                    Registers in the model
======================== =================================================
return network           buffers in use, free buffers not yet returned,
                         credits granted, three-stage pulse return path,
                         ``ret_credit`` pin
top input                credit input register, ignored while
                         ``ret_link_up`` is low
top credit               counter, unused forwarded credits (window of
                         four), ``xb_credit`` per partition
top lock                 owner register, free state, previous owner,
                         ``xb_wanted`` register per partition
top return               return register with ``ret_valid``, ``ret_last``,
                         ``ret_src``
partition input          ``xb_grant``, ``xb_credit``, ``xb_wanted``
partition packer         lock state (idle, request, owned, released),
                         credits held, flit count of the open packet
partition output         ``xb_req``, ``xb_release``, ``xb_valid``, ``xb_last``
core reset               stretch counter, ``ret_link_up``
======================== =================================================

The forward decision uses the counter or, with the counter at zero, the
registered pulse, and the pulse of an edge that forwards does not reach the
counter. The partition issues with the credits that it holds or with the
pulse in its input register. A credit counts as used when the return
register captures the owner's flit. A packet ends on ``MAX_FLITS`` of two or
when the environment stops it, and the lock is kept with its credits when
``xb_wanted`` is low at the last flit. A core reset clears the core, holds
``ret_link_up`` low for four cycles and clears every register of the model
except the network's. The network launches no pulse once it has seen
``ret_link_up`` low, drops its granted credits and counts every buffer that
is not in use as free again. A pulse that it launched before takes three
cycles to reach the pin. Each pulse and forwarded credit carries a ghost tag
that marks it stale once its credit has been taken back.

Properties
----------

=========================================== ========= ======================
Check                                        Model     Form
=========================================== ========= ======================
at most one partition owns a port            messages  invariant
a partition that sees its grant holds the    both      invariant
lock at the top
a released port goes to another partition    both      invariant
first
no flit or release from a partition without  both      error in the top
the lock
no flit without a forwarded credit           both      error in the top
no flit of another packet inside a packet    both      error at the port
on a return port
sectors of one slice on one port arrive in   messages  error at the port
order and none is lost
never a flit into a full network buffer      both      error at the port
credit conservation at the top               messages  invariant
credit conservation from network to          pipeline  invariant
partition: free buffers, granted pulses,
flits in flight, credits at the top and
forwarded credits add up to the buffers
no credit counted twice: every live          pipeline  invariant
forwarded credit, held credit and issued
flit is matched by one unused credit of
the owner
no message that a state does not expect      messages  error in each receiver
no stuck state before every sector is sent   messages  deadlock check
every sector can still be sent from every    messages  liveness, one buffer
reachable state                                        per port
=========================================== ========= ======================

Cover properties make sure that the cases of interest are reached: a
partition holding the locks of both ports, a credit in flight to a releasing
partition, a lock kept after a packet that ended on ``MAX_FLITS``, a full
window of four, a forward from the registered pulse with the counter at
zero, a lock kept with credits between packets, a hand-over between
partitions and an old pulse at the pin while the link is down. A cover that
is not hit fails the run.

Results
-------

``make model`` generates each verifier with ``rumur --threads 4
--deadlock-detection stuck``, compiles it with ``cc -O2 -mcx16`` and runs it
with a limit of 300 s. Runs were measured on the shared 15-core machine.

======================== ======================================== ============ ============
Run                      Size                                     States       Time
======================== ======================================== ============ ============
``lock_messages``        2 partitions, 2 ports, 3 sectors,        11,439,881   95 to 114 s
                         ``MAX_FLITS`` 2, 2 buffers per port,
                         queues of 6
``lock_messages``        as above with 1 buffer per port and the   1,617,875   51 to 65 s
with ``PROGRESS``        liveness check
``credit_pipeline``      1 port, 2 partitions, 5 buffers,             146,706   16 to 19 s
                         window 4, ``MAX_FLITS`` 2, return delay
                         3, link low 4 cycles
======================== ======================================== ============ ============

No error was found in the protocol of the interface specification. The
whole target, faulted runs included, takes 230 to 280 s. Times are the range of two runs.

What the models leave out
-------------------------

The message model abstracts time. It has two of the eight partitions and two
of the four ports, one flit per sector, every sector queued from the start
(so no packet ends for want of a queued sector except at the end of the
sequence), no core reset, no register writes and no credit saturation. A
sender waits while its queue holds six messages, so states with more
messages in flight are not explored. Its liveness check asks that the end
can still be reached from every state. It finds every state from which the
end cannot be reached, but not a cycle that an unfair order of steps could
repeat for ever. It runs only with one buffer per port, because with two it
does not finish in five minutes.

The pipeline model has one return port, so the difference between the
current port and another port is reduced to whether the partition has a
sector for the port. It has no counter saturation at 63 and no
``CREDIT_OVERFLOW``, which five buffers never reach. It starts the reset
stretch at the edge at which the core reset is taken and leaves out the
reset synchronizer, ``slice_ready`` and the register port. It checks no
liveness.

Decisions
---------

The specification leaves these points open. The models take the following
choices, and the RTL must match them.

#. The owner releases a port with the last flit of any packet at whose issue
   it sees ``xb_wanted``, whatever ended the packet, not only on
   ``MAX_FLITS``.
#. With no sector queued, the partition has no current port, so every lock
   that it owns is released on demand.
#. The top forwards no credit at the edge at which it samples
   ``xb_release`` from the owner. The unused credits that it returns are
   those before the edge, less the one used by a flit captured at the edge.
#. The partition may issue with the credit in its input register at the
   same edge, which keeps the credit latency at four.
#. ``xb_grant``, ``xb_wanted`` and ``xb_credit`` pass the same number of
   registers from the top's decision to the partition. A credit path longer
   than the grant path would bring a stale credit after ``xb_grant`` has
   been seen low, where it counts as new.
#. ``xb_wanted`` is the OR of the other partitions' ``xb_req``, registered
   in the top and again at the partition input. Its delay is harmless
   because a request is held until it is granted.
#. A released port is never granted straight back to the partition that
   released it, because a release is made only while another partition
   wants the port and that request is held until granted. The case of the
   same partition granted again while its ``xb_grant`` is still high
   therefore cannot arise. The rule that the partition ignores grant and
   credit until it has seen ``xb_grant`` low is still needed for the credits
   in flight at the release (fault 1 of the pipeline model).
#. The 16 cycles of a link reset count from the first cycle in which
   ``ret_link_up`` is low, and a pulse at the pin in any cycle with
   ``ret_link_up`` low is ignored. A pulse launched by the network at the
   edge at which the link falls reaches the pin after the return delay
   ``d``, so ``ret_link_up`` must stay low for at least ``d + 1`` cycles. The
   model passes with four cycles for a delay of three and fails with three.

Faulted runs
------------

The constant ``FAULT`` selects a broken protocol. It is 0 in the models as
kept, and ``make model`` runs each faulted variant and requires its error.
With ``GHOST_CHECKS`` false the ghost invariants are left out, and the run
goes on to the error that the fault causes at the top or the port. Each
counterexample is a case that the testbench must cover.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Fault
     - Counterexample
     - Testbench case
   * - ``lock_messages`` fault 1
     - No ``xb_release``. The top frees a port on a last flit while another
       partition requests it, and the owner decides on its own
       ``xb_wanted``.
     - Partition 1 sends the last flit of a packet on port 0 with
       ``xb_wanted`` still low and keeps the lock. Partition 0's request
       reaches the top before the flit, so the top frees the port. The
       partition still owns port 0 in its own view (ghost invariant), and
       without the ghost check its later release reaches a top that no
       longer counts it as owner.
     - ``maxflits``: end a ``MAX_FLITS`` packet in the cycle in which another
       partition's first request for the port reaches the top. The owner
       must change only after ``xb_release``, and no flit may be lost.
   * - ``lock_messages`` fault 2
     - A lock of a port other than the current port is kept when another
       partition wants it.
     - Partition 0 sends ports 1, 0, 1 and partition 1 sends ports 0, 1, 0.
       Each is granted its next port first and waits for its current port,
       which the other holds. The model is stuck (deadlock).
     - ``contention``: two slices with crossing port sequences, each granted
       its lookahead port first. Both streams must complete.
   * - ``lock_messages`` fault 3
     - The partition takes ``xb_grant`` after a release without waiting to
       see it low.
     - Partition 1 is granted port 0, which is not its current port, while
       ``xb_wanted`` is high. It releases the lock and, still seeing the old
       grant, releases it again, which the top does not expect.
     - ``contention``: release of a lock that is not the current port with
       ``xb_grant`` still high at the partition input. Exactly one
       ``xb_release`` pulse may follow, and no flit until a new grant.
   * - ``credit_pipeline`` fault 1
     - The partition counts ``xb_credit`` after its release, before it has
       seen ``xb_grant`` low.
     - Partition 0 sends its last flit with ``xb_release`` at edge 13 while a
       credit forwarded at edge 12 is on its way. At edge 14 the partition
       counts it, and the top returns it to the counter. Without the ghost
       check the partition later sends a flit with no forwarded credit.
     - ``maxflits``: release with two credits in flight. After the next
       owners' packets, ``CREDIT_COUNT`` plus the bench's outstanding credits
       must equal the downstream buffers, and no flit may exceed them.
   * - ``credit_pipeline`` fault 2
     - ``ret_link_up`` is low for two cycles, shorter than the return delay.
     - A pulse launched at the edge at which a core reset takes
       ``ret_link_up`` low reaches the pin after the link is up again and is
       counted, so the counter holds one credit more than the free buffers
       (conservation). Without the ghost check the owner later sends a flit
       into a full network buffer.
     - ``reset_core``: credit pulses offered in every cycle of
       ``ret_link_up`` low, up to its last cycle, are ignored, and
       ``CREDIT_COUNT`` is zero at the first edge with the link up.
