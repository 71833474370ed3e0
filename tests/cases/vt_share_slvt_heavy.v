module vt_share_slvt_heavy (
  input  logic clk,
  input  logic a,
  input  logic b,
  output logic y
);

  logic n1;
  logic n2;
  logic n3;
  logic n4;
  logic q;

  // three of eight logic cells are SLVT (37.5%), and the physical cells must not dilute them
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv1 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(q));
  BUFx2_ASAP7_75t_R u_buf1 (.A(q), .Y(y));
  TIELOx1_ASAP7_75t_L u_tie ();
  HB1xp67_ASAP7_75t_R u_hold (.A(a), .Y());
  TAPCELL_ASAP7_75t_L u_tap0 ();
  TAPCELL_ASAP7_75t_L u_tap1 ();
  FILLER_ASAP7_75t_L u_fill0 ();
  FILLERxp5_ASAP7_75t_L u_fill1 ();
  DECAPx2_ASAP7_75t_L u_decap0 ();
  DECAPx4_ASAP7_75t_L u_decap1 ();

endmodule
