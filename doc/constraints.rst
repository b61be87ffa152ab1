Timing constraints
==================

Tuolumne-CRP is timed at two levels, the hardened partition ``crp_partition``
and the top ``crp_top``, in two modes, functional and scan shift. Each level
and mode has its own SDC file under ``constraints/``. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries.

=================================== ======= ======= ==================
File                                Level   Mode    Clocks
=================================== ======= ======= ==================
``crp_partition.func.sdc``          block   func    ``clk`` 909 ps
``crp_partition.shift.sdc``         block   shift   ``clk`` 10000 ps
``crp_top.func.sdc``                top     func    ``clk`` 909 ps, ``reg_clk`` 5000 ps
``crp_top.shift.sdc``               top     shift   ``clk`` and ``reg_clk`` 10000 ps
=================================== ======= ======= ==================

Clocks and margins
------------------

``clk`` runs at 1.1 GHz (909 ps) and ``reg_clk`` at 200 MHz (5000 ps). In
shift mode the tester runs both at 100 MHz. Every clock carries 30 ps of
setup and 8 ps of hold uncertainty. Cells and nets are derated by 5% early
and late. The register file ``fakeregfile_128x64`` has only a typical view,
so its cell arcs are derated by 10%.

No clock latency is set. Before clock tree synthesis the clocks are ideal.
The flow sources the SDC again after the tree is built, with
``::clock_tree_built`` set to 1. The clocks are then propagated, and every
port delay counts from the register whose clock arrival is nearest the mean
arrival of its clock (``at_mean_arrival``), so a budget does not move with
the insertion delay.

Every input, both clock ports included, is driven by ``BUFx4_ASAP7_75t_R``.
The return outputs of the top carry 10 fF and every other output 5 fF.

Both levels limit every net to 32 loads. A net of 92 loads passed its
estimated slew and reached 364 ps at FF once routed, against the limit of
320 ps. Placement builds the limit as buffer trees on the legal placement, and
sign-off holds it as a design rule.

Top-level budgets
-----------------

The top's budgets are the specification's. Every minimum delay is 0, so a
port keeps its hold check.

========================================== ========= ======== ========
Ports                                      Clock     Input    Output
========================================== ========= ======== ========
``slice<N>_*``                             clk       360      360
``ret<M>_credit``                          clk       455
``ret<M>_*`` outputs, ``ret_link_up``      clk                455
``reg_*``, ``scan_in[8]``, ``scan_out[8]`` reg_clk   2250     2250
``scan_in[7:0]``, ``scan_out[7:0]``        clk       180      180
========================================== ========= ======== ========

The core scan ports are not used in functional mode but are constrained so
that no endpoint is left open. Each core chain starts and ends on the west
edge, entering partition 0 and leaving from a flop of the top at the west end
of the strip, so its 180 ps (20% of the period) outside leave a short wire
inside.

Partition budgets
-----------------

The partition's budgets follow from the top's. A partition port sees either
a top-level port through the top's wire or a register of the top.

================================================ ======== ======== ========
Ports                                            Input    Output   Outside
================================================ ======== ======== ========
``slice_*``                                      380      380      42%
``xb_*``                                         545      545      60%
``cfg_*``, ``rst_n``                             545               60%
``stat_*``                                                545      60%
``scan_in``, ``scan_out``                        545      545      60%
================================================ ======== ======== ========

The slice ports keep the top's 360 ps and add 20 ps for the top's wire from
its pin to the partition's pin. The partition's slice pins stand straight
above the top's, in the same bit order, so this wire is a short stub through
one port buffer of the top.

Every other partition port is registered inside the partition, so the
partition needs only a clock-to-output or a pin-to-register path, while the
top carries the long wires and its own logic. The outside therefore gets
60% of the period (545 ps), and the partition keeps 909 - 545 - 30 = 334 ps
for its side. The estimates below use the slow corner: 50 ps clock to
output for ``DFFHQNx1``, 53 ps for a ``BUFx4`` driving 20 fF, and M4 at
20 ohm and 0.19 fF per um, which gives about 0.6 to 0.7 ps per um of
buffered wire.

================================ ======================================= ===============================================
Path                             Partition side (of 334 ps)              Top side (of 545 ps)
================================ ======================================= ===============================================
``xb_flit`` to return register   register, inverter, pin buffer, 120 ps  330 um to the centre 230, 8:1 mux 120, setup 10
``xb_req`` to lock arbiter       120 ps                                  330 um 230, round-robin grant about 200
``xb_credit`` from forward       pin to register, 60 ps                  register 60, 330 um 230
``cfg_*`` from register block    60 ps                                   register 60, 560 um to partition 7, 380
``stat_*`` to status counters    120 ps                                  560 um 380, counter enable 60
================================ ======================================= ===============================================

The configuration and status paths to partition 7 leave the least margin.
``rst_n`` arrives synchronous from the top's reset pipeline, so it is an
ordinary input with the same budget. The scan ports hop to the neighbouring
partition across a 10 um channel, and take the same budget in functional
mode.

