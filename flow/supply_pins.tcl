# The top's drop analysis takes a block's current at the centre of each of its
# pin shapes. A partition's current leaves its M6 straps where the M5 straps
# cross them, so each M6 strap is written as one piece around each crossing.
proc split_supply_pins {path block layer_name} {
  set units [$block getDbUnitsPerMicron]
  foreach net_name {VDD VSS} {
    set centres {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        }
      }
    }
    set centres [lsort -real -unique $centres]
    set cuts($net_name) {}
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend cuts($net_name) [expr {($left + $right) / 2}]
    }
  }

  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set net_name {}
  foreach line $lines {
    regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> net_name
    if {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set net_name {}
    }
    if {$net_name eq "" || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend kept $line
      continue
    }
    set start $x0
    foreach cut $cuts($net_name) {
      if {$cut > $start && $cut < $x1} {
        set end [format %.3f $cut]
        lappend kept "${indent}RECT $start $y0 $end $y1 ;"
        set start $end
      }
    }
    lappend kept "${indent}RECT $start $y0 $x1 $y1 ;"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}
