module bad_vt_share (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(n3), .B(a), .Y(n4));
  OR2x2_ASAP7_75t_L u_or (.A(n4), .B(b), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  TAPCELL_ASAP7_75t_L u_tap_east ();
endmodule
