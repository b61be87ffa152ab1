# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, so its arcs take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# test ports
# Scan enable and scan mode are held low in functional mode. Shift is timed
# in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# design rules
# A net of 92 loads broke the slew limit once routed, though its estimate passed.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slice port
set slice_inputs [get_ports {slice_valid slice_header* slice_data*}]
set_input_delay {*}$outside -max 380 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 380 [get_ports slice_ready]
set_output_delay {*}$outside -min 0 [get_ports slice_ready]

# crossbar link
set link_inputs [get_ports -filter "direction == input" xb_*]
set link_outputs [get_ports -filter "direction == output" xb_*]
set_input_delay {*}$outside -max 545 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 545 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# configuration, status and reset
set control_inputs [get_ports {rst_n cfg_*}]
set_input_delay {*}$outside -max 545 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 545 [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# scan chains
set_input_delay {*}$outside -max 545 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 545 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
