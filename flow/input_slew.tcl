proc data_input_ports {} {
  set clock_names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_names [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_names [get_full_name $port]] < 0} {
      lappend ports $port
    }
  }
  return $ports
}

proc read_constraints {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set values {}
  set pin {}
  set type {}
  set edge {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind pin]} {
      continue
    }
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      continue
    }
    if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
      dict set values "$pin $type $edge" $value
      set edge {}
    }
  }
  return $values
}

# Each setup and hold constraint becomes a table over the input's slew, one
# model written for each slew. A single value holds for one slew only, and
# the top's drivers gave up to 292 ps at the partition pins in s16, where a
# model taken at a sharp edge read one path 71 ps short (e07).
proc write_slew_models {lib library cell slews} {
  set ports [data_input_ports]
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  set tables {}
  foreach slew $slews {
    set_input_transition $slew $ports
    write_timing_model -library_name $library -cell_name $cell $lib.$slew
    foreach {key value} [read_constraints $lib.$slew] {
      dict lappend tables $key $value
    }
  }
  set handle [open $lib.[lindex $slews 0]]
  set lines [split [read $handle] \n]
  close $handle
  foreach slew $slews {
    file delete $lib.$slew
  }

  # tables in place of the single values
  set index [join $slews ", "]
  set out {}
  set pin {}
  set type {}
  set edge {}
  set tabled 0
  foreach line $lines {
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
      lappend out "${indent}lu_table_template(input_slew_constraint) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  index_1(\"$index\");"
      lappend out "${indent}\}"
    }
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind pin]} {
      lappend out $line
      continue
    }
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      lappend out $line
      continue
    }
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
      lappend out "${indent}${edge}_constraint(input_slew_constraint) \{"
      lappend out "${indent}  index_1(\"$index\");"
      continue
    }
    if {$edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      lappend out "${indent}values(\"[join [dict get $tables "$pin $type $edge"] {, }]\");"
      set edge {}
      incr tabled
      continue
    }

    # the tables end at the last slew
    lappend out $line
    if {[lsearch -exact $names $pin] >= 0 && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend out [format "%smax_transition : %.5f;" $indent [lindex $slews end]]
    }
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return [list [llength $ports] $tabled]
}
