Run p05: final database of the partition and its first sign-off checks
======================================================================

``flow/final.tcl`` filled the routed partition of ``p04`` (depth 24), wrote
the final database, netlists and parasitics, and ``flow/stream.py`` wrote its
GDS. ``signoff run signoff/crp_partition.toml --only placement,macros,grid,
routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,
parasitics`` then judged it with freshly extracted parasitics::

    setup_slack_func_SS_ns=0.029534  hold_slack_func_FF_ns=0.005054
    setup_slack_shift_SS_ns=5.758635 hold_slack_shift_FF_ns=0.005054
    clock_latency_ns=0.2128 clock_skew_ns=0.0292 port_skew_ns=0.0130
    utilisation_pct=60.02 cell_area_um2=3328.4 die_area_um2=7881.1

Placement, macros, grid, antenna, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions passed on their own items, so
their rows left ``signoff/pending``. Routing failed::

    fail rules/Min_Area/M2: 6788
    fail rules/Corner_Spacing/M3: 1375
    fail rules/Corner_Spacing/M4: 415
    fail rules/Min_Area/M3: 452

The router had reported zero violations on ``5_route.odb``. Markers of
minimum area on short M2 stubs beside pins are what the router's patches
cover, and the sign-off manual warns that extraction drops those patches,
so the final database is suspected to be written after extraction. That is
not yet confirmed, and the corner-spacing markers may have another cause.

================================ ==========
Figure                           p05
================================ ==========
setup slack, func, SS            +29.5 ps
hold slack, FF                   +5.1 ps
clock skew at registers          29.2 ps
port skew                        13.0 ps
utilization (final)              60.0%
router check markers             9,396
================================ ==========

Not run on this database: gate-level simulation, equivalence, structure,
crossings, power, IR drop, DRC and LVS. The database predates the depth of
28, so none of its figures stands for the current RTL.
