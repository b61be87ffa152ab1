source flow/settings/$::env(LEVEL).tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$::env(LEVEL)"}]
set partition_power $::env(PARTITION_POWER)
set supply_voltage 0.7
set_thread_count $threads
read_db $build/2_pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistance
# The kit's LEF gives no resistance, so each layer takes the platform's
# resistance per micron at its minimum width, and M8 and M9 the flow's values.
set handle [open $rc_file]
set rc_text [read $handle]
close $handle
foreach {-> kind name resistance} [regexp -all -inline {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set per_unit($name) [list $kind $resistance]
}
foreach {name resistance} $supply_layer_rc {
  set per_unit($name) [list layer $resistance]
}
foreach name [array names per_unit] {
  lassign $per_unit($name) kind resistance
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    $layer setResistance [expr {$resistance * 1000 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  } else {
    $layer setResistance [expr {$resistance * 1000}]
  }
}

# loads
# At this stage the top holds only its taps, so the estimate counts the
# partitions alone.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] $partition_power
  }
}

# bump sources
# Each point of the sign-off configuration becomes a 1.6 um square on its
# layer, and the net's own pins are set aside.
set config_file [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : "signoff/$::env(LEVEL).toml"}]
set handle [open $config_file]
set config [read $handle]
close $handle
set units [$tech getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  set start [string first "sources.$net_name = \[" $config]
  if {$start < 0} {
    error "no sources for $net_name in $config_file"
  }
  set list [string range $config $start [string first "\n\]" $config $start]]
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set points 0
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $list] {
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set half [expr {round(0.8 * $units)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr points
  }
  $pin setPlacementStatus FIRM
  puts "pdn estimate: $net_name fed at $points points"
  analyze_power_grid -net $net_name -voltage_file $build/reports/2_pdn_estimate_$net_name.csv
}
