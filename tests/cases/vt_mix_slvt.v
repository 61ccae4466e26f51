// two of four logic cells are SLVT, over the 32% limit; the tap cell is not counted
module rmx_lane_b (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R u_inv2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
