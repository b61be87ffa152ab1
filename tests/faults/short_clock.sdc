# The partition's functional constraints with the core clock cut from 909 to
# 800 ps.
set handle [open constraints/crp_partition.func.sdc]
set text [read $handle]
close $handle
if {![regsub {create_clock -name clk -period \d+} $text {create_clock -name clk -period 800} text]} {
  error "no core clock in constraints/crp_partition.func.sdc"
}
uplevel #0 $text
