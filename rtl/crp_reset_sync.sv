module crp_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic synchronized;

  // plain synchronous stages, since no ASAP7 scan flop has an asynchronous reset
  crp_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (synchronized)
  );

  assign rst_n_sync = scan_mode ? rst_n_async : synchronized;

endmodule
