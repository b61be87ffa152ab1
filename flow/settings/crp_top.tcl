# kit and partition views
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set partition_build [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/crp_partition"}]
set views_dir $partition_build/views
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lsort [glob -nocomplain $kit_dir/lef/asap7sc7p5t_28_*_1x.lef]]
set macro_lefs [list $kit_dir/lef/fakeregfile_128x64.lef $views_dir/crp_partition.lef]
foreach {corner view} {SS slow TT typical FF fast} {
  set macro_libs($corner) [list $views_dir/crp_partition_$view.lib]
}
set dont_use_file $kit_dir/dont_use.txt
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set site asap7sc7p5t

# M2 repeats seven tracks in every pair of rows, where the cell pins are. The
# M4 tracks are offset by half a pitch from the partition's, since the
# partitions stand 5.40 um (112.5 pitches) above the die's south edge, so that
# their west and east pins lie on the top's tracks.
set tracks {
  {M1 0.009 0.036 0.009 0.036}
  {M2 0.009 0.036 0.045 0.270} {M2 0.009 0.036 0.081 0.270} {M2 0.009 0.036 0.117 0.270}
  {M2 0.009 0.036 0.153 0.270} {M2 0.009 0.036 0.189 0.270} {M2 0.009 0.036 0.225 0.270}
  {M2 0.009 0.036 0.270 0.270}
  {M3 0.009 0.036 0.009 0.036}
  {M4 0.009 0.036 0.036 0.048}
  {M5 0.012 0.048 0.012 0.048}
  {M6 0.012 0.048 0.016 0.064}
  {M7 0.016 0.064 0.016 0.064}
  {M8 0.116 0.080 0.116 0.080}
  {M9 0.116 0.080 0.116 0.080}
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# floorplan
# The west margin is a multiple of both the site and the M5 pitch, so that the
# partitions' pins fall on the top's tracks.
set core_margin {1.296 1.08}
set partition_master crp_partition
set partitions 8
set slice_pin slice_valid
set channel_width 10.0
set partition_grid 0.432
set strip_height 60.0
# The partitions stand 16 rows above the core's south edge, and the lowest
# eight rows hold the slice ports' buffers. tapcell cuts the rows within 2 um of
# a macro whatever halo cut_rows was given, so the other eight stay empty. The
# lift is a multiple of the row pair and the M4 pitch.
set partition_lift 4.32
set macro_halo 1.08
set row_min_length 5.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing reserve
# Every 312 M7 tracks (19.968 um), 104 are blocked for the chip's return bus.
set reserved_tracks {M7 312 104}
set reserved_offset 6.656

# pins
set inserted_ports {{scan_in 0 8 INPUT} {scan_out 0 8 OUTPUT}}
set pin_layer(south) M5
set pin_layer(north) M5
set pin_layer(west) M4
set pin_layer(east) M4
set pin_length 0.24
proc return_port {index} {
  return [list ret${index}_valid ret${index}_last [list ret${index}_src 0 2] [list ret${index}_slots 0 2] \
    [list ret${index}_flit 0 255] ret${index}_credit]
}
set pin_groups [list \
  [list north 0.3 0.7 [concat [return_port 0] [return_port 1] {clk ret_link_up} [return_port 2] [return_port 3]]] \
  [list west 0.72 0.98 {reg_clk reg_rst_n reg_req reg_write {reg_addr 0 7} {reg_wdata 0 31} reg_ack
                         {reg_rdata 0 31} rst_n scan_en scan_mode {scan_in 0 8} {scan_out 0 8}}]]

# power
set power_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set strap(M5) {{0.12 0.072 5.4 0.3}}
set strap(M6) {{0.288 0.096 5.4 0.513}}
set strap(M7) {{0.544 0.352 19.968 1.6} {0.544 0.352 19.968 14.592} {0.544 0.352 19.968 18.56}}
set strap(M8) {{2.0 1.0 6.0 2.0}}
set strap(M9) {{2.0 38.0 80.0 12.704} {2.0 38.0 80.0 18.704} {2.0 38.0 80.0 24.704}}
set cut_pitch(M6,M7) 0.078
set cut_pitch(M8,M9) 0.114
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}
set macro_grids {{crp_partition M6 M7}}

# placement
set free_ports {scan_en scan_mode}
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/crp_top.func.sdc"}]
set min_routing_layer M2
set max_routing_layer M7
# Clock nets that drive no register route on M4 to M7. With M6 and M7 alone,
# chosen in s14 to route the trunk's twin legs alike, the top's first global
# route still had overflow after 94 extra iterations and over an hour.
set min_clock_layer M4
set clock_wire_layer M5
set routing_adjustment 0.25
set place_density 0.35
set setup_margin 0.0
set fanout_setup_margin 10
set image_groups {u_xbar.* g_port* u_regs.* u_reg_port.* u_reset_ctrl.*}

# scan
set scan_chains 9
set scan_flop DFFHQNx1
set scan_twin SDFHx1
set scan_enable scan_en
set scan_column_width 5.4
set scan_chain_end_exclude sync_stage1
set scan_clocks {clk reg_clk}
