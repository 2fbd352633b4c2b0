// Half of the standard cells are SLVT, over the 25% limit
module over (input a, input b, output y, output z);
  wire n;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_R u_inv (.A(n), .Y(y));
  BUFx2_ASAP7_75t_SL u_buf (.A(n), .Y(z));
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(n), .Y());
endmodule
