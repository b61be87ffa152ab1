# partition insertion delay
# The top is balanced to the partition's insertion delay, read from the
# clock report of the partition stage whose views it places: the clock tree
# for early trials and the final database for sign-off. The routed partition
# of s13 was 10.0 ps faster at SS and 4.1 ps at FF than its tree stage.
set partition_clock_stage [expr {[info exists ::env(PARTITION_CLOCK_STAGE)] ? $::env(PARTITION_CLOCK_STAGE) : "4_cts"}]
set partition_clock_report $partition_build/reports/${partition_clock_stage}_clock.rpt

# corners
set corners {SS FF}
set setup_corner SS
set hold_corner FF

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set macro_clock_buffer BUFx4_ASAP7_75t_L
# The partitions' clock pins and the top's registers hang on one trunk, whose
# taps above the partitions drive both. Below each tap the top's registers are
# delayed to meet the partitions' registers within the tolerance.
set detached_clock_pins {crp_partition {clk}}
set partition_spine_buffer BUFx16f_ASAP7_75t_L
set partition_spine_height 3.0
set partition_spine_segment 100.0
# In a tree stage trial on the placement of s13, gates one level above their
# taps left the top's mean 4.5 ps early at SS and 3.8 ps late at FF, and two
# levels above left it 1.9 ps early and 0.2 ps late.
set gate_trunk_level 2
set partition_clock_tolerance 10
# The partitions' mean offset from the top's mean stays within this of zero.
set partition_clock_centre 2
set partition_delay_buffer BUFx4_ASAP7_75t_L
# The partitions' own trees grow more from FF to SS than the top's chains of
# low-Vt buffers, so the first buffers of a chain may take the regular Vt.
set slow_delay_buffer BUFx4_ASAP7_75t_R
set fine_delay_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12} {
  lappend fine_delay_buffers BUFx${size}_ASAP7_75t_L
}

# timing repair
# Scan mode stays at 0, because its reset bypass would join rst_n to
# ret_link_up in one path, bounded by the functional budget, that shift mode
# times on its own. Scan enable is free, so that the shift paths get their
# hold buffers.
set free_ports {scan_en}
set cts_setup_margin 10
set hold_margin 10
set hold_buffer_percent 40

# global route
set routing_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 100
set route_setup_margin 5
# Two long nets between the partitions kept their slew misses through
# extraction in run t07, so the repair leaves a margin.
set route_slew_margin 10
# scan_mode is 0 in the functional SDC and 1 in shift, and its chain of wire
# buffers to the eight partitions reached 339 ps of slew at global route.
set design_rule_ports {scan_mode}

# detailed route
set route_threads 12
set route_end_iteration 64

# eco
# The ECO session read +0.8 ps on the worst path of s04 that the final
# extraction put at -2.5 ps, so the repair leaves a margin.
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
