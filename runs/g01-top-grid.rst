Run g01: the top's power grid
=============================

Sign-off judged the top's static drop for the first time in ``s04``, with
each partition counted at the 36.82 mW of its own run. It read 7.96% on
``VDD`` and 11.86% on ``VSS`` against the top's share of 1.8%::

    Net              : VDD
    Worstcase IR drop: 5.57e-02 V
    Percentage drop  : 7.96 %

    u_part0,VDD,M1,32.8860,69.4770,0.644262
    u_part7,VSS,M1,546.9660,69.0930,0.083009

This run looked for the cause on the top's floorplan database and chose the
grid of commit ``b6ce34d``. Each variant was built by ``flow/pdn.tcl`` from
the floorplan of ``s04`` and solved by ``make pdn-estimate-crp_top``, which
feeds the grid at the sign-off configuration's bump points and loads each
partition with its 36.82 mW.

Cause
-----

The partitions draw 294.6 of the top's 303.4 mW, and the worst points were
the partition instances, whose voltage the analysis reports at the centre of
the partition. Three things added up.

* The current reaches each partition sideways from the bump columns, which
  stand 80 um apart on each rail. M8 is the only horizontal power layer above
  the partitions, and its straps of 1.6 um every 20 um covered 8% of the
  layer for each rail.
* The end partitions have their nearest bump column of one rail at their
  inner edge (``VDD`` at x = 60 um for ``u_part0`` and ``VSS`` at x = 500 um
  for ``u_part7``). The M8 straps also ended at the last M7 pair, at
  x = 563 um, 15 um short of the core's east edge.
* The analysis takes a block's current at the centre of each of its pin
  shapes. Each of the partition's M6 straps was one shape 61 um long, so the
  whole current ran along the straps, 1.32 ohm/um, to their centres. Over
  ``u_part0`` the nearest ``VDD`` M7 strap stood 3.6 um from that centre.

Fix
---

* M8 straps of 2.0 um, the layer's widest, at the wide-metal spacing of
  1.0 um, one pair every 6 um, so that each rail covers a third of M8.
* Three M9 straps of 2.0 um under each bump column, 6 um apart, with each
  bump taken as nine points over its pad (``scripts/bump_sources.py``).
* Three M7 pairs in each period outside the reserved stripes, where there
  was one. M7 carried 0.10% of its tracks at the top's global route in
  ``s04``. The straps and M8 now reach x = 576 um.
* The partition's LEF gives each M6 supply strap as pieces that end midway
  between the M5 straps below it (``flow/supply_pins.tcl``). The partition's
  current leaves the M6 straps at those crossings, and its own analysis
  takes the straps as ideal sources along their length.

Results
-------

The estimate has no cells of the top, and gives M8 and M9 the flow's
resistance, so the grid of ``s04`` reads about a tenth below sign-off.

================================================ ========= ========= ================
Grid                                             VDD drop  VSS drop  Worst point
================================================ ========= ========= ================
``s04`` (sign-off of the routed top)             7.96%     11.86%    ``u_part0``, ``u_part7``
``s04``                                          7.22%     10.70%    ``u_part0``, ``u_part7``
M8, M9 and two M7 pairs, whole-strap pins        2.25%     3.31%     ``u_part0``, ``u_part7``
the same with pins in pieces                     0.51%     1.19%     ``u_part7``
three M7 pairs, pins in pieces (``b6ce34d``)     0.53%     1.05%     ``u_part7``
================================================ ========= ========= ================

Unchecked
---------

The new straps and vias were not checked against the kit's rules before the
recorded run ``s05``, which is the first to stream them. The pieces model
the partition's M6 straps as one node at equal voltage, so the top's figure
does not include the lateral drop along a strap between two of its M7
straps. With the top's M7 pairs at most 13.0 um apart, that run is at most
6.5 um, about 1.0 mV at the partition's current per strap, or 0.14% of the
supply. The partition's drop stays its own, 0.623% in ``s04``.
