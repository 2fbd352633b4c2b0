// Spare cells for a metal-only change, instantiated so that synthesis keeps them
module crq_spare (
  input  logic       clk,
  input  logic [1:0] nand_a,
  input  logic [1:0] nand_b,
  input  logic [1:0] nor_a,
  input  logic [1:0] nor_b,
  input  logic [1:0] inv_a,
  input  logic       mux_a,
  input  logic       mux_b,
  input  logic       mux_select,
  input  logic       xor_a,
  input  logic       xor_b,
  input  logic [1:0] flop_d,
  output logic [1:0] nand_y,
  output logic [1:0] nor_y,
  output logic [1:0] inv_y,
  output logic       mux_y,
  output logic       xor_y,
  output logic [1:0] flop_qn
);

  logic mux_select_n;

  for (genvar i = 0; i < 2; i++) begin : g_pair
    NAND2xp33_ASAP7_75t_R u_nand (
      .A (nand_a[i]),
      .B (nand_b[i]),
      .Y (nand_y[i])
    );

    NOR2xp33_ASAP7_75t_R u_nor (
      .A (nor_a[i]),
      .B (nor_b[i]),
      .Y (nor_y[i])
    );

    INVx1_ASAP7_75t_R u_inv (
      .A (inv_a[i]),
      .Y (inv_y[i])
    );

    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK (clk),
      .D   (flop_d[i]),
      .QN  (flop_qn[i])
    );
  end

  // Mux from AO22 and an inverter
  INVx1_ASAP7_75t_R u_mux_select_inv (
    .A (mux_select),
    .Y (mux_select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (mux_a),
    .A2 (mux_select_n),
    .B1 (mux_b),
    .B2 (mux_select),
    .Y  (mux_y)
  );

  XOR2xp5_ASAP7_75t_R u_xor (
    .A (xor_a),
    .B (xor_b),
    .Y (xor_y)
  );

endmodule
