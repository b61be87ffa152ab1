source flow/finish.tcl
open_stage $build/3_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm [get_full_name [get_property [get_clocks clk] sources]]]
set partition_master [expr {[info exists partition_master] ? $partition_master : ""}]

# macro clock pins off the clock net
# The tree builder would put the macros on a tree of their own, balanced
# neither to the flops nor to a partition's own tree, so their pins are joined
# to the clock after the flops' tree is built.
set detached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $detached_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $detached_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      lappend detached $iterm
    }
  }
}

# clock tree of the flops
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {iterm {dx 0} {dy 0}} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu + $dx}] [expr {double($y) / $dbu + $dy}]]
}

# leaf nets that drive flops and no clock gate
proc tree_leaves {root} {
  global clock_buffers
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $clock_buffers} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        incr gates
      } else {
        incr flops
      }
    }
    if {$flops > 0 && $gates == 0 && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# banks on the flops' tree
# Each bank gets a buffer of its own beside its clock pins, driven by the net
# that drives the nearest leaf buffer, so that it is clocked as the flops
# there are.
set banks [lsort -unique [lmap iterm $detached {
  expr {[[[$iterm getInst] getMaster] getName] ne $partition_master ? [$iterm getInst] : [continue]}
}]]
set leaves [tree_leaves [$clock_port getNet]]
set count 0
foreach inst $banks {
  set pins [lmap iterm $detached {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [location [lindex $pins 0]] x y
  set nearest {}
  set best 0
  foreach net $leaves {
    lassign [location [net_driver $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  set parent [[[[net_driver $nearest] getInst] findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $parent
  }
  # the buffer stands just outside the keep-out, facing the pins
  set box [$inst getBBox]
  set inward [expr {2 * $x > ([$box xMin] + [$box xMax]) / double($dbu) ? 1 : -1}]
  set loads [lmap iterm $pins {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $macro_clock_buffer -buffer_name clkbuf_macro_$count \
    -location [location [lindex $pins 0] [expr {$inward * ($macro_halo + 1.0)}]] -load_pins $loads
  incr count
  puts [format "cts: %s clocked from %s, whose leaf buffer stands %.1f um away" [$inst getName] [$parent getName] $best]
}

# clock tree of the partitions
# The partitions stand in one row with their clock pins on their north edges,
# so an H-tree from the clock port reaches every pin through the same number
# of buffers and equal wires: a buffer above the row's centre, one above the
# centre of each half, of each pair, and so on. Repeaters split each branch
# into short pieces, so that the tree's delay is mostly buffers and scales
# between the corners as the flops' tree does.
proc spine_buffer {name input x y} {
  global block dbu partition_spine_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $partition_spine_buffer] $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc spine_wire {name input from to} {
  global partition_spine_segment
  lassign $from from_x from_y
  lassign $to to_x to_y
  set rise [expr {$to_y - $from_y}]
  set run [expr {$to_x - $from_x}]
  set length [expr {abs($rise) + abs($run)}]
  set pieces [expr {max(1, int(ceil($length / $partition_spine_segment)))}]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set along [expr {$length * $piece / $pieces}]
    if {$along <= abs($rise)} {
      set point [list $from_x [expr {$from_y + ($rise < 0 ? -$along : $along)}]]
    } else {
      set across [expr {$along - abs($rise)}]
      set point [list [expr {$from_x + ($run < 0 ? -$across : $across)}] $to_y]
    }
    set net [spine_buffer ${name}_repeater_$piece $net {*}$point]
  }
  return [spine_buffer $name $net $to_x $to_y]
}

proc spine_branch {name input from pins} {
  global partition_spine_height
  set xs [lmap iterm $pins {lindex [location $iterm] 0}]
  set ys [lmap iterm $pins {lindex [location $iterm] 1}]
  set here [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathfunc::max {*}$ys] + $partition_spine_height}]]
  set net [spine_wire $name $input $from $here]
  if {[llength $pins] <= 2} {
    foreach iterm $pins {
      $iterm connect $net
    }
    return
  }
  set half [expr {[llength $pins] / 2}]
  spine_branch ${name}_0 $net $here [lrange $pins 0 [expr {$half - 1}]]
  spine_branch ${name}_1 $net $here [lrange $pins $half end]
}

set partition_pins [lsort -command {apply {{a b} {
  expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
}}} [lmap iterm $detached {
  expr {[[[$iterm getInst] getMaster] getName] eq $partition_master ? $iterm : [continue]}
}]]
if {[llength $partition_pins]} {
  set port_box [$clock_port getBBox]
  set port [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu - $partition_spine_height}]]
  set root_net [spine_buffer clkbuf_partitions [$clock_port getNet] {*}$port]
  set root [[net_driver $root_net] getInst]
  spine_branch clkbuf_partitions_tree $root_net $port $partition_pins
}

# constraints of the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# useful skew
# Registers named here capture long paths and launch short ones, so their
# clock pins get delay buffers, one chain for the pins of each leaf net.
set count 0
foreach {pattern buffers} $late_clock_pins {
  set by_net {}
  foreach pin [get_pins -hierarchical $pattern] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $by_net {
    for {set buffer 0} {$buffer < $buffers} {incr buffer} {
      insert_buffer -buffer_cell $late_clock_buffer -load_pins $pins -buffer_name clkbuf_late_$count \
        -location [location [sta::sta_to_db_pin [lindex $pins 0]] 0 1.0]
      incr count
    }
    puts "cts: [llength $pins] clock pins on $net later by $buffers buffers"
  }
}

# partition balance
# A partition's registers are clocked later than its clock pin by the
# partition's mean insertion delay, read from its own clock tree report. A
# pin is late by its arrival less the top's mean arrival less that delay. The
# slice ports reach the partitions through a single buffer of the top, so the
# pins are balanced at the hold corner, where no partition may be late. At the
# setup corner the partitions then run early by the little that the wire-bound
# tree of the partitions and the buffer-bound tree of the flops scale apart.
# The flops' tree is delayed at its root until no pin is late, and each pin
# early by more than the tolerance then gets delay buffers.
proc pin_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

proc pin_lateness {pins} {
  global hold_corner insertion
  set due [expr {[mean_clock_arrival clk $hold_corner] - $insertion($hold_corner)}]
  return [lmap pin $pins {expr {[pin_arrival $pin $hold_corner] - $due}}]
}

if {[llength $partition_pins]} {
  set handle [open $partition_clock_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^mean latency clk (\S+) ([-0-9.]+) ps} $line -> corner latency]} {
      set insertion($corner) $latency
    }
  }
  close $handle
  set pins [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

  set flop_roots [lmap iterm [[$clock_port getNet] getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne $root ? $iterm : [continue]}
  }]
  set loads [lmap iterm $flop_roots {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set delays 0
  while {[tcl::mathfunc::max {*}[pin_lateness $pins]] > 0} {
    insert_buffer -buffer_cell $partition_delay_buffer -load_pins $loads -buffer_name clkbuf_delay_$delays \
      -location [location [lindex $flop_roots 0] 0 -2.0]
    incr delays
    estimate_parasitics -placement
  }

  foreach iterm $partition_pins pin $pins {
    set buffers 0
    while {[pin_lateness [list $pin]] < -$partition_clock_tolerance} {
      insert_buffer -buffer_cell $partition_delay_buffer -load_pins $pin \
        -buffer_name clkbuf_[[$iterm getInst] getId]_$buffers -location [location $iterm 0 2.0]
      incr buffers
      estimate_parasitics -placement
    }
  }
  puts "cts: $delays delay buffers at the root of the flops' tree"
  foreach corner $corners {
    set due [expr {[mean_clock_arrival clk $corner] - $insertion($corner)}]
    foreach pin $pins {
      puts [format "cts: %s at %s %.1f ps, due at %.1f ps" [get_full_name $pin] $corner [pin_arrival $pin $corner] $due]
    }
  }
}

# The port budgets count from the register nearest the mean arrival, which
# is chosen again once the tree is final.
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_stage 4_cts_tree
report_clock_tree 4_cts
write_db $build/4_1_tree.odb

# design rules and timing
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# legalization
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage 4_cts
write_db $build/4_cts.odb
