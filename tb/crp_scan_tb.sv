`timescale 1ns/1ps

module crp_scan_tb;

  localparam realtime CLK_HALF = 5ns;

  // shift stream
  // Bit k is applied before shift edge k + 1. The stream is 0110 1001 four
  // times, the chain number plus one and its complement, and a single one
  // among zeros. The number tells a swapped pair of chains of equal length
  // apart.
  localparam int PATTERN_BITS = 81;
  localparam logic [31:0] TRANSITIONS = {4{8'b1001_0110}};
  localparam int DIAGNOSTIC_EDGES = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;

  `include "scan_chains.svh"

  logic [CHAINS-1:0] scan_in = {CHAINS{TRANSITIONS[0]}};
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(CLK_HALF) clk = ~clk;

  function automatic logic stream_bit(int chain, int k);
    logic [7:0] number;
    logic [PATTERN_BITS-1:0] pattern;

    number = 8'(chain + 1);
    pattern = {16'b0, 1'b1, 16'b0, ~number, number, TRANSITIONS};
    return (k >= 0 && k < PATTERN_BITS) ? pattern[k] : 1'b0;
  endfunction

  // After e edges the output of a chain of length L holds stream bit e - L,
  // inverted once for every flop of the chain. Every edge from L on is checked.
  localparam int EDGES = LONGEST + PATTERN_BITS + DIAGNOSTIC_EDGES;

  logic history [CHAINS][EDGES];
  int mismatches [CHAINS];
  int shortest;
  int failed = 0;
  logic expected;

  function automatic string polarity(logic inverted);
    if (inverted) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // chain, length and polarity of the whole pattern that came out of a failing chain
  task automatic find_pattern(int chain, output int source, output int length, output logic inverted);
    bit match;

    length = -1;
    source = -1;
    inverted = 1'b0;
    for (int candidate = 1; candidate + PATTERN_BITS < EDGES && length < 0; candidate++) begin
      for (int other = 0; other < CHAINS && length < 0; other++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          match = 1'b1;
          for (int j = 0; j < PATTERN_BITS && match; j++) begin
            match = (history[chain][candidate + j] ^ polarity[0]) === stream_bit(other, j);
          end
          if (match) begin
            source = other;
            length = candidate;
            inverted = polarity[0];
          end
        end
      end
    end
  endtask

  initial begin
    int source;
    int length;
    logic inverted;

    shortest = chain_length(0);
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      shortest = chain_length(c) < shortest ? chain_length(c) : shortest;
    end

    // shift
    for (int edges = 1; edges < EDGES; edges++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        history[c][edges] = scan_out[c];
        if (edges >= chain_length(c)) begin
          expected = stream_bit(c, edges - chain_length(c)) ^ CHAIN_INVERTS[c];
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0) begin
              $display("SCAN chain %0d: after %0d shifts scan_out is %b, expected %b", c, edges, scan_out[c], expected);
            end
            mismatches[c]++;
          end
        end
        scan_in[c] = stream_bit(c, edges);
      end
    end

    // result
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] > 0) begin
        failed++;
        find_pattern(c, source, length, inverted);
        if (length > 0) begin
          $display("SCAN chain %0d: %0d bits wrong, the pattern of chain %0d came out %s after %0d shifts, expected %s after %0d",
            c, mismatches[c], source, polarity(inverted), length, polarity(CHAIN_INVERTS[c]), chain_length(c));
        end else begin
          $display("SCAN chain %0d: %0d bits wrong, the pattern never came out whole", c, mismatches[c]);
        end
      end
    end
    if (failed > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS: %0d chains of %0d to %0d flops, every pattern bit out after exactly the chain length",
      CHAINS, shortest, LONGEST);
    $finish;
  end

endmodule
