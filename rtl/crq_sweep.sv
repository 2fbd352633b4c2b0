// Epoch counter and sweep word address
module crq_sweep (
  input  logic        clk,
  input  logic        reset_core,
  input  logic        init_active,
  input  logic        epoch_tick,
  input  logic        sweep_enable,
  input  logic        sweep_grant,
  input  logic        tick_early_clear,
  output logic [2:0]  epoch,
  output logic        sweep_request,
  output logic [10:0] sweep_address,
  output logic        tick_early
);

  // Epoch tick, registered at the boundary
  logic tick;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      tick <= 1'b0;
      epoch <= 3'd0;
    end else begin
      tick <= epoch_tick && !init_active;
      if (tick) begin
        epoch <= epoch + 3'd1;
      end
    end
  end

  // Sweep address
  assign sweep_request = sweep_enable && !init_active;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      sweep_address <= 11'd0;
    end else if (sweep_grant) begin
      sweep_address <= sweep_address + 11'd1;
    end
  end

  // Early tick check
  // A sweep word granted on the edge that advances the epoch still carries the old epoch, so the count of
  // a new epoch starts with the grant after it. The first tick after a reset has no previous tick and is
  // never early.
  logic [10:0] swept_words;
  logic        pass_done;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      swept_words <= 11'd0;
      pass_done <= 1'b1;
      tick_early <= 1'b0;
    end else begin
      if (tick) begin
        swept_words <= 11'd0;
        pass_done <= 1'b0;
      end else if (sweep_grant && !pass_done) begin
        swept_words <= swept_words + 11'd1;
        pass_done <= swept_words == 11'd2047;
      end
      if (tick && !pass_done) begin
        tick_early <= 1'b1;
      end else if (tick_early_clear) begin
        tick_early <= 1'b0;
      end
    end
  end

endmodule
