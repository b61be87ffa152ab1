module crp_header_queue #(
  parameter int HEADER_QUEUE_DEPTH = 28
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [63:0]      push_header,
  input  logic             pop,
  input  logic [4:0]       pop_count,
  output logic [4:0]       head_valid,
  output logic [4:0]       head_same,
  output logic [3:0][4:0]  head_units,
  output logic [1:0][1:0]  head_port,
  output logic [3:0][63:0] head_header,
  output logic             more,
  output logic [1:0]       tail_port,
  output logic             empty,
  output logic             space_available
);

  // Entry e sits in lane e mod 4 at row e div 4, so the four entries at the
  // head are always in four different lanes and the depth must be a multiple
  // of four.
  localparam int DEPTH = HEADER_QUEUE_DEPTH;
  localparam int ROWS = DEPTH / 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Six sectors can still arrive after slice_ready is computed from the count:
  // one in each of E0 to E3 and two transfers at the next edges.
  localparam int INFLIGHT = 6;

  // entries
  // Each entry holds the header and whether its port equals the port of the
  // entry pushed before it.
  logic [DEPTH-1:0]        write_pointer;
  logic [63:0]             entry_header [DEPTH];
  logic [DEPTH-1:0]        entry_same;
  logic [1:0]              last_port;
  logic                    push_same;

  assign push_same = push_header[1:0] == last_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      last_port <= 2'd0;
    end else if (push) begin
      write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      last_port <= push_header[1:0];
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    crp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [63:0] header;
    logic        same;

    always_ff @(posedge gated_clk) begin
      header <= push_header;
      same <= push_same;
    end

    assign entry_header[e] = header;
    assign entry_same[e] = same;
  end

  // occupancy
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_pushed;
  logic [COUNT_BITS-1:0] count_popped;
  logic [8:0]            count_above;

  // The pop arrives late, so every result of a pop of pop_count entries is
  // formed first and pop only selects it.
  assign count_pushed = count + COUNT_BITS'(push);

  always_comb begin
    count_popped = '0;
    for (int shift = 0; shift <= 4; shift++) begin
      if (pop_count[shift]) begin
        count_popped = count_popped | (count_pushed - COUNT_BITS'(shift));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= pop ? count_popped : count_pushed;
    end
  end

  for (genvar j = 0; j <= 8; j++) begin : g_count_above
    assign count_above[j] = count > COUNT_BITS'(j);
  end

  assign empty = count == '0;
  assign space_available = int'(count) <= DEPTH - INFLIGHT;

  // lane read pointers
  logic [3:0]           head_lane;
  logic [ROWS-1:0]      read_pointer [4];
  logic [3:0]           popped;
  logic [3:0]           lane_pop;

  assign popped = {4{pop}}
    & {pop_count[4], |pop_count[4:3], |pop_count[4:2], |pop_count[4:1]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_pop[lane] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (head_lane[(lane - k) & 3] && popped[k]) begin
          lane_pop[lane] = 1'b1;
        end
      end
    end
  end

  logic [3:0] head_lane_next;

  always_comb begin
    head_lane_next = '0;
    for (int shift = 0; shift <= 4; shift++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pop_count[shift] && head_lane[lane]) begin
          head_lane_next[(lane + shift) & 3] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_lane <= 4'b0001;
    end else if (pop) begin
      head_lane <= head_lane_next;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_read_pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[lane] <= ROWS'(1);
      end else if (lane_pop[lane]) begin
        read_pointer[lane] <= {read_pointer[lane][ROWS-2:0], read_pointer[lane][ROWS-1]};
      end
    end
  end

  // lane reads, head row and the two rows behind it
  logic [63:0]          lane_header [4];
  logic [5:0]           lane_meta [4][3];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_header[lane] = 64'b0;
      for (int depth = 0; depth < 3; depth++) begin
        lane_meta[lane][depth] = 6'b0;
      end
      for (int row = 0; row < ROWS; row++) begin
        if (read_pointer[lane][row]) begin
          lane_header[lane] = lane_header[lane] | entry_header[4*row + lane];
        end
        for (int depth = 0; depth < 3; depth++) begin
          if (read_pointer[lane][(row + ROWS - depth) % ROWS]) begin
            lane_meta[lane][depth] = lane_meta[lane][depth]
              | {entry_same[4*row + lane], entry_header[4*row + lane][4:0]};
          end
        end
      end
    end
  end

  // headers in queue order
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_header[k] = 64'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (head_lane[(lane - k) & 3]) begin
          head_header[k] = head_header[k] | lane_header[lane];
        end
      end
    end
  end

  // candidates for the head window, queue positions 0 to 8
  logic [5:0] candidate [9];

  always_comb begin
    for (int j = 0; j <= 8; j++) begin
      candidate[j] = 6'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (head_lane[(lane - j) & 3]) begin
          candidate[j] = candidate[j] | lane_meta[lane][j / 4];
        end
      end
    end
  end

  // head window
  // The window holds the unit count, port and same bit of the five entries at
  // the head after this edge's pop, so the issue decision starts from flops.
  logic [4:0] candidate_units [9];

  always_comb begin
    for (int j = 0; j <= 8; j++) begin
      for (int units = 0; units <= 4; units++) begin
        candidate_units[j][units] = candidate[j][4:2] == 3'(units);
      end
    end
  end

  logic [4:0]      window_valid_popped;
  logic [4:0]      window_same_popped;
  logic [3:0][4:0] window_units_popped;
  logic [1:0][1:0] window_port_popped;

  always_comb begin
    window_valid_popped = '0;
    window_same_popped = '0;
    window_units_popped = '0;
    window_port_popped = '0;
    for (int shift = 0; shift <= 4; shift++) begin
      if (pop_count[shift]) begin
        for (int k = 0; k <= 4; k++) begin
          window_valid_popped[k] = window_valid_popped[k] | count_above[k + shift];
          window_same_popped[k] = window_same_popped[k] | candidate[k + shift][5];
        end
        for (int k = 0; k < 4; k++) begin
          window_units_popped[k] = window_units_popped[k] | candidate_units[k + shift];
        end
        for (int k = 0; k < 2; k++) begin
          window_port_popped[k] = window_port_popped[k] | candidate[k + shift][1:0];
        end
      end
    end
  end

  logic [4:0]      window_same_kept;
  logic [3:0][4:0] window_units_kept;
  logic [1:0][1:0] window_port_kept;

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      window_same_kept[k] = candidate[k][5];
    end
    for (int k = 0; k < 4; k++) begin
      window_units_kept[k] = candidate_units[k];
    end
    for (int k = 0; k < 2; k++) begin
      window_port_kept[k] = candidate[k][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else begin
      head_valid <= pop ? window_valid_popped : count_above[4:0];
    end
  end

  always_ff @(posedge clk) begin
    head_same <= pop ? window_same_popped : window_same_kept;
    head_units <= pop ? window_units_popped : window_units_kept;
    head_port <= pop ? window_port_popped : window_port_kept;
  end

  // entries behind the window
  // The window never holds the entry pushed at the last edge, and an entry
  // behind a window that is not full can only be that one, so its port is the
  // last port pushed. Behind a full window the flag is not used.
  logic pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= 1'b0;
    end else begin
      pushed <= push;
    end
  end

  assign more = pushed;
  assign tail_port = last_port;

  // invariants
  always @(posedge clk) begin
    if (rst_n) begin
      header_queue_overflow : assert (!push || int'(count) < DEPTH);
      pop_beyond_window : assert ((popped & ~head_valid[3:0]) == '0);
      pop_count_one_hot : assert (!pop
        || (pop_count != '0 && (pop_count & (pop_count - 5'd1)) == '0));
    end
    depth_multiple_of_four : assert (DEPTH % 4 == 0 && DEPTH >= 16);
  end

endmodule
