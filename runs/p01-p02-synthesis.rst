Runs p01 and p02: trial synthesis and header queue depth
========================================================

``p01`` was the first synthesis of the partition with ``flow/synth.tcl`` at
SS on LVT and RVT, with ``HEADER_QUEUE_DEPTH`` at 24, timed in OpenSTA with
``constraints/crp_partition.func.sdc`` and no wire load.

::

    crp_partition (level)        16321 cells   3645 um2
    wns -3.4  tns -4.6
    Startpoint: u_header_queue.count[1]_reg
    Endpoint:   u_header_queue.head_valid[2]_reg   (21 to 23 cells a path)

Every one of the ten worst paths started at the header queue's occupancy
count. The count fed a five-way compare and an OR tree that told the packer
whether another sector was about to arrive (``more``), and that signal then
decided ``issue``, which drives about 130 loads and the pop muxes of the head
window. The compare equals the registered last push whenever it matters,
since the head window never holds the entry pushed at the last edge, so
``more`` became a register. ``issue`` then arrives at about 413 ps instead of
626 ps. A copy of the old RTL and the new one, driven by the same random
input for about five million cycles over 14 seeds, gave equal outputs at
every port and every partition's ``xb_*``.

``p02`` is the same synthesis after the change, and then with the depth at
28, the nearest allowed depth to the plan's 25,000 cells (the queue keeps its
entries in four lanes, so the depth is a multiple of four).

============================ ========== ========== ==========
Figure                       p01        p02 (24)   p02 (28)
============================ ========== ========== ==========
cells                        16,321     16,353     16,699
WNS at SS, no wires (ps)     -3.4       +208.0     not timed
worst unit                   queue      output     
============================ ========== ========== ==========

After ``p02`` the worst path is the ``xb_port`` output against its 545 ps
budget. The top's own logic synthesized to 13,843 cells in the same runs,
with 0% SLVT at both levels. Hold was -14.5 ps at every input register
before layout, from the 0 ps minimum input delay, and is left to the flow's
hold repair. ``p02`` at depth 28 was not timed on its own; its placement is
``p03``.
