// A netlist in which SLVT cells are half the logic, which the cell report must reject
module busselton_vbs (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf2 (.A(n3), .Y(y));
  FILLER_ASAP7_75t_R u_fill1 ();
  FILLER_ASAP7_75t_R u_fill2 ();
endmodule
