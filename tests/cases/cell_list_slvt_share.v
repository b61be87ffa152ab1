// three SLVT gates in ten standard cells (30%); the tap and fillers are not counted
module crp_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire [7:0] n;
  wire q;

  NAND2x1_ASAP7_75t_SL u_gate0 (.A(a), .B(b), .Y(n[0]));
  NOR2x1_ASAP7_75t_SL u_gate1 (.A(n[0]), .B(q), .Y(n[1]));
  INVx2_ASAP7_75t_SL u_gate2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_gate3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u_gate4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R u_gate5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_R u_gate6 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_R u_gate7 (.A(n[6]), .Y(n[7]));
  DFFHQNx1_ASAP7_75t_L u_state (.CLK(clk), .D(n[7]), .QN(q));
  BUFx4_ASAP7_75t_L u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_SL u_tap ();
  FILLERxp5_ASAP7_75t_SL u_fill0 ();
  FILLER_ASAP7_75t_SL u_fill1 ();
endmodule
