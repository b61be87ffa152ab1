Run e05: the top's clock tree aimed at both corners
===================================================

The partitions of ``s13`` left the ECO stage's clock balance with a mean
offset of +4.5 ps at SS and -5.7 ps at FF, and u_part0 15.5 ps before the
top's mean at FF. The centring of the later rounds could not close a gap of
10 ps between the corners. This run traces the gap and the spread to the
tree stage and the route, and tries the tree stage's fixes on the placement
of ``s13``.

Spread of the partitions' pins after routing
--------------------------------------------

The trunk reaches every partition pin through the same number of buffers on
legs of equal length. On the routed and extracted top of ``s13`` the pins
still stood 30 ps apart at SS. A trace of the trunk, arrival at each
buffer's input and output, shows where::

    SS u_part0 pin 290.8 : ... clkbuf_partitions_tree_0_0(BUFx16f_L) 188.9/222.0 <- clkbuf_partitions_tree_0(BUFx16f_L) 143.1/179.5
    SS u_part3 pin 320.8 : ... clkbuf_partitions_tree_0_1(BUFx16f_L) 200.6/242.3 <- clkbuf_partitions_tree_0(BUFx16f_L) 143.1/179.5
    FF u_part0 pin 189.9 : ... clkbuf_partitions_tree_0_0(BUFx16f_L) 129.5/147.9 <- clkbuf_partitions_tree_0(BUFx16f_L) 100.0/120.5
    FF u_part3 pin 212.5 : ... clkbuf_partitions_tree_0_1(BUFx16f_L) 141.2/164.7 <- clkbuf_partitions_tree_0(BUFx16f_L) 100.0/120.5

Two causes add up.

* The two legs of ``clknet_partitions_tree_0`` are 73.6 um each. The
  router ran the west leg on M6 and the east leg on M4 with three jogs. The
  east leg is 11.7 ps slower at both corners, which no buffer can balance,
  since a buffer adds about 1.7 times as much at SS as at FF.
* ``clkbuf_partitions_tree_0_1`` also drives the buffers of the four clock
  gates, which hang one level above taps 2 and 3. Its delay is 41.7 ps at SS
  against 33.1 ps for its twin.

The first ECO round can delay early partitions, but the part of the spread
that comes from wires has the wrong ratio between the corners for buffers.

Gap between the corners
-----------------------

The tree stage of ``s13`` already left the partitions' registers 3.8 ps
after the top's mean at SS and 6.6 ps before it at FF::

    cts: top's mean arrival at SS 510.7 ps, partitions' registers 514.5 ps
    cts: top's mean arrival at FF 329.5 ps, partitions' registers 322.9 ps

Three causes were found.

* The stage balanced the top to the partition's insertion from its clock
  tree stage, 225.1 ps at SS and 129.1 ps at FF. The routed partition's
  final report gives 215.1 ps and 125.0 ps, which the clock balance check
  reads.
* Each group of the top's registers was delayed by low-Vt buffers until the
  mean of its errors at the two corners was nearest zero. The partitions'
  own trees grow more from FF to SS than such a chain, so every group stayed
  early at SS and late at FF, the clock gates' groups by up to 20 ps between
  the corners.
* The clock gates' groups had no chain. Hung one level above their taps,
  they were within half the tolerance by their mean error and got no delay,
  so nothing could set their ratio.

Fixes in the tree stage
-----------------------

* The top reads the partition's final clock report when it places the final
  views, which it does for sign-off.
* After the chains are built, one timing update measures a chain buffer in
  low and in regular Vt. Each group then chooses how many of its chain's
  buffers, short of the last, take the regular Vt and how many are dropped,
  so that its errors at both corners are least. The last buffer is sized as
  before.
* The clock gates' buffers hang two trunk levels above their taps, so that
  each gate group is early and gets a chain.

Each trial ran the tree stage on the placement of ``s13`` with the
partition's final clock report.

============================== ================== ================== ===============
Tree stage                     Partitions at SS   Partitions at FF   Delay buffers
============================== ================== ================== ===============
``s13`` (tree stage report)    +3.8 ps            -6.6 ps            58
final report, chain flavours   +4.5 ps            -3.8 ps            50
as above, gates two levels up  +1.9 ps            -0.2 ps            33
============================== ================== ================== ===============

With the chain flavours the six column groups stood within 2.9 ps of the
partitions' registers at both corners, against up to 4.5 ps at SS and
4.7 ps at FF in ``s13``. The gate groups, 1,048 of the top's 1,671
registers, decide the top's mean. With the gates two levels up they stood
-11.1 to +4.3 ps at SS and -4.8 to +4.1 ps at FF, where one level up left
them -13.5 to -2.2 ps at SS and +2.5 to +12.4 ps at FF.

::

    cts: chain buffer 29.5 ps at SS and 17.6 ps at FF, regular Vt 38.0 and 21.1 ps
    cts: clkbuf_column_0 takes 2 regular Vt buffers and drops 1, expected off by 2.5 ps
    cts: top's mean arrival at SS 471.0 ps, partitions' registers 472.9 ps
    cts: top's mean arrival at FF 301.7 ps, partitions' registers 301.5 ps

Routed trial
------------

The last trial, gates two levels up, was routed and extracted on the
placement of ``s13`` (global route 4.8 minutes, setup +7.7 ps at SS and hold
+10.0 ps at FF). The clock balance check, run on it with the partition's
final insertion, reads::

    partitions' mean offset +9.4 ps, spread -4.3 to +27.0 ps (off the centre)
    partitions' mean offset +4.0 ps, spread -6.8 to +17.7 ps (off the centre)

The gap between the corners' means fell from 6.7 ps in ``s13`` to 5.4 ps,
but the west half of the row now comes 17 to 31 ps after the east half at
SS. The four gate buffers load ``clknet_partitions_tree_0``, which feeds
only the west half. The tree stage does not balance the partitions'
pins against each other, so this is left to the ECO stage's first round.
A second routed trial hung the gates on the trunk's root net, three levels
above their taps, which feeds all eight partitions alike. Its tree stage
left the gate groups 0.8 to 12.4 ps late at SS and 1.3 to 12.3 ps early at
FF, since a chain can only take the regular Vt or drop buffers, and the top's
mean 3.6 ps after the partitions at SS and 4.7 ps before them at FF. Once
routed, the pins of ``u_part2`` and ``u_part3`` still came about 20 ps after
those of ``u_part0`` and ``u_part1`` at both corners::

    partitions' mean offset +1.0 ps, spread -14.0 to +24.5 ps
    partitions' mean offset +6.5 ps, spread -5.3 to +24.8 ps (off the centre)

That difference is the same at SS and FF, so it comes from the trunk's
wires and not from the gates' load. The release run keeps the gates two
levels up, and the trunk's routing stays open.

The trunk's layers (run s14)
----------------------------

To route the trunk's twin legs alike, the top's clock nets that drive no
register were held to M6 and M7. The top's first global route of ``s14``
and of a trial on the placement of ``s13`` still reported overflow after 94
extra iterations and over an hour, against 13 iterations and 5.8 minutes
in ``s13``. Both were stopped, and the range is M4 to M7 again. The leg
asymmetry is open.
