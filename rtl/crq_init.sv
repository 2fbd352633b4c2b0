// Zero fill of every macro word after a core reset
module crq_init (
  input  logic       clk,
  input  logic       reset_core,
  output logic       init_active,
  output logic [6:0] init_address
);

  // We keep the finished state in the flop, so a block that starts with cleared flops and has not yet seen its
  // reset also counts as initialising, with the ports closed.
  logic init_done;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      init_done <= 1'b0;
      init_address <= 7'd0;
    end else if (!init_done) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_done <= 1'b1;
      end
    end
  end

  assign init_active = !init_done;

endmodule
