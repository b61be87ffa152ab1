Run e07: flat timing against the partition's input slew
=======================================================

Flat timing of ``s16`` misses setup at SS in func mode at
``u_part7/class_enable[2]_reg`` (-9.0 ps) and ``class_enable[3]_reg``
(-1.2 ps), while the top's sign-off reads +62.4 ps and +89.7 ps at the
partition pins ``u_part7/cfg_class_enable[2]`` and ``[3]``. Both paths end
the top's part in a BUFx2 on about 42 fF, ``place9082`` and ``place9103``,
with 207.6 ps and 292.1 ps of slew at the partition pin. The partition's
slow view gives each input a single setup value written for an edge of no
slew, so it cannot follow the slower first stage behind a slow pin.

This probe reran the flat session of ``s16`` for func mode at SS on a copy
of ``flow/flat_timing.tcl`` with one line added after the summary:
``replace_cell`` of ``place9082`` to ``BUFx6f_ASAP7_75t_L``, the wires
unchanged. It is a probe on the timing session only. No database was
changed.

================================== ============ ============
Figure                             s16          probe
================================== ============ ============
slew at ``place9082/Y``            207.6 ps     72.0 ps
delay of ``u_part7/hold6318``      167.3 ps     147.4 ps
slack at ``class_enable[2]_reg``   -9.0 ps      +46.5 ps
================================== ============ ============

The other endpoint, behind ``place9103``, was left as it was and still
reads -1.2 ps. A stronger driver on each partition input with a slow edge
closes both in flat timing. A lasting fix bounds the slew at the
partitions' inputs in the top's constraints and writes the views for that
slew. Neither was made in the flow.
