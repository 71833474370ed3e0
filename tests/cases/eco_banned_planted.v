module eco_banned_planted (a, b, c, d, e, f, y, z);
  input a, b, c, d, e, f;
  output y, z;
  wire n1, n2;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  OAI33xp33_ASAP7_75t_R u_planted_oai (.A1(a), .A2(b), .A3(c), .B1(d), .B2(e), .B3(f), .Y(n2));
  INVxp33_ASAP7_75t_SL u_planted_inv (.A(n2), .Y(z));
  BUFx2_ASAP7_75t_R u_buffer (.A(n1), .Y(y));
endmodule
