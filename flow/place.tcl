source flow/settings/$::env(LEVEL).tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$::env(LEVEL)"}]
set step $::env(PLACE_STEP)
set_thread_count $threads

# database and slow-corner views
if {$step eq "global"} {
  read_db $build/2_pdn.odb
} else {
  read_db $build/3_2_scan.odb
}
foreach lib [concat [lsort [glob $kit_dir/lib/*_SS.lib]] $macro_libs(SS)] {
  read_liberty $lib
}

# constraints
# The SDC carries the 5% derates. Its scan enable and scan mode are set free, so
# that their nets are buffered and the shift paths get repaired too.
read_sdc $sdc_file
unset_case_analysis [get_ports $free_ports]
source $rc_file
# the platform leaves M8 and M9 without resistance
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
# The platform's clock wire is an average of the layers at 51 ohm/um, while the
# tree is built on M5 at 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
set handle [open $dont_use_file]
set_dont_use [split [string trim [read $handle]]]
close $handle
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# global placement
if {$step eq "global"} {
  global_placement -timing_driven -routability_driven -density $place_density
  write_db $build/3_1_global.odb
  exit
}

# high-fanout nets
# Timing-driven placement leaves a few buffers that drive a hundred loads and
# more across the block. Their estimated slew passes, but nets of 92 and 174
# loads reached 364 and 474 ps at FF against 320 ps once routed. The SDC's
# fanout limit, which sign-off holds as well, is therefore built as buffer
# trees. A cap ahead of the timing repair cost tens of picoseconds, so the
# limit is held off until the repair is done, then applied to the legal
# placement and repeated until no net is over it, since before legalization
# repair_design reported such nets mended and left a buffer of 173 loads.
set handle [open $sdc_file]
regexp {set_max_fanout\s+(\d+)} [read $handle] -> max_fanout
close $handle
set_max_fanout 100000 [current_design]

# port buffers and repair
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# fanout limit on the legal placement
detailed_placement
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
for {set pass 0} {$pass < 4 && [sta::max_fanout_violation_count] > 0} {incr pass} {
  repair_design
}
repair_timing -setup -setup_margin $fanout_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/3_place.odb
write_def $build/3_place.def
