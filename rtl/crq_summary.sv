// Summary flops of the dirty bitmaps, one bit for each bitmap word of a level
module crq_summary (
  input  logic              clk,
  input  logic              reset_core,
  input  logic [3:0]        set_enable,
  input  logic [7:0]        set_word,
  input  logic [3:0]        clear_enable,
  input  logic [3:0][7:0]   clear_word,
  output logic [3:0][255:0] summary
);

  for (genvar level = 0; level < 4; level++) begin : g_level
    logic [255:0] word_marked;

    // A set on the edge of a clear wins, so a new mark is never lost.
    always_ff @(posedge clk) begin
      if (reset_core) begin
        word_marked <= '0;
      end else begin
        for (int w = 0; w < 256; w++) begin
          if (set_enable[level] && set_word == 8'(w)) begin
            word_marked[w] <= 1'b1;
          end else if (clear_enable[level] && clear_word[level] == 8'(w)) begin
            word_marked[w] <= 1'b0;
          end
        end
      end
    end

    assign summary[level] = word_marked;
  end

endmodule
