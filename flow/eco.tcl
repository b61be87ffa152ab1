fconfigure stdout -buffering line
source flow/finish.tcl
if {[file exists flow/settings/$::env(LEVEL)_eco.tcl]} {
  source flow/settings/$::env(LEVEL)_eco.tcl
}

# rounds
# Each round repairs its source, routes the changes and extracts them. A round
# whose source already keeps the margins passes it on unchanged. The first
# round works on the routed database and balances the clock. The later ones
# repair what the round before left on its own extracted wires, and centre
# the top's clock balance there, since the session cannot see how the route
# will move the clock (s09, every partition 2 to 6 ps earlier once routed).
set eco_rounds 3
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_source [expr {$eco_round == 1 ? "5_route" : "5_eco_[expr {$eco_round - 1}]"}]
set eco_stage [expr {$eco_round == $eco_rounds ? "5_eco" : "5_eco_$eco_round"}]
puts "eco: round $eco_round on $eco_source"
open_stage $build/$eco_source.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# The parasitics come from the route's own session, since extraction here
# would drop the router's patches from the database written below.
read_parasitics $build/$eco_source.spef
read_constraints
read_parasitics $build/$eco_source.spef
report_stage ${eco_stage}_before

# partitions' registers against the top's
set balance 0
set centre 0
if {[info exists partition_final_clock_report]} {
  source flow/eco_clock.tcl
  if {$eco_round == 1} {
    set balance [expr {$balance_before > $partition_clock_tolerance / 2.0}]
  } else {
    set centre [expr {[worst_mean_offset] > $balance_centre_limit || $balance_before > $partition_clock_tolerance - $balance_centre_limit}]
  }
}

# The routed database stands in for the stage's result, with its parasitics
# for the next round. A copy keeps its source's date, which make would read as
# older than the stage's stamp.
proc keep_routed {{reason {}}} {
  global build eco_source eco_stage
  foreach kind {odb spef} {
    file copy -force $build/$eco_source.$kind $build/$eco_stage.$kind
    file mtime $build/$eco_stage.$kind [clock seconds]
  }
  if {$reason ne ""} {
    set handle [open $build/$eco_stage.kept w]
    puts $handle $reason
    close $handle
  }
}

# A later round on a source that the round before kept after a failed route
# makes the same edits and meets the same route. In s15 the third round
# repeated the second one's edits and its three passes, 55 minutes, on the
# same marker.
file delete -force $build/$eco_stage.kept
if {$eco_round > 2 && [file exists $build/$eco_source.kept]} {
  puts "eco: round [expr {$eco_round - 1}] kept this source after its route failed, so this round would repeat it and keeps it too"
  keep_routed repeat
  exit
}

# misses left by the route
set setup [expr {[sta::worst_slack_scene $setup_corner max] * 1e12}]
set hold [expr {min([sta::worst_slack_scene $hold_corner min], [sta::worst_slack_scene $setup_corner min]) * 1e12}]
set design_rules [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d design rule misses" $setup $hold $design_rules]

# switch
if {[info exists ::env(ECO)] && $::env(ECO) eq "0"} {
  puts "eco: switched off, the routed database is kept"
  keep_routed
  exit
}

# A source that keeps the stage's margins is passed on as it is. The repair
# aims a guard beyond them, for what the route adds to its estimate.
# ECO=force repairs all the same, which tries the stage on a clean database.
set force [expr {[info exists ::env(ECO)] && $::env(ECO) eq "force"}]
if {!$force && $setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $design_rules == 0 && !$balance && !$centre} {
  puts "eco: nothing to repair"
  keep_routed
  exit
}

# markers of the source
# The whole-area check marks wires beside the partitions' edges that the
# router does not count, 273 of them on the top's routed database in s12. A
# marker on a changed net is taken as new only where the source lacks it, as
# the same type, nets and box. In s12, 8 of the 16 markers that kept the
# first round's route were already in its source, and the other 8 lay on one
# net.
proc read_markers {report} {
  set markers {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      lappend markers [list $type {} {}]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      lset markers end 1 $sources
    } elseif {[regexp {^\s*(bbox.*)$} $line -> box]} {
      lset markers end 2 $box
    }
  }
  close $handle
  return $markers
}
set die [$block getDieArea]
drt::check_drc -output_file $build/reports/${eco_stage}_source_check.rpt -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set source_markers {}
foreach marker [read_markers $build/reports/${eco_stage}_source_check.rpt] {
  dict set source_markers $marker 1
}
puts "eco: [dict size $source_markers] markers on the source"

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
# A split net loses its extracted wires in this session. Read again, the
# parasitics give such a net its old wire, which the new buffer stands on.
if {$balance} {
  balance_clock
  read_parasitics $build/$eco_source.spef
}
if {$centre} {
  centre_clock
}
repair_design

