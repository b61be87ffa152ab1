# kit
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lsort [glob -nocomplain $kit_dir/lef/asap7sc7p5t_28_*_1x.lef]]
set macro_lefs [list $kit_dir/lef/fakeregfile_128x64.lef]
# the register file has a typical view only
foreach corner {SS TT FF} {
  set macro_libs($corner) [list $kit_dir/lib/fakeregfile_128x64.lib]
}
set dont_use_file $kit_dir/dont_use.txt
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set site asap7sc7p5t

# M2 repeats seven tracks in every pair of rows, where the cell pins are
set tracks {
  {M1 0.009 0.036 0.009 0.036}
  {M2 0.009 0.036 0.045 0.270} {M2 0.009 0.036 0.081 0.270} {M2 0.009 0.036 0.117 0.270}
  {M2 0.009 0.036 0.153 0.270} {M2 0.009 0.036 0.189 0.270} {M2 0.009 0.036 0.225 0.270}
  {M2 0.009 0.036 0.270 0.270}
  {M3 0.009 0.036 0.009 0.036}
  {M4 0.009 0.036 0.012 0.048}
  {M5 0.012 0.048 0.012 0.048}
  {M6 0.012 0.048 0.016 0.064}
  {M7 0.016 0.064 0.016 0.064}
  {M8 0.116 0.080 0.116 0.080}
  {M9 0.116 0.080 0.116 0.080}
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# floorplan
set utilization 0.54
# width over height of the plan's 64 x 132 um
set aspect_ratio [expr {64.0 / 132.0}]
set core_margin {1.08 1.08}
# the die area goal of the sign-off limits, in um2
set die_area_goal 8100
set bank_master fakeregfile_128x64
set banks_per_side 2
set bank_orientation(west) R180
set bank_orientation(east) MX
# Eight rows around each bank stay free for the router to reach its pins and
# for the hold buffers at its inputs to stand close by.
set macro_halo 2.16
set row_min_length 5.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
# The scan ports are created here when the netlist has none.
set inserted_ports {{scan_in 0 7 INPUT} {scan_out 0 7 OUTPUT}}
# Each group is spread evenly over its span of the edge, given as fractions
# from the south or west end. The west and east spans stay clear of the banks.
set pin_layer(south) M5
set pin_layer(north) M5
set pin_layer(west) M4
set pin_layer(east) M4
set pin_length 0.24
set pin_groups {
  {south 0.0 1.0 {slice_valid slice_ready {slice_header 0 63} {slice_data 0 255}}}
  {north 0.0 1.0 {{xb_flit 0 127} xb_valid xb_last {xb_port 0 1} {xb_slots 0 2}
                  {xb_req 0 3} {xb_release 0 3} {xb_grant 0 3} {xb_wanted 0 3} {xb_credit 0 3}
                  clk rst_n cfg_enable {cfg_class_enable 0 3} {cfg_max_flits 0 3}
                  stat_sector stat_idle {xb_flit 128 255}}}
  {west 0.04 0.2 {{scan_in 0 3} scan_en scan_mode}}
  {west 0.8 0.96 {{scan_in 4 7}}}
  {east 0.04 0.2 {{scan_out 0 3}}}
  {east 0.8 0.96 {{scan_out 4 7}}}
}

# power
set power_pin_layer M6
set supply_feed_layer M5
set rail_width 0.018
set rail_pitch 0.54
set strap(M5) {{0.12 0.072 5.4 0.3}}
set strap(M6) {{0.288 0.096 5.4 0.513}}
set supply_layer_rc {}
set macro_grids {{fakeregfile_128x64 M4 M5}}

# placement
set free_ports {scan_en scan_mode}
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/crp_partition.func.sdc"}]
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set clock_wire_layer M5
set routing_adjustment 0.25
set place_density 0.62
set setup_margin 0.0
set fanout_setup_margin 50
set image_groups {u_slice_in.* u_pattern.* u_encoder.* u_staging.* u_header_queue.* u_packer.*}

# scan
set scan_chains 8
set scan_flop DFFHQNx1
set scan_twin SDFHx1
set scan_enable scan_en
set scan_column_width 5.4
set scan_chain_end_exclude sync_stage1

# views
set view_source 3_place
set view_corners {slow SS typical TT fast FF}
# Each input's setup and hold are tabled over these slews, up to the cells'
# own limit of 320 ps.
set input_slews {5 20 40 80 160 320}
