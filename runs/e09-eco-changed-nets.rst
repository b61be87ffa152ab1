Run e09: the ECO session times the changed nets from their placement estimate
=============================================================================

The top's first ECO round of ``s17`` read +9.3 ps of setup at SS in its
session and -56.9 ps once routed and extracted. This run measured what the
session timed and what it should have timed, on a copy of ``s17``'s routed
top (flow of ``446c000``, 4 threads), and then ran the round's session with
the fix.

What the session timed
----------------------

After the round's repair, ``report_parasitic_annotation`` found 115
drivers without parasitics, exactly the 115 cells that the round had added:
11 clock balance buffers, 7 buffers from ``repair_design`` and 97 hold
buffers. Cells that the repair only resized kept their routed wires.

The three drivers that the stage's slew loop sized from BUFx2 to BUFx3 were
``wire17781``, ``wire17782`` and ``wire17787``, all new buffers from the
round's ``repair_design``. The 14.8 to 19.7 ps that the loop read at their
loads had no wire behind it. The record of ``s17`` laid this to resized
cells in general and is corrected to these three.

The same session was timed with three kinds of parasitics on the new
cells' nets, against the routed result:

=============================================================== ==============
Parasitics of the new cells' nets                               Setup at SS
=============================================================== ==============
none (stage of ``446c000``)                                     +9.3 ps
wire capacitance of the placement estimate, as a lumped load    -31.5 ps
placement estimate for every net of the top                     -38.8 ps
placement estimate within the route's parasitics                -58.3 ps
routed and extracted (``s17``, first round)                     -56.9 ps
=============================================================== ==============

The lumped load leaves out the wire's resistance, which gave
``wire17786`` 102.4 ps of slew once routed. The estimate for every net
loses the detours of the routed nets. Only the changed nets' estimate
inside the route's own parasitics comes within 2 ps of the routed result.

Fix
---

After its repair, the ECO stage writes the placement estimate as SPEF, one
file a corner, and ``flow/spef_merge.py`` puts the estimated nets into the
route's parasitics in place of their routed ones, with the estimate's fF
and kohm turned into the route's pF and ohm. The nets taken are those on a
new cell and those whose pins the repair changed. The clock balance buffers
keep the parasitics that their own trials were judged with. The repair then
runs again on that timing, at most ``eco_wire_passes`` times (2), until
the session keeps the margins and the guard. Each pass took about 50 s.

The round's session on the same copy then read::

    eco: round 1 session, pass 0, 208 changed nets estimated, setup -58.3 ps at SS, hold 7.1 ps at FF
    eco: round 1 session, pass 1, 210 changed nets estimated, setup 12.3 ps at SS, hold 7.1 ps at FF

The second repair removed 4 buffers, inserted 2 and resized 15 cells.

``tests/test_spef_merge.py`` merges two small files in different units,
and fails on a net without an estimate and on a header without units. Its
first run failed on the first version of the merge, which dropped the
first net of each file.

Not checked
-----------

The round's route on the copy was stopped by the system for want of
memory, 22 minutes into its first pass, as it ran beside the top's route
of release run ``s18`` (21.5 GB). The +12.3 ps of the fixed session has
therefore not been routed, and this fix has not been through a release run.
