// The credit counter of run s03 (commit 3e59f77), with its module renamed, for check-credit-equivalence.
module crp_credit_before (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       ret_link_up,
  input  logic       ret_credit,
  input  logic       owner_valid,
  input  logic [2:0] owner_index,
  input  logic       released,
  input  logic       capture,
  input  logic       overflow_clear,
  output logic [7:0] xb_credit,
  output logic [5:0] credit_count,
  output logic       credit_overflow
);

  localparam logic [2:0] WINDOW = 3'd4;
  localparam logic [6:0] COUNT_MAX = 7'd63;

  // credit input register
  // The link is low for at least 16 cycles of every core reset, so this
  // register is clear before the core leaves reset and needs no reset.
  logic pulse;

  always_ff @(posedge clk) begin
    pulse <= ret_credit & ret_link_up;
  end

  // forward decision
  // The counter, pulse and window terms use registered state only. The
  // owner's release and the capture of its flit at this edge come across the
  // die and enter at the last gates: no credit is forwarded to a releasing
  // owner, and a flit captured now frees its place in the window.
  logic [2:0] unused;
  logic       available;
  logic       window_open;
  logic       forward;

  assign available = owner_valid & ((credit_count != 6'd0) | pulse);
  assign window_open = (unused != WINDOW) | capture;
  assign forward = available & window_open & ~released;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      xb_credit[p] <= forward & (owner_index == 3'(p));
    end
  end

  // counter candidates
  // A pulse that is forwarded at once leaves the counter unchanged. A release
  // adds back the unused forwarded credits, less the one that a flit captured
  // at the same edge used.
  logic [6:0] count_with_pulse;
  logic [6:0] count_forwarded;
  logic [6:0] count_returned;
  logic [6:0] count_returned_used;
  logic [6:0] count_next;

  assign count_with_pulse = {1'b0, credit_count} + {6'd0, pulse};
  assign count_forwarded = count_with_pulse - 7'd1;
  assign count_returned = count_with_pulse + {4'd0, unused};
  assign count_returned_used = count_returned - 7'd1;

  always_comb begin
    if (released) begin
      count_next = capture ? count_returned_used : count_returned;
    end else begin
      count_next = forward ? count_forwarded : count_with_pulse;
    end
  end

  // counter, saturating with a sticky overflow
  logic overflow;

  assign overflow = count_next > COUNT_MAX;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_count <= 6'd0;
      credit_overflow <= 1'b0;
    end else begin
      credit_count <= overflow ? COUNT_MAX[5:0] : count_next[5:0];
      credit_overflow <= (credit_overflow & ~overflow_clear) | overflow;
    end
  end

  // forwarded credits not yet used
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      unused <= 3'd0;
    end else if (released) begin
      unused <= 3'd0;
    end else begin
      unused <= unused - {2'd0, capture} + {2'd0, forward};
    end
  end

  // window and counter bounds, and no flit without an unused credit
  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (unused <= WINDOW);
      assert (count_next <= COUNT_MAX + 7'd1 + 7'(WINDOW));
      assert (!capture || unused != 3'd0);
    end
  end

endmodule
