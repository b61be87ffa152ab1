module crp_port_arbiter (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic [7:0] xb_req,
  input  logic [7:0] xb_release,
  output logic       owner_valid,
  output logic [2:0] owner_index,
  output logic       released,
  output logic [7:0] xb_grant,
  output logic [7:0] xb_wanted
);

  // owner's release
  assign released = owner_valid & xb_release[owner_index];

  // round-robin choice, starting after the previous owner
  // The lowest requester above the previous owner wins, and otherwise the
  // lowest requester. Both are found in parallel from prefix ORs.
  logic [7:0] after_previous;
  logic [7:0] masked;
  logic [7:0] masked_below;
  logic [7:0] request_below;
  logic [7:0] choice;
  logic [2:0] choice_index;

  assign after_previous = 8'hFE << owner_index;
  assign masked = xb_req & after_previous;

  assign masked_below[0] = 1'b0;
  assign request_below[0] = 1'b0;

  for (genvar p = 1; p < 8; p++) begin : g_below
    assign masked_below[p] = |masked[p - 1:0];
    assign request_below[p] = |xb_req[p - 1:0];
  end

  assign choice = (masked != 8'd0) ? (masked & ~masked_below) : (xb_req & ~request_below);

  always_comb begin
    choice_index = 3'd0;
    for (int p = 0; p < 8; p++) begin
      if (choice[p]) begin
        choice_index = choice_index | 3'(p);
      end
    end
  end

  // owner register
  // A released port stays free for one cycle, since a grant is only made
  // from the free state. The index is kept as the previous owner.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      owner_valid <= 1'b0;
      owner_index <= 3'd7;
      xb_grant <= 8'd0;
    end else if (owner_valid) begin
      if (released) begin
        owner_valid <= 1'b0;
        xb_grant <= 8'd0;
      end
    end else if (xb_req != 8'd0) begin
      owner_valid <= 1'b1;
      owner_index <= choice_index;
      xb_grant <= choice;
    end
  end

  // demand from the other partitions
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      xb_wanted[p] <= (xb_req & ~(8'd1 << p)) != 8'd0;
    end
  end

  // one owner per port, and releases only from the owner
  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (xb_grant == (owner_valid ? 8'd1 << owner_index : 8'd0));
      for (int p = 0; p < 8; p++) begin
        if (xb_release[p]) begin
          assert (owner_valid && owner_index == 3'(p));
        end
      end
    end
  end

endmodule
