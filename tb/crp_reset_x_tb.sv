`timescale 1ns/1ps

module crp_reset_x_tb;

  localparam int SLICES = 8;
  localparam int PORTS = 4;
  localparam realtime CLK_HALF = 0.4545ns;
  localparam realtime REG_CLK_HALF = 2.5ns;

  // Both resets are held low from time zero, rst_n for RESET_CYCLES of clk
  // and reg_rst_n for REG_RESET_CYCLES of reg_clk. Every control output is
  // checked in every cycle of its clock that begins at or after the first
  // rising edge following the release of its reset, so CHECK_START is zero.
  localparam int RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CHECK_START = 0;
  localparam int LINK_UP_LIMIT = 40;
  localparam int CYCLES_AFTER_LINK_UP = 100;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  // dut ports
  // Inputs that are never assigned stay X for the whole run.
  logic [SLICES-1:0] slice_valid = 'x;
  wire [SLICES-1:0] slice_ready;
  logic [63:0] slice_header [SLICES];
  logic [255:0] slice_data [SLICES];
  wire [PORTS-1:0] ret_valid;
  wire [PORTS-1:0] ret_last;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [2:0] ret_src [PORTS];
  wire [2:0] ret_slots [PORTS];
  wire [255:0] ret_flit [PORTS];
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PORTS-1:0] ret_credit = 'x;
  wire ret_link_up;
  logic reg_req = 1'bx;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  logic scan_en = 1'bx;
  logic scan_mode = 1'bx;
  logic [8:0] scan_in;

  crp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice0_valid(slice_valid[0]),
    .slice0_ready(slice_ready[0]),
    .slice0_header(slice_header[0]),
    .slice0_data(slice_data[0]),
    .slice1_valid(slice_valid[1]),
    .slice1_ready(slice_ready[1]),
    .slice1_header(slice_header[1]),
    .slice1_data(slice_data[1]),
    .slice2_valid(slice_valid[2]),
    .slice2_ready(slice_ready[2]),
    .slice2_header(slice_header[2]),
    .slice2_data(slice_data[2]),
    .slice3_valid(slice_valid[3]),
    .slice3_ready(slice_ready[3]),
    .slice3_header(slice_header[3]),
    .slice3_data(slice_data[3]),
    .slice4_valid(slice_valid[4]),
    .slice4_ready(slice_ready[4]),
    .slice4_header(slice_header[4]),
    .slice4_data(slice_data[4]),
    .slice5_valid(slice_valid[5]),
    .slice5_ready(slice_ready[5]),
    .slice5_header(slice_header[5]),
    .slice5_data(slice_data[5]),
    .slice6_valid(slice_valid[6]),
    .slice6_ready(slice_ready[6]),
    .slice6_header(slice_header[6]),
    .slice6_data(slice_data[6]),
    .slice7_valid(slice_valid[7]),
    .slice7_ready(slice_ready[7]),
    .slice7_header(slice_header[7]),
    .slice7_data(slice_data[7]),
    .ret0_valid(ret_valid[0]),
    .ret0_last(ret_last[0]),
    .ret0_src(ret_src[0]),
    .ret0_slots(ret_slots[0]),
    .ret0_flit(ret_flit[0]),
    .ret0_credit(ret_credit[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_last(ret_last[1]),
    .ret1_src(ret_src[1]),
    .ret1_slots(ret_slots[1]),
    .ret1_flit(ret_flit[1]),
    .ret1_credit(ret_credit[1]),
    .ret2_valid(ret_valid[2]),
    .ret2_last(ret_last[2]),
    .ret2_src(ret_src[2]),
    .ret2_slots(ret_slots[2]),
    .ret2_flit(ret_flit[2]),
    .ret2_credit(ret_credit[2]),
    .ret3_valid(ret_valid[3]),
    .ret3_last(ret_last[3]),
    .ret3_src(ret_src[3]),
    .ret3_slots(ret_slots[3]),
    .ret3_flit(ret_flit[3]),
    .ret3_credit(ret_credit[3]),
    .ret_link_up(ret_link_up),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // valid and mode inputs
  // They start at X like the data and are driven low in the second cycle of
  // the reset, so the reset must clear whatever they left behind.
  initial begin
    repeat (2) @(negedge clk);
    slice_valid = '0;
    ret_credit = '0;
    reg_req = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
  end

  // resets
  // Each reset is released half a cycle away from the rising edges of its clock.
  int core_cycle = -1;
  int register_cycle = -1;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      register_cycle <= register_cycle + 1;
    end
  end

  // checked outputs
  // Index n < 8 is slice<n>_ready, then ret<m>_valid, ret<m>_last,
  // ret_link_up and reg_ack.
  localparam int OUTPUTS = SLICES + 2 * PORTS + 2;
  localparam int LINK_UP = SLICES + 2 * PORTS;
  localparam int REG_ACK = LINK_UP + 1;

  int unknown_count [OUTPUTS];
  int first_unknown [OUTPUTS];
  logic [OUTPUTS-1:0] observed;

  function automatic string output_name(int index);
    if (index < SLICES) begin
      return $sformatf("slice%0d_ready", index);
    end else if (index < SLICES + PORTS) begin
      return $sformatf("ret%0d_valid", index - SLICES);
    end else if (index < LINK_UP) begin
      return $sformatf("ret%0d_last", index - SLICES - PORTS);
    end else if (index == LINK_UP) begin
      return "ret_link_up";
    end
    return "reg_ack";
  endfunction

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1;
    end
  end

  // Outputs are sampled at the falling edge, away from the rising edge at
  // which a netlist's flops change.
  task automatic sample(int first, int last, int cycle);
    for (int i = first; i <= last; i++) begin
      if ($isunknown(observed[i])) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = cycle;
          $display("RESET-X: %s is %b in cycle %0d after its reset release", output_name(i), observed[i], cycle);
        end
        unknown_count[i]++;
      end
    end
  endtask

  assign observed = {reg_ack, ret_link_up, ret_last, ret_valid, slice_ready};

  // core outputs
  int link_up_cycle = -1;
  int ready_cycle = -1;
  int core_checks = 0;
  int register_checks = 0;

  always @(negedge clk) begin
    if (core_cycle >= CHECK_START) begin
      core_checks++;
      sample(0, LINK_UP, core_cycle);
      if (ret_link_up === 1'b1 && link_up_cycle < 0) begin
        link_up_cycle = core_cycle;
      end
      if (&slice_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = core_cycle;
      end
    end
  end

  // register-port output
  always @(negedge reg_clk) begin
    if (register_cycle >= CHECK_START) begin
      register_checks++;
      sample(REG_ACK, REG_ACK, register_cycle);
    end
  end

  // run length
  // ret_link_up must rise within LINK_UP_LIMIT cycles, so a link stuck low
  // cannot pass the check unseen.
  int failures = 0;

  initial begin
    wait (core_cycle == LINK_UP_LIMIT);
    if (link_up_cycle >= 0) begin
      wait (core_cycle == link_up_cycle + CYCLES_AFTER_LINK_UP);
      @(negedge clk);
    end else begin
      $display("RESET-X: ret_link_up still low %0d cycles after rst_n release", LINK_UP_LIMIT);
      failures++;
    end
    if (register_checks == 0) begin
      $display("RESET-X: reg_ack was never sampled");
      failures++;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("RESET-X: %s unknown in %0d of %0d sampled cycles, first in cycle %0d",
          output_name(i), unknown_count[i], i == REG_ACK ? register_checks : core_checks, first_unknown[i]);
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "RESET-X FAIL: %0d faults", failures);
    end
    $display("RESET-X PASS: control outputs known in %0d clk cycles and %0d reg_clk cycles from the first edge after reset release, ret_link_up high from cycle %0d, every slice_ready high from cycle %0d",
      core_checks, register_checks, link_up_cycle, ready_cycle);
    $finish;
  end

endmodule
