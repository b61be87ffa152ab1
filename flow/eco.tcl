source flow/finish.tcl
open_stage $build/5_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# The parasitics come from the route's own session, since extraction here
# would drop the router's patches from the database written below.
read_parasitics $build/5_route.spef
read_constraints
read_parasitics $build/5_route.spef
report_stage 5_eco_before

# The routed database stands in for the stage's result. A copy keeps its
# source's date, which make would read as older than the stage's stamp.
proc keep_routed {} {
  global build
  file copy -force $build/5_route.odb $build/5_eco.odb
  file mtime $build/5_eco.odb [clock seconds]
}

# misses left by the route
set setup [expr {[sta::worst_slack_scene $setup_corner max] * 1e12}]
set hold [expr {min([sta::worst_slack_scene $hold_corner min], [sta::worst_slack_scene $setup_corner min]) * 1e12}]
set design_rules [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d design rule misses" $setup $hold $design_rules]

# switch
if {[info exists ::env(ECO)] && !$::env(ECO)} {
  puts "eco: switched off, the routed database is kept"
  keep_routed
  exit
}

# A routed database that meets sign-off's bars is kept as it is. The margins
# apply only to the repair.
if {$setup >= 0 && $hold >= 0 && $design_rules == 0} {
  puts "eco: nothing to repair"
  keep_routed
  exit
}

# connections and places before the edits
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# Cells that the repair left alone are locked, so that only new and resized
# cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex $place_before($name) 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps every wire it finds, so the wires of each net whose pins
# changed or moved are removed and the net is routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)] || $place_before($name) ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
}
# The pins of cells beside a new or moved cell can lose their access points,
# and the router then stops (DRT-1231) on nets that the repair never touched,
# so the neighbours' nets are routed again as well.
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
  }
}
set reach [expr {round($eco_neighbour_reach * [$block getDbUnitsPerMicron])}]
set neighbours {}
foreach inst $moved {
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry other low high
      if {$high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}

set rerouted {}
foreach inst [concat $moved [dict values $neighbours]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [info exists pins_before([$net getName])] && $pins_before([$net getName]) ne [net_pins $net]} {
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $moved] cells placed or moved, [dict size $neighbours] beside them, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt

# detailed route of the changed nets
# The router can still stop on a pin that lost its access points (DRT-1231).
# The wires of that pin's cell are then removed too and the route is run
# again.
set_thread_count $route_threads
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter $eco_route_end_iteration -verbose 1
  } message]
  set output [utl::teeStringEnd]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {!$failed} {
    break
  }
  if {![llength $pins] || $attempt >= $eco_route_attempts} {
    puts "eco: the route stopped on attempt $attempt, the routed database is kept"
    keep_routed
    exit
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: $pin has no access point, the wires of its cell are removed"
  }
}

# A route that ends with violations is not written. The stage then keeps the
# routed database with the misses that sign-off will report.
set counts [regexp -all -inline {Number of violations = (\d+)} $output]
if {![llength $counts]} {
  error "eco: the router reported no violation count"
}
set violations [lindex $counts end]
if {$violations > 0} {
  puts "eco: $violations violations left after routing, the routed database is kept"
  keep_routed
  exit
}
check_antennas -report_file $build/reports/5_eco_antennas.rpt
write_db $build/5_eco.odb
