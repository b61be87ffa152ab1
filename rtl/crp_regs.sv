module crp_regs (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                register_core_rst_n,
  input  logic                request,
  input  logic                request_write,
  input  logic [7:0]          request_address,
  input  logic [31:0]         request_wdata,
  output logic                acknowledge,
  output logic [31:0]         read_data,
  input  logic [7:0]          stat_sector,
  input  logic [7:0]          stat_idle,
  input  logic [3:0]          owner_valid,
  input  logic [3:0]          ret_valid,
  input  logic [3:0][5:0]     credit_count,
  input  logic [3:0]          credit_overflow,
  output logic [3:0]          overflow_clear,
  output logic [7:0]          cfg_enable,
  output logic [3:0]          cfg_class_enable,
  output logic [3:0]          cfg_max_flits
);

  localparam logic [31:0] ID_VALUE = 32'h4352_5001;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_CLASS_ENABLE = 8'h02;
  localparam logic [7:0] ADDRESS_MAX_FLITS = 8'h03;
  localparam logic [7:0] ADDRESS_CREDIT_OVERFLOW = 8'h05;
  localparam logic [7:0] ADDRESS_SECTOR_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_FLIT_COUNT = 8'h18;

  // request from the register port
  logic request_seen;

  crp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // One access per request, taken only while the core is out of reset.
  // Address and data come from the register port and are held while the
  // request is up, so they are sampled here as qualified data.
  logic access;
  logic write_access;

  assign access = request_seen & ~acknowledge & core_rst_n;
  assign write_access = access & request_write;

  // acknowledge and held read data
  // These take the register-port reset only, so a core reset neither cuts
  // an acknowledge nor clears the data that it carries.
  always_ff @(posedge clk) begin
    if (!register_core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // The accesses repeated in and after a register-port reset, up to the fall
  // of the request that they repeat, keep its write but load no read data,
  // since the port may still be sampling the value of the first access.
  logic repeated;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!register_core_rst_n) begin
      repeated <= 1'b1;
    end else if (!request_seen) begin
      repeated <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !repeated) begin
      read_data <= read_value;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 8'hFF;
      cfg_class_enable <= 4'hF;
      cfg_max_flits <= 4'd10;
    end else if (write_access) begin
      if (request_address == ADDRESS_CONTROL) begin
        cfg_enable <= request_wdata[7:0];
      end
      if (request_address == ADDRESS_CLASS_ENABLE) begin
        cfg_class_enable <= request_wdata[3:0];
      end
      if (request_address == ADDRESS_MAX_FLITS) begin
        cfg_max_flits <= (request_wdata[3:0] == 4'd0) ? 4'd1 : request_wdata[3:0];
      end
    end
  end

  assign overflow_clear = (write_access && request_address == ADDRESS_CREDIT_OVERFLOW) ? request_wdata[3:0] : 4'd0;

  // status inputs
  // Idle flags and owners come from across the die and are registered before
  // the read mux.
  logic [7:0] status_idle;
  logic [3:0] status_owned;

  always_ff @(posedge clk) begin
    status_idle <= stat_idle;
    status_owned <= owner_valid;
  end

  // sector counters
  logic [7:0][31:0] sector_count;

  for (genvar n = 0; n < 8; n++) begin : g_sector_count
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        sector_count[n] <= 32'd0;
      end else if (write_access && request_address == ADDRESS_SECTOR_COUNT + 8'(n)) begin
        sector_count[n] <= request_wdata;
      end else if (stat_sector[n]) begin
        sector_count[n] <= sector_count[n] + 32'd1;
      end
    end
  end

  // flit counters
  logic [3:0][31:0] flit_count;

  for (genvar m = 0; m < 4; m++) begin : g_flit_count
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        flit_count[m] <= 32'd0;
      end else if (write_access && request_address == ADDRESS_FLIT_COUNT + 8'(m)) begin
        flit_count[m] <= request_wdata;
      end else if (ret_valid[m]) begin
        flit_count[m] <= flit_count[m] + 32'd1;
      end
    end
  end

  // read mux
  // A write returns zero, so the register port needs no mask of its own.
  always_comb begin
    read_value = 32'd0;
    if (!request_write) begin
      casez (request_address)
        8'h00: read_value = ID_VALUE;
        8'h01: read_value = {24'd0, cfg_enable};
        8'h02: read_value = {28'd0, cfg_class_enable};
        8'h03: read_value = {28'd0, cfg_max_flits};
        8'h04: read_value = {20'd0, status_owned, status_idle};
        8'h05: read_value = {28'd0, credit_overflow};
        8'b0000_10??: read_value = {26'd0, credit_count[request_address[1:0]]};
        8'b0001_0???: read_value = sector_count[request_address[2:0]];
        8'b0001_10??: read_value = flit_count[request_address[1:0]];
        default: read_value = 32'd0;
      endcase
    end
  end

endmodule
