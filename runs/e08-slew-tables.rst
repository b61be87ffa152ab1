Run e08: partition views with setup and hold tabled over input slew
===================================================================

Release run ``s17`` wrote the partition's views with every input's setup
taken at an edge of 80 ps and 80 ps as each input's ``max_transition``
(commit ``446c000``). Its top reached global route with setup -42.2 ps at
SS, against +6.1 ps in ``s16``, on the configuration path from
``u_regs.cfg_class_enable[2]_reg`` to ``u_part7``, whose view constraint
now reads 14.0 ps where it read -40.0 ps::

    5_1_grt: setup WNS -42.2 ps TNS -119.8 ps at SS, hold 9.8 ps at FF and 28.5 ps at SS, 0 design rule misses
                           14.0 1134.3   library setup time
                55.8   16.9 1176.5 v u_part7/cfg_class_enable[2] (crp_partition)

The pin's edge was 55.8 ps, so the view charged the path for 24 ps of slew
that it did not have. This run measured the cost of a single value and
tried a view that follows the slew instead.

Setup against input slew
------------------------

The slow view was written six times from the final database of ``s17``,
each session with another input transition on every data input. The
setup constraint of ``cfg_class_enable[2]`` (the later of rise and fall)
and the rise over the sharp edge for all 349 data inputs:

============ ========================== ================ ================
Input slew   ``cfg_class_enable[2]``    median rise      largest rise
============ ========================== ================ ================
0 ps         -40.0 ps                   0                0
20 ps        -33.0 ps                   6.9 ps           7.4 ps
40 ps        -25.8 ps                   14.1 ps          14.5 ps
60 ps        -19.9 ps                   20.0 ps          20.1 ps
80 ps        -14.0 ps                   25.8 ps          26.0 ps
120 ps       -6.1 ps                    33.6 ps          34.0 ps
============ ========================== ================ ================

Every input gains about a third of its slew in setup up to 80 ps. The
session at 80 ps wrote the same file as ``s17`` did, byte for byte. A
single value is therefore either short for slow edges, as in ``s16``, or
about 26 ps long for the sharp edges that most of the top's drivers give,
as in ``s17``.

Tabled views
------------

``flow/input_slew.tcl`` now writes the model at input slews of 5, 20, 40,
80, 160 and 320 ps in one session a corner, and turns each setup and hold
value into a table over ``constrained_pin_transition`` with those six
points. Each data input carries ``max_transition : 320``, the cells' own
limit and the table's last point, so that the top never reads past it.
Hold follows its table too, which falls with slew, so a sharp edge is no
longer assumed for hold. One view takes 77 s at 4 threads.

The top was then built from floorplan to global route on the tabled views
of the same partition, at 4 threads in a separate folder:

=================================== ===================== =====================
Figure                              ``s17`` (80 ps)       tabled views
=================================== ===================== =====================
nets over the slew limit at place   39                    17
``4_cts`` setup at SS               +9.2 ps               -4.1 ps
``4_cts`` hold at FF                +9.2 ps               +8.9 ps
``5_1_grt`` setup at SS             -42.2 ps              +5.7 ps
``5_1_grt`` TNS at SS               -119.8 ps             0.0 ps
``5_1_grt`` hold at FF              +9.8 ps               +10.0 ps
``5_1_grt`` design rule misses      0                     0
=================================== ===================== =====================

The worst path at global route is still a configuration path into
``u_part7``, now from ``u_regs.cfg_max_flits[1]_reg`` at +5.7 ps, which
``s16`` matched with +6.1 ps on the views of a sharp edge. A top session on
the global route of ``s17`` with placement parasitics read
``cfg_class_enable[2]`` 4.8 ps better with the tabled view than with the
80 ps one, at 55.8 ps of slew.

What was not run
----------------

The tabled views went no further than the top's global route. Flat timing,
the ECO rounds and sign-off have not run on them, and whether sign-off's
timing reads the tables as the flow does was not checked. The views'
``VDD`` and ``VSS`` pins carried the 80 ps ``max_transition`` in ``s17``,
since the model lists them as inputs. The tabled views mark only the data
inputs.
