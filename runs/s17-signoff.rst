Run s17: release run of 1.0.1 with views for an 80 ps input edge
================================================================

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record``
started from a clean checkout of commit ``446c000`` with an empty build
folder, in one invocation, at 21:54 and stopped at 02:59 in the top's third ECO round. Against ``s16`` it writes the
partition's views with every input's setup taken at an edge of 80 ps and
hold at a sharp edge, marks 80 ps as each input's ``max_transition``, and
lets the ECO stage size the driver of a load pin over its slew limit
(review case R23, run ``e07``).

Partition
---------

The partition repeated ``s16``, and its sign-off passed beside the top's
layout::

    6_final: setup WNS 46.1 ps TNS 0.0 ps at SS, hold 7.1 ps at FF and 18.7 ps at SS, 0 design rule misses
    SIGNOFF PASS crp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The views logs read ``353 data inputs bounded at 80 ps`` and ``355 pins
limited``. The two extra pins are ``VDD`` and ``VSS``, which the model
lists as inputs, so they carry the limit too.

Top
---

At placement every partition data pin stayed within 80 ps (79.2 ps at
``u_part5/rst_n`` at most, placement parasitics). From the tree stage on,
the configuration paths from ``u_regs`` to the partitions across the die
led, since their view constraints had grown by about 26 ps::

    4_cts: setup WNS 9.2 ps TNS 0.0 ps at SS, hold 9.2 ps at FF and 24.2 ps at SS, 1 design rule misses
    5_1_grt: setup WNS -42.2 ps TNS -119.8 ps at SS, hold 9.8 ps at FF and 28.5 ps at SS, 0 design rule misses
    5_eco_1_before: setup WNS 0.8 ps TNS 0.0 ps at SS, hold -1.9 ps at FF and 24.2 ps at SS, 3 design rule misses

The first ECO round's session read +9.3 ps of setup at SS and +7.1 ps of
hold at FF. Its route took 50.2 minutes and lost 66 ps of setup on the
path from ``u_regs.cfg_max_flits[1]_reg`` to ``u_part7``, which runs
through ten buffers across the die, three of them BUFx2 with 61 to 102 ps
of slew at their outputs::

    eco: round 1 routed, setup -56.9 ps at SS (-66.2 ps from the session), hold 2.6 ps at FF (-4.5 ps)

Two of those buffers are new in the round. The source's three pins over
the 80 ps limit include ``u_part7/cfg_max_flits[1]`` (91.8 ps), and the
round's ``repair_design`` split that net with ``wire17786``, a BUFx2, and
``wire17781``, a BUFx3. The session times a new cell without its wire, and
routed, ``wire17786`` drives 20.2 fF at 102.4 ps of slew::

     2   20.2  102.4   47.5  829.0 v wire17786/Y (BUFx2_ASAP7_75t_L)
     2   14.1   49.3   39.0 1203.6 v wire17781/Y (BUFx3_ASAP7_75t_L)

The round left six partition pins over their 80 ps limit, up to 144.1 ps
at ``u_part2/cfg_max_flits[1]``. Its session had sized three drivers of
pins over the limit from BUFx2 to BUFx3 and read 14.8 to 19.7 ps at their
loads. Those three drivers were new buffers of the round's own
``repair_design``, which the session timed without their wires, so the
stage stopped at the first size (run ``e09``).

======= ============== ============== ============== ==============
Round   Session setup  Routed setup   Session hold   Routed hold
        at SS          at SS          at FF          at FF
======= ============== ============== ============== ==============
1       +9.3 ps        -56.9 ps       +7.1 ps        +2.6 ps
2       +14.5 ps       -39.4 ps       +7.3 ps        +7.3 ps
======= ============== ============== ============== ==============

The second round's route took 44.3 minutes and lost 54 ps the same way.
Its worst path, from ``u_regs.cfg_max_flits[2]_reg`` to ``u_part7``, runs
through ``wire17890``, a BUFx2 that the round's ``repair_design`` added::

    eco: round 2 routed, setup -39.4 ps at SS (-54.0 ps from the session), hold 7.3 ps at FF (-0.0 ps)
     2   26.0  131.1   51.9  955.5 v wire17890/Y (BUFx2_ASAP7_75t_L)

The second round left no pin over its limit. The run was stopped at 02:59
in the third round's session, since no round that sizes cells only could
win back 49 ps, and the top has no sign-off verdict.

Run ``e08`` measured the cause on this partition: an input's setup rises by
about a third of its slew, so a single value at 80 ps charges the sharp
edges that most of the top's drivers give, and the tabled views of commit
``569e8a1`` took the top's global route from -42.2 ps to +5.7 ps.

What failed or went unchecked
-----------------------------

* The ECO stage's first and second rounds lost 66 ps and 54 ps from their
  sessions once routed, each through BUFx2 buffers that the round's
  ``repair_design`` added and timed without their wires. The top has no
  sign-off verdict, and flat timing, the clock balance check and the other
  own checks did not run.
* ``repair_design`` in an ECO round is not fixed. The tabled views remove
  the 80 ps pin limit that set it off here, but nothing keeps it from
  adding buffers that its session cannot time.
* The tabled views came after this run's commit, and no release run has
  used them.
