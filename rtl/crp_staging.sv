module crp_staging (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [2:0]       write_units,
  input  logic [255:0]     write_data,
  input  logic [3:0]       read_request,
  output logic [3:0]       read_valid,
  output logic [3:0][63:0] read_data
);

  // bank L holds the units whose address is L mod 4, at row address div 4
  logic [3:0]      write_lane;
  logic [3:0][7:0] write_row;
  logic [3:0][7:0] read_row;

  // rotated write
  logic [3:0]       write_offset [4];
  logic [3:0]       write_enable;
  logic [3:0][63:0] bank_write_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_enable[lane] = 1'b0;
      bank_write_data[lane] = 64'b0;
      for (int offset = 0; offset < 4; offset++) begin
        write_offset[lane][offset] = write_lane[(lane - offset) & 3];
        if (write_offset[lane][offset] && offset < int'(write_units)) begin
          write_enable[lane] = write_valid;
        end
        if (write_offset[lane][offset]) begin
          bank_write_data[lane] = bank_write_data[lane] | write_data[64*offset +: 64];
        end
      end
    end
  end

  logic [3:0] write_lane_next;

  always_comb begin
    case (write_units)
      3'd1: write_lane_next = {write_lane[2:0], write_lane[3]};
      3'd2: write_lane_next = {write_lane[1:0], write_lane[3:2]};
      3'd3: write_lane_next = {write_lane[0], write_lane[3:1]};
      default: write_lane_next = write_lane;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_lane <= 4'b0001;
    end else if (write_valid) begin
      write_lane <= write_lane_next;
    end
  end

  // reads
  // A row counts as readable from the edge after its write, so a bank never
  // reads the row that it writes at the same edge.
  logic [3:0] readable;
  logic [3:0] read_enable;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign readable[lane] = write_row[lane] != read_row[lane];
    assign read_enable[lane] = read_request[lane] & readable[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_row[lane] <= 8'd0;
        read_row[lane] <= 8'd0;
        read_valid[lane] <= 1'b0;
      end else begin
        if (write_enable[lane]) begin
          write_row[lane] <= write_row[lane] + 8'd1;
        end
        if (read_enable[lane]) begin
          read_row[lane] <= read_row[lane] + 8'd1;
        end
        read_valid[lane] <= read_enable[lane];
      end
    end

    crp_sram_bank u_bank (
      .clk           (clk),
      .write_enable  (write_enable[lane]),
      .write_address (write_row[lane][6:0]),
      .write_data    (bank_write_data[lane]),
      .read_enable   (read_enable[lane]),
      .read_address  (read_row[lane][6:0]),
      .read_data     (read_data[lane])
    );

    // invariants
    logic [7:0] held_rows;

    assign held_rows = write_row[lane] - read_row[lane];

    always @(posedge clk) begin
      if (rst_n) begin
        staging_overflow : assert (!write_enable[lane] || held_rows < 8'd128);
        read_in_write_cycle : assert (!(write_enable[lane] && read_enable[lane])
          || write_row[lane][6:0] != read_row[lane][6:0]);
      end
    end
  end

endmodule
