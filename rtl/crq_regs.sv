// Core registers and the core side of the ring handshake.
// A request from the ring node is synchronized, its held command, address and data are captured, and the access
// is answered by raising the acknowledge with the status and read data held until the request falls. State
// accesses wait for a pipeline slot. An access whose request falls before it is answered is abandoned.
module crq_regs (
  input  logic                       clk,
  input  logic                       reset_core,
  input  logic                       ring_reset_in_core,
  input  logic                       scan_en,
  input  logic                       ring_request,
  input  logic [2:0]                 ring_command,
  input  logic [15:0]                ring_address,
  input  logic [31:0]                ring_write_data,
  output logic                       core_ack,
  output logic [1:0]                 core_status,
  output logic [31:0]                core_read_data,
  output logic                       state_request,
  output logic                       state_profile_write,
  output logic [13:0]                state_queue,
  output logic [2:0]                 state_profile,
  input  logic                       state_grant,
  input  logic                       state_done,
  input  logic [7:0]                 state_entry,
  input  logic                       init_active,
  input  logic [2:0]                 epoch,
  input  logic                       tick_early,
  output logic                       tick_early_clear,
  input  logic                       update_accepted,
  input  logic                       entry_packed,
  input  logic                       cell_sent,
  output logic                       sweep_enable,
  output logic [7:0]                 idle_cycles,
  output logic [7:0][2:0][1:0][19:0] thresholds
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_BAD = 2'd2;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_START,
    ACCESS_SLOT,
    ACCESS_PIPE,
    ACCESS_ANSWER
  } access_state_t;

  // Request synchronizer
  logic request_sync;

  crq_sync #(.ASYNC_CLEAR(1'b0)) u_request_sync (
    .clk      (clk),
    .clear_n  (1'b1),
    .data_in  (ring_request),
    .data_out (request_sync)
  );

  // Request capture
  // The node holds command, address and data stable while its request is high, so they are sampled once
  // the synchronized request is seen.
  access_state_t access_state;
  logic [2:0]    access_command;
  logic [15:0]   access_address;
  logic [19:0]   access_data;

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && request_sync) begin
      access_command <= ring_command;
      access_address <= ring_address;
      access_data <= ring_write_data[19:0];
    end
  end

  // Address decode
  (* keep *) logic register_read;
  logic        register_write_command;
  logic        state_access;
  logic        threshold_hit;
  logic [2:0]  threshold_profile;
  logic [1:0]  threshold_boundary;
  logic        threshold_direction;
  logic        address_known;
  logic [31:0] read_value;
  logic [31:0] update_count;
  logic [31:0] cell_count;
  logic [31:0] entry_count;

  assign register_read = access_command == 3'd0;
  assign register_write_command = access_command == 3'd1;
  assign state_access = access_command == 3'd2 || access_command == 3'd3;
  assign threshold_hit = access_address[15:6] == 10'd1 && access_address[2:1] != 2'b11;
  assign threshold_profile = access_address[5:3];
  assign threshold_boundary = access_address[2:1];
  assign threshold_direction = access_address[0];

  // Threshold read, offsets 6 and 7 fall back on boundary 3 and are refused by the decode
  logic [2:0][1:0][19:0] profile_thresholds;
  logic [19:0]           threshold_value;

  assign profile_thresholds = thresholds[threshold_profile];

  always_comb begin
    case (threshold_boundary)
      2'd0: threshold_value = profile_thresholds[0][threshold_direction];
      2'd1: threshold_value = profile_thresholds[1][threshold_direction];
      default: threshold_value = profile_thresholds[2][threshold_direction];
    endcase
  end

  always_comb begin
    read_value = 32'd0;
    address_known = 1'b1;
    case (access_address)
      16'h0000: read_value = {31'd0, sweep_enable};
      16'h0001: read_value = {24'd0, idle_cycles};
      16'h0002: read_value = {29'd0, tick_early, 1'b0, init_active};
      16'h0003: read_value = {29'd0, epoch};
      16'h0004: read_value = update_count;
      16'h0005: read_value = cell_count;
      16'h0006: read_value = entry_count;
      default: begin
        if (threshold_hit) begin
          read_value = {12'd0, threshold_value};
        end else begin
          address_known = 1'b0;
        end
      end
    endcase
  end

  // Access sequence
  access_state_t next_state;
  logic [1:0]    answer_status;
  logic [31:0]   answer_data;

  always_comb begin
    next_state = access_state;
    answer_status = STATUS_DONE;
    answer_data = 32'd0;
    case (access_state)
      ACCESS_IDLE: begin
        if (request_sync) begin
          next_state = ACCESS_START;
        end
      end
      ACCESS_START: begin
        if (!request_sync) begin
          next_state = ACCESS_IDLE;
        end else if (reset_core) begin
          next_state = ACCESS_ANSWER;
          answer_status = STATUS_NOT_READY;
        end else if (state_access) begin
          if (init_active) begin
            next_state = ACCESS_ANSWER;
            answer_status = STATUS_NOT_READY;
          end else begin
            next_state = ACCESS_SLOT;
          end
        end else if (register_read || register_write_command) begin
          next_state = ACCESS_ANSWER;
          answer_status = address_known ? STATUS_DONE : STATUS_BAD;
          if (register_read) begin
            answer_data = read_value;
          end
        end else begin
          next_state = ACCESS_ANSWER;
          answer_status = STATUS_BAD;
        end
      end
      ACCESS_SLOT: begin
        if (!request_sync) begin
          next_state = ACCESS_IDLE;
        end else if (reset_core) begin
          next_state = ACCESS_ANSWER;
          answer_status = STATUS_NOT_READY;
        end else if (state_grant) begin
          next_state = ACCESS_PIPE;
        end
      end
      ACCESS_PIPE: begin
        if (state_done || reset_core) begin
          next_state = request_sync ? ACCESS_ANSWER : ACCESS_IDLE;
          if (state_done) begin
            answer_data = access_command[0] ? 32'd0 : {24'd0, state_entry};
          end else begin
            answer_status = STATUS_NOT_READY;
          end
        end
      end
      default: begin
        if (!request_sync) begin
          next_state = ACCESS_IDLE;
        end
      end
    endcase
  end

  // The handshake follows the ring reset only, so a core reset never cuts an answer half way
  always_ff @(posedge clk) begin
    if (ring_reset_in_core) begin
      access_state <= ACCESS_IDLE;
      core_ack <= 1'b0;
    end else begin
      access_state <= next_state;
      core_ack <= next_state == ACCESS_ANSWER;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state != ACCESS_ANSWER && next_state == ACCESS_ANSWER) begin
      core_status <= answer_status;
      core_read_data <= answer_data;
    end
  end

  // Pipeline slot request
  assign state_request = access_state == ACCESS_SLOT && request_sync;
  assign state_profile_write = access_command[0];
  assign state_queue = access_address[13:0];
  assign state_profile = access_data[2:0];

  // Register writes
  (* keep *) logic register_write;
  logic threshold_write;

  // The metal-only revision builds the overdue flag's read and clear on these nets, so they are kept by name.
  (* keep *) logic access_live;
  (* keep *) logic status_selected;

  assign access_live = access_state == ACCESS_START && request_sync && !reset_core;
  assign status_selected = access_address == 16'h0002;
  assign register_write = access_live && register_write_command;
  assign threshold_write = register_write && threshold_hit;
  assign tick_early_clear = register_write && status_selected && access_data[2];

  always_ff @(posedge clk) begin
    if (reset_core) begin
      sweep_enable <= 1'b1;
      idle_cycles <= 8'd64;
    end else if (register_write) begin
      if (access_address == 16'h0000) begin
        sweep_enable <= access_data[0];
      end
      if (access_address == 16'h0001) begin
        idle_cycles <= access_data[7:0];
      end
    end
  end

  // Thresholds on their own gated clock
  logic threshold_clk;

  crq_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (reset_core || threshold_write),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 3; b++) begin
        for (int d = 0; d < 2; d++) begin
          if (reset_core) begin
            case (b)
              0: thresholds[p][b][d] <= 20'd1;
              1: thresholds[p][b][d] <= d == 0 ? 20'd1024 : 20'd768;
              default: thresholds[p][b][d] <= d == 0 ? 20'd16384 : 20'd12288;
            endcase
          end else if (threshold_write && threshold_profile == 3'(p) && threshold_boundary == 2'(b)
                       && threshold_direction == 1'(d)) begin
            thresholds[p][b][d] <= access_data[19:0];
          end
        end
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (reset_core) begin
      update_count <= 32'd0;
      cell_count <= 32'd0;
      entry_count <= 32'd0;
    end else begin
      if (update_accepted) begin
        update_count <= update_count + 32'd1;
      end
      if (cell_sent) begin
        cell_count <= cell_count + 32'd1;
      end
      if (entry_packed) begin
        entry_count <= entry_count + 32'd1;
      end
    end
  end

  // Assertions
  a_ack_on_request: assert property (
    @(posedge clk) disable iff (ring_reset_in_core !== 1'b0) $rose(core_ack) |-> $past(request_sync));

  a_answer_held: assert property (
    @(posedge clk) disable iff (ring_reset_in_core !== 1'b0)
    core_ack && $past(core_ack) |-> $stable(core_status) && $stable(core_read_data));

  a_grant_when_asked: assert property (
    @(posedge clk) disable iff (reset_core !== 1'b0) state_grant |-> access_state == ACCESS_SLOT);

endmodule