Shift mode
----------

Shift mode holds ``scan_en`` and ``scan_mode`` at 1, so every flop shifts,
every clock gate is open and the reset synchronizers are bypassed. The
tester drives and samples each scan port within 4000 ps (40% of the period)
on the chain's own clock: ``clk`` for chains 0 to 7 and ``reg_clk`` for
chain 8. The longest hop, from partition 7 to the west edge, fits in the
remaining 2000 ps. Every other port keeps its functional budget in ps, so
the same outside paths, and their hold checks above all, are held in both
modes.

Exceptions
----------

Every exception is commented in the SDC where it stands.

======================================================= ========= ==================================================
Exception                                               Files     Reason
======================================================= ========= ==================================================
``scan_en`` and ``scan_mode`` at 0                      func      The test ports are low in functional mode.
``scan_en`` and ``scan_mode`` at 1                      shift     Chains shift, gates are open, resets are bypassed.
10% cell derate on ``fakeregfile_128x64``               partition The register file has only a typical view.
909 ps, no hold check, from ``rst_n`` and ``reg_rst_n`` top       Asynchronous resets that reach only synchronizers.
909 ps, no hold check, between ``clk`` and ``reg_clk``  top       Asynchronous clocks. Request and acknowledge cross
                                                                  through synchronizers, and address and data are
                                                                  held while they are high.
======================================================= ========= ==================================================

The maximum delays are one core period, the specification's longest bound,
and ignore clock latency. The reset inputs' delays count from the ideal clock
edge, since an asynchronous input has no budget at the registers' mean
arrival. In shift mode the bypassed synchronizers join ``rst_n`` to
``ret_link_up`` in one path, which the bound covers together with the
output's 455 ps. Clock groups and full false paths are not used,
because they would remove the bound. The partition has no exception on its
ports: its reset is synchronous.

Clock-domain crossings
----------------------

Only the register port and the two reset pins cross between clock domains.
The register port hands each request from ``reg_clk`` to ``clk`` and back by
the four-phase handshake of the interface specification, so only the request
and the acknowledge pass through synchronizers, and every other bit is held
stable while it is sampled. Each crossing has an entry in the top's sign-off
configuration.

============ ==================================== ======= =============================================== =================================
Scheme       From                                 Clock   To                                              Qualified by
============ ==================================== ======= =============================================== =================================
synchronizer ``u_reg_port.request``               reg_clk ``u_regs.u_request_sync``
synchronizer ``u_regs.acknowledge``               clk     ``u_reg_port.u_acknowledge_sync``
held data    ``u_reg_port.request_address``,      reg_clk configuration, counters, overflow clear and     ``u_regs.u_request_sync``
             ``request_write``, ``request_wdata``         ``u_regs.read_data``
held data    ``u_regs.read_data``                 clk     ``u_reg_port.reg_rdata``                        ``u_reg_port.u_acknowledge_sync``
reset        ``rst_n``                            none    ``u_reset_ctrl.u_core_sync`` (clk)
reset        ``reg_rst_n``                        none    ``u_reset_ctrl.u_register_core_sync`` (clk),
                                                          ``u_reset_ctrl.u_register_port_sync`` (reg_clk)
============ ==================================== ======= =============================================== =================================

The register port loads the address, write flag and write data only when it
takes a request, and keeps them until it sees the acknowledge, so they are
stable whenever the synchronized request can start an access. The core loads
``read_data`` at the access that a request starts and keeps it until the
access of the next request, which the port cannot make before its
synchronized acknowledge has fallen. The accesses that a register-port reset
repeats load no read data up to the fall of their request. ``reg_rdata`` is
loaded only while the synchronized acknowledge is high. Every synchronizer has two
stages, and its first stage drives only the second.

The reset entries hold in functional mode. In shift mode ``scan_mode``
bypasses the reset synchronizers, but every flop then takes its scan input,
so no reset reaches a register's data and the mode has no entry. The
partition has a single clock and takes ``rst_n`` already synchronized from
the top's reset pipeline, timed as an ordinary input, so it has no crossing.

Sign-off judges the structure only. That the held bits are stable while they
are sampled rests on the handshake itself and on the bench's register and
register-port reset runs.

Checks
------

Each SDC is read by the early sign-off run of each level in both modes,
which ``make ci-flow`` runs on the partition's placement and the top's
synthesized netlist. At the top, the partitions are black boxes until
their timing views exist, so the paths into and out of them are judged only
from then on. The scan outputs have a driver only once the chains are
stitched.

The kit's ICG cells carry the condition ``(ENA) + (!ENA * SE)`` on their clock
arcs, and OpenSTA passes no clock edge through such an arc once ``SE`` or
``ENA`` is held at 1. A session that reads the kit's libraries as they are
therefore leaves every register behind a clock gate untimed in shift mode,
together with the ports that those registers drive. Sign-off reads copies of
the sequential libraries without the condition and times them. The flat
timing check reads copies of its own in the same way, and fails on any
unconstrained endpoint in every mode.
