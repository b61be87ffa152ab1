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

if {$partition_master ne ""} {
  source flow/cts_top.tcl
} else {
  # clock tree of the flops
  repair_clock_inverters
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -dont_use_dummy_load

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
