# corners
# Setup is repaired and judged at the slow corner, hold at the fast one. The
# register file has only its typical view, which serves both.
set corners {SS FF}
set setup_corner SS
set hold_corner FF

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
# The tree builder would put the banks on a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the net for the build
# and then joined to the nearest leaf of the register tree.
set detached_clock_pins {fakeregfile_128x64 {rclk wclk}}
set macro_clock_buffer BUFx4_ASAP7_75t_L
set late_clock_pins {}

# timing repair
set cts_setup_margin 10
# Every scan hop between neighbouring flops meets hold by about 11 ps at the
# fast corner, so a larger margin would buffer nearly every chain stage. The
# bank inputs need about 50 ps of hold at every corner.
set hold_margin 10
set hold_buffer_percent 40

# global route
# M2 carries the cell pins and its pattern of seven tracks a row pair, so it
# keeps half its capacity for pin access.
set routing_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2}
set congestion_iterations 100
set route_setup_margin 15
# The route took the bank write data from 10.0 ps of hold at FF to 2.0 in
# s09, and the ECO stage's hold buffers there stopped the router (e03). A
# pin's uncertainty replaces the clock's 8 ps, so the banks' clock pins take
# 10 ps more than that while the global route repairs hold.
set bank_hold_uncertainty 18
set route_slew_margin 0
set design_rule_ports {}

# detailed route
set route_threads 12
set route_end_iteration 64

# eco
# The route took the bank write data from 10.0 ps of hold at FF to 2.0 in
# s09, so the stage repairs it to the margin.
set eco_setup_margin 10
set eco_hold_margin 5
set eco_margin_guard 2
set eco_slew_margin 5
set eco_neighbour_reach 1.0
set eco_neighbour_net_limit 16
set eco_route_attempts 3
# The ECO route's gcell window reaches this far past the unrouted nets'
# guides: three and a half gcells, the reach of the router's repair regions.
set eco_route_margin 2.0
# a router still stuck after this many passes will not converge
set eco_route_end_iteration 24

# final
# Each gap is filled in the flavour of its neighbours, whose implant it continues.
set filler_masters {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}
set physical_masters {TAPCELL_* FILLER* DECAP*}
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
