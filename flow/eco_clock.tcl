# partitions' clock balance on the extracted wires
# The tree stage balances the trunk on wires estimated on one layer, and the
# route then gives each trunk wire layers of its own. In s05 the partitions'
# clock pins came out 25.2 ps apart at SS after routing. Here the early
# partition pins are delayed to the latest one, and then each group of the
# top's registers to the partitions' registers. The delay buffers stand at
# the partition pins, the column buffers and the clock gates, below the
# trunk, whose wires stay as routed.
proc balance_location {pin} {
  global dbu balance_pin_lift
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set y [expr {$y + round($balance_pin_lift * $dbu)}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc clock_arrival_ps {pin} {
  global balance_clock
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict map {corner time} [dict get $arrivals $balance_clock] {expr {$time * 1e12}}]
}

proc mean_arrival_ps {pins} {
  global corners
  sta::worst_slack_cmd max
  set total {}
  foreach corner $corners {
    dict set total $corner 0.0
  }
  foreach pin $pins {
    dict for {corner time} [clock_arrival_ps $pin] {
      dict set total $corner [expr {[dict get $total $corner] + $time}]
    }
  }
  return [dict map {corner time} $total {expr {$time / [llength $pins]}}]
}

# register clock pins below a net, through buffers, short of clock gates
proc registers_below {net} {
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
      } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# A group is {name root sinks}: delay goes in front of root, and the group's
# arrival is the mean of its sinks. A group is early by the mean of its
# corners' errors, and missed by the worse one.
proc early_by {error} {
  set mean 0.0
  dict for {corner value} $error {
    set mean [expr {$mean + $value}]
  }
  return [expr {-$mean / [dict size $error]}]
}

proc worse {error} {
  tcl::mathfunc::max {*}[lmap value [dict values $error] {expr {abs($value)}}]
}

proc delay_root {root count} {
  global balance_buffer balance_delays
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell $balance_buffer -load_pins $root -buffer_name clkbuf_balance_$balance_delays \
      -location [balance_location $root]
    incr balance_delays
  }
}

# The probe measures the steps on the earliest group, which can still need
# no delay once the steps are known. In s18 one buffer on clkbuf_column_0
# added 17.8 to 27.4 ps at SS to a group that was early by less.
proc remove_probe {root} {
  set buffer [root_driver $root]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set iterm [sta::sta_to_db_pin $root]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  $iterm connect $input
  odb::dbNet_destroy $output
}

