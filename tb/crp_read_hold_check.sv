module crp_read_hold_check (
  input logic        reg_rst_n,
  input logic        reg_ack,
  input logic        acknowledge,
  input logic        acknowledge_seen,
  input logic [31:0] read_data
);

  int changes = 0;
  int resets_in_flight = 0;
  int minimum_resets;

  // read data held while the port can sample it
  always @(read_data) begin
    read_data_held : assert (acknowledge_seen !== 1'b1) else begin
      changes++;
      if (changes <= 8) begin
        $display("READ-HOLD FAIL %0.3f ns: u_regs.read_data changed to %h while u_reg_port.acknowledge_seen is high", $realtime, read_data);
      end
    end
  end

  // resets between the core's acknowledge and reg_ack
  always @(negedge reg_rst_n) begin
    if (acknowledge === 1'b1 && reg_ack === 1'b0) resets_in_flight++;
  end

  final begin
    if (!$value$plusargs("read_hold_resets=%d", minimum_resets)) minimum_resets = 160;
    $display("read data hold: %0d register-port resets fell after the core's acknowledge and before reg_ack, read_data changed %0d times while acknowledge_seen was high",
             resets_in_flight, changes);
    if (changes == 0 && resets_in_flight >= minimum_resets) $display("READ-HOLD PASS");
    else $display("READ-HOLD FAIL");
  end

endmodule

bind crp_top crp_read_hold_check u_read_hold_check (
  .reg_rst_n        (reg_rst_n),
  .reg_ack          (reg_ack),
  .acknowledge      (u_regs.acknowledge),
  .acknowledge_seen (u_reg_port.acknowledge_seen),
  .read_data        (u_regs.read_data)
);
