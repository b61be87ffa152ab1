module crp_pattern (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [63:0]  in_header,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [63:0]  out_header,
  output logic [255:0] out_data,
  output logic [3:0]   out_fits,
  output logic [111:0] out_delta
);

  // differences from the first word
  logic [7:1][31:0] difference;
  logic [7:1]       word_equal;
  logic             first_zero;

  for (genvar i = 1; i < 8; i++) begin : g_difference
    assign difference[i] = in_data[32*i +: 32] - in_data[31:0];
    assign word_equal[i] = in_data[32*i +: 32] == in_data[31:0];
  end

  assign first_zero = in_data[31:0] == 32'b0;

  logic             stage1_valid;
  logic [63:0]      stage1_header;
  logic [255:0]     stage1_data;
  logic [7:1][31:0] stage1_difference;
  logic             stage1_constant;
  logic             stage1_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  // data stages run free because the input register holds between transfers
  always_ff @(posedge clk) begin
    stage1_header <= in_header;
    stage1_data <= in_data;
    stage1_difference <= difference;
    stage1_constant <= &word_equal;
    stage1_zero <= first_zero & (&word_equal);
  end

  // delta range detection
  logic [7:1]        fits_delta8;
  logic [7:1]        fits_delta16;
  logic [7:1][15:0] delta;

  for (genvar i = 1; i < 8; i++) begin : g_range
    assign fits_delta8[i] = (&stage1_difference[i][31:7]) | ~(|stage1_difference[i][31:7]);
    assign fits_delta16[i] = (&stage1_difference[i][31:15]) | ~(|stage1_difference[i][31:15]);
    assign delta[i] = stage1_difference[i][15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_header <= stage1_header;
    out_data <= stage1_data;
    out_fits <= {&fits_delta16, &fits_delta8, stage1_constant, stage1_zero};
    out_delta <= delta;
  end

endmodule
