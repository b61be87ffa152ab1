module crp_xbar (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic [3:0][7:0]      owner_grant,
  input  logic [3:0][2:0]      owner_index,
  input  logic [7:0]           xb_valid,
  input  logic [7:0][1:0]      xb_port,
  input  logic [7:0]           xb_last,
  input  logic [7:0][2:0]      xb_slots,
  input  logic [7:0][255:0]    xb_flit,
  output logic [3:0]           capture,
  output logic [3:0]           ret_valid,
  output logic [3:0]           ret_last,
  output logic [3:0][2:0]      ret_src,
  output logic [3:0][2:0]      ret_slots,
  output logic [3:0][255:0]    ret_flit
);

  for (genvar m = 0; m < 4; m++) begin : g_port

    // owner's flit
    // The select is the one-hot owner register alone, so the long path from a
    // partition's output register to the return register is an AND-OR mux.
    logic [7:0]   for_port;
    logic         selected_last;
    logic [2:0]   selected_slots;
    logic [255:0] selected_flit;

    always_comb begin
      selected_last = 1'b0;
      selected_slots = 3'd0;
      selected_flit = 256'd0;
      for (int p = 0; p < 8; p++) begin
        for_port[p] = owner_grant[m][p] & xb_valid[p] & (xb_port[p] == 2'(m));
        selected_last = selected_last | (owner_grant[m][p] & xb_last[p]);
        selected_slots = selected_slots | ({3{owner_grant[m][p]}} & xb_slots[p]);
        selected_flit = selected_flit | ({256{owner_grant[m][p]}} & xb_flit[p]);
      end
    end

    assign capture[m] = for_port != 8'd0;

    // return register
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        ret_valid[m] <= 1'b0;
        ret_last[m] <= 1'b0;
      end else begin
        ret_valid[m] <= capture[m];
        ret_last[m] <= capture[m] & selected_last;
      end
    end

    logic capture_clk;

    crp_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    logic [2:0]   captured_src;
    logic [2:0]   captured_slots;
    logic [255:0] captured_flit;

    always_ff @(posedge capture_clk) begin
      captured_src <= owner_index[m];
      captured_slots <= selected_slots;
      captured_flit <= selected_flit;
    end

    assign ret_src[m] = captured_src;
    assign ret_slots[m] = captured_slots;
    assign ret_flit[m] = captured_flit;

    // no flit for this port from a partition that does not own it
    always @(posedge clk) begin
      if (core_rst_n) begin
        for (int p = 0; p < 8; p++) begin
          if (xb_valid[p] && xb_port[p] == 2'(m)) begin
            assert (owner_grant[m][p]);
          end
        end
      end
    end

  end

endmodule
