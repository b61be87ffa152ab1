module crp_slice_in (
  input  logic         clk,
  input  logic         ready_rst_n,
  input  logic         rst_n,
  input  logic         cfg_enable,
  input  logic         space_available,
  input  logic         slice_valid,
  output logic         slice_ready,
  input  logic [63:0]  slice_header,
  input  logic [255:0] slice_data,
  output logic         in_valid,
  output logic [63:0]  in_header,
  output logic [255:0] in_data,
  output logic         stat_sector
);

  logic transfer;

  assign transfer = slice_valid & slice_ready;

  // ready leaves reset one edge ahead of the datapath
  always_ff @(posedge clk) begin
    slice_ready <= ready_rst_n & cfg_enable & space_available;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      in_header <= slice_header;
      in_data <= slice_data;
    end
  end

  assign stat_sector = in_valid;

endmodule
