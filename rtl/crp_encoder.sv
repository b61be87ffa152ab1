module crp_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   cfg_class_enable,
  input  logic         in_valid,
  // bits 4:2 are replaced by the class code
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  in_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] in_data,
  input  logic [3:0]   in_fits,
  input  logic [111:0] in_delta,
  output logic         out_valid,
  output logic [63:0]  out_header,
  output logic [2:0]   out_class,
  output logic [2:0]   out_units,
  output logic [255:0] out_unit_data
);

  localparam logic [2:0] CLASS_ZERO = 3'd0;
  localparam logic [2:0] CLASS_CONSTANT = 3'd1;
  localparam logic [2:0] CLASS_DELTA8 = 3'd2;
  localparam logic [2:0] CLASS_DELTA16 = 3'd3;
  localparam logic [2:0] CLASS_RAW = 3'd4;

  // packed delta vectors
  logic [31:0]  first_word;
  logic [87:0]  delta8_packed;
  logic [143:0] delta16_packed;

  assign first_word = in_data[31:0];

  assign delta8_packed[31:0] = first_word;

  for (genvar i = 0; i < 7; i++) begin : g_delta8
    assign delta8_packed[32 + 8*i +: 8] = in_delta[16*i +: 8];
  end

  assign delta16_packed = {in_delta, first_word};

  // first enabled class that fits
  logic [3:0] candidate;
  logic [2:0] class_code;
  logic [2:0] units;
  logic [255:0] unit_data;

  assign candidate = in_fits & cfg_class_enable;

  always_comb begin
    casez (candidate)
      4'b???1: begin
        class_code = CLASS_ZERO;
        units = 3'd0;
        unit_data = 256'b0;
      end
      4'b??10: begin
        class_code = CLASS_CONSTANT;
        units = 3'd1;
        unit_data = {224'b0, first_word};
      end
      4'b?100: begin
        class_code = CLASS_DELTA8;
        units = 3'd2;
        unit_data = {168'b0, delta8_packed};
      end
      4'b1000: begin
        class_code = CLASS_DELTA16;
        units = 3'd3;
        unit_data = {112'b0, delta16_packed};
      end
      default: begin
        class_code = CLASS_RAW;
        units = 3'd4;
        unit_data = in_data;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_header <= {in_header[63:5], class_code, in_header[1:0]};
    out_class <= class_code;
    out_units <= units;
    out_unit_data <= unit_data;
  end

endmodule
