// Three of five cells in SLVT: the SLVT share check must fail on this netlist.
module slvt_heavy (input a, input b, output y);
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv2 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf (.A(n4), .Y(y));
endmodule
