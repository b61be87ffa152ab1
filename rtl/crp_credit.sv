module crp_credit (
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
  // die, so every next state is worked out for each of their values and they
  // choose among them at the last gates: no credit is forwarded to a
  // releasing owner, and a flit captured now frees its place in the window.
  logic [2:0] unused;
  logic       available;
  logic       window_full;
  logic       forward_held;
  logic       forward_captured;

  assign available = owner_valid & ((credit_count != 6'd0) | pulse);
  assign window_full = unused == WINDOW;
  assign forward_held = available & ~window_full;
  assign forward_captured = available;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      xb_credit[p] <= ~released & (owner_index == 3'(p)) & (capture ? forward_captured : forward_held);
    end
  end

  // counter candidates
  // A pulse that is forwarded at once leaves the counter unchanged. A release
  // adds back the unused forwarded credits, less the one that a flit captured
  // at the same edge used.
  logic [6:0] count_with_pulse;
  logic [6:0] count_forwarded;
  logic [6:0] count_held;
  logic [6:0] count_captured;
  logic [6:0] count_returned;
  logic [6:0] count_returned_used;
  logic [6:0] count_next;

  assign count_with_pulse = {1'b0, credit_count} + {6'd0, pulse};
  assign count_forwarded = count_with_pulse - 7'd1;
  assign count_held = forward_held ? count_forwarded : count_with_pulse;
  assign count_captured = forward_captured ? count_forwarded : count_with_pulse;
  assign count_returned = count_with_pulse + {4'd0, unused};
  assign count_returned_used = count_returned - 7'd1;

  always_comb begin
    if (released) begin
      count_next = capture ? count_returned_used : count_returned;
    end else begin
      count_next = capture ? count_captured : count_held;
    end
  end

  // counter, saturating with a sticky overflow
  // Each candidate is saturated before the choice, so that the late inputs
  // meet only the final multiplexer.
  logic [5:0] saturated_held;
  logic [5:0] saturated_captured;
  logic [5:0] saturated_returned;
  logic [5:0] saturated_returned_used;
  logic       overflow_held;
  logic       overflow_captured;
  logic       overflow_returned;
  logic       overflow_returned_used;
  logic [5:0] count_saturated;
  logic       overflow;

  assign overflow_held = count_held > COUNT_MAX;
  assign overflow_captured = count_captured > COUNT_MAX;
  assign overflow_returned = count_returned > COUNT_MAX;
  assign overflow_returned_used = count_returned_used > COUNT_MAX;
  assign saturated_held = overflow_held ? COUNT_MAX[5:0] : count_held[5:0];
  assign saturated_captured = overflow_captured ? COUNT_MAX[5:0] : count_captured[5:0];
  assign saturated_returned = overflow_returned ? COUNT_MAX[5:0] : count_returned[5:0];
  assign saturated_returned_used = overflow_returned_used ? COUNT_MAX[5:0] : count_returned_used[5:0];

  always_comb begin
    if (released) begin
      count_saturated = capture ? saturated_returned_used : saturated_returned;
      overflow = capture ? overflow_returned_used : overflow_returned;
    end else begin
      count_saturated = capture ? saturated_captured : saturated_held;
      overflow = capture ? overflow_captured : overflow_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_count <= 6'd0;
      credit_overflow <= 1'b0;
    end else begin
      credit_count <= count_saturated;
      credit_overflow <= (credit_overflow & ~overflow_clear) | overflow;
    end
  end

  // forwarded credits not yet used
  logic [2:0] unused_held;
  logic [2:0] unused_captured;

  assign unused_held = unused + {2'd0, forward_held};
  assign unused_captured = unused - 3'd1 + {2'd0, forward_captured};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      unused <= 3'd0;
    end else if (released) begin
      unused <= 3'd0;
    end else begin
      unused <= capture ? unused_captured : unused_held;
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
