# clock trunk
# The partitions stand in one row with their clock pins on their north edges.
# One H-tree from the clock port reaches a tap above each pin through the same
# number of buffers and equal wires: a buffer above the row's centre, one above
# the centre of each half, of each pair, and one above each pin. Each tap
# drives its partition's pin and the root of the top's registers above that
# partition. A partition's registers and the top's registers then share the
# whole trunk and differ only below the tap, where the partition's own tree
# and the top's tree with its delay buffers are both made of buffers and scale
# alike between the corners.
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

proc spine_branch {name input from pins {above {}}} {
  global partition_spine_height taps
  set xs [lmap iterm $pins {lindex [location $iterm] 0}]
  set ys [lmap iterm $pins {lindex [location $iterm] 1}]
  set here [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathfunc::max {*}$ys] + $partition_spine_height}]]
  set net [spine_wire $name $input $from $here]
  set above [linsert $above 0 [list $input $from]]
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $net
    lappend taps [list $net $here $above]
    return
  }
  set half [expr {[llength $pins] / 2}]
  spine_branch ${name}_0 $net $here [lrange $pins 0 [expr {$half - 1}]] $above
  spine_branch ${name}_1 $net $here [lrange $pins $half end] $above
}

set partition_pins [lsort -command {apply {{a b} {
  expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
}}} [lmap iterm $detached {
  expr {[[[$iterm getInst] getMaster] getName] eq $partition_master ? $iterm : [continue]}
}]]
set port_box [$clock_port getBBox]
set port [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu - $partition_spine_height}]]
set clock_net [$clock_port getNet]
set root_net [spine_buffer clkbuf_partitions $clock_net {*}$port]
set root [[net_driver $root_net] getInst]
set taps {}
spine_branch clkbuf_partitions_tree $root_net $port $partition_pins

# top registers by column
# Every clock pin of the top's own registers goes to the tap nearest to it in
# x. A clock gate takes a buffer of its own gate_trunk_level trunk levels
# above that tap, since the gate and the tree behind it are slower than a
# column's tree. Two levels leave each gate early enough for a delay chain,
# whose flavours can then meet the partitions at both corners.
set sinks [lmap iterm [$clock_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne $root ? $iterm : [continue]}
}]
set columns {}
set gates {}
foreach iterm $sinks {
  set x [lindex [location $iterm] 0]
  set nearest 0
  set best {}
  foreach tap $taps column [lsearch -all $taps *] {
    set distance [expr {abs([lindex $tap 1 0] - $x)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $column
    }
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [list $nearest $iterm]
  } else {
    dict lappend columns $nearest $iterm
  }
}
set column_nets {}
dict for {column iterms} [lsort -stride 2 -integer $columns] {
  lassign [lindex $taps $column] tap_net tap
  lassign $tap x y
  set net [spine_buffer clkbuf_column_$column $tap_net $x [expr {$y + $partition_spine_height}]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend column_nets [$net getName]
  puts "cts: column $column has [llength $iterms] clock pins"
}
set count 0
foreach gate $gates {
  lassign $gate column iterm
  lassign [lindex $taps $column] tap_net tap above
  lassign [lindex $above [expr {$gate_trunk_level - 1}]] parent_net parent
  lassign $parent x y
  set start [list [expr {$x + 2.0}] [expr {$y + $partition_spine_height}]]
  set net [spine_buffer clkbuf_gate_$count $parent_net {*}$start]
  set net [spine_wire clkbuf_gate_${count}_end $net $start [location $iterm 0 2.0]]
  $iterm disconnect
  $iterm connect $net
  puts "cts: clock gate [[$iterm getInst] getName] above tap $column"
  incr count
}

# trees below the taps, the clock gates and the other clocks
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
set other_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne $clock_net} {
      lappend other_nets [$net getName]
    }
  }
}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join [concat $column_nets $gated_nets $other_nets]] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# constraints of the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# balance below the taps
# A partition's registers are clocked later than its tap by the partition's
# mean insertion delay at each corner, read from its own clock tree report.
# Each group of the top's registers, those of a column and those behind each
# clock gate, is delayed at its root until its mean arrival meets that of the
# partitions' registers, judged by the mean of its errors at the two corners.
# Arrivals are read from the timing graph, so each reading of a group brings
# it up to date first.
proc pin_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

proc group_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![string match ICG* [$master getName]]} {
        lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc group_error {sinks corner} {
  global target
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [pin_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $sinks] - $target($corner)}]
}

