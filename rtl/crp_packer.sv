module crp_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       cfg_max_flits,
  input  logic [4:0]       head_valid,
  input  logic [4:0]       head_same,
  input  logic [3:0][4:0]  head_units,
  input  logic [1:0][1:0]  head_port,
  input  logic [3:0][63:0] head_header,
  input  logic             head_more,
  input  logic [1:0]       tail_port,
  output logic             pop,
  output logic [4:0]       pop_count,
  input  logic [3:0]       read_valid,
  input  logic [3:0][63:0] read_data,
  output logic [3:0]       read_request,
  input  logic [3:0]       grant,
  input  logic [3:0]       wanted,
  input  logic [3:0]       credit,
  output logic [3:0]       xb_req,
  output logic [3:0]       xb_release,
  output logic             xb_valid,
  output logic [1:0]       xb_port,
  output logic             xb_last,
  output logic [2:0]       xb_slots,
  output logic [255:0]     xb_flit,
  output logic             idle
);

  // packet state
  logic [4:0] remaining;
  logic       packet_open;
  logic [1:0] packet_port;
  logic [3:0] flit_number;
  logic       allow_this;
  logic       allow_next;

  // unit prefetch lanes
  // Lane L holds the units whose staging address is L mod 4, three deep, so
  // the next four units of the stream are always the four lane heads.
  logic [3:0]            unit_head;
  logic [3:0][2:0]       lane_write;
  logic [3:0][2:0]       lane_read;
  logic [3:0][1:0]       lane_count;
  logic [3:0][2:0][63:0] lane_entry;
  logic [3:0]            lane_valid;
  logic [3:0][63:0]      lane_head;
  logic [3:0]            lane_pop;
  logic [3:0][1:0]       lane_count_pushed;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar i = 0; i < 3; i++) begin : g_entry
      logic gated_clk;

      crp_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_valid[lane] & lane_write[lane][i]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      logic [63:0] unit;

      always_ff @(posedge gated_clk) begin
        unit <= read_data[lane];
      end

      assign lane_entry[lane][i] = unit;
    end

    assign lane_count_pushed[lane] = lane_count[lane] + 2'(read_valid[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_write[lane] <= 3'b001;
        lane_read[lane] <= 3'b001;
        lane_count[lane] <= 2'd0;
      end else begin
        if (read_valid[lane]) begin
          lane_write[lane] <= {lane_write[lane][1:0], lane_write[lane][2]};
        end
        if (lane_pop[lane]) begin
          lane_read[lane] <= {lane_read[lane][1:0], lane_read[lane][2]};
        end
        if (lane_pop[lane]) begin
          lane_count[lane] <= lane_count_pushed[lane] - 2'd1;
        end else begin
          lane_count[lane] <= lane_count_pushed[lane];
        end
      end
    end

    // A read is requested only when the lane can take it even if nothing
    // is popped before the data arrives.
    assign read_request[lane] = {1'b0, lane_count[lane]} + 3'(read_valid[lane]) <= 3'd2;
    assign lane_valid[lane] = lane_count[lane] != 2'd0;

    always_comb begin
      lane_head[lane] = 64'b0;
      for (int i = 0; i < 3; i++) begin
        if (lane_read[lane][i]) begin
          lane_head[lane] = lane_head[lane] | lane_entry[lane][i];
        end
      end
    end

    always @(posedge clk) begin
      if (rst_n) begin
        prefetch_overflow : assert (!read_valid[lane] || lane_count[lane] != 2'd3
          || lane_pop[lane]);
      end
    end
  end

  // units in stream order
  logic [3:0][63:0] unit_data;
  logic [3:0]       unit_valid;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      unit_data[u] = 64'b0;
      unit_valid[u] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (unit_head[(lane - u) & 3]) begin
          unit_data[u] = unit_data[u] | lane_head[lane];
          unit_valid[u] = unit_valid[u] | lane_valid[lane];
        end
      end
    end
  end

  // header slot positions
  // position[k] is the slot of the header of window entry k if every entry
  // before it joins the flit, one-hot, with bit 4 for the next flit or later.
  // spill[k] is the number of units of entry k left for the next flit.
  logic [4:0] position [5];
  logic [4:0] spill [4];
  logic [4:0] units [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      units[k] = head_units[k];
    end
  end

  always_comb begin
    position[0] = remaining;
    for (int k = 0; k < 4; k++) begin
      position[k + 1] = 5'b0;
      spill[k] = 5'b0;
      for (int slot = 0; slot <= 4; slot++) begin
        for (int count = 0; count <= 4; count++) begin
          if (slot + 1 + count < 4) begin
            position[k + 1][slot + 1 + count] = position[k + 1][slot + 1 + count]
              | (position[k][slot] & units[k][count]);
          end else begin
            position[k + 1][4] = position[k + 1][4] | (position[k][slot] & units[k][count]);
          end
          if (slot < 4) begin
            if (slot + count <= 3) begin
              spill[k][0] = spill[k][0] | (position[k][slot] & units[k][count]);
            end else begin
              spill[k][slot + count - 3] = spill[k][slot + count - 3]
                | (position[k][slot] & units[k][count]);
            end
          end
        end
      end
    end
  end

  // header positions after and before each slot
  logic [3:0] above [5];
  logic [3:0] below [5];

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      for (int slot = 0; slot < 4; slot++) begin
        above[k][slot] = 1'b0;
        below[k][slot] = 1'b0;
        for (int at = 0; at <= 4; at++) begin
          if (at > slot) begin
            above[k][slot] = above[k][slot] | position[k][at];
          end
          if (at < slot) begin
            below[k][slot] = below[k][slot] | position[k][at];
          end
        end
      end
    end
  end

  // delay budget
  // A flit may be held or wait for the units of a sector that joined it for
  // two cycles in all. A flit that has waited for its port spends the whole
  // budget, so the lock and credit latencies are never lengthened.
  // The next sector of a stream, pushed one edge after the sector before it,
  // spends nothing, so a stream packs as if it were queued.
  // Every hold and unit wait ends once the flit or its oldest sector has
  // been pending for WAIT_LIMIT cycles, the wait of a lone sector behind a
  // lock handover, so no sector's first flit passes 14 cycles.
  localparam int WAIT_LIMIT = 7;

  logic       delay_one;
  logic       delay_two;
  logic       fresh;
  logic       stream_entry;
  logic [3:0] waited;
  logic       wait_open;
  logic [3:0] fresh_entry;
  logic [3:0] excluded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      stream_entry <= 1'b0;
    end else begin
      fresh <= head_more;
      stream_entry <= head_more & fresh;
    end
  end

  assign wait_open = waited < 4'(WAIT_LIMIT);

  // The entry pushed two edges ago is the last one in the queue and has its
  // header in the window a cycle before its units reach the prefetch lanes.
  for (genvar k = 0; k < 4; k++) begin : g_fresh
    assign fresh_entry[k] = fresh & head_valid[k] & ~head_valid[k + 1];
    assign excluded[k] = fresh_entry[k] & ~head_units[k][0]
      & (~wait_open | (~stream_entry & delay_two));
  end

  // sectors joining the flit
  logic [3:0] join_flit;
  logic [3:1] join_step;
  logic [4:0] joined;

  // An open packet with no units left was promised its next sector by the
  // last flit, which holds even if MAX_FLITS has been lowered since. The
  // promised sector was in the window at that flit, so it is never fresh.
  assign join_flit[0] = head_valid[0] & ~remaining[4]
    & (~packet_open | remaining[0] | (head_same[0] & allow_this))
    & (remaining[0] | ~excluded[0]);

  for (genvar k = 1; k < 4; k++) begin : g_join
    assign join_step[k] = head_valid[k] & head_same[k] & ~position[k][4] & ~excluded[k];
    assign join_flit[k] = join_flit[k - 1] & join_step[k];
  end

  assign joined = {join_flit[3], join_flit[2:0] & ~join_flit[3:1], ~join_flit[0]};

  // slot types
  logic [3:0] occupied;
  logic [3:0] header_select [4];
  logic [3:0] unit_select [4];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      occupied[slot] = above[0][slot];
      for (int k = 0; k < 4; k++) begin
        occupied[slot] = occupied[slot] | (join_flit[k] & above[k + 1][slot]);
      end
    end
  end

  // The unit in slot s is unit s - c of the flit when c headers come before it.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      header_select[slot] = 4'b0;
      unit_select[slot] = 4'b0;
      for (int k = 0; k < 4; k++) begin
        if (k <= slot) begin
          header_select[slot][k] = position[k][slot] & join_flit[k];
        end
      end
      unit_select[slot][slot] = occupied[slot] & above[0][slot];
      for (int c = 1; c < 4; c++) begin
        if (c <= slot) begin
          unit_select[slot][slot - c] = occupied[slot] & above[c][slot] & below[c - 1][slot];
        end
      end
    end
  end

  // flit data
  logic [3:0][63:0] slot_data;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_data[slot] = 64'b0;
      for (int k = 0; k < 4; k++) begin
        if (k <= slot) begin
          slot_data[slot] = slot_data[slot] | ({64{header_select[slot][k]}} & head_header[k]);
          slot_data[slot] = slot_data[slot] | ({64{unit_select[slot][k]}} & unit_data[k]);
        end
      end
    end
  end

  // flit end for each number of joined sectors
  // Everything below is computed for m = 0 to 4 joined sectors from the head
  // window alone, so the joins only select among the results.
  logic [4:0] full_if;
  logic [4:0] boundary_if;
  logic [4:0] units_ready_if;
  logic [3:0] unit_used_if [5];

  always_comb begin
    for (int m = 0; m <= 4; m++) begin
      full_if[m] = position[m][4];
      if (m == 0) begin
        boundary_if[m] = position[0][4];
      end else begin
        boundary_if[m] = position[m][4] & spill[m - 1][0];
      end
      units_ready_if[m] = 1'b1;
      unit_used_if[m] = 4'b0;
      for (int u = 0; u < 4; u++) begin
        if (u + m < 4) begin
          unit_used_if[m][u] = above[m][u + m];
          units_ready_if[m] = units_ready_if[m] & (~above[m][u + m] | unit_valid[u]);
        end
      end
    end
  end

  // packet end
  logic       full;
  logic [4:0] remaining_next;
  logic       candidate_valid;
  logic       candidate_same;
  logic       boundary;
  logic       continues;
  logic       last;
  logic [3:0] unit_used;

  always_comb begin
    remaining_next = {4'b0, joined[0]};
    candidate_valid = 1'b0;
    candidate_same = 1'b0;
    full = 1'b0;
    boundary = 1'b0;
    unit_used = 4'b0;
    for (int k = 0; k < 4; k++) begin
      remaining_next = remaining_next | ({5{joined[k + 1]}} & spill[k]);
    end
    for (int m = 0; m <= 4; m++) begin
      candidate_valid = candidate_valid | (joined[m] & head_valid[m]);
      candidate_same = candidate_same | (joined[m] & head_same[m]);
      full = full | (joined[m] & full_if[m]);
      boundary = boundary | (joined[m] & boundary_if[m]);
      unit_used = unit_used | ({4{joined[m]}} & unit_used_if[m]);
    end
  end

  assign continues = boundary & candidate_valid & candidate_same & allow_next;
  assign last = remaining_next[0] & ~continues;

  // issue
  // A flit whose end depends on the sector pushed at the last edge waits for
  // it when that sector has the flit's port, and either follows the flit's
  // newest sector by one edge or finds the budget unspent, while the flit
  // can still wait.
  logic       imminent;
  logic [4:0] hold_if;
  logic [4:0] go_if;
  logic       go_joined;
  logic [1:0] flit_port;
  logic [3:0] port_ready;
  logic       issue;

  assign flit_port = packet_open ? packet_port : head_port[0];
  assign imminent = head_more & (tail_port == flit_port) & wait_open & (fresh | ~delay_one);

  always_comb begin
    for (int m = 0; m <= 4; m++) begin
      hold_if[m] = imminent & ~head_valid[m]
        & (full_if[m] ? (boundary_if[m] & allow_next) : (~packet_open | allow_this));
      go_if[m] = units_ready_if[m] & ~hold_if[m];
    end
  end

  // Given that entry k - 1 joins, entry k joins exactly when its own step
  // condition holds, so the joins are resolved by a chain of late muxes.
  assign go_joined = join_step[1]
    ? (join_step[2] ? (join_step[3] ? go_if[4] : go_if[3]) : go_if[2])
    : go_if[1];

  assign issue = (join_flit[0] ? go_joined : (go_if[0] & ~remaining[0]))
    & port_ready[flit_port];

  assign pop = issue;
  assign pop_count = joined;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_pop[lane] = 1'b0;
      for (int u = 0; u < 4; u++) begin
        lane_pop[lane] = lane_pop[lane] | (unit_head[(lane - u) & 3] & unit_used[u]);
      end
      lane_pop[lane] = lane_pop[lane] & issue;
    end
  end

  logic [3:0] unit_head_next;

  always_comb begin
    case (unit_used)
      4'b0001: unit_head_next = {unit_head[2:0], unit_head[3]};
      4'b0011: unit_head_next = {unit_head[1:0], unit_head[3:2]};
      4'b0111: unit_head_next = {unit_head[0], unit_head[3:1]};
      default: unit_head_next = unit_head;
    endcase
  end

  // packet state update
  logic [4:0] flit_number_plus;
  logic [2:0] below_limit;

  assign flit_number_plus = {1'b0, flit_number} + 5'd1;

  for (genvar d = 0; d < 3; d++) begin : g_limit
    assign below_limit[d] = {1'b0, flit_number} + 5'(d) < {1'b0, cfg_max_flits};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 5'b00001;
      packet_open <= 1'b0;
      packet_port <= 2'd0;
      flit_number <= 4'd0;
      allow_this <= 1'b1;
      allow_next <= 1'b0;
      unit_head <= 4'b0001;
    end else begin
      if (issue) begin
        remaining <= remaining_next;
        packet_open <= ~last;
        packet_port <= flit_port;
        unit_head <= unit_head_next;
      end
      if (issue && last) begin
        flit_number <= 4'd0;
        allow_this <= 1'b1;
        allow_next <= cfg_max_flits > 4'd1;
      end else if (issue) begin
        flit_number <= flit_number_plus[4] ? 4'd15 : flit_number_plus[3:0];
        allow_this <= below_limit[1];
        allow_next <= below_limit[2];
      end else begin
        allow_this <= below_limit[0];
        allow_next <= below_limit[1];
      end
    end
  end

  // lock and credit state
  // The current port is that of the open packet or of the head sector, and
  // the next port that of the sector after it. A sector pushed at the last
  // edge is not yet in the head window but is requested from its port.
  logic       current_valid;
  logic [1:0] current_port;
  logic       next_valid;
  logic [1:0] next_port;

  always_comb begin
    current_valid = 1'b1;
    current_port = packet_port;
    next_valid = 1'b1;
    next_port = tail_port;
    if (packet_open) begin
      next_valid = head_valid[0] | head_more;
      if (head_valid[0]) begin
        next_port = head_port[0];
      end
    end else begin
      current_valid = head_valid[0] | head_more;
      current_port = head_valid[0] ? head_port[0] : tail_port;
      next_valid = head_valid[1] | (head_valid[0] & head_more);
      if (head_valid[1]) begin
        next_port = head_port[1];
      end
    end
  end

  crp_lock u_lock (
    .clk           (clk),
    .rst_n         (rst_n),
    .grant         (grant),
    .wanted        (wanted),
    .credit        (credit),
    .current_valid (current_valid),
    .current_port  (current_port),
    .next_valid    (next_valid),
    .next_port     (next_port),
    .issue         (issue),
    .issue_port    (flit_port),
    .issue_last    (last),
    .port_ready    (port_ready),
    .xb_req        (xb_req),
    .xb_release    (xb_release)
  );

  // flit output
  logic [2:0] slot_count;

  assign slot_count = 3'(occupied[0]) + 3'(occupied[1]) + 3'(occupied[2]) + 3'(occupied[3]);

  // The port is loaded only with a flit, since the head window holds no
  // port while it is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= 1'b0;
      xb_port <= 2'd0;
    end else begin
      xb_valid <= issue;
      if (issue) begin
        xb_port <= flit_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    xb_last <= last;
    xb_slots <= slot_count;
    xb_flit <= slot_data;
  end

  assign idle = remaining[0] & ~xb_valid;

  // reference form of the issue condition for the checks
  logic units_ready;
  logic hold;

  always_comb begin
    units_ready = 1'b0;
    for (int m = 0; m <= 4; m++) begin
      units_ready = units_ready | (joined[m] & units_ready_if[m]);
    end
  end

  assign hold = imminent & ~candidate_valid
    & (full ? (boundary & allow_next) : (~packet_open | allow_this));

  // delay budget update
  logic pending;
  logic fresh_units;
  logic fresh_wait;
  logic port_wait;
  logic budget_hold;
  logic budget_wait;

  assign pending = head_valid[0] | ~remaining[0];

  assign fresh_units = (join_flit[0] & ~remaining[0] & fresh_entry[0] & ~head_units[0][0])
    | (join_flit[1] & fresh_entry[1] & ~head_units[1][0])
    | (join_flit[2] & fresh_entry[2] & ~head_units[2][0])
    | (join_flit[3] & fresh_entry[3] & ~head_units[3][0]);

  assign fresh_wait = fresh_units & ~units_ready;
  assign port_wait = pending & ~port_ready[flit_port];

  // A hold on a fresh window tail and a unit wait on a stream entry are the
  // stream's and spend nothing.
  assign budget_hold = hold & ~fresh;
  assign budget_wait = fresh_wait & ~stream_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_one <= 1'b0;
      delay_two <= 1'b0;
    end else if (issue || !pending) begin
      delay_one <= 1'b0;
      delay_two <= 1'b0;
    end else begin
      delay_one <= delay_one | budget_hold | budget_wait | port_wait;
      delay_two <= delay_two | port_wait | (delay_one & budget_wait);
    end
  end

  // pending time
  // The count carries over a flit's issue to the sector that becomes the
  // head, less one cycle for each sector popped before it, since sectors
  // are pushed at most one an edge. It is exact for a stream and never
  // short, so sectors that waited through an earlier flit's wait for its
  // port are not held again. It saturates at 15.
  logic [3:0] waited_next [5];

  always_comb begin
    for (int m = 0; m <= 4; m++) begin
      if (!head_valid[m]) begin
        waited_next[m] = 4'd0;
      end else if (waited == 4'd15) begin
        waited_next[m] = 4'd15;
      end else begin
        waited_next[m] = waited + 4'd1 - 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !pending) begin
      waited <= 4'd0;
    end else if (issue) begin
      waited <= waited_next[0] & {4{joined[0]}}
        | waited_next[1] & {4{joined[1]}}
        | waited_next[2] & {4{joined[2]}}
        | waited_next[3] & {4{joined[3]}}
        | waited_next[4] & {4{joined[4]}};
    end else if (waited != 4'd15) begin
      waited <= waited + 4'd1;
    end
  end

  // invariants
  always @(posedge clk) begin
    if (rst_n) begin
      flit_slots : assert (!xb_valid || (xb_slots >= 3'd1 && xb_slots <= 3'd4));
      promised_sector : assert (!(packet_open && remaining[0])
        || (head_valid[0] && head_same[0]));
      units_from_prefetch : assert (!issue || (unit_used & ~unit_valid) == 4'b0);
      slot_count_consistent : assert (!issue || full == occupied[3]);
      issue_consistent : assert (issue == (occupied[0] & ~hold & units_ready
        & port_ready[flit_port]));
      pending_time_bound : assert (!issue || (joined[4:1] & head_valid[4:1]
        & {waited < 4'd4, waited < 4'd3, waited < 4'd2, waited < 4'd1}) == 4'b0);
    end
  end

endmodule