# drivers over the slew limit
# On a routed database repair_design has no parasitics of its own and leaves
# these nets as they are. Each buffer or inverter that drives one is sized up,
# and timed again with the extracted wires, until the slew meets the limit.
set sizes {x1 x2 x3 x4 x4f x5 x6f x8 x10 x11 x12 x12f x13 x16f x24}
set handle [open $build/reports/${eco_stage}_before_drv.rpt]
set slew_limits {}
set section {}
foreach line [split [read $handle] \n] {
  if {[regexp {^max (\w+)} $line -> section]} {
    continue
  }
  if {$section eq "slew" && [regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+ \(VIOLATED\)} $line -> name limit]} {
    dict set slew_limits $name $limit
  }
}
close $handle
dict for {name limit} $slew_limits {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: $name is not a pin and is left to repair_design"
    continue
  }

  # a load over its limit
  # A partition pin carries the views' input slew bound, so the miss is at
  # the load and its driver is sized until that load meets the bound.
  set judged $pin
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $pin] != 1} {
      puts "eco: $name has no single driver and is left to repair_design"
      continue
    }
  }
  set inst [get_cells -of_objects $pin]
  set cell [get_name [get_property $inst liberty_cell]]
  if {![regexp {^(BUF|INV)(x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $cell -> kind size flavour]} {
    puts "eco: $name is driven by $cell, which is not sized here"
    continue
  }
  set slew [get_property $judged slew_max]
  foreach next [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
    if {[[ord::get_db] findMaster $kind$next$flavour] eq "NULL"} {
      continue
    }
    replace_cell $inst $kind$next$flavour
    set slew [get_property $judged slew_max]
    if {$slew <= $limit * (1 - $eco_slew_margin / 100.0)} {
      break
    }
  }
  puts [format "eco: %s sized from %s to %s, slew %.1f ps" $name $cell [get_name [get_property $inst liberty_cell]] $slew]
}

# A swapped pin is timed without its wire in this session. In s09 the first
# round moved the end of a 105 um wire from one input of _23712_ to another
# and the second moved it back, and the second's session read that path
# 69 ps better than its route made it, so the stage swaps no pins (e03). The
# later rounds size and swap cells only, since buffer moves stopped with
# RSZ-0074 on s09 on a net whose global route the first round had left
# reaching one of its two pins. A repair that stops keeps the source.
set setup_moves [expr {$eco_round == 1 ? {-skip_pin_swap} : {-skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning}}]
proc repair {} {
  global eco_setup_margin eco_hold_margin eco_margin_guard hold_buffer_percent setup_moves
  if {[catch {
    repair_timing -setup -setup_margin [expr {$eco_setup_margin + $eco_margin_guard}] {*}$setup_moves
    repair_timing -hold -hold_margin [expr {$eco_hold_margin + $eco_margin_guard}] -max_buffer_percent $hold_buffer_percent
  } message]} {
    puts "eco: the repair stopped ($message), the routed database is kept"
    keep_routed
    exit
  }
}
repair

# wires of the changed nets
# The route's parasitics have no wire for a cell that the repair added, so
# the session timed its nets as bare pins. In s17 the first round read
# +9.3 ps in its session and -56.9 ps once routed, through a BUFx2 that
# repair_design had added. Each net on a new cell, and each net whose pins
# the repair changed, takes its placement estimate inside the route's
# parasitics, and the repair runs again on that timing, which read -58.3 ps
# on s17's first round (e09). The clock balance buffers keep the parasitics
# that their own trials were judged with.
proc changed_nets {} {
  global place_before pins_before
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists place_before([$inst getName])]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [info exists pins_before([$net getName])] && $pins_before([$net getName]) ne [net_pins $net]} {
      dict set nets [$net getName] $net
    }
  }
  foreach name [dict keys $nets] {
    set net [dict get $nets $name]
    if {[$net getTermCount] < 2} {
      dict unset nets $name
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match clkbuf_balance_* [[$iterm getInst] getName]]} {
        dict unset nets $name
        break
      }
    }
  }
  return [dict keys $nets]
}

