# eco route
# The windowed route stalled in its first pass on the partition (e01), so
# the partition routes on the whole grid too, with the route stage's passes.
set eco_route_window 0
set eco_route_end_iteration 64

# The partition's changes are hold buffers at the banks' inputs. Routing
# their neighbours' nets again stopped the router on a scan enable pin beside
# them (DRT-1231), so only the changed nets are routed. A negative reach
# takes no neighbour, not even an abutting one.
set eco_neighbour_reach -1.0

# hold at the banks
# Even with only the 8 changed nets to route, the router stopped on the same
# scan enable pin in each of three attempts (e03), and the stage kept the
# routed database after 25 minutes. Until the pin's access is mended, the
# partition's stage repairs only what misses sign-off's bar.
set eco_hold_margin 0
set eco_margin_guard 0

# changed nets timed from their placement estimate
# Each pass estimates the nets that the repair changed and repairs again.
set eco_wire_passes 2
