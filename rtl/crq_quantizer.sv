// Depth to request level with hysteresis, compared in P2 and selected in P3.
// The depth is compared with the thresholds of all eight profiles and the passed boundaries are counted and
// registered, because the queue's profile is only known after forwarding. P3 then picks the counts of that
// profile and applies the hysteresis rule to the old level.
module crq_quantizer (
  input  logic                       clk,
  input  logic [19:0]                depth,
  input  logic [7:0][2:0][1:0][19:0] thresholds,
  input  logic [2:0]                 profile,
  input  logic [1:0]                 old_level,
  output logic [1:0]                 new_level
);

  logic [7:0][1:0] up_count;
  logic [7:0][1:0] down_count;
  logic [7:0][1:0] up_count_q;
  logic [7:0][1:0] down_count_q;
  logic [1:0]      up;
  logic [1:0]      down;

  // Boundary counts of every profile
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      up_count[p] = 2'd0;
      down_count[p] = 2'd0;
      for (int b = 0; b < 3; b++) begin
        if (depth >= thresholds[p][b][0]) begin
          up_count[p] = up_count[p] + 2'd1;
        end
        if (depth >= thresholds[p][b][1]) begin
          down_count[p] = down_count[p] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    up_count_q <= up_count;
    down_count_q <= down_count;
  end

  // Profile select and hysteresis
  assign up = up_count_q[profile];
  assign down = down_count_q[profile];

  always_comb begin
    if (up > old_level) begin
      new_level = up;
    end else if (down < old_level) begin
      new_level = down;
    end else begin
      new_level = old_level;
    end
  end

endmodule