proc time_changed_nets {nets} {
  global build eco_stage eco_source corners
  set handle [open $build/${eco_stage}_estimated_nets.txt w]
  puts $handle [join $nets \n]
  close $handle
  estimate_parasitics -placement -spef_file $build/${eco_stage}_estimate.spef
  foreach corner $corners {
    puts [exec python3 flow/spef_merge.py $build/$eco_source.spef $build/${eco_stage}_estimate_$corner.spef \
      $build/${eco_stage}_estimated_nets.txt $build/${eco_stage}_session_$corner.spef]
    read_spef -corner $corner $build/${eco_stage}_session_$corner.spef
    file delete $build/${eco_stage}_estimate_$corner.spef $build/${eco_stage}_session_$corner.spef
  }
}

set wire_pass 0
while 1 {
  set nets [changed_nets]
  if {$nets ne {}} {
    time_changed_nets $nets
  }
  set session_setup [expr {[sta::worst_slack_scene $setup_corner max] * 1e12}]
  set session_hold [expr {[sta::worst_slack_scene $hold_corner min] * 1e12}]
  puts [format "eco: round %d session, pass %d, %d changed nets estimated, setup %.1f ps at %s, hold %.1f ps at %s" \
    $eco_round $wire_pass [llength $nets] $session_setup $setup_corner $session_hold $hold_corner]
  if {$nets eq {} || $wire_pass == $eco_wire_passes ||
      ($session_setup >= $eco_setup_margin + $eco_margin_guard && $session_hold >= $eco_hold_margin + $eco_margin_guard)} {
    break
  }
  incr wire_pass
  repair
}
puts [format "eco: round %d session, setup %.1f ps at %s, hold %.1f ps at %s" $eco_round $session_setup $setup_corner $session_hold $hold_corner]

# A round that changed no cell keeps its source. In s13 the third round
# centred nothing and still routed the whole grid for 23 minutes.
set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)] || [lindex $place_before($name) 2] ne [[$inst getMaster] getName]} {
    set edited 1
    break
  }
}
if {!$edited && [$block getInsts] ne "" && [llength [array names place_before]] == [llength [$block getInsts]]} {
  puts "eco: the round changed no cell, the routed database is kept"
  keep_routed
  exit
}

# A round that repairs setup alone and gains less than a picosecond on its
# source keeps it, since its route costs as much as a full one. In s20 the
# first round's session stopped at +5.6 ps on a capture gate's enable, and
# its second wire pass gained nothing.
if {$setup < $eco_setup_margin && $hold >= $eco_hold_margin && $design_rules == 0 && !$balance && !$centre
    && $session_setup < $setup + 1.0} {
  puts [format "eco: the round gains %.1f ps of setup on its source, the routed database is kept" [expr {$session_setup - $setup}]]
  keep_routed
  exit
}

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

