module crp_lock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] grant,
  input  logic [3:0] wanted,
  input  logic [3:0] credit,
  input  logic       current_valid,
  input  logic [1:0] current_port,
  input  logic       next_valid,
  input  logic [1:0] next_port,
  input  logic       issue,
  input  logic [1:0] issue_port,
  input  logic       issue_last,
  output logic [3:0] port_ready,
  output logic [3:0] xb_req,
  output logic [3:0] xb_release
);

  typedef enum logic [1:0] {
    FREE,
    WANT,
    OWN,
    GONE
  } lock_state_t;

  for (genvar port = 0; port < 4; port++) begin : g_port
    lock_state_t state;
    lock_state_t state_next;
    logic [2:0]  held;
    logic [2:0]  held_credited;
    logic        current;
    logic        needed;
    logic        spend;
    logic        releasing;

    assign current = current_valid && current_port == 2'(port);
    assign needed = current || (next_valid && next_port == 2'(port));
    assign spend = issue && issue_port == 2'(port);

    // The lock of the current port goes only with the last flit of a packet,
    // any other lock as soon as another partition wants it. The issue comes
    // late, so it selects between results formed without it.
    logic releasing_with_flit;
    logic releasing_idle;

    assign releasing_with_flit = state == OWN && wanted[port] && issue_last;
    assign releasing_idle = state == OWN && wanted[port] && !current;
    assign releasing = spend ? releasing_with_flit : releasing_idle;

    assign port_ready[port] = state == OWN && (held != 3'd0 || credit[port]);

    always_comb begin
      state_next = state;
      case (state)
        FREE: begin
          if (needed) begin
            state_next = WANT;
          end
        end
        WANT: begin
          if (grant[port]) begin
            state_next = OWN;
          end
        end
        OWN: begin
          if (releasing) begin
            state_next = GONE;
          end
        end
        default: begin
          if (!grant[port]) begin
            state_next = FREE;
          end
        end
      endcase
    end

    // credits held, discarded on release
    assign held_credited = held + 3'(credit[port]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= FREE;
        held <= 3'd0;
        xb_req[port] <= 1'b0;
        xb_release[port] <= 1'b0;
      end else begin
        state <= state_next;
        if (state != OWN || releasing) begin
          held <= 3'd0;
        end else if (spend) begin
          held <= held_credited - 3'd1;
        end else begin
          held <= held_credited;
        end
        xb_req[port] <= state_next == WANT || state_next == OWN;
        xb_release[port] <= releasing;
      end
    end

    // invariants
    always @(posedge clk) begin
      if (rst_n) begin
        flit_without_lock_or_credit : assert (!spend
          || (state == OWN && (held != 3'd0 || credit[port])));
        credits_held : assert (state != OWN || held + 3'(credit[port]) <= 3'd4);
        credit_without_lock : assert (!credit[port] || state == OWN || state == GONE);
        grant_while_owned : assert (state != OWN || grant[port]);
      end
    end
  end

endmodule
