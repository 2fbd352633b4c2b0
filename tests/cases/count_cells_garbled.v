// An instance without its connection list
module garbled (input a, output y);
  INVx1_ASAP7_75t_R u_inv .A(a), .Y(y);
endmodule
