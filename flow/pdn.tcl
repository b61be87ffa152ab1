source flow/settings/$::env(LEVEL).tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$::env(LEVEL)"}]
set_thread_count $threads
read_db $build/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
set strap_layers [lsort [array names strap]]
foreach layer $strap_layers {
  foreach spec $strap($layer) {
    lassign $spec width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}

# vias
# ASAP7's decks want wider cut spacing above M6 than pdngen draws by default.
proc connect {grid lower upper} {
  global cut_pitch
  set options {}
  if {[info exists cut_pitch($lower,$upper)]} {
    set options [list -cut_pitch [list $cut_pitch($lower,$upper) $cut_pitch($lower,$upper)]]
  }
  add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
}
connect core M1 M2
foreach lower [concat M2 [lrange $strap_layers 0 end-1]] upper $strap_layers {
  connect core $lower $upper
}

# macros
# A bank's supply pins are M4 bars across it, met by the M5 straps above. A
# partition's are its M6 straps, met by the top's M7 straps.
foreach entry $macro_grids {
  lassign $entry master lower upper
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  connect $master $lower $upper
}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/2_pdn.odb
