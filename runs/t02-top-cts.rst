Run t02: first clock tree of the top
====================================

``flow/cts.tcl`` on the placed top of ``t01``, with the partitions' clock
pins driven by their own buffered H-tree from the clock port and the top's
registers on the tree builder's tree. The partitions' views were those of
the placed partition, so the partition's own insertion delay (about 213 ps at
SS in ``p05``) is not yet in them.

::

    mean latency clk SS 512.6 ps
    mean latency clk FF 296.5 ps
    248.1   665.1 latency   (u_part0/clk to the latest top register, SS)
    4_cts: setup WNS 10.5 ps TNS 0.0 ps at SS, hold -9.7 ps at FF and 7.8 ps at SS, 0 design rule misses

The partitions' clock pins see the clock at about 248 ps at SS. Adding the
partition's own insertion of about 213 ps puts its registers near 461 ps,
about 50 ps before the top's mean arrival of 512.6 ps. This is the balance
that the second review's case S5 asks for, not yet closed: the top's own tree
spreads from about 250 to 665 ps, and hold at FF is still 9.7 ps short after
repair.

================================ ==========
Figure                           t02
================================ ==========
setup WNS at SS                  +10.5 ps
hold at FF                       -9.7 ps
partition clock pins, SS         248 ps
top mean latency, SS             512.6 ps
================================ ==========

The H-tree of ``flow/cts.tcl`` is still being revised, so these figures
are a first look and a rerun on the committed script may differ. Not run:
routing of the top, flat timing, and views from the final partition.
