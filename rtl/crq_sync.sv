// Two-flop synchronizer. With ASYNC_CLEAR set it is a reset synchronizer:
// both stages clear at once when clear_n falls and release on clk.
module crq_sync #(
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  if (ASYNC_CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= data_in;
        stage2 <= stage1;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
