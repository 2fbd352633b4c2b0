// Update input register and pipeline slot arbiter.
// A slot counter leaves seven slots in eight to the update stream. The eighth goes to a waiting ring state
// access, else to a relief slot for the scanner's clears, else to the sweep, else to updates, and its owner is
// decided one cycle ahead so that upd_ready leaves a flop.
module crq_ingress (
  input  logic        clk,
  input  logic        reset_early,
  input  logic        reset_core,
  input  logic        init_active,
  input  logic        upd_valid,
  input  logic [13:0] upd_queue,
  input  logic [19:0] upd_depth,
  output logic        upd_ready,
  input  logic [2:0]  epoch,
  input  logic        sweep_request,
  input  logic [10:0] sweep_address,
  output logic        sweep_grant,
  input  logic        clear_relief,
  input  logic        state_request,
  input  logic        state_profile_write,
  input  logic [13:0] state_queue,
  input  logic [2:0]  state_profile,
  output logic        state_grant,
  output logic        op_update,
  output logic        op_sweep,
  output logic        op_state_read,
  output logic        op_profile_write,
  output logic [15:0] op_bank_select,
  output logic [10:0] op_word,
  output logic [2:0]  op_lane,
  output logic [19:0] op_depth,
  output logic [2:0]  op_epoch
);

  // Slot owner, one cycle ahead
  // Relief may take only the last eighth slot of a 32-cycle frame, so the sweep keeps three in four.
  logic [4:0] slot;
  logic       next_service;
  logic       next_relief;
  logic       service_ring;
  logic       service_sweep;

  assign next_service = slot[2:0] == 3'd6;
  assign next_relief = slot[4:3] == 2'd3 && clear_relief;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      slot <= 5'd0;
      service_ring <= 1'b0;
      service_sweep <= 1'b0;
    end else begin
      slot <= slot + 5'd1;
      service_ring <= next_service && state_request;
      service_sweep <= next_service && !state_request && !next_relief && sweep_request;
    end
  end

  // The early reset clears upd_ready one cycle before the input register resets
  always_ff @(posedge clk) begin
    if (reset_early) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= !init_active && !(next_service && (state_request || next_relief || sweep_request));
    end
  end

  // Slot grant
  logic        accept;
  logic        slot_valid;
  logic [13:0] slot_queue;
  logic [19:0] slot_depth;

  assign accept = upd_valid && upd_ready;
  assign state_grant = service_ring && state_request;
  assign sweep_grant = service_sweep && sweep_request;
  assign slot_valid = accept || state_grant || sweep_grant;

  always_comb begin
    if (service_ring) begin
      slot_queue = state_queue;
      slot_depth = {17'd0, state_profile};
    end else if (service_sweep) begin
      slot_queue = {sweep_address, 3'd0};
      slot_depth = upd_depth;
    end else begin
      slot_queue = upd_queue;
      slot_depth = upd_depth;
    end
  end

  // P1 input register
  always_ff @(posedge clk) begin
    if (reset_core) begin
      op_update <= 1'b0;
      op_sweep <= 1'b0;
      op_state_read <= 1'b0;
      op_profile_write <= 1'b0;
      op_bank_select <= 16'd0;
    end else begin
      op_update <= accept;
      op_sweep <= sweep_grant;
      op_state_read <= state_grant && !state_profile_write;
      op_profile_write <= state_grant && state_profile_write;
      for (int b = 0; b < 16; b++) begin
        op_bank_select[b] <= slot_valid && slot_queue[13:10] == 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    op_word <= slot_queue[13:3];
    op_lane <= slot_queue[2:0];
    op_depth <= slot_depth;
    op_epoch <= epoch;
  end

  // Assertions
  a_one_owner: assert property (
    @(posedge clk) disable iff (reset_core !== 1'b0) $onehot0({accept, state_grant, sweep_grant}));

  a_update_share: assert property (
    @(posedge clk) disable iff (reset_core !== 1'b0)
    !upd_ready && slot[2:0] != 3'd7 |-> init_active || $past(init_active));

endmodule
