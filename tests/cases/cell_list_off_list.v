// one fractional-drive gate among approved cells
module crp_case (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire q;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI21xp33_ASAP7_75t_R u_decode (.A1(n1), .A2(c), .B(q), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_state (.CLK(clk), .D(n2), .QN(q));
  INVx1_ASAP7_75t_R u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