proc root_driver {root} {
  set net [[sta::sta_to_db_pin $root] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A chain of delay buffers in front of a root adds, at each corner, the
# base buffer's delay for all but the last buffer and the last buffer's own
# delay for its size. Splitting a routed net drops its extracted wires from
# the session until the parasitics are read again, and then the new buffer
# stands on the old wire. Each chain is therefore chosen from these steps,
# measured once for the partitions and once for the top's registers.
proc predicted {error count size} {
  global balance_step balance_buffer
  if {$count == 0} {
    return $error
  }
  dict map {corner value} $error {
    expr {$value + ($count - 1) * [dict get $balance_step $balance_buffer $corner] + [dict get $balance_step $size $corner]}
  }
}

proc best_chain {error} {
  global fine_delay_buffers balance_chain_limit balance_buffer
  set best [list 0 $balance_buffer [worse $error]]
  for {set count 1} {$count <= $balance_chain_limit} {incr count} {
    foreach size $fine_delay_buffers {
      set miss [worse [predicted $error $count $size]]
      if {$miss < [lindex $best 2]} {
        set best [list $count $size $miss]
      }
    }
  }
  return $best
}

proc measure_steps {root} {
  global balance_step balance_buffer fine_delay_buffers corners build
  set before [mean_arrival_ps [list $root]]
  delay_root $root 1
  read_parasitics $build/5_route.spef
  set driver [root_driver $root]
  foreach size $fine_delay_buffers {
    replace_cell [get_cells [$driver getName]] $size
    set after [mean_arrival_ps [list $root]]
    foreach corner $corners {
      dict set balance_step $size $corner [expr {[dict get $after $corner] - [dict get $before $corner]}]
    }
    puts [format "eco: one %s adds %s" $size [join [lmap corner $corners {format "%.1f ps %s" [dict get $balance_step $size $corner] $corner}] ", "]]
  }
  replace_cell [get_cells [$driver getName]] $balance_buffer
  return $driver
}

proc balance_groups {label groups target {probe NULL}} {
  global balance_goal balance_buffer
  foreach group $groups {
    lassign $group name root sinks
    set error [dict map {corner time} [mean_arrival_ps $sinks] {expr {$time - [dict get $target $corner]}}]
    set have 0
    if {$probe ne "NULL" && [root_driver $root] eq $probe} {
      set have 1
      set error [predicted $error -1 $balance_buffer]
    }
    lassign [best_chain $error] count size miss
    if {[early_by $error] <= $balance_goal || $count == 0} {
      set count 0
    }
    if {$have && !$count} {
      remove_probe $root
      set have 0
      puts "eco: $label $name needs no delay, its probe buffer is removed"
    }
    delay_root $root [expr {$count - $have}]
    if {$count} {
      replace_cell [get_cells [[root_driver $root] getName]] $size
    }
    puts [format "eco: %s %s, %d delay buffers, last %s, expected %s from the target" $label $name $count $size \
      [join [lmap {corner value} [predicted $error $count $size] {format "%+.1f ps %s" $value $corner}] ", "]]
  }
}

# The partitions' chains are chosen together, for the least spread at both
# corners. Aiming each pin at the latest one alone overshot in s12, where one
# delay buffer adds 27 to 42 ps at SS to pins that were 14 ps early. The
# spread is taken at the worse corner, and the pins' deviations from their
# mean break ties.
proc spread_score {errors} {
  global corners
  set spread 0.0
  set deviation 0.0
  foreach corner $corners {
    set values [lmap error $errors {dict get $error $corner}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach value $values {
      set deviation [expr {$deviation + ($value - $mean) ** 2}]
    }
  }
  expr {$spread + 0.001 * $deviation}
}

proc balance_partitions {groups latest probe} {
  global balance_chain_limit fine_delay_buffers balance_buffer corners

  # each pin's chains and their expected errors
  set options {}
  set haves {}
  foreach group $groups {
    lassign $group name root sinks
    set error [dict map {corner time} [mean_arrival_ps $sinks] {expr {$time - [dict get $latest $corner]}}]
    set have [expr {$probe ne "NULL" && [root_driver $root] eq $probe}]
    if {$have} {
      set error [predicted $error -1 $balance_buffer]
    }
    set chains {}
    if {!$have} {
      lappend chains [list 0 $balance_buffer $error]
    }
    for {set count 1} {$count <= $balance_chain_limit} {incr count} {
      foreach size $fine_delay_buffers {
        lappend chains [list $count $size [predicted $error $count $size]]
      }
    }
    lappend options $chains
    lappend haves $have
  }

  # one pin at a time, until no change helps
  set choice [lrepeat [llength $groups] 0]
  for {set sweep 1} {$sweep <= 20} {incr sweep} {
    set changed 0
    for {set pin 0} {$pin < [llength $groups]} {incr pin} {
      set best [lindex $choice $pin]
      set best_score [spread_score [lmap chains $options taken $choice {lindex $chains $taken 2}]]
      for {set index 0} {$index < [llength [lindex $options $pin]]} {incr index} {
        set trial [lreplace $choice $pin $pin $index]
        set score [spread_score [lmap chains $options taken $trial {lindex $chains $taken 2}]]
        if {$score < $best_score - 1e-6} {
          set best $index
          set best_score $score
        }
      }
      if {$best != [lindex $choice $pin]} {
        lset choice $pin $best
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }

  # chains in place
  set errors {}
  foreach group $groups chains $options index $choice have $haves {
    lassign $group name root sinks
    lassign [lindex $chains $index] count size error
    delay_root $root [expr {$count - $have}]
    if {$count} {
      replace_cell [get_cells [[root_driver $root] getName]] $size
    }
    lappend errors $error
    puts [format "eco: partition %s, %d delay buffers, last %s, expected %s from the latest" $name $count $size \
      [join [lmap {corner value} $error {format "%+.1f ps %s" $value $corner}] ", "]]
  }
  set centre {}
  set spread 0.0
  foreach corner $corners {
    set values [lmap error $errors {dict get $error $corner}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set centre $corner [expr {[dict get $latest $corner] + ($high + $low) / 2.0}]
    set spread [expr {max($spread, $high - $low)}]
  }
  puts [format "eco: partitions expected to spread over %.1f ps" $spread]
  return $centre
}

# A partition less early than one delay buffer takes a smaller tap buffer
# instead. The tap's input net keeps its extracted wires, so each size is
# timed here. All taps try each size together.
proc size_taps {groups target} {
  global balance_goal balance_tap_sizes
  set taps {}
  foreach group $groups {
    lassign $group name root sinks
    set driver [root_driver $root]
    set error [dict map {corner time} [mean_arrival_ps $sinks] {expr {$time - [dict get $target $corner]}}]
    if {[early_by $error] > $balance_goal && ![string match clkbuf_balance_* [$driver getName]]} {
      lappend taps [list $group $driver [get_name [get_property [get_cells [$driver getName]] liberty_cell]] [worse $error]]
    }
  }
  set best {}
  foreach tap $taps {
    lassign $tap group driver size miss
    dict set best $driver [list $size $miss]
  }
  foreach size $balance_tap_sizes {
    foreach tap $taps {
      replace_cell [get_cells [[lindex $tap 1] getName]] $size
    }
    foreach tap $taps {
      lassign $tap group driver
      set error [dict map {corner time} [mean_arrival_ps [lindex $group 2]] {expr {$time - [dict get $target $corner]}}]
      if {[worse $error] < [lindex [dict get $best $driver] 1]} {
        dict set best $driver [list $size [worse $error]]
      }
    }
  }
  foreach tap $taps {
    lassign $tap group driver size
    replace_cell [get_cells [$driver getName]] [lindex [dict get $best $driver] 0]
    puts [format "eco: tap %s of %s sized from %s to %s, %.1f ps from the target at the worse corner" [$driver getName] \
      [lindex $group 0] $size [lindex [dict get $best $driver] 0] [lindex [dict get $best $driver] 1]]
  }
}

# partitions against the top's registers, as the clock balance check takes them
proc partition_offsets {pins inner} {
  global balance_clock corners
  sta::worst_slack_cmd max
  set means {}
  foreach corner $corners {
    dict set means $corner [expr {[mean_clock_arrival $balance_clock $corner]}]
  }
  lmap pin $pins {
    dict map {corner time} [clock_arrival_ps $pin] {
      expr {$time + [dict get $inner $corner] - [dict get $means $corner]}
    }
  }
}

proc mean_offsets {} {
  global partition_pins inner corners
  set offsets [partition_offsets $partition_pins $inner]
  set means {}
  foreach corner $corners {
    dict set means $corner [expr {[tcl::mathop::+ {*}[lmap offset $offsets {dict get $offset $corner}]] / [llength $offsets]}]
  }
  return $means
}

proc worst_mean_offset {} {
  worse [mean_offsets]
}

proc report_mean_offset {when} {
  set means [mean_offsets]
  puts [format "eco: %s, partitions on average %s from the top's mean" $when \
    [join [lmap {corner value} $means {format "%+.1f ps %s" $value $corner}] ", "]]
  return [worse $means]
}

proc report_partition_offsets {when pins inner} {
  set worst 0.0
  foreach pin $pins offset [partition_offsets $pins $inner] {
    puts [format "eco: %s, %s registers %s from the top's mean" $when [get_full_name $pin] \
      [join [lmap {corner value} $offset {format "%+.1f ps %s" $value $corner}] ", "]]
    set worst [expr {max($worst, [worse $offset])}]
  }
  return $worst
}

# partition insertion from its final clock report
set inner {}
set handle [open $partition_final_clock_report]
foreach line [split [read $handle] \n] {
  if {[regexp "^mean latency $balance_clock (\\S+) (\[-0-9.\]+) ps" $line -> corner latency]} {
    dict set inner $corner $latency
  }
}
close $handle
foreach corner $corners {
  if {![dict exists $inner $corner]} {
    error "eco: no mean latency at $corner in $partition_final_clock_report"
  }
}
set dbu [$block getDbUnitsPerMicron]
set balance_delays 0
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    foreach name [dict get $detached_clock_pins $partition_master] {
      lappend partition_pins [get_pins [$inst getName]/$name]
    }
  }
}
set partition_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $partition_pins]
set balance_before [report_partition_offsets "before balance" $partition_pins $inner]
report_mean_offset "before balance"

proc balance_clock {} {
  global partition_pins inner corners block balance_clock balance_goal build

  # partition pins to the latest one
  set arrivals [lmap pin $partition_pins {clock_arrival_ps $pin}]
  set latest {}
  foreach corner $corners {
    dict set latest $corner [tcl::mathfunc::max {*}[lmap arrival $arrivals {dict get $arrival $corner}]]
  }
  set earliest [lindex [lsort -real -index 1 [lmap pin $partition_pins arrival $arrivals {
    list $pin [early_by [dict map {corner time} $arrival {expr {$time - [dict get $latest $corner]}}]]
  }]] end]
  if {[lindex $earliest 1] > $balance_goal} {
    set probe [measure_steps [lindex $earliest 0]]
    set groups [lmap pin $partition_pins {list [get_full_name $pin] $pin [list $pin]}]
    set centre [balance_partitions $groups $latest $probe]
    size_taps $groups $centre
    read_parasitics $build/5_route.spef
  }

  # the top's registers to the partitions' registers
  set target [dict map {corner time} [mean_arrival_ps $partition_pins] {expr {$time + [dict get $inner $corner]}}]
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_column_* $name]} {
      set root [$inst findITerm A]
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      set clocks [get_property [get_pins $name/CLK] clocks]
      if {[llength $clocks] != 1 || [get_name $clocks] ne $balance_clock} {
        continue
      }
      set root [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    set sinks [registers_below [$output getNet]]
    if {[llength $sinks]} {
      lappend groups [list $name [get_pins $name/[[$root getMTerm] getName]] $sinks]
    }
  }
  set earliest [lindex [lsort -real -index 1 [lmap group $groups {
    if {![string match clkbuf_column_* [lindex $group 0]]} {
      continue
    }
    list [lindex $group 1] [early_by [dict map {corner time} [mean_arrival_ps [lindex $group 2]] {expr {$time - [dict get $target $corner]}}]]
  }]] end]
  set probe NULL
  if {[llength $earliest] && [lindex $earliest 1] > $balance_goal} {
    set probe [measure_steps [lindex $earliest 0]]
  }
  balance_groups group $groups $target $probe
  read_parasitics $build/5_route.spef
  trim_chains $groups
}

# last trim on the check's own measure
# Sizing keeps the extracted wires, so the last buffers of the top's chains
# take the one size that brings the partitions' registers nearest the top's
# mean, and then each partition's last buffer the size best for its own pin.
proc trim_chains {groups} {
  global partition_pins inner fine_delay_buffers
  set drivers {}
  foreach group $groups {
    set driver [root_driver [lindex $group 1]]
    if {[string match clkbuf_balance_* [$driver getName]]} {
      lappend drivers $driver [get_name [get_property [get_cells [$driver getName]] liberty_cell]]
    }
  }
  set best [list {} [report_worst_offset]]
  foreach size $fine_delay_buffers {
    foreach {driver original} $drivers {
      replace_cell [get_cells [$driver getName]] $size
    }
    set worst [report_worst_offset]
    if {$worst < [lindex $best 1]} {
      set best [list $size $worst]
    }
  }
  foreach {driver original} $drivers {
    replace_cell [get_cells [$driver getName]] [expr {[lindex $best 0] eq "" ? $original : [lindex $best 0]}]
  }
  puts [format "eco: the top's chains end on %s, partitions up to %.1f ps from the top's mean" \
    [expr {[lindex $best 0] eq "" ? "their own sizes" : [lindex $best 0]}] [lindex $best 1]]

  set chains {}
  foreach pin $partition_pins {
    set driver [root_driver $pin]
    if {[string match clkbuf_balance_* [$driver getName]]} {
      dict set chains $pin [list $driver [get_name [get_property [get_cells [$driver getName]] liberty_cell]] \
        [worse [lindex [partition_offsets [list $pin] $inner] 0]]]
    }
  }
  foreach size $fine_delay_buffers {
    dict for {pin chain} $chains {
      replace_cell [get_cells [[lindex $chain 0] getName]] $size
    }
    foreach pin [dict keys $chains] offset [partition_offsets [dict keys $chains] $inner] {
      if {[worse $offset] < [lindex [dict get $chains $pin] 2]} {
        dict set chains $pin [lreplace [dict get $chains $pin] 1 2 $size [worse $offset]]
      }
    }
  }
  dict for {pin chain} $chains {
    replace_cell [get_cells [[lindex $chain 0] getName]] [lindex $chain 1]
  }
  report_partition_offsets "after balance" $partition_pins $inner
}

proc report_worst_offset {} {
  global partition_pins inner
  tcl::mathfunc::max {*}[lmap offset [partition_offsets $partition_pins $inner] {worse $offset}]
}

# centring on the extracted wires
# The route moves the partitions against the top's registers by a few ps,
# all the same way, which the first round's session cannot see. A later
# round sizes the last buffers of the chains and the partitions' taps, the
# top's chains together and each partition alone, so that the partitions'
# mean offset comes nearest zero at both corners while none leaves the
# tolerance less the centring limit. While one is outside it, the worst
# partition decides. Sizing keeps the extracted wires.
# A buffer's delay grows 1.6 times from FF to SS in SLVT, 1.7 times in LVT
# and 1.9 times in RVT, so each size is tried in all three flavours, which
# lets a round move the two corners by different amounts.
proc centre_score {} {
  global partition_pins inner partition_clock_tolerance balance_centre_limit corners centre_slew_misses
  set offsets [partition_offsets $partition_pins $inner]
  set worst [tcl::mathfunc::max {*}[lmap offset $offsets {worse $offset}]]
  set means {}
  foreach corner $corners {
    dict set means $corner [expr {[tcl::mathop::+ {*}[lmap offset $offsets {dict get $offset $corner}]] / [llength $offsets]}]
  }
  set mean [worse $means]
  if {$worst > $partition_clock_tolerance - $balance_centre_limit} {
    set mean [expr {1000.0 + $worst}]
  }
  # A small tap can break the slew limit at its partition pin, which no
  # later step of the round mends on a clock net.
  if {[sta::max_slew_violation_count] > $centre_slew_misses} {
    set mean [expr {2000.0 + $worst}]
  }
  return [list $mean $worst]
}

proc better_score {score best} {
  lassign $score mean worst
  lassign $best best_mean best_worst
  expr {$mean < $best_mean - 0.05 || (abs($mean - $best_mean) <= 0.05 && $worst < $best_worst)}
}

proc flavours {cells} {
  set found {}
  foreach cell $cells {
    if {![regexp {^(.*_ASAP7_75t_)[A-Z]+$} $cell -> stem]} {
      error "eco: no flavour in $cell"
    }
    foreach flavour {R L SL} {
      if {[[ord::get_db] findMaster $stem$flavour] ne "NULL"} {
        lappend found $stem$flavour
      }
    }
  }
  return $found
}

proc size_knob {drivers sizes} {
  set originals [lmap driver $drivers {get_name [get_property [get_cells [$driver getName]] liberty_cell]}]
  set best [list {} [centre_score]]
  foreach size [flavours $sizes] {
    foreach driver $drivers {
      replace_cell [get_cells [$driver getName]] $size
    }
    set score [centre_score]
    if {[better_score $score [lindex $best 1]]} {
      set best [list $size $score]
    }
  }
  foreach driver $drivers original $originals {
    replace_cell [get_cells [$driver getName]] [expr {[lindex $best 0] eq "" ? $original : [lindex $best 0]}]
  }
  return $best
}

# A knob of whole chains takes one flavour for every buffer of its chains,
# each keeping its size.
proc flavour_knob {drivers} {
  set originals [lmap driver $drivers {get_name [get_property [get_cells [$driver getName]] liberty_cell]}]
  set best [list {} [centre_score]]
  foreach flavour {R L SL} {
    foreach driver $drivers original $originals {
      regsub {_ASAP7_75t_[A-Z]+$} $original "_ASAP7_75t_$flavour" cell
      if {[[ord::get_db] findMaster $cell] ne "NULL"} {
        replace_cell [get_cells [$driver getName]] $cell
      }
    }
    set score [centre_score]
    if {[better_score $score [lindex $best 1]]} {
      set best [list $flavour $score]
    }
  }
  foreach driver $drivers original $originals {
    set cell $original
    if {[lindex $best 0] ne ""} {
      regsub {_ASAP7_75t_[A-Z]+$} $original "_ASAP7_75t_[lindex $best 0]" cell
    }
    if {[[ord::get_db] findMaster $cell] ne "NULL"} {
      replace_cell [get_cells [$driver getName]] $cell
    }
  }
  return $best
}

# every delay buffer of the chain that ends on a driver
proc chain_buffers {driver} {
  set buffers {}
  while {$driver ne "NULL" && [string match clkbuf_balance_* [$driver getName]]} {
    lappend buffers $driver
    set driver [root_driver [get_pins [$driver getName]/A]]
  }
  return $buffers
}

proc centre_clock {} {
  global block partition_pins inner fine_delay_buffers balance_centre_tap_sizes balance_centre_limit balance_centre_sweeps
  global centre_slew_misses
  set centre_slew_misses [sta::max_slew_violation_count]
  set top_drivers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_column_* $name]} {
      set root [get_pins $name/A]
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      set root [get_pins $name/CLK]
    } else {
      continue
    }
    set driver [root_driver $root]
    if {$driver ne "NULL" && [string match clkbuf_balance_* [$driver getName]]} {
      dict set top_drivers [$driver getName] $driver
    }
  }
  set knobs {}
  if {[dict size $top_drivers]} {
    set label "the top's [dict size $top_drivers] chains"
    lappend knobs [list size "$label, last buffers" [dict values $top_drivers] $fine_delay_buffers]
    set buffers [concat {*}[lmap driver [dict values $top_drivers] {chain_buffers $driver}]]
    lappend knobs [list flavour "$label, every buffer" $buffers {}]
  }
  foreach pin $partition_pins {
    set driver [root_driver $pin]
    set label "[$driver getName] of [get_full_name $pin]"
    if {[string match clkbuf_balance_* [$driver getName]]} {
      lappend knobs [list size $label [list $driver] $fine_delay_buffers]
      lappend knobs [list flavour "the chain of [get_full_name $pin]" [chain_buffers $driver] {}]
    } else {
      lappend knobs [list size $label [list $driver] $balance_centre_tap_sizes]
    }
  }
  set score [centre_score]
  for {set sweep 1} {$sweep <= $balance_centre_sweeps && [lindex $score 0] > $balance_centre_limit / 2.0} {incr sweep} {
    foreach knob $knobs {
      lassign $knob kind label drivers sizes
      if {$kind eq "size"} {
        lassign [size_knob $drivers $sizes] choice score
      } else {
        lassign [flavour_knob $drivers] choice score
      }
      if {$choice ne ""} {
        puts [format "eco: centring sweep %d, %s on %s, partitions on average %.1f ps from the top's mean at the worse corner" \
          $sweep $label $choice [lindex $score 0]]
      }
      if {[lindex $score 0] <= $balance_centre_limit / 2.0} {
        break
      }
    }
  }
  report_partition_offsets "after centring" $partition_pins $inner
  report_mean_offset "after centring"
}
