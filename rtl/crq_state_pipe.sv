// Queue state pipeline over the sixteen state banks.
// An operation accepted on edge A reads its 64-bit state word on A+1, has it bank-selected into P2 on A+2,
// merges its change into the word in P3 on A+3 and presents the whole merged word at the bank pins in P4, so
// the bank and the bitmap marks are written on A+5. Up to four older operations on the same word can still be
// unwritten when it is read, so every operation carries its merged word through P3, P4 and two more stages,
// and the newest older one on the same word replaces the read data in all eight lanes.
module crq_state_pipe (
  input  logic                       clk,
  input  logic                       reset_core,
  input  logic                       scan_en,
  input  logic                       op_update,
  input  logic                       op_sweep,
  input  logic                       op_state_read,
  input  logic                       op_profile_write,
  input  logic [15:0]                op_bank_select,
  input  logic [10:0]                op_word,
  input  logic [2:0]                 op_lane,
  input  logic [19:0]                op_depth,
  input  logic [2:0]                 op_epoch,
  input  logic [7:0][2:0][1:0][19:0] thresholds,
  input  logic                       init_active,
  input  logic [6:0]                 init_address,
  input  logic [3:0][7:0]            sweep_pending,
  output logic                       probe_valid,
  output logic [7:0]                 probe_word,
  output logic [2:0]                 probe_group,
  output logic                       state_done,
  output logic [7:0]                 state_entry,
  output logic                       mark_valid,
  output logic [7:0]                 mark_word,
  output logic [2:0]                 mark_group,
  output logic [3:0][7:0]            mark_set,
  output logic [3:0][7:0]            mark_clear
);

  // State banks
  logic [15:0][63:0] read_data;
  logic [15:0]       bank_write_enable;
  logic [6:0]        bank_write_address;
  logic [63:0]       bank_write_data;
  logic [15:0]       p4_bank_write;
  logic [10:0]       p4_word;
  logic [63:0]       p4_lanes;

  // The merged word is always complete, so we write whole words and the mask is tied high
  for (genvar b = 0; b < 16; b++) begin : g_bank
    crq_regfile u_bank (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (op_bank_select[b]),
      .read_address  (op_word[6:0]),
      .read_data     (read_data[b]),
      .write_enable  (bank_write_enable[b]),
      .write_address (bank_write_address),
      .write_data    (bank_write_data),
      .write_mask    ({64{1'b1}})
    );
  end

  assign bank_write_enable = p4_bank_write | {16{init_active}};
  assign bank_write_address = init_active ? init_address : p4_word[6:0];
  assign bank_write_data = init_active ? 64'd0 : p4_lanes;

  // Pending probe of a sweep word
  // The scanner reads the word's bitmaps on the bank read edge and returns the pending bits with P2.
  assign probe_valid = op_sweep;
  assign probe_word = op_word[10:3];
  assign probe_group = op_word[2:0];

  // Read stage
  logic        rd_update;
  logic        rd_sweep;
  logic        rd_state_read;
  logic        rd_profile_write;
  logic [15:0] rd_bank_select;
  logic [10:0] rd_word;
  logic [2:0]  rd_lane;
  logic [19:0] rd_depth;
  logic [2:0]  rd_epoch;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      rd_update <= 1'b0;
      rd_sweep <= 1'b0;
      rd_state_read <= 1'b0;
      rd_profile_write <= 1'b0;
      rd_bank_select <= 16'd0;
    end else begin
      rd_update <= op_update;
      rd_sweep <= op_sweep;
      rd_state_read <= op_state_read;
      rd_profile_write <= op_profile_write;
      rd_bank_select <= op_bank_select;
    end
  end

  always_ff @(posedge clk) begin
    rd_word <= op_word;
    rd_lane <= op_lane;
    rd_depth <= op_depth;
    rd_epoch <= op_epoch;
  end

  // Forward match, newest older operation first
  logic        p2_valid;
  logic [10:0] p2_word;
  logic        p3_valid;
  logic [10:0] p3_word;
  logic [7:0][7:0] p3_lanes;
  logic        p4_valid;
  logic        p5_valid;
  logic [10:0] p5_word;
  logic [63:0] p5_lanes;
  logic [63:0] p6_lanes;
  logic [3:0]  rd_match;
  logic [3:0]  rd_forward;
  logic [63:0] bank_word;

  assign rd_match[0] = p2_valid && p2_word == rd_word;
  assign rd_match[1] = p3_valid && p3_word == rd_word;
  assign rd_match[2] = p4_valid && p4_word == rd_word;
  assign rd_match[3] = p5_valid && p5_word == rd_word;

  assign rd_forward[0] = rd_match[0];
  assign rd_forward[1] = rd_match[1] && !rd_match[0];
  assign rd_forward[2] = rd_match[2] && rd_match[1:0] == 2'b00;
  assign rd_forward[3] = rd_match[3] && rd_match[2:0] == 3'b000;

  // Bank select
  always_comb begin
    bank_word = 64'd0;
    for (int b = 0; b < 16; b++) begin
      bank_word = bank_word | ({64{rd_bank_select[b]}} & read_data[b]);
    end
  end

  // P2
  logic        p2_update;
  logic        p2_sweep;
  logic        p2_state_read;
  logic        p2_profile_write;
  logic [15:0] p2_bank_select;
  logic [2:0]  p2_lane;
  logic [2:0]  p2_profile;
  logic [2:0]  p2_epoch;
  logic [63:0] p2_read_word;
  logic [3:0]  p2_forward;
  logic        p2_from_bank;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      p2_update <= 1'b0;
      p2_sweep <= 1'b0;
      p2_state_read <= 1'b0;
      p2_profile_write <= 1'b0;
    end else begin
      p2_update <= rd_update;
      p2_sweep <= rd_sweep;
      p2_state_read <= rd_state_read;
      p2_profile_write <= rd_profile_write;
    end
  end

  always_ff @(posedge clk) begin
    p2_bank_select <= rd_bank_select;
    p2_word <= rd_word;
    p2_lane <= rd_lane;
    p2_profile <= rd_depth[2:0];
    p2_epoch <= rd_epoch;
    p2_read_word <= bank_word;
    p2_forward <= rd_forward;
    p2_from_bank <= rd_match == 4'b0000;
  end

  assign p2_valid = p2_update || p2_sweep || p2_state_read || p2_profile_write;

  // P3 merge
  logic [63:0]     forward_word;
  logic [7:0][7:0] forward_lanes;
  logic [7:0]      entry;
  logic [1:0]      new_level;
  logic            level_change;
  logic            profile_change;
  logic [7:0]      lane_entry;
  logic [7:0][7:0] merged_lanes;
  logic [7:0]      lane_stale;
  logic [7:0]      lane_sweep_mark;
  (* keep *) logic [7:0][2:0] lane_age;
  (* keep *) logic [7:0]      lane_pending;
  (* keep *) logic [7:0]      lane_overdue;

  assign forward_word = ({64{p2_forward[0]}} & p3_lanes)
                      | ({64{p2_forward[1]}} & p4_lanes)
                      | ({64{p2_forward[2]}} & p5_lanes)
                      | ({64{p2_forward[3]}} & p6_lanes)
                      | ({64{p2_from_bank}} & p2_read_word);
  assign forward_lanes = forward_word;
  assign entry = forward_lanes[p2_lane];

  crq_quantizer u_quantizer (
    .clk        (clk),
    .depth      (rd_depth),
    .thresholds (thresholds),
    .profile    (entry[5:3]),
    .old_level  (entry[7:6]),
    .new_level  (new_level)
  );

  assign level_change = p2_update && new_level != entry[7:6];
  assign profile_change = p2_profile_write && p2_profile != entry[5:3];

  // Lane ages of the sweep
  // A stale lane whose mark still waits in its level keeps its epoch, so its age runs on until it is listed.
  for (genvar l = 0; l < 8; l++) begin : g_age
    assign lane_age[l] = p2_epoch - forward_lanes[l][2:0];
    assign lane_pending[l] = sweep_pending[forward_lanes[l][7:6]][l];
    assign lane_overdue[l] = lane_pending[l] && lane_age[l] >= 3'd2;
    assign lane_stale[l] = p2_sweep && lane_age[l] != 3'd0;
    assign lane_sweep_mark[l] = lane_stale[l] && !lane_pending[l];
  end

  always_comb begin
    lane_entry = entry;
    if (level_change) begin
      lane_entry = {new_level, entry[5:0]};
    end else if (p2_profile_write) begin
      lane_entry = {entry[7:6], p2_profile, entry[2:0]};
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (lane_sweep_mark[l]) begin
        merged_lanes[l] = {forward_lanes[l][7:3], p2_epoch};
      end else if (p2_lane == 3'(l)) begin
        merged_lanes[l] = lane_entry;
      end else begin
        merged_lanes[l] = forward_lanes[l];
      end
    end
  end

  // P3
  logic        p3_write;
  logic        p3_level_change;
  logic [7:0]  p3_sweep_mark;
  logic        p3_state_done;
  logic [15:0] p3_bank_select;
  logic [2:0]  p3_lane;
  logic [1:0]  p3_old_level;
  logic [1:0]  p3_new_level;
  logic [7:0]  p3_entry;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      p3_valid <= 1'b0;
      p3_write <= 1'b0;
      p3_level_change <= 1'b0;
      p3_sweep_mark <= 8'd0;
      p3_state_done <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_write <= level_change || profile_change || lane_sweep_mark != 8'd0;
      p3_level_change <= level_change;
      p3_sweep_mark <= lane_sweep_mark;
      p3_state_done <= p2_state_read || p2_profile_write;
    end
  end

  always_ff @(posedge clk) begin
    p3_word <= p2_word;
    p3_lanes <= merged_lanes;
    p3_bank_select <= p2_bank_select;
    p3_lane <= p2_lane;
    p3_old_level <= entry[7:6];
    p3_new_level <= new_level;
    p3_entry <= entry;
  end

  assign state_done = p3_state_done;
  assign state_entry = p3_entry;

  // P4 at the bank and bitmap pins
  always_ff @(posedge clk) begin
    if (reset_core) begin
      p4_valid <= 1'b0;
      p4_bank_write <= 16'd0;
      mark_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p4_bank_write <= {16{p3_write}} & p3_bank_select;
      mark_valid <= p3_level_change || p3_sweep_mark != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    p4_word <= p3_word;
    p4_lanes <= p3_lanes;
    mark_word <= p3_word[10:3];
    mark_group <= p3_word[2:0];
    for (int level = 0; level < 4; level++) begin
      for (int l = 0; l < 8; l++) begin
        mark_set[level][l] <= (p3_level_change && p3_new_level == 2'(level) && p3_lane == 3'(l))
                           || (p3_sweep_mark[l] && p3_lanes[l][7:6] == 2'(level));
        mark_clear[level][l] <= p3_level_change && p3_old_level == 2'(level) && p3_lane == 3'(l);
      end
    end
  end

  // Written words kept for forwarding
  // The match against P6 is taken from P5 a cycle early, so P6 keeps only the word.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk) begin
    p5_word <= p4_word;
    p5_lanes <= p4_lanes;
    p6_lanes <= p5_lanes;
  end

  // Assertions
  logic op_valid;
  logic read_write_collision;

  assign op_valid = op_update || op_sweep || op_state_read || op_profile_write;
  assign read_write_collision = (op_bank_select & p4_bank_write) != 16'd0 && op_word[6:0] == p4_word[6:0];

  a_forward_on_collision: assert property (
    @(posedge clk) disable iff (reset_core !== 1'b0) read_write_collision |=> rd_match != 4'b0000);

  a_forward_known: assert property (
    @(posedge clk) disable iff (reset_core !== 1'b0) p2_valid |-> !$isunknown(forward_word));

  a_forward_onehot: assert property (
    @(posedge clk) disable iff (reset_core !== 1'b0) p2_valid |-> $onehot({p2_forward, p2_from_bank}));

  a_single_bank: assert property (
    @(posedge clk) disable iff (reset_core !== 1'b0) $onehot0(op_bank_select) && $onehot0(p4_bank_write));

  a_bank_with_op: assert property (
    @(posedge clk) disable iff (reset_core !== 1'b0) (op_bank_select != 16'd0) == op_valid);

  a_no_op_during_init: assert property (
    @(posedge clk) disable iff (reset_core !== 1'b0) init_active |-> !op_valid && p4_bank_write == 16'd0);

  a_marks_with_write: assert property (
    @(posedge clk) disable iff (reset_core !== 1'b0) mark_valid |-> p4_bank_write != 16'd0);

endmodule
