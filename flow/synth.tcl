yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
file mkdir $build_dir

# libraries
# Logic maps onto LVT and RVT at the slow corner. SYNTH_VT can add SLVT, which
# has no sequential cells on the approved list.
set flavours [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT RVT"}]
set logic_libs {}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs $kit_dir/lib/asap7sc7p5t_${group}_${flavour}_SS.lib
  }
}
set flop_lib $kit_dir/lib/asap7sc7p5t_SEQ_LVT_SS.lib
set cell_libs [list {*}$logic_libs $flop_lib $kit_dir/lib/asap7sc7p5t_SEQ_RVT_SS.lib]
set macro_lib $kit_dir/lib/fakeregfile_128x64.lib
foreach lib [list {*}$cell_libs $macro_lib] {
  read_liberty -lib $lib
}

# sources
set design_file [expr {$level eq "crp_top" ? "design.json" : "designs/$level.json"}]
if {[file exists $design_file]} {
  set sources [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join(design.get("inc") or []))
} $design_file]
  lassign [split $sources \n] files include_dirs
} else {
  set files [lsort [glob rtl/*.sv]]
  set include_dirs {}
}
set slang_args [list --top $level --threads 4 --ignore-assertions --keep-hierarchy]
foreach dir $include_dirs {
  lappend slang_args -I $dir
}
if {[info exists ::env(HEADER_QUEUE_DEPTH)] && $::env(HEADER_QUEUE_DEPTH) ne "" && $level eq "crp_partition"} {
  lappend slang_args -G HEADER_QUEUE_DEPTH=$::env(HEADER_QUEUE_DEPTH)
}

# the partition is a hardened block at the top level
if {$level eq "crp_top"} {
  lappend slang_args --blackboxed-module crp_partition
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $level

# The black box keeps the parameter defaults that the front end read, which no
# reader of the hardened block's views expects on its instances.
if {$level eq "crp_top"} {
  set dump [tee -q -s result.string dump t:crp_partition]
  foreach {- name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:crp_partition
  }
}

# generic synthesis, hierarchy kept
# Adders take the Kogge-Stone carry tree and no full-adder cells, since the
# kit's half adder is off the list and ripple carries miss the clock.
synth -top $level -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# registers keep their RTL names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops
# Every flop maps to DFFHQNx1, which the flow swaps for the scan flop SDFHx1.
dfflibmap -liberty $flop_lib -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFHQx4* \
  -dont_use DFFL* -dont_use DFFASR* -dont_use SDF* -dont_use DHL* -dont_use DLL* -dont_use ICG*
opt

# logic
# ABC's default script rewrites for area and turns the prefix adders back into
# ripple chains, and a mapping to a delay target gave area back on the long
# control paths. This script maps for delay in rounds of structural choices.
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
set rounds [string repeat "&st;&syn2;&if,-g,-K,6;&synch2;&nf;" 5]
set script "+&get,-n;&st;&dch;&nf;$rounds&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
set abc_args [list -script $script -constr $constraints]
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
set handle [open $kit_dir/dont_use.txt]
foreach cell [read $handle] {
  lappend abc_args -dont_use $cell
}
close $handle
setundef -zero
abc {*}$abc_args
opt_clean -purge

# cells per unit
set stat_args {}
foreach lib [list {*}$cell_libs $macro_lib] {
  lappend stat_args -liberty $lib
}
tee -q -o $build_dir/synth_stat.txt stat -hierarchy -top $level {*}$stat_args
set handle [open $build_dir/synth_stat.txt]
set stat [read $handle]
close $handle
set areas [dict create]
foreach {- name area} [regexp -all -inline {Chip area for (?:top )?module '\\([^']+)': (\S+)} $stat] {
  dict set areas $name $area
}
set units [dict create]
set listed 0
foreach line [split [string range $stat [string first "=== design hierarchy ===" $stat] end] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+\d+\s+\S+\s+(\S+)$} $line -> cells name]} {
    lassign [split $name $] module instance
    regsub -all {\[\d+\]} [expr {$instance eq "" ? "$level (level)" : [string map [list $level. ""] $instance]}] {[*]} unit
    lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : [list $module 0 0 0.0]}] - count total area
    dict set units $unit [list $module [incr count] [incr total $cells] [expr {$area + [dict get $areas $name]}]]
    set listed 1
  } elseif {$listed} {
    break
  }
}
set table [open $build_dir/synth_cells.txt w]
puts $table "cells and area of each unit, with its submodules, before flattening"
puts $table [format "%-36s %-18s %9s %8s %10s" unit module instances cells area_um2]
dict for {unit fields} $units {
  puts $table [format "%-36s %-18s %9d %8d %10.1f" $unit {*}$fields]
}

# netlist
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
splitnets
opt_clean -purge
tee -q -o $build_dir/synth_check.txt check -mapped -assert
tee -q -o $build_dir/synth_flat_stat.txt stat -top $level {*}$stat_args
set handle [open $build_dir/synth_flat_stat.txt]
regexp -line {^\s+(\d+)\s+\S+\s+cells$} [read $handle] -> flat_cells
close $handle
puts $table "\n$level after flattening, with tie cells and port buffers: $flat_cells cells"
close $table
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
