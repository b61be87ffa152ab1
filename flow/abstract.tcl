source flow/settings/$::env(LEVEL).tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$::env(LEVEL)"}]
set view $::env(VIEW)
set corner [dict get $view_corners $view]
set_thread_count $threads
file mkdir $build/views

# one corner in this session
# With several corners loaded, every view would get the slow clock-to-output.
read_db $build/$view_source.odb
foreach lib [concat [lsort [glob $kit_dir/lib/*_$corner.lib]] $macro_libs($corner)] {
  read_liberty $lib
}

# constraints without input drivers
# write_timing_model would count the clock port's driving cell into every arc. The
# scan ports stay free, so that the model keeps the shift arcs.
set handle [open $sdc_file]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
set handle [open $build/abstract_$view.sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $build/abstract_$view.sdc
unset_case_analysis [get_ports $free_ports]

# parasitics
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
# a routed partition brings its extracted parasitics
if {[file exists $build/$view_source.spef]} {
  read_spef $build/$view_source.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# views
source flow/input_slew.tcl
lassign [write_slew_models $build/views/$::env(LEVEL)_$view.lib $::env(LEVEL)_$view $::env(LEVEL) $input_slews] inputs tables
puts "views: $inputs data inputs, $tables constraints tabled over input slews of $input_slews ps"
if {$view eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$::env(LEVEL).lef
  source flow/supply_pins.tcl
  split_supply_pins $build/views/$::env(LEVEL).lef [ord::get_db_block] $supply_feed_layer
}
