module crp_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_mode,
  output logic partition_rst_n,
  output logic core_rst_n,
  output logic ret_link_up,
  output logic register_core_rst_n,
  output logic register_port_rst_n
);

  // core reset synchronizer
  logic synchronized_rst_n;

  crp_reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (synchronized_rst_n)
  );

  // stretch
  logic [3:0] stretch_count;
  logic       stretched_rst_n;

  always_ff @(posedge clk) begin
    if (!synchronized_rst_n) begin
      stretch_count <= 4'd0;
      stretched_rst_n <= 1'b0;
    end else begin
      if (!(&stretch_count)) begin
        stretch_count <= stretch_count + 4'd1;
      end
      stretched_rst_n <= &stretch_count;
    end
  end

  // partition and core stages
  // The partitions register their rst_n once more for the datapath, so
  // core_rst_n, one stage later, releases the top's own logic at the same edge.
  always_ff @(posedge clk) begin
    partition_rst_n <= stretched_rst_n;
    core_rst_n <= partition_rst_n;
  end

  // return link
  // The link register rises with core_rst_n. While a short rst_n pulse
  // passes down the stages, one of them is always low, so the link stays
  // down from the synchronized reset until the core leaves reset. The
  // synchronized reset also takes the link down one edge before any register
  // can, so the return network sees it low at the second edge after rst_n falls.
  logic link_up;

  always_ff @(posedge clk) begin
    link_up <= synchronized_rst_n & stretched_rst_n & partition_rst_n;
  end

  assign ret_link_up = link_up & synchronized_rst_n;

  // register-port reset into both domains
  crp_reset_sync u_register_core_sync (
    .clk         (clk),
    .rst_n_async (reg_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (register_core_rst_n)
  );

  crp_reset_sync u_register_port_sync (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (register_port_rst_n)
  );

endmodule
