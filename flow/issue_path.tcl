source flow/finish.tcl
set stage $::env(STAGE)
open_stage $build/$stage.odb
set ::clock_tree_built 1

# parasitics before and after the SDC, as the stages read them
proc load_parasitics {} {
  global build stage
  if {[file exists $build/$stage.spef]} {
    read_parasitics $build/$stage.spef
  } else {
    estimate_parasitics -placement
  }
}

load_parasitics
read_constraints
load_parasitics

# issue decision
# It starts at the packer's registers and ends at the header queue's pop
# state or back in the packer's state. The flit data registers take the
# decision's selects but are reported apart.
set launch [get_cells {u_packer.*}]
set capture [get_cells {u_header_queue.*}]
foreach cell $launch {
  if {![string match {u_packer.xb_flit*} [get_full_name $cell]]} {
    lappend capture $cell
  }
}
report_checks -path_delay max -scenes $setup_corner -from $launch -to $capture -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_issue.rpt
set slack [expr {[sta::worst_slack_scene $setup_corner max] * 1e12}]
set paths [find_timing_paths -path_delay max -from $launch -to $capture -sort_by_slack -group_path_count 1]
foreach path $paths {
  puts [format "%s: issue decision setup %.1f ps at %s, ending at %s, stage worst %.1f ps" $stage \
    [get_property $path slack] $setup_corner [get_full_name [get_property $path endpoint]] $slack]
}
