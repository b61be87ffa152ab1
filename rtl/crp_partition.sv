module crp_partition #(
  parameter int HEADER_QUEUE_DEPTH = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slice_valid,
  output logic         slice_ready,
  input  logic [63:0]  slice_header,
  input  logic [255:0] slice_data,
  output logic [3:0]   xb_req,
  output logic [3:0]   xb_release,
  input  logic [3:0]   xb_grant,
  input  logic [3:0]   xb_wanted,
  input  logic [3:0]   xb_credit,
  output logic         xb_valid,
  output logic [1:0]   xb_port,
  output logic         xb_last,
  output logic [2:0]   xb_slots,
  output logic [255:0] xb_flit,
  input  logic         cfg_enable,
  input  logic [3:0]   cfg_class_enable,
  input  logic [3:0]   cfg_max_flits,
  output logic         stat_sector,
  output logic         stat_idle,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = 8'b0;

  // resets
  // The datapath leaves reset one edge after rst_n rises. slice_ready is
  // cleared by rst_n alone and released by both, so it falls one edge before
  // the input register is cleared and stays low in the first cycle after reset.
  logic datapath_rst_n;
  logic ready_rst_n;

  always_ff @(posedge clk) begin
    datapath_rst_n <= rst_n;
  end

  assign ready_rst_n = rst_n & datapath_rst_n;

  // input registers
  logic       enable;
  logic [3:0] class_enable;
  logic [3:0] max_flits;
  logic [3:0] grant;
  logic [3:0] wanted;
  logic [3:0] credit;

  always_ff @(posedge clk) begin
    enable <= cfg_enable;
    class_enable <= cfg_class_enable;
    max_flits <= cfg_max_flits;
    grant <= xb_grant;
    wanted <= xb_wanted;
    credit <= xb_credit;
  end

  // slice input, E0
  logic         space_available;
  logic         in_valid;
  logic [63:0]  in_header;
  logic [255:0] in_data;

  crp_slice_in u_slice_in (
    .clk             (clk),
    .ready_rst_n     (ready_rst_n),
    .rst_n           (datapath_rst_n),
    .cfg_enable      (enable),
    .space_available (space_available),
    .slice_valid     (slice_valid),
    .slice_ready     (slice_ready),
    .slice_header    (slice_header),
    .slice_data      (slice_data),
    .in_valid        (in_valid),
    .in_header       (in_header),
    .in_data         (in_data),
    .stat_sector     (stat_sector)
  );

  // pattern unit, E1 and E2
  logic         pattern_valid;
  logic [63:0]  pattern_header;
  logic [255:0] pattern_data;
  logic [3:0]   pattern_fits;
  logic [111:0] pattern_delta;

  crp_pattern u_pattern (
    .clk        (clk),
    .rst_n      (datapath_rst_n),
    .in_valid   (in_valid),
    .in_header  (in_header),
    .in_data    (in_data),
    .out_valid  (pattern_valid),
    .out_header (pattern_header),
    .out_data   (pattern_data),
    .out_fits   (pattern_fits),
    .out_delta  (pattern_delta)
  );

  // encoder, E3
  logic         encoded_valid;
  logic [63:0]  encoded_header;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]   encoded_class;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   encoded_units;
  logic [255:0] encoded_data;

  crp_encoder u_encoder (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .cfg_class_enable (class_enable),
    .in_valid         (pattern_valid),
    .in_header        (pattern_header),
    .in_data          (pattern_data),
    .in_fits          (pattern_fits),
    .in_delta         (pattern_delta),
    .out_valid        (encoded_valid),
    .out_header       (encoded_header),
    .out_class        (encoded_class),
    .out_units        (encoded_units),
    .out_unit_data    (encoded_data)
  );

  // staging buffer, written at E4 and read from E5
  logic [3:0]       read_request;
  logic [3:0]       read_valid;
  logic [3:0][63:0] read_data;

  crp_staging u_staging (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .write_valid  (encoded_valid),
    .write_units  (encoded_units),
    .write_data   (encoded_data),
    .read_request (read_request),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // header queue, written at E4
  logic             pop;
  logic [4:0]       pop_count;
  logic [4:0]       head_valid;
  logic [4:0]       head_same;
  logic [3:0][4:0]  head_units;
  logic [1:0][1:0]  head_port;
  logic [3:0][63:0] head_header;
  logic             head_more;
  logic [1:0]       tail_port;
  logic             queue_empty;

  crp_header_queue #(
    .HEADER_QUEUE_DEPTH (HEADER_QUEUE_DEPTH)
  ) u_header_queue (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .push            (encoded_valid),
    .push_header     (encoded_header),
    .pop             (pop),
    .pop_count       (pop_count),
    .head_valid      (head_valid),
    .head_same       (head_same),
    .head_units      (head_units),
    .head_port       (head_port),
    .head_header     (head_header),
    .more            (head_more),
    .tail_port       (tail_port),
    .empty           (queue_empty),
    .space_available (space_available)
  );

  // packer, issue at E7
  logic packer_idle;

  crp_packer u_packer (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .scan_en       (scan_en),
    .cfg_max_flits (max_flits),
    .head_valid    (head_valid),
    .head_same     (head_same),
    .head_units    (head_units),
    .head_port     (head_port),
    .head_header   (head_header),
    .head_more     (head_more),
    .tail_port     (tail_port),
    .pop           (pop),
    .pop_count     (pop_count),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_request  (read_request),
    .grant         (grant),
    .wanted        (wanted),
    .credit        (credit),
    .xb_req        (xb_req),
    .xb_release    (xb_release),
    .xb_valid      (xb_valid),
    .xb_port       (xb_port),
    .xb_last       (xb_last),
    .xb_slots      (xb_slots),
    .xb_flit       (xb_flit),
    .idle          (packer_idle)
  );

  // status
  // The pattern unit keeps its first-stage valid bit inside, so a copy of it
  // is kept here for the idle flag.
  logic pattern_stage1_valid;

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      pattern_stage1_valid <= 1'b0;
      stat_idle <= 1'b1;
    end else begin
      pattern_stage1_valid <= in_valid;
      stat_idle <= ~in_valid & ~pattern_stage1_valid & ~pattern_valid & ~encoded_valid
        & queue_empty & packer_idle;
    end
  end

endmodule