# A neighbour's net with many pins keeps its wires. In a trial on the
# partition the scan enable net of 257 pins, routed again for a neighbour,
# reached pins all over the block and stopped the router on two of them.
set rerouted {}
foreach inst [concat $moved [dict values $neighbours]] {
  set neighbour [expr {![info exists place_before([$inst getName])] ? 0 :
    $place_before([$inst getName]) eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {$neighbour && [llength [$net getITerms]] > $eco_neighbour_net_limit} {
      continue
    }
    dict set rerouted [$net getName] $net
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
global_route -end_incremental -congestion_report_file $build/reports/${eco_stage}_congestion.rpt
set start [clock seconds]

# area of the change
# The router initialises every region of its gcell grid in its first passes,
# even when only a few nets lack wires, and on this kit that costs as much as
# a full route. The grid is therefore cut down for the route to the box of
# the unrouted nets' guides, widened by a margin on the grid's own lines, and
# put back afterwards.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc unrouted_area {margin} {
  set area {}
  foreach net [unrouted_nets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$area eq {}} {
        set area $edges
      } else {
        set area [list {*}[lmap a [lrange $area 0 1] b [lrange $edges 0 1] {expr {min($a, $b)}}] \
          {*}[lmap a [lrange $area 2 3] b [lrange $edges 2 3] {expr {max($a, $b)}}]]
      }
    }
  }
  if {$area eq {}} {
    error "eco: no unrouted net has guides"
  }
  lassign $area x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# shapes of a net, to tell which wires the route changed
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lappend shapes [list via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

# detailed route of the changed nets
# The router can still stop on a pin that lost its access points (DRT-1231).
# The wires of that pin's cell are then removed too and the route is run
# again.
set_thread_count [expr {min($threads, $route_threads)}]
set margin [expr {round($eco_route_margin * [$block getDbUnitsPerMicron])}]
# A level routes on the window unless it sets eco_route_window to 0.
set windowed [expr {![info exists eco_route_window] || $eco_route_window}]
set grid [$block getGCellGrid]
set grid_x [$grid getGridPatternX 0]
set grid_y [$grid getGridPatternY 0]
set die [$block getDieArea]
set changed {}
for {set attempt 1} {1} {incr attempt} {
  set area [unrouted_area $margin]
  set window {}
  foreach pattern [list $grid_x $grid_y] low [lrange $area 0 1] high [lrange $area 2 3] {
    lassign $pattern origin count step
    set first [expr {max(0, int(floor(($low - $origin) / double($step))))}]
    set last [expr {min($count, int(ceil(($high - $origin) / double($step))))}]
    lappend window [list [expr {$origin + $first * $step}] [expr {$last - $first}] $step]
  }
  set area [list [lindex $window 0 0] [lindex $window 1 0] \
    [expr {[lindex $window 0 0] + [lindex $window 0 1] * [lindex $window 0 2]}] \
    [expr {[lindex $window 1 0] + [lindex $window 1 1] * [lindex $window 1 2]}]]
  if {!$windowed} {
    set window [list $grid_x $grid_y]
    set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
  puts "eco: [llength [unrouted_nets]] nets without wires on attempt $attempt, route in [lindex $window 0 1] x [lindex $window 1 1] of [lindex $grid_x 1] x [lindex $grid_y 1] gcells"
  set shapes_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set shapes_before [$net getName] [wire_shapes $net]
    }
  }
  if {$windowed} {
    $grid resetGrid
    $grid addGridPatternX {*}[lindex $window 0]
    $grid addGridPatternY {*}[lindex $window 1]
  }
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build/reports/${eco_stage}_drc.rpt -droute_end_iter $eco_route_end_iteration -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$windowed} {
    $grid resetGrid
    $grid addGridPatternX {*}$grid_x
    $grid addGridPatternY {*}$grid_y
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {!$failed} {
    break
  }
  if {![llength $pins] || $attempt >= $eco_route_attempts} {
    puts "eco: the route stopped on attempt $attempt ($message), the routed database is kept"
    keep_routed route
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
puts [format "eco: detailed route in %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# nets that the route changed
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    error "eco: net $name has no wire after the route"
  }
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne [wire_shapes $net]} {
    dict set changed $name 1
  }
}

# A route that ends with violations is not written. The stage then keeps the
# routed database with the misses that sign-off will report.
set counts [regexp -all -inline {Number of violations = (\d+)} $output]
if {![llength $counts]} {
  error "eco: the router reported no violation count"
}
set violations [lindex $counts end]

# The router's count covers its own grid, so the area is checked again with
# the whole grid in place. A marker that involves no changed net was already
# in the routed database.
drt::check_drc -output_file $build/reports/${eco_stage}_check.rpt -box $area
# A new marker that the router does not count is left to sign-off's deck
# and listed. The router leaves such markers, on one net or between two, on
# every clean route of the top (238 on s20's routed top, 23 of them between
# two nets), and routing their nets again cleared few of them. In s20 three
# of four outlived three whole-grid passes of 51 to 55 minutes each and cost
# the first round.
set new 0
set single 0
set old 0
set unseen 0
set listed {}
foreach marker [read_markers $build/reports/${eco_stage}_check.rpt] {
  if {![dict exists $source_markers $marker]} {
    incr unseen
  }
  set names {}
  foreach source [lindex $marker 1] {
    if {[regexp {^net:(.+)$} $source -> name] && [dict exists $changed $name]} {
      lappend names $name
    }
  }
  if {![llength $names] || [dict exists $source_markers $marker]} {
    incr old
  } elseif {[llength [lindex $marker 1]] < 2} {
    incr single
  } else {
    incr new
    lappend listed $marker
  }
}
puts "eco: [dict size $changed] nets changed, router $violations violations, check $new new markers between changed nets and others, $single new on one net alone, $old others"
foreach marker $listed {
  puts "eco: left to sign-off's deck, [lindex $marker 0], [lindex $marker 1], [lindex $marker 2]"
}
# The router can end on markers that the check of the written wires does
# not find. In the first round of s25 it ended on 64 to 85 markers at the
# pins of the trees' BUFx12 cells beside the rails, the same ones whichever
# clock nets were routed again, and the whole-area check found none of them
# and no marker that the source lacks. Such a route is kept, and its
# markers are left to sign-off's deck.
if {$violations > 0 && $unseen > 0} {
  puts "eco: violations left after routing and $unseen markers that the source lacks, the routed database is kept, the failed route is in ${eco_stage}_failed.odb"
  write_db $build/${eco_stage}_failed.odb
  keep_routed route
  exit
}
if {$violations > 0} {
  puts "eco: the router's $violations violations are not in the check of the written wires, which finds no marker that the source lacks, so they are left to sign-off's deck"
}
check_antennas -report_file $build/reports/${eco_stage}_antennas.rpt
write_db $build/$eco_stage.odb

# timing on the new wires
# Extraction drops the router's patches, so it follows the database and its
# session writes no other.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$eco_stage.spef
read_parasitics $build/$eco_stage.spef
read_constraints
read_parasitics $build/$eco_stage.spef
report_stage ${eco_stage}_after
set routed_setup [expr {[sta::worst_slack_scene $setup_corner max] * 1e12}]
set routed_hold [expr {[sta::worst_slack_scene $hold_corner min] * 1e12}]
puts [format "eco: round %d routed, setup %.1f ps at %s (%+.1f ps from the session), hold %.1f ps at %s (%+.1f ps)" \
  $eco_round $routed_setup $setup_corner [expr {$routed_setup - $session_setup}] \
  $routed_hold $hold_corner [expr {$routed_hold - $session_hold}]]
if {[info exists balance_before]} {
  report_partition_offsets "after the route" $partition_pins $inner
  report_mean_offset "after the route"
}
