// Bad input for scripts/slvt_share: two of three cells in SLVT. Expected: FAIL, share above the limit.
module slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.D(n2), .CLK(clk), .QN(y));
endmodule
