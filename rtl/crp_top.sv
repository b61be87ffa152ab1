module crp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slice0_valid,
  output logic         slice0_ready,
  input  logic [63:0]  slice0_header,
  input  logic [255:0] slice0_data,
  input  logic         slice1_valid,
  output logic         slice1_ready,
  input  logic [63:0]  slice1_header,
  input  logic [255:0] slice1_data,
  input  logic         slice2_valid,
  output logic         slice2_ready,
  input  logic [63:0]  slice2_header,
  input  logic [255:0] slice2_data,
  input  logic         slice3_valid,
  output logic         slice3_ready,
  input  logic [63:0]  slice3_header,
  input  logic [255:0] slice3_data,
  input  logic         slice4_valid,
  output logic         slice4_ready,
  input  logic [63:0]  slice4_header,
  input  logic [255:0] slice4_data,
  input  logic         slice5_valid,
  output logic         slice5_ready,
  input  logic [63:0]  slice5_header,
  input  logic [255:0] slice5_data,
  input  logic         slice6_valid,
  output logic         slice6_ready,
  input  logic [63:0]  slice6_header,
  input  logic [255:0] slice6_data,
  input  logic         slice7_valid,
  output logic         slice7_ready,
  input  logic [63:0]  slice7_header,
  input  logic [255:0] slice7_data,
  output logic         ret0_valid,
  output logic         ret0_last,
  output logic [2:0]   ret0_src,
  output logic [2:0]   ret0_slots,
  output logic [255:0] ret0_flit,
  input  logic         ret0_credit,
  output logic         ret1_valid,
  output logic         ret1_last,
  output logic [2:0]   ret1_src,
  output logic [2:0]   ret1_slots,
  output logic [255:0] ret1_flit,
  input  logic         ret1_credit,
  output logic         ret2_valid,
  output logic         ret2_last,
  output logic [2:0]   ret2_src,
  output logic [2:0]   ret2_slots,
  output logic [255:0] ret2_flit,
  input  logic         ret2_credit,
  output logic         ret3_valid,
  output logic         ret3_last,
  output logic [2:0]   ret3_src,
  output logic [2:0]   ret3_slots,
  output logic [255:0] ret3_flit,
  input  logic         ret3_credit,
  output logic         ret_link_up,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  // chain 8 is stitched through the reg_clk flops in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // resets
  logic partition_rst_n;
  logic core_rst_n;
  logic register_core_rst_n;
  logic register_port_rst_n;

  crp_reset_ctrl u_reset_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .scan_mode           (scan_mode),
    .partition_rst_n     (partition_rst_n),
    .core_rst_n          (core_rst_n),
    .ret_link_up         (ret_link_up),
    .register_core_rst_n (register_core_rst_n),
    .register_port_rst_n (register_port_rst_n)
  );

  // partition links
  logic [7:0][3:0]   xb_req;
  logic [7:0][3:0]   xb_release;
  logic [7:0][3:0]   xb_grant;
  logic [7:0][3:0]   xb_wanted;
  logic [7:0][3:0]   xb_credit;
  logic [7:0]        xb_valid;
  logic [7:0][1:0]   xb_port;
  logic [7:0]        xb_last;
  logic [7:0][2:0]   xb_slots;
  logic [7:0][255:0] xb_flit;
  logic [7:0]        cfg_enable;
  logic [3:0]        cfg_class_enable;
  logic [3:0]        cfg_max_flits;
  logic [7:0]        stat_sector;
  logic [7:0]        stat_idle;

  // Core chain k runs through partitions 0 to 7 in order. The layout puts
  // the top's own core flops at the front of each chain.
  logic [8:0][7:0]   scan_link;

  assign scan_link[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_link[8];
  assign scan_out[8] = 1'b0;

  // partitions
  crp_partition u_part0 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .slice_valid      (slice0_valid),
    .slice_ready      (slice0_ready),
    .slice_header     (slice0_header),
    .slice_data       (slice0_data),
    .xb_req           (xb_req[0]),
    .xb_release       (xb_release[0]),
    .xb_grant         (xb_grant[0]),
    .xb_wanted        (xb_wanted[0]),
    .xb_credit        (xb_credit[0]),
    .xb_valid         (xb_valid[0]),
    .xb_port          (xb_port[0]),
    .xb_last          (xb_last[0]),
    .xb_slots         (xb_slots[0]),
    .xb_flit          (xb_flit[0]),
    .cfg_enable       (cfg_enable[0]),
    .cfg_class_enable (cfg_class_enable),
    .cfg_max_flits    (cfg_max_flits),
    .stat_sector      (stat_sector[0]),
    .stat_idle        (stat_idle[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_link[1])
  );

  crp_partition u_part1 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .slice_valid      (slice1_valid),
    .slice_ready      (slice1_ready),
    .slice_header     (slice1_header),
    .slice_data       (slice1_data),
    .xb_req           (xb_req[1]),
    .xb_release       (xb_release[1]),
    .xb_grant         (xb_grant[1]),
    .xb_wanted        (xb_wanted[1]),
    .xb_credit        (xb_credit[1]),
    .xb_valid         (xb_valid[1]),
    .xb_port          (xb_port[1]),
    .xb_last          (xb_last[1]),
    .xb_slots         (xb_slots[1]),
    .xb_flit          (xb_flit[1]),
    .cfg_enable       (cfg_enable[1]),
    .cfg_class_enable (cfg_class_enable),
    .cfg_max_flits    (cfg_max_flits),
    .stat_sector      (stat_sector[1]),
    .stat_idle        (stat_idle[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_link[2])
  );

  crp_partition u_part2 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .slice_valid      (slice2_valid),
    .slice_ready      (slice2_ready),
    .slice_header     (slice2_header),
    .slice_data       (slice2_data),
    .xb_req           (xb_req[2]),
    .xb_release       (xb_release[2]),
    .xb_grant         (xb_grant[2]),
    .xb_wanted        (xb_wanted[2]),
    .xb_credit        (xb_credit[2]),
    .xb_valid         (xb_valid[2]),
    .xb_port          (xb_port[2]),
    .xb_last          (xb_last[2]),
    .xb_slots         (xb_slots[2]),
    .xb_flit          (xb_flit[2]),
    .cfg_enable       (cfg_enable[2]),
    .cfg_class_enable (cfg_class_enable),
    .cfg_max_flits    (cfg_max_flits),
    .stat_sector      (stat_sector[2]),
    .stat_idle        (stat_idle[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_link[3])
  );

  crp_partition u_part3 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .slice_valid      (slice3_valid),
    .slice_ready      (slice3_ready),
    .slice_header     (slice3_header),
    .slice_data       (slice3_data),
    .xb_req           (xb_req[3]),
    .xb_release       (xb_release[3]),
    .xb_grant         (xb_grant[3]),
    .xb_wanted        (xb_wanted[3]),
    .xb_credit        (xb_credit[3]),
    .xb_valid         (xb_valid[3]),
    .xb_port          (xb_port[3]),
    .xb_last          (xb_last[3]),
    .xb_slots         (xb_slots[3]),
    .xb_flit          (xb_flit[3]),
    .cfg_enable       (cfg_enable[3]),
    .cfg_class_enable (cfg_class_enable),
    .cfg_max_flits    (cfg_max_flits),
    .stat_sector      (stat_sector[3]),
    .stat_idle        (stat_idle[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[3]),
    .scan_out         (scan_link[4])
  );

  crp_partition u_part4 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .slice_valid      (slice4_valid),
    .slice_ready      (slice4_ready),
    .slice_header     (slice4_header),
    .slice_data       (slice4_data),
    .xb_req           (xb_req[4]),
    .xb_release       (xb_release[4]),
    .xb_grant         (xb_grant[4]),
    .xb_wanted        (xb_wanted[4]),
    .xb_credit        (xb_credit[4]),
    .xb_valid         (xb_valid[4]),
    .xb_port          (xb_port[4]),
    .xb_last          (xb_last[4]),
    .xb_slots         (xb_slots[4]),
    .xb_flit          (xb_flit[4]),
    .cfg_enable       (cfg_enable[4]),
    .cfg_class_enable (cfg_class_enable),
    .cfg_max_flits    (cfg_max_flits),
    .stat_sector      (stat_sector[4]),
    .stat_idle        (stat_idle[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[4]),
    .scan_out         (scan_link[5])
  );

  crp_partition u_part5 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .slice_valid      (slice5_valid),
    .slice_ready      (slice5_ready),
    .slice_header     (slice5_header),
    .slice_data       (slice5_data),
    .xb_req           (xb_req[5]),
    .xb_release       (xb_release[5]),
    .xb_grant         (xb_grant[5]),
    .xb_wanted        (xb_wanted[5]),
    .xb_credit        (xb_credit[5]),
    .xb_valid         (xb_valid[5]),
    .xb_port          (xb_port[5]),
    .xb_last          (xb_last[5]),
    .xb_slots         (xb_slots[5]),
    .xb_flit          (xb_flit[5]),
    .cfg_enable       (cfg_enable[5]),
    .cfg_class_enable (cfg_class_enable),
    .cfg_max_flits    (cfg_max_flits),
    .stat_sector      (stat_sector[5]),
    .stat_idle        (stat_idle[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[5]),
    .scan_out         (scan_link[6])
  );

  crp_partition u_part6 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .slice_valid      (slice6_valid),
    .slice_ready      (slice6_ready),
    .slice_header     (slice6_header),
    .slice_data       (slice6_data),
    .xb_req           (xb_req[6]),
    .xb_release       (xb_release[6]),
    .xb_grant         (xb_grant[6]),
    .xb_wanted        (xb_wanted[6]),
    .xb_credit        (xb_credit[6]),
    .xb_valid         (xb_valid[6]),
    .xb_port          (xb_port[6]),
    .xb_last          (xb_last[6]),
    .xb_slots         (xb_slots[6]),
    .xb_flit          (xb_flit[6]),
    .cfg_enable       (cfg_enable[6]),
    .cfg_class_enable (cfg_class_enable),
    .cfg_max_flits    (cfg_max_flits),
    .stat_sector      (stat_sector[6]),
    .stat_idle        (stat_idle[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[6]),
    .scan_out         (scan_link[7])
  );

  crp_partition u_part7 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .slice_valid      (slice7_valid),
    .slice_ready      (slice7_ready),
    .slice_header     (slice7_header),
    .slice_data       (slice7_data),
    .xb_req           (xb_req[7]),
    .xb_release       (xb_release[7]),
    .xb_grant         (xb_grant[7]),
    .xb_wanted        (xb_wanted[7]),
    .xb_credit        (xb_credit[7]),
    .xb_valid         (xb_valid[7]),
    .xb_port          (xb_port[7]),
    .xb_last          (xb_last[7]),
    .xb_slots         (xb_slots[7]),
    .xb_flit          (xb_flit[7]),
    .cfg_enable       (cfg_enable[7]),
    .cfg_class_enable (cfg_class_enable),
    .cfg_max_flits    (cfg_max_flits),
    .stat_sector      (stat_sector[7]),
    .stat_idle        (stat_idle[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[7]),
    .scan_out         (scan_link[8])
  );

  // locks, credits and crossbar
  logic [3:0]      owner_valid;
  logic [3:0][2:0] owner_index;
  logic [3:0][7:0] owner_grant;
  logic [3:0]      released;
  logic [3:0]      capture;
  logic [3:0]      overflow_clear;
  logic [3:0][5:0] credit_count;
  logic [3:0]      credit_overflow;
  logic [3:0]      ret_credit;

  assign ret_credit = {ret3_credit, ret2_credit, ret1_credit, ret0_credit};

  for (genvar m = 0; m < 4; m++) begin : g_port
    logic [7:0] port_req;
    logic [7:0] port_release;
    logic [7:0] port_wanted;
    logic [7:0] port_credit;

    for (genvar p = 0; p < 8; p++) begin : g_link
      assign port_req[p] = xb_req[p][m];
      assign port_release[p] = xb_release[p][m];
      assign xb_grant[p][m] = owner_grant[m][p];
      assign xb_wanted[p][m] = port_wanted[p];
      assign xb_credit[p][m] = port_credit[p];
    end

    crp_port_arbiter u_arbiter (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .xb_req      (port_req),
      .xb_release  (port_release),
      .owner_valid (owner_valid[m]),
      .owner_index (owner_index[m]),
      .released    (released[m]),
      .xb_grant    (owner_grant[m]),
      .xb_wanted   (port_wanted)
    );

    crp_credit u_credit (
      .clk             (clk),
      .core_rst_n      (core_rst_n),
      .ret_link_up     (ret_link_up),
      .ret_credit      (ret_credit[m]),
      .owner_valid     (owner_valid[m]),
      .owner_index     (owner_index[m]),
      .released        (released[m]),
      .capture         (capture[m]),
      .overflow_clear  (overflow_clear[m]),
      .xb_credit       (port_credit),
      .credit_count    (credit_count[m]),
      .credit_overflow (credit_overflow[m])
    );
  end

  logic [3:0]        ret_valid;
  logic [3:0]        ret_last;
  logic [3:0][2:0]   ret_src;
  logic [3:0][2:0]   ret_slots;
  logic [3:0][255:0] ret_flit;

  crp_xbar u_xbar (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .owner_grant (owner_grant),
    .owner_index (owner_index),
    .xb_valid    (xb_valid),
    .xb_port     (xb_port),
    .xb_last     (xb_last),
    .xb_slots    (xb_slots),
    .xb_flit     (xb_flit),
    .capture     (capture),
    .ret_valid   (ret_valid),
    .ret_last    (ret_last),
    .ret_src     (ret_src),
    .ret_slots   (ret_slots),
    .ret_flit    (ret_flit)
  );

  assign ret0_valid = ret_valid[0];
  assign ret0_last = ret_last[0];
  assign ret0_src = ret_src[0];
  assign ret0_slots = ret_slots[0];
  assign ret0_flit = ret_flit[0];

  assign ret1_valid = ret_valid[1];
  assign ret1_last = ret_last[1];
  assign ret1_src = ret_src[1];
  assign ret1_slots = ret_slots[1];
  assign ret1_flit = ret_flit[1];

  assign ret2_valid = ret_valid[2];
  assign ret2_last = ret_last[2];
  assign ret2_src = ret_src[2];
  assign ret2_slots = ret_slots[2];
  assign ret2_flit = ret_flit[2];

  assign ret3_valid = ret_valid[3];
  assign ret3_last = ret_last[3];
  assign ret3_src = ret_src[3];
  assign ret3_slots = ret_slots[3];
  assign ret3_flit = ret_flit[3];

  // register port
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  crp_reg_port u_reg_port (
    .reg_clk             (reg_clk),
    .register_port_rst_n (register_port_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .read_data           (read_data)
  );

  crp_regs u_regs (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .register_core_rst_n (register_core_rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .stat_sector         (stat_sector),
    .stat_idle           (stat_idle),
    .owner_valid         (owner_valid),
    .ret_valid           (ret_valid),
    .credit_count        (credit_count),
    .credit_overflow     (credit_overflow),
    .overflow_clear      (overflow_clear),
    .cfg_enable          (cfg_enable),
    .cfg_class_enable    (cfg_class_enable),
    .cfg_max_flits       (cfg_max_flits)
  );

endmodule
