# eco route
# The windowed route of s05 grew past the machine's 47 GB in its first pass at
# the top and was stopped by the system, so the top's ECO routes on the whole
# grid, as the stage did in s04, with the route stage's passes.
set eco_route_window 0
set eco_route_end_iteration 64