set handle [open $partition_clock_report]
foreach line [split [read $handle] \n] {
  if {[regexp {^mean latency clk (\S+) ([-0-9.]+) ps} $line -> corner latency]} {
    set insertion($corner) $latency
  }
}
close $handle
set pins [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

proc partition_target {} {
  global pins corners insertion target
  sta::worst_slack_cmd max
  foreach corner $corners {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [pin_arrival $pin $corner]}]
    }
    set target($corner) [expr {$total / [llength $pins] + $insertion($corner)}]
  }
}

partition_target
foreach corner $corners {
  puts [format "cts: partitions' registers at %s %.1f ps" $corner $target($corner)]
}

set groups {}
foreach net $column_nets {
  set inst [[net_driver [$block findNet $net]] getInst]
  lappend groups [list [$inst getName] [$inst findITerm A] [$inst findITerm Y]]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
      continue
    }
    lappend groups [list [$inst getName] [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
}
# Each timing update of the whole top takes seconds, so the chains are
# inserted for all groups at once: one buffer measures the step, every group
# then gets the buffers that its error asks for, and a last round mends what
# is left.
proc mean_error {sinks} {
  global setup_corner hold_corner
  return [expr {([group_error $sinks $setup_corner] + [group_error $sinks $hold_corner]) / 2}]
}

proc delay_group {group count} {
  global partition_delay_buffer delays
  lassign $group name root_pin location sinks
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell $partition_delay_buffer -load_pins $root_pin -buffer_name clkbuf_delay_$delays \
      -location $location
    incr delays
  }
}

set delayed {}
foreach group $groups {
  lassign $group name root output
  set sinks [group_sinks [$output getNet]]
  if {[llength $sinks]} {
    lappend delayed [list $name [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]] \
      [location $root 0 1.0] $sinks]
  }
}
set half [expr {$partition_clock_tolerance / 2.0}]
set delays 0
set errors [lmap group $delayed {mean_error [lindex $group 3]}]

# late groups
# A group that is late with no delay of its own, as the registers behind a
# clock gate can be, moves the partitions' registers: every partition pin
# gets the same delay buffers until no group is late.
proc delay_partitions {count} {
  global pins partition_pins partition_delay_buffer delays
  foreach pin $pins iterm $partition_pins {
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $partition_delay_buffer -load_pins $pin -buffer_name clkbuf_delay_$delays \
        -location [location $iterm 0 2.0]
      incr delays
    }
  }
  estimate_parasitics -placement
  partition_target
}

set late [tcl::mathfunc::max {*}$errors]
if {$late > $half} {
  set before [expr {($target($setup_corner) + $target($hold_corner)) / 2}]
  delay_partitions 1
  set partition_step [expr {($target($setup_corner) + $target($hold_corner)) / 2 - $before}]
  set more [expr {int(ceil(($late - $half) / $partition_step)) - 1}]
  if {$more > 0} {
    delay_partitions $more
  }
  foreach corner $corners {
    puts [format "cts: partitions' registers delayed to %.1f ps at %s, since a group was %.1f ps late" \
      $target($corner) $corner $late]
  }
  set errors [lmap group $delayed {mean_error [lindex $group 3]}]
}

# early groups
set step 0.0
foreach group $delayed error $errors {
  if {$error < -$half} {
    delay_group $group 1
    estimate_parasitics -placement
    set step [expr {[mean_error [lindex $group 3]] - $error}]
    break
  }
}
if {$step > 0} {
  set errors [lmap group $delayed {mean_error [lindex $group 3]}]
  foreach group $delayed error $errors {
    if {$error < -$half} {
      delay_group $group [expr {int(ceil((-$half - $error) / $step))}]
    }
  }
  estimate_parasitics -placement
  for {set round 0} {$round < 4} {incr round} {
    set late 0
    foreach group $delayed {
      if {[mean_error [lindex $group 3]] < -$half} {
        delay_group $group 1
        incr late
      }
    }
    if {!$late} {
      break
    }
    estimate_parasitics -placement
  }
}
# chain flavour
# The partitions' registers stand behind their own trees, which grow more
# from FF to SS than a chain of low-Vt buffers, so a group balanced on the
# mean of the corners stays early at SS and late at FF. A regular-Vt buffer
# adds more at SS for what it adds at FF. Each chain keeps its last buffer
# for the fine balance and chooses how many of the others take the regular
# Vt and how many are dropped, from steps measured on all chains at once.
proc chain_of {root_pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $root_pin] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_delay_* [[$driver getInst] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc buffer_delay {insts corner} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [pin_arrival [get_pins [$inst getName]/Y] $corner]
      - [pin_arrival [get_pins [$inst getName]/A] $corner]}]
  }
  return [expr {$total / [llength $insts]}]
}

