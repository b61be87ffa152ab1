# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test ports
# Scan enable and scan mode are held low in functional mode. Shift is timed
# in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ret*_valid ret*_last ret*_src* ret*_slots* ret*_flit* ret_link_up}]

# design rules
# A net of 92 loads broke the slew limit once routed, though its estimate passed.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# clk: slice ports
set slice_inputs [get_ports {slice*_valid slice*_header* slice*_data*}]
set_input_delay {*}$outside -max 360 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 360 [get_ports slice*_ready]
set_output_delay {*}$outside -min 0 [get_ports slice*_ready]

# clk: return ports
set_input_delay {*}$outside -max 455 [get_ports ret*_credit]
set_input_delay {*}$outside -min 0 [get_ports ret*_credit]
set return_outputs [get_ports {ret*_valid ret*_last ret*_src* ret*_slots* ret*_flit* ret_link_up}]
set_output_delay {*}$outside -max 455 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# clk: core scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 180 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 180 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# reg_clk: register port and its scan chain
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay {*}$register_outside -max 2250 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2250 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# asynchronous resets
# An asynchronous reset has no budget at the registers' mean arrival, so its
# delay counts from the ideal clock edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# rst_n and reg_rst_n are asynchronous and reach only reset synchronizers, so
# their wires are bounded by one core period and have no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings between clk and reg_clk
# The clocks are asynchronous. Request and acknowledge cross through
# synchronizers, and address and data are held while they are high, so one
# core period bounds every crossing.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
