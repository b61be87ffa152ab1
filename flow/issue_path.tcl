source flow/finish.tcl
set stage $::env(STAGE)
open_stage $build/$stage.odb
read_constraints
if {[file exists $build/$stage.spef]} {
  read_parasitics $build/$stage.spef
} else {
  estimate_parasitics -placement
}

# issue decision
# It starts at the packer's registers and ends at the header queue's pop
# state or back in the packer.
set launch [get_cells {u_packer.*}]
set capture [concat [get_cells {u_header_queue.*}] $launch]
report_checks -path_delay max -scenes $setup_corner -from $launch -to $capture -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_issue.rpt
set slack [expr {[sta::worst_slack_scene $setup_corner max] * 1e12}]
set paths [find_timing_paths -path_delay max -from $launch -to $capture -sort_by_slack -group_path_count 1]
foreach path $paths {
  puts [format "%s: issue decision setup %.1f ps at %s, ending at %s, stage worst %.1f ps" $stage \
    [get_property $path slack] $setup_corner [get_full_name [get_property $path endpoint]] $slack]
}