# A dropped buffer's loads move to its input net.
proc drop_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set dropped_buffers 0
set chains [lmap group $delayed {chain_of [lindex $group 1]}]
set firsts [lmap chain $chains {expr {[llength $chain] > 1 ? [lindex $chain 0] : [continue]}}]
if {[llength $firsts]} {
  sta::worst_slack_cmd max
  foreach corner $corners {
    set low($corner) [buffer_delay $firsts $corner]
  }
  foreach inst $firsts {
    replace_cell [get_cells [$inst getName]] $slow_delay_buffer
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach corner $corners {
    set regular($corner) [buffer_delay $firsts $corner]
  }
  foreach inst $firsts {
    replace_cell [get_cells [$inst getName]] $partition_delay_buffer
  }
  estimate_parasitics -placement
  puts [format "cts: chain buffer %.1f ps at %s and %.1f ps at %s, regular Vt %.1f and %.1f ps" \
    $low($setup_corner) $setup_corner $low($hold_corner) $hold_corner $regular($setup_corner) $regular($hold_corner)]

  set choices {}
  foreach group $delayed chain $chains {
    set error_setup [group_error [lindex $group 3] $setup_corner]
    set error_hold [group_error [lindex $group 3] $hold_corner]
    set best [list 0 0 [expr {max(abs($error_setup), abs($error_hold))}]]
    for {set dropped 0} {$dropped < [llength $chain]} {incr dropped} {
      for {set slow 0} {$slow + $dropped < [llength $chain]} {incr slow} {
        set miss [expr {max(
          abs($error_setup + $slow * ($regular($setup_corner) - $low($setup_corner)) - $dropped * $low($setup_corner)),
          abs($error_hold + $slow * ($regular($hold_corner) - $low($hold_corner)) - $dropped * $low($hold_corner)))}]
        if {$miss < [lindex $best 2] - 0.5} {
          set best [list $slow $dropped $miss]
        }
      }
    }
    lappend choices $best
    lassign $best slow dropped
    foreach inst [lrange $chain 0 [expr {$dropped - 1}]] {
      drop_buffer $inst
      incr dropped_buffers
    }
    foreach inst [lrange $chain $dropped [expr {$dropped + $slow - 1}]] {
      replace_cell [get_cells [$inst getName]] $slow_delay_buffer
    }
  }
  estimate_parasitics -placement
  foreach group $delayed choice $choices {
    lassign $choice slow dropped miss
    if {$slow || $dropped} {
      puts [format "cts: %s takes %d regular Vt buffers and drops %d, expected off by %.1f ps" \
        [lindex $group 0] $slow $dropped $miss]
    }
  }
}

# fine balance
# A buffer of the chain is some 20 ps, so the last one of each group is sized
# to bring the group's worse corner nearest to the partitions. All groups try
# each size together, one timing update a size.
proc worse_error {sinks} {
  global setup_corner hold_corner
  return [expr {max(abs([group_error $sinks $setup_corner]), abs([group_error $sinks $hold_corner]))}]
}

set last {}
foreach group $delayed {
  set driver [[net_driver [[sta::sta_to_db_pin [lindex $group 1]] getNet]] getInst]
  if {[string match clkbuf_delay_* [$driver getName]]} {
    lappend last $group $driver
  }
}
set best {}
foreach size $fine_delay_buffers {
  foreach {group driver} $last {
    replace_cell [get_cells [$driver getName]] $size
  }
  estimate_parasitics -placement
  foreach {group driver} $last {
    set error [worse_error [lindex $group 3]]
    if {![dict exists $best [$driver getName]] || $error < [lindex [dict get $best [$driver getName]] 1]} {
      dict set best [$driver getName] [list $size $error]
    }
  }
}
dict for {name choice} $best {
  replace_cell [get_cells $name] [lindex $choice 0]
}
estimate_parasitics -placement

foreach group $delayed {
  lassign $group name root_pin location sinks
  puts [format "cts: %s, %d registers, %.1f ps at %s and %.1f ps at %s from the partitions' registers" $name \
    [llength $sinks] [group_error $sinks $setup_corner] $setup_corner [group_error $sinks $hold_corner] $hold_corner]
}
puts "cts: [expr {$delays - $dropped_buffers}] delay buffers below the taps"
foreach corner $corners {
  puts [format "cts: top's mean arrival at %s %.1f ps, partitions' registers %.1f ps" $corner \
    [mean_clock_arrival clk $corner] $target($corner)]
}
