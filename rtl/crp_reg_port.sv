module crp_reg_port (
  input  logic        reg_clk,
  input  logic        register_port_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // acknowledge from the core
  logic acknowledge_seen;

  crp_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // take a request
  // A new request waits until the core has dropped the acknowledge of the
  // previous one, which also covers an acknowledge left over from a reset.
  logic take;

  assign take = reg_req & ~request & ~reg_ack & ~acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!register_port_rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // held address and data
  always_ff @(posedge reg_clk) begin
    if (take) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (!register_port_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (request && acknowledge_seen) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_data;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

endmodule
