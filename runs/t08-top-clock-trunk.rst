Run t08: the top's shared clock trunk, to global route
======================================================

These trials rebuilt the top from a new synthesis, with the credit counter of
review case R14, on the partition of ``p09``. They ran through the tree stage
and global route on 4 and 8 threads and were judged there. They decided the
structure of the top's clock tree, review case R15.

Cause
-----

In ``s03`` the partitions' clock pins had an H-tree of their own and the
top's registers a tree built by the tree builder from the same port, delayed
at its root until the partitions were not late at FF. The two trees share
nothing below the port, and a path of long repeated wires and one of small
buffers scale apart between the corners, so the partitions' registers stood
29.5 ps before the top's mean at SS and 13.5 ps after it at FF. The arbiters, credit
counters and return flops were clocked two buffers late on purpose, which
gave the port skew and clock slew misses, and the top's mean insertion of
577 ps at SS came from the delay buffers that waited for the H-tree.

Fix
---

``flow/cts_top.tcl`` builds one trunk from the clock port to a tap above each
partition. Each tap drives the partition's clock pin and a column buffer for
the top's registers above that partition, whose tree the tree builder then
builds. Each clock gate takes a buffer one trunk level above its tap, since a
gate and the tree behind it are slower than a column. Each group of
registers, a column or the registers behind a gate, gets a chain of delay
buffers at its root until its mean arrival meets that of the partitions'
registers, judged by the mean of its errors at SS and FF, and the last buffer
of each chain is then sized to bring the worse corner nearest to zero. No
register has a late clock. The partitions and the top's registers now share
the trunk, and only the trees below the taps can scale apart.

Trials
------

The first trial read the partition's views from its placed database, whose
clock pin presents the capacitance of every register (1,290 fF), and its
trunk slewed 1.5 ns; every later trial read views written from the
partition's global route. With the gates on their own taps, the registers
behind them arrived 32 ps late with no delay of their own, so every partition
pin was delayed to 574.3 ps at SS. Moving the gates one level up removed that
delay, and a trunk of ``BUFx16f`` every 100 um in place of ``BUFx12`` every
40 um took 33 ps off it.

::

    cts: partitions' registers at SS 483.0 ps
    cts: partitions' registers at FF 305.6 ps
    cts: 35 delay buffers below the taps
    cts: top's mean arrival at SS 478.6 ps, partitions' registers 483.0 ps
    cts: top's mean arrival at FF 310.5 ps, partitions' registers 305.6 ps
    4_cts: setup WNS 5.0 ps TNS 0.0 ps at SS, hold 9.5 ps at FF and 24.6 ps at SS, 0 design rule misses
    5_1_grt: setup WNS 5.7 ps TNS 0.0 ps at SS, hold 10.0 ps at FF and 32.9 ps at SS, 1 design rule misses

================================== =============== =============== ===============
Figure                             ``t07``         gates on taps   ``t08``
================================== =============== =============== ===============
partitions' registers at SS        not recorded    574.3 ps        483.0 ps
top's mean against them, SS        +29.5 ps        -4.0 ps         -4.4 ps
top's mean against them, FF        -13.5 ps        +5.6 ps         +4.9 ps
setup WNS at SS, tree stage        -57.3 ps        +7.0 ps         +5.0 ps
setup WNS at SS, global route      -66.3 ps                        +5.7 ps
hold at FF, global route           +10.1 ps                        +10.0 ps
hold buffers, tree stage           496             608             574
slew misses, global route          2                               1
================================== =============== =============== ===============

The ``t07`` column gives the top's mean against the partitions from the
clock balance check of ``s03``, with the sign turned to the top's side.

The worst path at global route runs from ``u_part6/xb_release[1]`` across the
die to ``g_port[1].u_credit.credit_count[0]_reg`` with +5.7 ps, through the
release multiplexer and four gates after it. The credit counter's capture
path from R14 no longer appears among the worst.

The one slew miss at global route was ``wire2859/A`` (339 ps at SS) on the
chain of wire buffers that carries ``scan_mode`` to the partitions. The SDC
holds ``scan_mode`` by case analysis in every mode, so ``repair_design`` left
its net alone. Global route now repairs the design rules with such ports set
free, and the same repair on this database removed the miss with one buffer.
A repair of the design rules after the hold buffers, with a slew margin of
10%, had already taken the first trial's 11 misses at global route down to
this one.

Global route needed 13 extra passes, 12 minutes of its run, with M2 at 31%
and no layer over 31%. Neither trial was taken to detailed routing.
