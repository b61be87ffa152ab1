source flow/settings/$::env(LEVEL).tcl
source flow/settings/$::env(LEVEL)_finish.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$::env(LEVEL)"}]
set_thread_count $threads
file mkdir $build/reports

# kit messages
# The kit's fast and slow libraries come from different releases, whose XOR
# arcs differ in name only, and the register file's one view is read for both
# corners.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# database, corners and constraints of a stage
proc open_stage {database} {
  global corners kit_dir macro_libs rc_file supply_layer_rc clock_wire_layer dont_use_file
  global min_routing_layer max_routing_layer min_clock_layer
  read_db $database
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [lsort [glob $kit_dir/lib/*_$corner.lib]] $macro_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
  source $rc_file
  # the platform leaves M8 and M9 without resistance
  foreach {layer resistance} $supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  # The platform's clock wire is an average of the layers at 51 ohm/um, while
  # the tree is built on M5 at 19 ohm/um.
  set_wire_rc -clock -layer $clock_wire_layer
  set handle [open $dont_use_file]
  set_dont_use [split [string trim [read $handle]]]
  close $handle
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# The SDC is read again once the tree is built, so that the clocks are
# propagated and the port budgets count from the register nearest the mean
# arrival. That register is chosen when the SDC is read and kept, so the
# parasitics are loaded first, and a SPEF is read again after the SDC, whose
# loads it would otherwise time wrongly. The test ports of free_ports stay
# free, so that the shift paths are repaired too.
proc read_constraints {} {
  global sdc_file free_ports
  read_sdc $sdc_file
  unset_case_analysis [get_ports $free_ports]
}

# extracted parasitics for every corner
proc read_parasitics {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# slack, area and design rules
proc report_stage {stage} {
  global setup_corner hold_corner build
  set setup [expr {[sta::worst_slack_scene $setup_corner max] * 1e12}]
  set total [expr {[sta::total_negative_slack_scene_cmd $setup_corner max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $hold_corner min] * 1e12}]
  set slow_hold [expr {[sta::worst_slack_scene $setup_corner min] * 1e12}]
  report_checks -path_delay max -scenes $setup_corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build/reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes $hold_corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build/reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_drv.rpt
  set violations 0
  set handle [open $build/reports/${stage}_drv.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr violations
    }
  }
  close $handle
  report_design_area
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps at %s, hold %.1f ps at %s and %.1f ps at %s, %d design rule misses" \
    $stage $setup $total $setup_corner $hold $hold_corner $slow_hold $setup_corner $violations]
}

# skew and insertion delay
# The mean is taken over the registers as the port budgets count it. The top
# reads the partition's mean from this report.
proc report_clock_tree {stage} {
  global corners build
  set file $build/reports/${stage}_clock.rpt
  set handle [open $file w]
  foreach clock [all_clocks] {
    foreach corner $corners {
      puts $handle [format "mean latency %s %s %.1f ps" [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]]
    }
  }
  close $handle
  sta::redirect_file_append_begin $file
  foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
  sta::redirect_file_end
  puts [exec cat $file]
}
