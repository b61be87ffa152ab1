proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# The views give each input a single setup and hold value, taken at the input
# slew of this session. Setup is taken at the slew bound and hold at a sharp
# edge, so that each is the worse case for any edge the top keeps within the
# bound (e07).
proc bound_input_slew {bound} {
  set clock_names [clock_port_names]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_names [get_full_name $port]] < 0} {
      lappend data_inputs $port
    }
  }
  set_input_transition -max $bound $data_inputs
  set_input_transition -min 0 $data_inputs
  return [llength $data_inputs]
}

# The bound goes into the view as each data input's max_transition, so that
# the top repairs and signs off the slew at the partition's pins against it.
proc limit_input_slew {lib bound} {
  set clock_names [clock_port_names]
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set marked 0
  set group {}
  set out {}
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
      set group [expr {$kind eq "pin" ? $name : {}}]
      continue
    }
    if {$group ne "" && [regexp {^(\s*)direction : input;} $line -> indent]
        && [lsearch -exact $clock_names $group] < 0} {
      lappend out [format "%smax_transition : %.5f;" $indent $bound]
      incr marked
    }
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $marked
}
