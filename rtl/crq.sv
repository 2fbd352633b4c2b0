// CRQ ingress credit-request compressor, one flat block
module crq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upd_valid,
  input  logic [13:0]  upd_queue,
  input  logic [19:0]  upd_depth,
  output logic         upd_ready,
  input  logic         epoch_tick,
  output logic         cell_valid,
  output logic [127:0] cell_data,
  output logic         cell_last,
  input  logic         cell_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int SPARE_COUNT = 100;

  // Spare flop pins, by spare module
  logic [1:0] spare_flop_d  [SPARE_COUNT];
  logic [1:0] spare_flop_qn [SPARE_COUNT];

  // Scan chains are stitched after placement
  assign scan_out = 9'd0;

  // Core reset
  // Every synchronous reset is taken from the two flops behind the synchronizer, never from its output,
  // which can fall at any time. The first flop closes the update port a cycle before the second resets
  // the logic behind it.
  logic core_reset_sync;
  logic reset_early;
  logic reset_core;

  crq_sync #(.ASYNC_CLEAR(1'b1)) u_core_reset_sync (
    .clk      (clk),
    .clear_n  (rst_n || scan_mode),
    .data_in  (1'b1),
    .data_out (core_reset_sync)
  );

  always_ff @(posedge clk) begin
    reset_early <= !(core_reset_sync || scan_mode);
    reset_core <= reset_early;
  end

  // Ring reset
  logic ring_reset_sync;
  logic ring_reset_early;
  logic ring_reset;

  crq_sync #(.ASYNC_CLEAR(1'b1)) u_ring_reset_sync (
    .clk      (ring_clk),
    .clear_n  (ring_rst_n || scan_mode),
    .data_in  (1'b1),
    .data_out (ring_reset_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_early <= !(ring_reset_sync || scan_mode);
    ring_reset <= ring_reset_early;
  end

  // Each reset seen in the other domain
  logic ring_reset_core_sync;
  logic ring_reset_in_core;
  logic core_reset_ring_sync;
  logic core_reset_in_ring;
  logic power_up_clear;

  crq_sync #(.ASYNC_CLEAR(1'b1)) u_ring_reset_core_sync (
    .clk      (clk),
    .clear_n  (ring_rst_n || scan_mode),
    .data_in  (1'b1),
    .data_out (ring_reset_core_sync)
  );

  always_ff @(posedge clk) begin
    ring_reset_in_core <= !(ring_reset_core_sync || scan_mode);
  end

  crq_sync #(.ASYNC_CLEAR(1'b1)) u_core_reset_ring_sync (
    .clk      (ring_clk),
    .clear_n  (rst_n || scan_mode),
    .data_in  (1'b1),
    .data_out (core_reset_ring_sync)
  );

  always_ff @(posedge ring_clk) begin
    core_reset_in_ring <= !(core_reset_ring_sync || scan_mode);
  end

  // Both resets together clear the cell port at once, on the same edge as upd_ready
  assign power_up_clear = reset_early && ring_reset_in_core;

  // Memory initialisation
  logic       init_active;
  logic [6:0] init_address;

  crq_init u_init (
    .clk          (clk),
    .reset_core   (reset_core),
    .init_active  (init_active),
    .init_address (init_address)
  );

  // Epoch and sweep
  logic [2:0]  epoch;
  logic        sweep_enable;
  logic        sweep_request;
  logic [10:0] sweep_address;
  logic        sweep_grant;
  logic        clear_relief;
  logic        tick_early;
  logic        tick_early_clear;

  crq_sweep u_sweep (
    .clk              (clk),
    .reset_core       (reset_core),
    .init_active      (init_active),
    .epoch_tick       (epoch_tick),
    .sweep_enable     (sweep_enable),
    .sweep_grant      (sweep_grant),
    .tick_early_clear (tick_early_clear),
    .epoch            (epoch),
    .sweep_request    (sweep_request),
    .sweep_address    (sweep_address),
    .tick_early       (tick_early)
  );

  // Ingress and slot arbiter
  logic        state_request;
  logic        state_profile_write;
  logic [13:0] state_queue;
  logic [2:0]  state_profile;
  logic        state_grant;
  logic        op_update;
  logic        op_sweep;
  logic        op_state_read;
  logic        op_profile_write;
  logic [15:0] op_bank_select;
  logic [10:0] op_word;
  logic [2:0]  op_lane;
  logic [19:0] op_depth;
  logic [2:0]  op_epoch;

  crq_ingress u_ingress (
    .clk                 (clk),
    .reset_early         (reset_early),
    .reset_core          (reset_core),
    .init_active         (init_active),
    .upd_valid           (upd_valid),
    .upd_queue           (upd_queue),
    .upd_depth           (upd_depth),
    .upd_ready           (upd_ready),
    .epoch               (epoch),
    .sweep_request       (sweep_request),
    .sweep_address       (sweep_address),
    .sweep_grant         (sweep_grant),
    .clear_relief        (clear_relief),
    .state_request       (state_request),
    .state_profile_write (state_profile_write),
    .state_queue         (state_queue),
    .state_profile       (state_profile),
    .state_grant         (state_grant),
    .op_update           (op_update),
    .op_sweep            (op_sweep),
    .op_state_read       (op_state_read),
    .op_profile_write    (op_profile_write),
    .op_bank_select      (op_bank_select),
    .op_word             (op_word),
    .op_lane             (op_lane),
    .op_depth            (op_depth),
    .op_epoch            (op_epoch)
  );

  // State pipeline
  logic [7:0][2:0][1:0][19:0] thresholds;
  logic                       state_done;
  logic [7:0]                 state_entry;
  logic                       mark_valid;
  logic [7:0]                 mark_word;
  logic [2:0]                 mark_group;
  logic [3:0][7:0]            mark_set;
  logic [3:0][7:0]            mark_clear;
  logic                       probe_valid;
  logic [7:0]                 probe_word;
  logic [2:0]                 probe_group;
  logic [3:0][7:0]            sweep_pending;

  crq_state_pipe u_state_pipe (
    .clk              (clk),
    .reset_core       (reset_core),
    .scan_en          (scan_en),
    .op_update        (op_update),
    .op_sweep         (op_sweep),
    .op_state_read    (op_state_read),
    .op_profile_write (op_profile_write),
    .op_bank_select   (op_bank_select),
    .op_word          (op_word),
    .op_lane          (op_lane),
    .op_depth         (op_depth),
    .op_epoch         (op_epoch),
    .thresholds       (thresholds),
    .init_active      (init_active),
    .init_address     (init_address),
    .sweep_pending    (sweep_pending),
    .probe_valid      (probe_valid),
    .probe_word       (probe_word),
    .probe_group      (probe_group),
    .state_done       (state_done),
    .state_entry      (state_entry),
    .mark_valid       (mark_valid),
    .mark_word        (mark_word),
    .mark_group       (mark_group),
    .mark_set         (mark_set),
    .mark_clear       (mark_clear)
  );

  // Scanner
  logic        entry_valid;
  logic [13:0] entry_queue;
  logic [1:0]  entry_level;
  logic        entry_ready;

  // Spare flops that a change of the scanner takes, none in A0
  localparam logic [SPARE_COUNT-1:0] SCANNER_SPARES = '0;

  crq_scanner u_scanner (
    .clk           (clk),
    .reset_core    (reset_core),
    .scan_en       (scan_en),
    .init_active   (init_active),
    .init_address  (init_address),
    .mark_valid    (mark_valid),
    .mark_word     (mark_word),
    .mark_group    (mark_group),
    .mark_set      (mark_set),
    .mark_clear    (mark_clear),
    .probe_valid   (probe_valid),
    .probe_word    (probe_word),
    .probe_group   (probe_group),
    .sweep_pending (sweep_pending),
    .clear_relief  (clear_relief),
    .entry_valid   (entry_valid),
    .entry_queue   (entry_queue),
    .entry_level   (entry_level),
    .entry_ready   (entry_ready)
  );

  // Packer
  logic [7:0]   idle_cycles;
  logic         entry_packed;
  logic         packed_valid;
  logic [511:0] packed_cell;
  logic         packed_ready;

  crq_packer u_packer (
    .clk          (clk),
    .reset_core   (reset_core),
    .entry_valid  (entry_valid),
    .entry_queue  (entry_queue),
    .entry_level  (entry_level),
    .entry_ready  (entry_ready),
    .epoch        (epoch),
    .idle_cycles  (idle_cycles),
    .entry_packed (entry_packed),
    .packed_valid (packed_valid),
    .packed_cell  (packed_cell),
    .packed_ready (packed_ready)
  );

  // Cell port
  logic cell_sent;

  crq_cell_out u_cell_out (
    .clk            (clk),
    .reset_early    (reset_early),
    .power_up_clear (power_up_clear),
    .packed_valid   (packed_valid),
    .packed_cell    (packed_cell),
    .packed_ready   (packed_ready),
    .cell_valid     (cell_valid),
    .cell_data      (cell_data),
    .cell_last      (cell_last),
    .cell_ready     (cell_ready),
    .cell_sent      (cell_sent)
  );

  // Ring node and registers
  logic        ring_request;
  logic [2:0]  ring_command;
  logic [15:0] ring_address;
  logic [31:0] ring_write_data;
  logic        core_ack;
  logic [1:0]  core_status;
  logic [31:0] core_read_data;

  crq_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_reset_early   (ring_reset_early),
    .ring_reset         (ring_reset),
    .core_reset_in_ring (core_reset_in_ring),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_request       (ring_request),
    .ring_command       (ring_command),
    .ring_address       (ring_address),
    .ring_write_data    (ring_write_data),
    .core_ack           (core_ack),
    .core_status        (core_status),
    .core_read_data     (core_read_data)
  );

  // Spare flops that a change of the registers takes, none in A0
  localparam logic [SPARE_COUNT-1:0] REGS_SPARES = '0;

  crq_regs u_regs (
    .clk                 (clk),
    .reset_core          (reset_core),
    .ring_reset_in_core  (ring_reset_in_core),
    .scan_en             (scan_en),
    .ring_request        (ring_request),
    .ring_command        (ring_command),
    .ring_address        (ring_address),
    .ring_write_data     (ring_write_data),
    .core_ack            (core_ack),
    .core_status         (core_status),
    .core_read_data      (core_read_data),
    .state_request       (state_request),
    .state_profile_write (state_profile_write),
    .state_queue         (state_queue),
    .state_profile       (state_profile),
    .state_grant         (state_grant),
    .state_done          (state_done),
    .state_entry         (state_entry),
    .init_active         (init_active),
    .epoch               (epoch),
    .tick_early          (tick_early),
    .tick_early_clear    (tick_early_clear),
    .update_accepted     (op_update),
    .entry_packed        (entry_packed),
    .cell_sent           (cell_sent),
    .sweep_enable        (sweep_enable),
    .idle_cycles         (idle_cycles),
    .thresholds          (thresholds)
  );

  // Spare modules for the metal-only revision
  // Inputs are tied low and outputs left open until an ECO connects them. A change that needs a register takes a
  // spare flop by module index, so that the register keeps the spare flop's name.

  for (genvar i = 0; i < SPARE_COUNT; i++) begin : g_spare
    crq_spare u_spare (
      .clk        (clk),
      .nand_a     (2'b00),
      .nand_b     (2'b00),
      .nor_a      (2'b00),
      .nor_b      (2'b00),
      .inv_a      (2'b00),
      .mux_a      (1'b0),
      .mux_b      (1'b0),
      .mux_select (1'b0),
      .xor_a      (1'b0),
      .xor_b      (1'b0),
      .flop_d     (spare_flop_d[i]),
      .nand_y     (),
      .nor_y      (),
      .inv_y      (),
      .mux_y      (),
      .xor_y      (),
      .flop_qn    (spare_flop_qn[i])
    );

    if (!SCANNER_SPARES[i] && !REGS_SPARES[i]) begin : g_tie
      assign spare_flop_d[i] = 2'b00;
    end
  end

endmodule
