// CRQ top-level testbench; +test=NAME chooses the run and +seed=N its random choices
module crq_tb;

  import crq_model_pkg::*;
  import crq_tb_pkg::*;
  import crq_scoreboard_pkg::*;

  // clocks
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  localparam real RING_PERIOD_NS = 8.0;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // design ports
  logic         upd_valid;
  logic [13:0]  upd_queue;
  logic [19:0]  upd_depth;
  logic         upd_ready;
  logic         epoch_tick;
  logic         cell_valid;
  logic [127:0] cell_data;
  logic         cell_last;
  logic         cell_ready;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  string test;
  string revision;
  int seed;
  longint watchdog_cycles;
  crq_random rng;
  logic [1:0] planned [QUEUES];
  int latencies [$];
  real update_mps;
  real sustained_ns [2];

  crq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .upd_valid      (upd_valid),
    .upd_queue      (upd_queue),
    .upd_depth      (upd_depth),
    .upd_ready      (upd_ready),
    .epoch_tick     (epoch_tick),
    .cell_valid     (cell_valid),
    .cell_data      (cell_data),
    .cell_last      (cell_last),
    .cell_ready     (cell_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  crq_update_driver u_upd (
    .clk       (clk),
    .upd_ready (upd_ready),
    .upd_valid (upd_valid),
    .upd_queue (upd_queue),
    .upd_depth (upd_depth)
  );

  crq_cell_sink u_sink (
    .clk        (clk),
    .cell_valid (cell_valid),
    .cell_ready (cell_ready)
  );

  crq_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  crq_port_monitor u_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .upd_valid  (upd_valid),
    .upd_queue  (upd_queue),
    .upd_depth  (upd_depth),
    .upd_ready  (upd_ready),
    .epoch_tick (epoch_tick),
    .cell_valid (cell_valid),
    .cell_data  (cell_data),
    .cell_last  (cell_last),
    .cell_ready (cell_ready)
  );

`ifdef CRQ_PROBES
  crq_probes u_probes (.clk(clk));
`endif

  // Slots refused to updates since the last core reset, counted in mid-cycle for the coming edge.
  // While the ring makes no state access and no clear waits, each of them is the sweep's, so the
  // count is then the number of the sweep's next word.
  longint refused_slots;
  longint refused_edge;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      refused_slots = 0;
      refused_edge = -1;
    end else if (u_monitor.running && upd_ready === 1'b0) begin
      refused_slots++;
      refused_edge = sb.now + 1;
    end
  end

  // Order checks after a core reset
  crq_order_checks order_checks ();

`ifdef CRQ_COUNTER_CHECKS
  // Revision C0's counters, in its configuration only
  crq_counter_checks counter_checks ();
`endif

  // Time of the last core edge, to place ring accesses against core edges
  realtime core_edge_time;

  always @(posedge clk) core_edge_time = $realtime;

  // Clocks: the core period comes last on the command line, the ring runs at 8 ns with its own phase
  initial begin
    sb = new();
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk = 0;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #(0.37);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 0;
    end
  end

  // Inputs start known, both resets low
  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    epoch_tick = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
  end

  always @(posedge clk) begin
    if (sb.now > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", sb.now, test);
      $fatal(1, "watchdog");
    end
    if (sb.errors > sb.error_limit) begin
      $display("BENCH FAIL: %0d errors, stopped early", sb.errors);
      $fatal(1, "too many errors");
    end
  end

  // common steps

  // A queue or word number chosen for 16,384 queues, in proportion to the block's queues
  function automatic int scaled(int value);
    return int'(longint'(value) * queue_count() / QUEUES);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_for_ready();
    int waited;
    waited = 0;
    while (!u_monitor.running && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!u_monitor.running) sb.error("upd_ready did not rise after reset");
    while (!u_ring.ready_to_send()) @(posedge ring_clk);
  endtask

  task automatic power_up();
    cycles(40);
    #(0.3);
    ring_rst_n = 1;
    cycles(3);
    #(0.2);
    rst_n = 1;
    wait_for_ready();
  endtask

  // Core reset pulse, asserted and released off the clock edge
  task automatic core_reset(int length, real offset);
    @(posedge clk);
    #(offset);
    rst_n = 0;
    sb.note($sformatf("core reset for %0d cycles", length));
    cycles(length);
    #(offset / 2.0);
    rst_n = 1;
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    #(2.7);
    ring_rst_n = 0;
    sb.note($sformatf("ring reset for %0d ring cycles", length));
    repeat (length) @(posedge ring_clk);
    #(3.1);
    ring_rst_n = 1;
  endtask

  task automatic tick();
    @(posedge clk);
    sb.note("epoch tick");
    #(0.1) epoch_tick = 1;
    @(posedge clk);
    #(0.1) epoch_tick = 0;
    @(posedge clk);
  endtask

  // A depth that takes a queue of profile p from one level to another
  function automatic logic [19:0] depth_to(int p, logic [1:0] from, logic [1:0] to);
    logic [19:0] candidates [$];
    logic [19:0] up [3];
    logic [19:0] down [3];
    for (int b = 0; b < 3; b++) begin
      up[b] = sb.model.up[p][b];
      down[b] = sb.model.down[p][b];
      candidates.push_back(up[b]);
      candidates.push_back(down[b]);
      candidates.push_back(up[b] - 1);
      candidates.push_back(down[b] - 1);
      candidates.push_back(up[b] + 1);
    end
    candidates.push_back(0);
    candidates.push_back(20'hFFFFF);
    foreach (candidates[i]) begin
      if (next_level(candidates[i], from, up, down) == to) return candidates[i];
    end
    sb.error($sformatf("no depth takes profile %0d from level %0d to %0d", p, from, to));
    return 0;
  endfunction

  function automatic void sync_plan();
    for (int q = 0; q < QUEUES; q++) planned[q] = sb.model.level[q];
  endfunction

  // Queue an update that moves q to the given level, after gap idle cycles
  function automatic void plan(int q, logic [1:0] target, int gap = 0);
    u_upd.push(q, depth_to(sb.model.profile[q], planned[q], target), gap);
    planned[q] = target;
  endfunction

  function automatic logic [1:0] other_level(int q);
    return 2'((int'(planned[q]) + rng.range(1, 3)) % 4);
  endfunction

  task automatic wait_driver_idle();
    while (u_upd.busy() || u_upd.holding) @(posedge clk);
  endtask

  task automatic wait_cell_idle(int quiet);
    int idle;
    idle = 0;
    while (idle < quiet) begin
      @(posedge clk);
      if (cell_valid === 1'b1 || u_monitor.cell_open) idle = 0;
      else idle++;
    end
  endtask

  task automatic wait_marks_listed(int limit);
    int waited;
    waited = 0;
    while (sb.model.pending_total != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (sb.model.pending_total != 0) begin
      sb.error($sformatf("%0d marks still not listed after %0d cycles", sb.model.pending_total, limit));
    end
  endtask

  function automatic int idle_setting();
    return sb.model.idle_cycles == 0 ? 1 : int'(sb.model.idle_cycles);
  endfunction

  task automatic wait_quiet();
    wait_driver_idle();
    u_sink.pattern = READY_ALWAYS;
    wait_marks_listed(40000);
    wait_cell_idle(idle_setting() + 30);
  endtask

  // A quiet block: one level change, then its cell. Returns the cycles beyond the port and idle time.
  // A phase from 0 to 7 puts the update that many cycles after a slot that upd_ready refuses.
  task automatic quiet_latency(int q, output int latency, input int phase = -1);
    wait_quiet();
    sync_plan();
    if (phase >= 0) begin
      do @(posedge clk); while (upd_ready !== 1'b0);
      cycles(phase);
    end
    quiet_cell(q, other_level(q), latency);
  endtask

  // One level change in a quiet block and its cell
  task automatic quiet_cell(int q, logic [1:0] target, output int latency);
    int waited;
    cell_t c;
    sb.cell_log.delete();
    sb.keep_cells = 1;
    plan(q, target);
    waited = 0;
    while (sb.cell_log.size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    sb.keep_cells = 0;
    latency = -1;
    if (sb.cell_log.size() == 0) begin
      sb.error($sformatf("no cell for queue %0d in a quiet block", q));
      return;
    end
    c = sb.cell_log[0];
    if (c.count != 1 || c.queues[0] != q || c.level != planned[q]) begin
      sb.error($sformatf("quiet block cell has %0d entries from queue %0d at level %0d, expected queue %0d at %0d",
                         c.count, c.queues[0], c.level, q, planned[q]));
    end
    if (sb.last_change_queue != q) sb.error("the quiet update did not change its level");
    latency = int'(c.first_beat - sb.last_change_accept) - PORT_LATENCY - idle_setting();
    sb.note($sformatf("quiet block: accepted %0d, first beat %0d, idle %0d, write latency %0d",
                      sb.last_change_accept, c.first_beat, idle_setting(), latency));
    latencies.push_back(latency);
  endtask

  task automatic set_profile(int q, int p);
    u_upd.locked[q] = 1;
    while (u_upd.holds_locked()) @(posedge clk);
    u_ring.profile_write(q, p);
    u_upd.locked[q] = 0;
    if (p != 0) u_upd.profiled.push_back(q);
  endtask

  task automatic set_threshold(int p, int boundary, int direction, logic [19:0] value);
    u_upd.profile_locked[p] = 1;
    while (u_upd.holds_locked()) @(posedge clk);
    u_ring.reg_write(threshold_address(p, boundary, direction), 32'(value));
    u_upd.profile_locked[p] = 0;
  endtask

  // Thresholds of one profile, ascending, with down below up
  task automatic program_profile(int p, int scale);
    logic [19:0] up_value;
    for (int b = 1; b <= 3; b++) begin
      up_value = 20'(scale * b * b + rng.range(0, scale / 2));
      set_threshold(p, b, 0, up_value);
      set_threshold(p, b, 1, up_value - 20'(rng.range(0, scale / 2)));
    end
  endtask

  // One random ring access of any kind, with its check
  task automatic random_ring_access(bit writes);
    logic [31:0] value;
    int q;
    case (rng.range(0, writes ? 9 : 5))
      0: u_ring.reg_read(16'(rng.range(0, 6)), value);
      1: u_ring.reg_read(threshold_address(rng.range(0, 7), rng.range(1, 3), rng.range(0, 1)), value);
      2, 3: begin
        q = int'(u_upd.upd_queue);
        u_ring.state_read(rng.chance(50) ? q : rng.range(0, queue_count() - 1), value);
      end
      4: u_ring.reg_read(REG_UPDATE_COUNT, value);
      5: u_ring.reg_read(REG_STATUS, value);
      6, 7: set_profile(rng.range(0, queue_count() - 1), rng.range(0, 7));
      8: set_threshold(rng.range(1, 7), rng.range(1, 3), 0, 20'(rng.range(1, 20000)));
      default: u_ring.reg_write(REG_IDLE_CYCLES, 32'(rng.range(1, 80)));
    endcase
  endtask

  // Final listing and register checks
  task automatic drain();
    logic [31:0] value;
    int waited;
    int expected;
    int expected_note;
    wait_for_ready();
    u_upd.random_stream = 0;
    wait_driver_idle();
    u_sink.pattern = READY_ALWAYS;
    if (!sb.model.sweep_enable || sb.model.register_either.exists(REG_CONTROL)) u_ring.reg_write(REG_CONTROL, 1);
    wait_marks_listed(40000);
    wait_cell_idle(idle_setting() + 40);

    // every stale queue is listed at its level once the tick has gone round
    tick();
    sb.drain_begin(sb.now);
    waited = 0;
    expected = sb.drain_missing;
    expected_note = expected * 3 / 4;
    while (sb.drain_missing > 0 && waited < state_words() * 10 + 6000) begin
      @(posedge clk);
      waited++;
      if (sb.drain_missing <= expected_note) begin
        sb.note($sformatf("final pass: %0d of %0d queues still to list after %0d cycles", sb.drain_missing, expected, waited));
        expected_note -= expected / 4;
      end
    end
    wait_cell_idle(idle_setting() + 40);
    sb.drain_report();
    sb.check_no_pending();
    sb.note($sformatf("final pass listed every queue in %0d cycles", waited));

    u_ring.reg_read(REG_UPDATE_COUNT, value);
    u_ring.reg_read(REG_CELL_COUNT, value);
    u_ring.reg_read(REG_ENTRY_COUNT, value);
    u_ring.reg_read(REG_EPOCH, value);
    u_ring.reg_read(REG_STATUS, value);
    u_ring.reg_read(REG_CONTROL, value);
    for (int i = 0; i < 6; i++) u_ring.state_read(rng.range(0, queue_count() - 1), value);
  endtask

  // Checks that a configuration binds into the bench from files of its own run after the summary. Each one
  // counts itself in extension_count at time zero and in extensions_done when it has finished.
  int extension_count = 0;
  int extensions_done = 0;
  bit extensions_due = 0;

  // Revision C0's counter addresses, read, written and read again after the ring run's summary. The other
  // revisions answer them as bad addresses.
  task automatic counter_addresses();
    logic [31:0] value;
    for (int address = 8; address <= 13; address++) begin
      u_ring.reg_read(16'(address), value);
      u_ring.reg_write(16'(address), ~value);
      u_ring.reg_read(16'(address), value);
    end
  endtask

  task automatic finish_run();
`ifdef CRQ_PROBES
    sb.note($sformatf("%0d state writes of updates checked", u_probes.state_writes_checked));
    if (u_monitor.transfers > 0 && u_probes.state_writes_checked == 0) sb.error("no state write of an update was checked");
    if (sb.model.revision_b0) begin
      sb.note($sformatf("level 0 runs: at most %0d entries from levels 1 to 3 in a row, %0d forced turns of up to %0d entries",
                        u_probes.longest_run, u_probes.forced_turns, u_probes.longest_turn));
      sb.note($sformatf("level 0 runs judged by the work at the packer's acceptance: at most %0d in a row, over 15 in %0d runs",
                        u_probes.accepted_run_max, u_probes.accepted_over));
    end
`endif
    $display("SUMMARY test %s: %0d updates, %0d cells, %0d entries, %0d ring accesses, %0d cycles, %0d errors",
             test, u_monitor.transfers, sb.cells, sb.entries, u_ring.accesses, sb.now, sb.errors);
    if (test == "epochs" && sb.errors == 0) begin
      tick_window();
      $display("SUMMARY test %s with the tick window: %0d ring accesses, %0d cycles, %0d errors",
               test, u_ring.accesses, sb.now, sb.errors);
    end
    if (test == "ring" && sb.errors == 0) begin
      counter_addresses();
      $display("SUMMARY test %s with the counter addresses: %0d ring accesses, %0d cycles, %0d errors",
               test, u_ring.accesses, sb.now, sb.errors);
    end
    extensions_due = 1;
    wait (extensions_done == extension_count);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", sb.errors);
      $fatal(1, "bench failed");
    end
  endtask

  // sustained workload

  task automatic test_workload();
    int latency;
    longint start;
    longint stop;
    longint taken;
    bit ring_running;

    for (int i = 0; i < 3; i++) begin
      quiet_latency(rng.range(0, queue_count() - 1), latency);
    end

    u_sink.pattern = READY_RANDOM;
    u_sink.percent = 92;
    u_upd.random_stream = 1;
    u_upd.rate_percent = 100;
    u_upd.near_percent = 12;
    start = sb.now;
    taken = u_monitor.transfers;
    ring_running = 1;
    fork
      begin
        for (int p = 1; p < PROFILES; p++) program_profile(p, 200 * p);
        while (ring_running) random_ring_access(1);
      end
      begin
        cycles(9000);
        tick();
        cycles(11000);
        ring_running = 0;
      end
    join
    stop = sb.now;
    u_upd.random_stream = 0;
    update_mps = real'(u_monitor.transfers - taken) / (real'(stop - start) * period_ns / 1000.0);
    sustained_ns[0] = real'(start) * period_ns;
    sustained_ns[1] = real'(stop) * period_ns;
    sb.note($sformatf("%0d updates in %0d cycles", u_monitor.transfers - taken, stop - start));

    drain();
    for (int i = 0; i < 2; i++) begin
      quiet_latency(rng.range(0, queue_count() - 1), latency);
    end
    foreach (latencies[i]) begin
      if (latencies[i] != latencies[0]) sb.error($sformatf("write latency %0d differs from %0d", latencies[i], latencies[0]));
    end
    latency = 0;
    foreach (latencies[i]) if (latencies[i] > latency) latency = latencies[i];
    if (update_mps < 780.0) sb.error($sformatf("sustained update rate %.1f M/s", update_mps));
    if (latency > WRITE_LATENCY) sb.error($sformatf("write latency %0d cycles", latency));
    $display("FIGURE update_mps %.1f", update_mps);
    $display("FIGURE write_latency_cycles %0d", latency);
    $display("FIGURE sustained_start_ns %.0f", sustained_ns[0]);
    $display("FIGURE sustained_end_ns %.0f", sustained_ns[1]);
  endtask

  // operations that meet on one state word or one bitmap word

  task automatic sweep_walk(int length);
    longint ready;
    longint elapsed;
    int word;
    int offset;
    int q;
    ready = sb.model.ready_time;
    sync_plan();
    fork
      tick();
    join_none
    for (int i = 0; i < length; i++) begin
      while (u_upd.directed.size() < 2) begin
        elapsed = sb.now - ready;
        offset = int'((elapsed / 64) % 7) - 3;
        word = int'((elapsed / 8 + offset + state_words()) % state_words());
        q = word * 8 + rng.range(0, 7);
        plan(q, other_level(q));
      end
      @(posedge clk);
    end
    wait_driver_idle();
  endtask

  task automatic same_word_spacings();
    int words [2];
    int a;
    int b;
    int first;
    int spacing;
    bit covered [6];
    logic [31:0] value;

    for (int p = 1; p <= 3; p++) program_profile(p, 150 * p + 100);
    for (int i = 0; i < 2; i++) begin
      words[i] = rng.range(0, state_words() - 1);
      for (int lane = 0; lane < 8; lane++) if (lane % 4 != 0) set_profile(words[i] * 8 + lane, lane % 4);
    end
    wait_driver_idle();
    sync_plan();
    for (int s = 0; s < 6; s++) covered[s] = 0;

    for (int s = 1; s <= 5; s++) begin
      for (int rep = 0; rep < 4; rep++) begin
        // two lanes of one word
        a = rng.range(0, 7);
        b = (a + rng.range(1, 7)) % 8;
        first = u_upd.accepted_at.size();
        plan(words[rep % 2] * 8 + a, other_level(words[rep % 2] * 8 + a));
        plan(words[rep % 2] * 8 + b, other_level(words[rep % 2] * 8 + b), s - 1);
        wait_driver_idle();
        spacing = int'(u_upd.accepted_at[first + 1] - u_upd.accepted_at[first]);
        if (spacing >= 1 && spacing <= 5) covered[spacing] = 1;
        cycles(8);

        // one lane twice: the second result depends on the first
        a = words[rep % 2] * 8 + rng.range(0, 7);
        u_upd.push(a, depth_to(sb.model.profile[a], planned[a], 2'd2));
        u_upd.push(a, sb.model.down[sb.model.profile[a]][1], s - 1);
        planned[a] = next_level(sb.model.down[sb.model.profile[a]][1], 2'd2,
                                sb.model.up[sb.model.profile[a]], sb.model.down[sb.model.profile[a]]);
        wait_driver_idle();
        cycles(8);
      end
    end

    // a burst over every lane
    for (int rep = 0; rep < 3; rep++) begin
      for (int lane = 0; lane < 8; lane++) plan(words[rep % 2] * 8 + lane, other_level(words[rep % 2] * 8 + lane));
      wait_driver_idle();
      cycles(6);
    end

    for (int s = 1; s <= 5; s++) begin
      if (!covered[s]) sb.error($sformatf("updates to one word at spacing %0d never happened", s));
    end
    cycles(20);
    for (int i = 0; i < 2; i++) begin
      for (int lane = 0; lane < 8; lane++) u_ring.state_read(words[i] * 8 + lane, value);
    end
  endtask

  // Marks that land in the bitmap word the scanner is loading, at each offset
  task automatic scanner_load_offsets();
    int base;
    int first;
    int second;
    sync_plan();
    for (int offset = 0; offset < 16; offset++) begin
      for (int variant = 0; variant < 3; variant++) begin
        base = rng.range(0, bitmap_words() - 1) * 64;
        first = base + rng.range(0, 63);
        second = base + ((first - base + rng.range(1, 63)) % 64);
        case (variant)
          0: begin
            plan(first, 2'd3);
            plan(second, 2'd3, offset);
          end
          1: begin
            plan(second, 2'd3);
            plan(first, 2'd3);
            plan(second, 2'd1, offset);
          end
          default: begin
            plan(second, 2'd3);
            plan(first, 2'd3);
            plan(second, 2'd2, offset);
            plan(second, 2'd3);
          end
        endcase
        wait_driver_idle();
        cycles(30);
      end
    end
  endtask

  task automatic test_hazards();
    sweep_walk(4000);
    same_word_spacings();
    scanner_load_offsets();
    // epoch 1 lasts beyond a second visit of every word, so a lost sweep write shows as a second listing
    u_upd.random_stream = 1;
    u_upd.rate_percent = 30;
    while (sb.now - sb.model.last_tick_time < state_words() * 13) @(posedge clk);
    u_upd.random_stream = 0;
  endtask

  // back-pressure patterns on the cell stream

  task automatic test_stalls();
    u_ring.reg_write(REG_IDLE_CYCLES, 3);
    u_upd.random_stream = 1;
    u_upd.rate_percent = 70;
    u_upd.queue_low = 0;
    u_upd.queue_high = 4095;

    u_sink.pattern = READY_ALTERNATE;
    cycles(2500);
    u_sink.pattern = READY_RANDOM;
    u_sink.percent = 50;
    cycles(2000);
    u_sink.percent = 15;
    cycles(2000);
    u_sink.pattern = READY_HOLD_LOW;
    cycles(1500);
    u_sink.pattern = READY_ALWAYS;
    cycles(500);
    u_sink.pattern = READY_BURSTS;
    u_sink.stall_low = 20;
    u_sink.stall_high = 600;
    cycles(3000);
    u_ring.reg_write(REG_IDLE_CYCLES, 0);
    u_sink.pattern = READY_RANDOM;
    u_sink.percent = 80;
    u_upd.queue_high = queue_count() - 1;
    cycles(2000);
    u_upd.random_stream = 0;
    u_ring.reg_write(REG_IDLE_CYCLES, 64);
  endtask

  // registers, frames and the read-modify-write race

  task automatic test_ring();
    logic [31:0] value;
    logic [15:0] words [$];
    access_t result;
    int lost;
    int count;
    logic [15:0] bad [] = '{16'h007, 16'h008, 16'h03F, 16'h046, 16'h047, 16'h04E, 16'h07F, 16'h080,
                            16'h0C0, 16'h140, 16'h1040, 16'h8001, 16'hFFFF};
    int q;
    int p;

    // reset values
    for (int a = 0; a <= 6; a++) u_ring.reg_read(16'(a), value);
    for (int profile_index = 0; profile_index < PROFILES; profile_index++) begin
      for (int b = 1; b <= 3; b++) begin
        for (int d = 0; d < 2; d++) u_ring.reg_read(threshold_address(profile_index, b, d), value);
      end
    end

    // background traffic on the upper half while we work on the lower half
    u_upd.random_stream = 1;
    u_upd.rate_percent = 40;
    u_upd.queue_low = queue_count() / 2;
    u_upd.queue_high = queue_count() - 1;

    // bad addresses and commands
    foreach (bad[i]) u_ring.reg_read(bad[i], value);
    u_ring.reg_write(16'h046, 32'hFFFF_FFFF);
    u_ring.reg_write(16'h080, 32'h0000_1234);
    u_ring.reg_write(16'h1001, 32'h0000_0005);
    u_ring.reg_read(16'h044, value);
    u_ring.reg_read(16'h045, value);
    u_ring.reg_read(REG_IDLE_CYCLES, value);
    for (int c = 4; c < 8; c++) u_ring.bad_command(3'(c));

    // widths of the writable registers
    u_ring.reg_write(REG_IDLE_CYCLES, 32'hFFFF_FF05);
    u_ring.reg_read(REG_IDLE_CYCLES, value);
    u_ring.reg_write(REG_IDLE_CYCLES, 32'h0000_0000);
    u_ring.reg_read(REG_IDLE_CYCLES, value);
    u_ring.reg_write(REG_IDLE_CYCLES, 64);
    u_ring.reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    u_ring.reg_read(REG_CONTROL, value);
    u_ring.reg_write(REG_CONTROL, 32'h0000_0001);
    u_ring.reg_read(REG_CONTROL, value);
    set_threshold(6, 3, 1, 20'hFFFFF);
    u_ring.reg_write(threshold_address(6, 3, 0), 32'hFFFF_FFFF);
    u_ring.reg_read(threshold_address(6, 3, 0), value);
    u_ring.reg_read(threshold_address(6, 3, 1), value);
    for (int i = 0; i < 10; i++) begin
      p = rng.range(1, 7);
      set_threshold(p, rng.range(1, 3), rng.range(0, 1), 20'(rng.next()));
      u_ring.reg_read(threshold_address(p, rng.range(1, 3), rng.range(0, 1)), value);
    end
    // every threshold of every profile, written and read back
    for (int p2 = 0; p2 < PROFILES; p2++) program_profile(p2, 120 * p2 + 60);
    for (int p2 = 0; p2 < PROFILES; p2++) begin
      for (int b = 1; b <= 3; b++) begin
        for (int d = 0; d < 2; d++) u_ring.reg_read(threshold_address(p2, b, d), value);
      end
    end

    // read-only registers ignore writes
    u_ring.reg_write(REG_EPOCH, 32'h0000_0005);
    u_ring.reg_read(REG_EPOCH, value);
    u_ring.reg_write(REG_UPDATE_COUNT, 32'h0000_0000);
    u_ring.reg_read(REG_UPDATE_COUNT, value);
    u_ring.reg_write(REG_CELL_COUNT, 32'h1234_5678);
    u_ring.reg_read(REG_CELL_COUNT, value);
    u_ring.reg_write(REG_ENTRY_COUNT, 32'hFFFF_FFFF);
    u_ring.reg_read(REG_ENTRY_COUNT, value);

    // tick_early, set by two ticks with the sweep off, cleared by writing 1
    u_ring.reg_write(REG_CONTROL, 0);
    tick();
    cycles(100);
    tick();
    u_ring.reg_read(REG_STATUS, value);
    u_ring.reg_write(REG_STATUS, 32'hFFFF_FFFB);
    u_ring.reg_read(REG_STATUS, value);
    u_ring.reg_write(REG_STATUS, 32'h0000_0004);
    u_ring.reg_read(REG_STATUS, value);
    u_ring.reg_write(REG_CONTROL, 1);

    // a new threshold and a new profile change what later updates do
    wait_driver_idle();
    sync_plan();
    q = rng.range(0, queue_count() / 2 - 1);
    set_threshold(0, 2, 0, 20'd500);
    u_upd.push(q, 20'd600);
    wait_driver_idle();
    cycles(10);
    u_ring.state_read(q, value);
    set_threshold(0, 2, 0, 20'd1024);
    q = rng.range(0, queue_count() / 2 - 1);
    set_profile(q, 5);
    u_upd.push(q, sb.model.up[5][0] - 1);
    u_upd.push(q, sb.model.up[5][1]);
    wait_driver_idle();
    cycles(10);
    u_ring.state_read(q, value);

    // software reads an entry, an update changes the level, software writes the profile back
    for (int i = 0; i < 6; i++) begin
      q = rng.range(0, queue_count() / 2 - 1);
      sync_plan();
      u_ring.state_read(q, value);
      plan(q, other_level(q), i);
      if (i % 2 == 0) wait_driver_idle();
      u_ring.profile_write(q, {24'b0, value[7:3], 3'(rng.range(0, 7))});
      wait_driver_idle();
      u_ring.state_read(q, value);
    end

    // frames for further nodes, responses passing through, and frames back to back
    u_ring.access(CMD_REG_READ, 16'h0001, 0, 8'd1, result);
    u_ring.access(CMD_STATE_READ, 16'h0123, 32'hDEAD_BEEF, 8'd255, result);
    words = '{16'hA400, 16'h1234, 16'h5678};
    u_ring.frames(words, 0, 0, result);
    words = '{16'h0002, 16'h0003, 16'h0000, 16'h0000};
    u_ring.request_words(CMD_REG_READ, REG_IDLE_CYCLES, 0, 8'd0, words);
    u_ring.frames(words, 1, CMD_REG_READ, result);
    if (!result.answered || result.data != 32'(sb.model.idle_cycles)) begin
      sb.error($sformatf("read after a passing frame gave %h", result.data));
    end
    if (u_ring.forwarded_words < 15) sb.error($sformatf("only %0d words were passed on", u_ring.forwarded_words));

    // a second request while the node is busy is dropped without a response
    for (int gap = 0; gap < 3; gap++) begin
      words.delete();
      u_ring.request_words(CMD_REG_WRITE, REG_IDLE_CYCLES, 32'(70 + gap), 8'd0, words);
      u_ring.request_words(CMD_REG_READ, REG_EPOCH, 0, 8'd0, words);
      u_ring.frames(words, 1, CMD_REG_WRITE, result, 4, gap);
      if (result.answered && result.status == STATUS_DONE) sb.model.register_write(REG_IDLE_CYCLES, 32'(70 + gap), sb.now);
      u_ring.reg_read(REG_IDLE_CYCLES, value);
    end
    u_ring.reg_write(REG_IDLE_CYCLES, 64);

    // The master breaks its one-access rule here: frames for the next nodes follow a request, after a
    // pause of zero to three cycles, back to back. The response must wait for the end of a frame and
    // take the place of the frame that starts there.
    for (int gap = 0; gap < 4; gap++) begin
      count = 4 + 3 * gap;
      lost = u_ring.lost_frames;
      words.delete();
      u_ring.request_words(CMD_REG_READ, REG_IDLE_CYCLES, 0, 8'd0, words);
      for (int i = 0; i < count; i++) begin
        if (i % 3 == 2) words = {words, 16'hA000 | 16'(i), 16'(rng.next()), 16'(rng.next())};
        else u_ring.request_words(CMD_STATE_READ, 16'(rng.next()), rng.next(), 8'(rng.range(1, 200)), words);
      end
      u_ring.frames(words, 1, CMD_REG_READ, result, 4, gap);
      if (!result.answered || result.status != STATUS_DONE || result.data != 32'(sb.model.idle_cycles)) begin
        sb.error($sformatf("read behind %0d passing frames gave status %0d and %h", count, result.status, result.data));
      end
      if (u_ring.lost_frames - lost != 1) begin
        sb.error($sformatf("%0d of %0d frames behind a request were lost, expected one", u_ring.lost_frames - lost, count));
      end
      sb.note($sformatf("read behind %0d frames answered after %0d ring cycles", count, u_ring.response_edge - u_ring.taken_edge));
    end
    u_upd.random_stream = 0;
  endtask

  // ring reset in the middle of each kind of access, then a write and a read at once

  task automatic test_ring_reset();
    logic [31:0] value;
    access_t result;
    int q;
    int kind;
    int delay;

    u_upd.random_stream = 1;
    u_upd.rate_percent = 50;
    u_upd.queue_low = 0;
    u_upd.queue_high = queue_count() / 2 - 1;
    u_sink.pattern = READY_RANDOM;
    u_sink.percent = 85;

    for (int trial = 0; trial < 16; trial++) begin
      kind = trial % 4;
      delay = (trial / 4) * 7 + rng.range(0, 6);
      q = rng.range(queue_count() / 2, queue_count() - 1);
      fork
        begin
          case (kind)
            0: u_ring.reg_read(REG_UPDATE_COUNT, value);
            1: u_ring.reg_write(REG_IDLE_CYCLES, 32'(rng.range(2, 100)));
            2: u_ring.state_read(q, value);
            default: u_ring.profile_write(q, 32'(rng.range(0, 7)));
          endcase
        end
        begin
          repeat (delay) @(posedge ring_clk);
          ring_reset(rng.range(2, 6));
        end
      join
      u_ring.reg_write(REG_IDLE_CYCLES, 32'(rng.range(2, 100)));
      u_ring.reg_read(REG_IDLE_CYCLES, value);
      u_ring.profile_write(q, 32'(rng.range(0, 7)));
      u_ring.state_read(q, value);
      u_ring.reg_read(REG_UPDATE_COUNT, value);
    end
    u_ring.reg_write(REG_IDLE_CYCLES, 64);
    u_upd.random_stream = 0;
    if (sb.model.revision_b0) cut_status_writes();
  endtask

  // core reset at each beat of a cell, in mid-traffic, and accesses right after

  task automatic test_core_reset();
    logic [31:0] value;
    int q;
    int waited;

    for (int beat = 0; beat < 4; beat++) begin
      wait_quiet();
      sync_plan();
      u_ring.reg_write(REG_IDLE_CYCLES, 8);
      u_sink.count_beats(beat);
      // one cell in flight and more waiting behind it
      for (int i = 0; i < 3; i++) begin
        q = rng.range(0, queue_count() - 1);
        plan(q, other_level(q));
        wait_driver_idle();
        cycles(30);
      end
      waited = 0;
      while (!(u_monitor.offered && u_monitor.beat == beat) && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 500) sb.error($sformatf("could not hold beat %0d of a cell", beat));
      fork
        core_reset(30 + beat * 10, 0.25 + 0.2 * beat);
        begin
          cycles(5 + beat * 4);
          u_sink.pattern = READY_RANDOM;
          u_sink.percent = 40;
          u_ring.reg_read(REG_CONTROL, value);
        end
      join
      tick();
      u_sink.pattern = READY_ALWAYS;
      u_ring.reg_read(REG_STATUS, value);
      u_ring.state_read(rng.range(0, queue_count() - 1), value);
      wait_for_ready();
      u_ring.reg_read(REG_EPOCH, value);
    end

    // the last beat of a cell taken on the first, second or third edge of a reset, with the next
    // cell waiting behind it, which must then stay in its buffer
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      wait_quiet();
      sync_plan();
      u_ring.reg_write(REG_IDLE_CYCLES, 4);
      u_sink.count_beats(3);
      for (int i = 0; i < 3; i++) begin
        q = rng.range(0, queue_count() - 1);
        plan(q, other_level(q));
        wait_driver_idle();
        cycles(20);
      end
      waited = 0;
      while (!(u_monitor.offered && u_monitor.beat == 3) && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 500) sb.error("could not hold the last beat of a cell");
      // the sink raises cell_ready after the edge in edge_index cycles, the reset falls after the next one
      @(posedge clk);
      #(0.2);
      u_sink.take_count = u_sink.taken + 1;
      u_sink.pattern = READY_HOLD_LOW;
      fork
        begin
          cycles(edge_index - 1);
          #(0.2);
          u_sink.pattern = READY_COUNT;
        end
        core_reset(20, 0.25);
      join
      u_sink.pattern = READY_ALWAYS;
      wait_for_ready();
    end

    // mid-traffic resets of different lengths and phases, every update slot offered
    u_upd.random_stream = 1;
    u_upd.rate_percent = 100;
    u_sink.pattern = READY_RANDOM;
    u_sink.percent = 90;
    for (int trial = 0; trial < 4; trial++) begin
      cycles(rng.range(300, 900));
      fork
        core_reset(trial == 0 ? 2 : rng.range(3, 40), 0.1 + 0.25 * trial);
        begin
          cycles(1);
          u_ring.reg_read(REG_UPDATE_COUNT, value);
        end
      join
      cycles(2);
      u_ring.reg_read(REG_IDLE_CYCLES, value);
      u_ring.state_read(rng.range(0, queue_count() - 1), value);
      while (!u_monitor.running) @(posedge clk);
      u_ring.state_read(int'(u_upd.upd_queue), value);
      u_ring.reg_read(REG_UPDATE_COUNT, value);
    end
    u_upd.random_stream = 0;
  endtask

  // after a core reset the chip programs the block again and replays one update per queue

  task automatic test_replay();
    logic [19:0] depth [QUEUES];
    logic [2:0] profile [QUEUES];
    logic [19:0] thresholds [PROFILES][3][2];
    int levels [4];

    for (int p = 1; p < PROFILES; p++) program_profile(p, 180 * p);
    for (int i = 0; i < 24; i++) set_profile(rng.range(0, queue_count() - 1), rng.range(1, 7));
    u_upd.random_stream = 1;
    u_upd.rate_percent = 100;
    cycles(4000);

    // what the chip keeps of its queues
    u_upd.random_stream = 0;
    wait_driver_idle();
    for (int q = 0; q < queue_count(); q++) begin
      depth[q] = sb.model.last_depth[q];
      profile[q] = sb.model.profile[q];
    end
    for (int p = 0; p < PROFILES; p++) begin
      for (int b = 0; b < 3; b++) begin
        thresholds[p][b][0] = sb.model.up[p][b];
        thresholds[p][b][1] = sb.model.down[p][b];
      end
    end

    // the reset comes in mid-traffic, so the updates before it are lost with the state
    u_upd.random_stream = 1;
    cycles(200);
    core_reset(25, 0.4);
    u_upd.random_stream = 0;
    wait_for_ready();
    wait_driver_idle();

    for (int p = 0; p < PROFILES; p++) begin
      for (int b = 1; b <= 3; b++) begin
        for (int d = 0; d < 2; d++) begin
          if (thresholds[p][b - 1][d] != sb.model.threshold(p, b, d)) set_threshold(p, b, d, thresholds[p][b - 1][d]);
        end
      end
    end
    for (int q = 0; q < queue_count(); q++) if (profile[q] != 0) set_profile(q, profile[q]);
    sb.note("replay of one update per queue");
    for (int q = 0; q < queue_count(); q++) begin
      u_upd.push(q, depth[q]);
      if (u_upd.directed.size() > 8) @(posedge clk);
      while (u_upd.directed.size() > 8) @(posedge clk);
    end
    wait_driver_idle();
    wait_marks_listed(40000);
    for (int l = 0; l < 4; l++) levels[l] = 0;
    for (int q = 0; q < queue_count(); q++) begin
      levels[sb.model.level[q]]++;
      if (sb.model.level[q] != next_level(depth[q], 2'd0, sb.model.up[profile[q]], sb.model.down[profile[q]])) begin
        sb.error($sformatf("queue %0d replayed to level %0d", q, sb.model.level[q]));
      end
    end
    sb.note($sformatf("after the replay: %0d, %0d, %0d and %0d queues at levels 0 to 3",
                      levels[0], levels[1], levels[2], levels[3]));
  endtask

  // epochs and the sweep

  task automatic test_epochs();
    logic [31:0] value;
    longint cells_before;
    longint enabled;

    // a stream that keeps every slot busy without changing a level, so the sweep gets one slot in eight
    u_upd.random_stream = 1;
    u_upd.rate_percent = 100;
    u_upd.zero_depth = 1;

    // Right after the reset every queue goes stale, and the sweep lists them from word 0 up; the
    // scoreboard holds each of these listings to the slots the sweep can have had. The scanner
    // keeps pace with the sweep, so the listing is every queue once, ascending with one wrap.
    tick();
    sb.drain_begin(sb.now);
    sb.record_order = 1;
    while (sb.drain_missing > 0 && sb.now - sb.drain_start < state_words() * 10) @(posedge clk);
    sb.drain_report();
    sb.check_sweep_order();

    u_ring.reg_write(REG_CONTROL, 0);
    wait_cell_idle(idle_setting() + 30);
    tick();
    cells_before = sb.cells;
    cycles(1500);
    if (sb.cells != cells_before) sb.error("cells came with the sweep off and nothing marked");
    tick();
    u_ring.reg_read(REG_STATUS, value);
    u_ring.reg_write(REG_STATUS, 4);
    u_ring.reg_read(REG_STATUS, value);
    u_ring.reg_read(REG_EPOCH, value);

    u_ring.reg_write(REG_CONTROL, 1);
    enabled = sb.now;
    cycles(4000);
    tick();
    u_ring.reg_read(REG_STATUS, value);
    u_ring.reg_read(REG_EPOCH, value);

    // the words visited before the tick are stale again and come round on their next visit
    sb.drain_begin(enabled);
    while (sb.drain_missing > 0 && sb.now - enabled < state_words() * 20 + 4000) @(posedge clk);
    sb.drain_report();
    sb.note($sformatf("every stale queue listed %0d cycles after the sweep was enabled", sb.now - enabled));
    u_ring.reg_read(REG_STATUS, value);
    u_upd.random_stream = 0;
    u_upd.zero_depth = 0;

    held_back_epoch();
  endtask

  // A level 0 queue whose mark waits behind a held cell port keeps its report epoch over three
  // ticks a sweep pass apart, and so do the queues that the sweep marked in the first of them.
  // Once listed, it takes the current epoch at the next visit.
  task automatic held_back_epoch();
    logic [31:0] value;
    int q;
    int other;
    logic [2:0] kept;
    logic [2:0] marked;
    longint released;
    bit listed;

    stall_scanner();
    sync_plan();
    q = free_region(rng.range(8, 100) * 64, 64) + rng.range(0, 63);
    other = free_region(rng.range(110, scaled(200)) * 64, 64) + rng.range(0, 63);
    u_ring.state_read(q, value);
    kept = value[2:0];
    plan(q, 2'd1);
    plan(q, 2'd0, 20);
    wait_driver_idle();

    for (int round = 0; round < 3; round++) begin
      tick();
      cycles(state_words() * 8 + 400);
      u_ring.state_read(q, value);
      if (value[7:6] != 2'd0 || value[2:0] != kept) begin
        sb.error($sformatf("held queue %0d read %h after %0d ticks, expected level 0 and report epoch %0d",
                           q, value[7:0], round + 1, kept));
      end
      u_ring.state_read(other, value);
      if (round == 0) marked = 3'(sb.model.epoch_now());
      if (value[2:0] != marked) begin
        sb.error($sformatf("queue %0d marked by the sweep read report epoch %0d after %0d ticks, expected %0d",
                           other, value[2:0], round + 1, marked));
      end
    end

    u_sink.pattern = READY_ALWAYS;
    released = sb.now;
    listed = 0;
    while (!listed && sb.now - released < queue_count() * 2) begin
      @(posedge clk);
      foreach (sb.cell_log[i]) begin
        if (sb.cell_log[i].level == 0 && sb.cell_log[i].first_beat >= released) begin
          foreach (sb.cell_log[i].queues[k]) if (sb.cell_log[i].queues[k] == q) listed = 1;
        end
      end
      sb.cell_log.delete();
    end
    sb.keep_cells = 0;
    if (!listed) sb.error($sformatf("held queue %0d was not listed after cell_ready returned", q));
    cycles(state_words() * 8 + 400);
    u_ring.state_read(q, value);
    if (value[2:0] != 3'(sb.model.epoch_now())) begin
      sb.error($sformatf("queue %0d read report epoch %0d a sweep pass after it was listed, expected %0d",
                         q, value[2:0], sb.model.epoch_now()));
    end
  endtask

  // Edges of the tick_early window

  // The sweep's grants while the window phase watches, by the edge that takes each. With no update, no ring
  // state access and no waiting clear, every slot that upd_ready refuses is the sweep's.
  bit window_watch;
  longint window_grants [$];

  // The watcher is started by the phase alone. A process of its own from time 0 reorders the simulator's
  // events and moves a cell across the summary line of another run.
  task automatic watch_grants();
    while (window_watch) begin
      @(negedge clk);
      if (window_watch && u_monitor.running && upd_ready === 1'b0) window_grants.push_back(sb.now + 1);
    end
  endtask

  function automatic int grants_between(longint first, longint last);
    int count;
    count = 0;
    foreach (window_grants[i]) if (window_grants[i] >= first && window_grants[i] <= last) count++;
    return count;
  endfunction

  function automatic bit granted_on(longint target);
    foreach (window_grants[i]) if (window_grants[i] == target) return 1;
    return 0;
  endfunction

  // epoch_tick high for the one edge given
  task automatic tick_on(longint target);
    @(posedge clk);
    #(0.1);
    while (sb.now < target - 1) begin
      @(posedge clk);
      #(0.1);
    end
    if (sb.now != target - 1) sb.error($sformatf("the tick aimed at edge %0d came on edge %0d", target, sb.now + 1));
    sb.note($sformatf("epoch tick sampled on edge %0d", target));
    epoch_tick = 1;
    @(posedge clk);
    #(0.1) epoch_tick = 0;
  endtask

  // Appended to the epochs run, after its summary, so that the run's earlier lines stay as they were. A tick
  // sampled on edge T counts the words granted on edges P + 2 to T after the tick of edge P. The first pair of
  // ticks is 8 W cycles apart with grants on both edges P + 1 and T + 1, which count for neither epoch, so the
  // window holds W - 1 words and the flag must set. The last pair is 8 W - 6 cycles apart with grants on edges
  // P + 2 and T, so it holds all W words and must not.
  task automatic tick_window();
    logic [31:0] value;
    longint ticks [4];
    int words;
    int counted;
    bit early;

    words = state_words();
    sb.note($sformatf("tick window: ticks aimed at the sweep's grants, %0d words a pass", words));
    wait_driver_idle();
    u_ring.reg_write(REG_STATUS, 4);
    window_grants.delete();
    window_watch = 1;
    fork
      watch_grants();
    join_none
    while (window_grants.size() == 0) @(posedge clk);

    ticks[0] = window_grants[0] + 31;
    ticks[1] = ticks[0] + 8 * words;
    ticks[2] = ticks[1] + 8 * 128 + 7;
    ticks[3] = ticks[2] + 8 * words - 6;
    tick_on(ticks[0]);
    u_ring.reg_write(REG_STATUS, 4);

    for (int i = 1; i < 4; i++) begin
      tick_on(ticks[i]);
      cycles(2);
      u_ring.reg_read(REG_STATUS, value);
      counted = grants_between(ticks[i - 1] + 2, ticks[i]);
      early = counted < words;
      sb.note($sformatf("tick window: %0d words granted on edges %0d to %0d, STATUS.tick_early %0d",
                        counted, ticks[i - 1] + 2, ticks[i], value[2]));
      if (value[2] !== early) begin
        sb.error($sformatf("STATUS.tick_early read %0d after %0d of %0d sweep words between the ticks of edges %0d and %0d",
                           value[2], counted, words, ticks[i - 1], ticks[i]));
      end
      if (value[2]) u_ring.reg_write(REG_STATUS, 4);
    end
    window_watch = 0;

    // the aim itself
    if (grants_between(ticks[0] + 2, ticks[1]) != words - 1 || !granted_on(ticks[0] + 1) || !granted_on(ticks[1] + 1)) begin
      sb.error($sformatf("tick window: the ticks of edges %0d and %0d missed the grants on the edges after them",
                         ticks[0], ticks[1]));
    end
    if (grants_between(ticks[2] + 2, ticks[3]) != words || !granted_on(ticks[2] + 2) || !granted_on(ticks[3])) begin
      sb.error($sformatf("tick window: the ticks of edges %0d and %0d missed the grants on edges %0d and %0d",
                         ticks[2], ticks[3], ticks[2] + 2, ticks[3]));
    end
  endtask

  // cell rules

  // Hold cell_ready low and fill every cell buffer, so that the scanner stops behind them. The
  // fillers are marks at level 0, which every later mark overtakes.
  task automatic stall_scanner();
    int fillers [$];
    int q;
    wait_quiet();
    sync_plan();
    while (fillers.size() < 8) begin
      q = rng.range(queue_count() - 2048, queue_count() - 1);
      if (planned[q] == 0) begin
        plan(q, 2'd1);
        fillers.push_back(q);
      end
    end
    wait_quiet();
    u_sink.pattern = READY_HOLD_LOW;
    u_ring.reg_write(REG_IDLE_CYCLES, 1);
    foreach (fillers[i]) begin
      plan(fillers[i], 2'd0);
      wait_driver_idle();
      cycles(12);
    end
    u_ring.reg_write(REG_IDLE_CYCLES, 64);
    sync_plan();
    sb.cell_log.delete();
    sb.keep_cells = 1;
  endtask

  // In B0 level 0 takes a turn after 15 entries of a higher level while it has work, and the fillers left
  // in the scanner are such work. A run that must pack without a break has them moved to another level.
  task automatic fillers_away(logic [1:0] run_level);
    if (!sb.model.revision_b0) return;
    for (int q = queue_count() - 2048; q < queue_count(); q++) begin
      if (sb.model.pending[q] && sb.model.level[q] == 2'd0) plan(q, run_level == 2'd1 ? 2'd3 : 2'd1);
    end
    wait_driver_idle();
    sync_plan();
  endtask

  task automatic release_scanner();
    wait_driver_idle();
    cycles(20);
    u_sink.pattern = READY_ALWAYS;
    wait_marks_listed(3000);
    wait_cell_idle(100);
    sb.keep_cells = 0;
  endtask

  // The cells of one level whose entries fall in [low, high], in the order they came
  function automatic void cells_in(logic [1:0] level, int low, int high, ref cell_t found [$]);
    found.delete();
    foreach (sb.cell_log[i]) begin
      if (sb.cell_log[i].level == level && sb.cell_log[i].queues[0] >= low && sb.cell_log[i].queues[0] <= high) begin
        found.push_back(sb.cell_log[i]);
      end
    end
  endfunction

  function automatic void expect_counts(string name, cell_t found [$], int counts [$]);
    string seen;
    bit same;
    seen = "";
    foreach (found[i]) seen = {seen, $sformatf(" %0d", found[i].count)};
    same = found.size() == counts.size();
    foreach (counts[i]) if (same && found[i].count != counts[i]) same = 0;
    if (!same) sb.error($sformatf("%s: cells of%s entries", name, seen));
  endfunction

  // The first 64-aligned start at or after base whose queues are all at level 0
  function automatic int free_region(int base, int length);
    bit clear;
    for (int start = base; start + length < queue_count() - 2048; start += 64) begin
      clear = 1;
      for (int q = start; q < start + length && clear; q++) if (planned[q] != 0) clear = 0;
      if (clear) return start;
    end
    sb.error($sformatf("no queues at level 0 from %0d", base));
    return base;
  endfunction

  // Cell sizes that the close rules give for one ascending run of one level packed without a pause,
  // and the code bits each cell uses
  function automatic void pack_counts(int queues [$], ref int counts [$], ref int bits [$]);
    int count;
    int used;
    int length;
    counts.delete();
    bits.delete();
    count = 0;
    used = 0;
    foreach (queues[i]) begin
      if (count == 0) begin
        count = 1;
        continue;
      end
      length = code_length(queues[i] - queues[i - 1]);
      if (count == CELL_ENTRIES || used + length > CODE_BITS) begin
        counts.push_back(count);
        bits.push_back(used);
        count = 1;
        used = 0;
      end else begin
        count++;
        used += length;
      end
    end
    counts.push_back(count);
    bits.push_back(used);
  endfunction

  // One run of level 2 marks at the given offsets from a free base, written while the scanner is
  // stalled. Three decoy marks in the words below go first, so that the level's held and
  // prefetched words are taken when the run is written and the scanner finds the run whole.
  task automatic packed_run(string name, int offsets [$], ref int bits [$]);
    int run [$];
    int counts [$];
    int base;
    cell_t found [$];
    int length;
    int start;
    sync_plan();
    length = offsets[$] + 1 + 3 * 64;
    start = free_region(rng.range(0, 60) * 64, length);
    if (sb.last_at_level[2] >= start && sb.last_at_level[2] < start + length) begin
      start = free_region(sb.last_at_level[2] + 64 - sb.last_at_level[2] % 64, length);
    end
    base = start + 3 * 64;
    stall_scanner();
    fillers_away(2'd2);
    for (int i = 3; i >= 1; i--) begin
      run.push_back(base - 64 * i);
      plan(base - 64 * i, 2'd2, 10);
    end
    wait_driver_idle();
    cycles(10);
    foreach (offsets[i]) begin
      run.push_back(base + offsets[i]);
      plan(base + offsets[i], 2'd2);
    end
    release_scanner();
    pack_counts(run, counts, bits);
    cells_in(2'd2, run[0], run[$], found);
    expect_counts(name, found, counts);
  endtask

  // The first of count bitmap words, all at level 0
  function automatic int free_words(int count);
    return free_region(64, count * 64) / 64;
  endfunction

  // A bitmap word w, w % 32 == phase, with words w - 4 to w all at level 0
  function automatic int order_region(int phase);
    bit clear;
    for (int word = 32 + phase; word + 1 < (queue_count() - 2048) / 64; word += 32) begin
      clear = 1;
      for (int q = (word - 4) * 64; q < (word + 1) * 64 && clear; q++) if (planned[q] != 0) clear = 0;
      if (clear) return word;
    end
    sb.error("no free words for the order test");
    return 32 + phase;
  endfunction

  task automatic test_cells();
    int latency;
    int base;
    int q;
    int last;
    int y;
    int z;
    logic [7:0] idle_values [] = '{8'd0, 8'd1, 8'd5, 8'd64, 8'd255};
    cell_t found [$];
    int counts [$];
    int levels_order [$];
    int run [$];
    int bits [$];
    int word;
    int decoys [$];
    logic [1:0] level;
    logic [1:0] spread_levels [] = '{2'd2, 2'd2, 2'd3, 2'd1, 2'd0};

    // marks spread over many words of one level, written in random order behind three decoys in the
    // lowest words, come out in one ascending run; level 3 has just listed a queue in the middle
    foreach (spread_levels[trial]) begin
      level = spread_levels[trial];
      sync_plan();
      word = free_words(40);
      run.delete();
      decoys.delete();
      for (int i = 0; i < 3; i++) decoys.push_back((word + i) * 64 + 1);
      for (int i = 3; i < 40; i += trial == 1 ? 2 : 1) run.push_back((word + i) * 64 + rng.range(0, 63));
      if (level == 0) begin
        foreach (decoys[i]) plan(decoys[i], 2'd1);
        foreach (run[i]) plan(run[i], 2'd1);
      end
      if (level != 3) plan((word + 20) * 64 + 33, 2'd3);
      wait_quiet();
      stall_scanner();
      foreach (decoys[i]) plan(decoys[i], level, 10);
      wait_driver_idle();
      cycles(10);
      run.shuffle();
      foreach (run[i]) plan(run[i], level);
      release_scanner();
      levels_order.delete();
      foreach (sb.cell_log[i]) begin
        if (sb.cell_log[i].level == level) begin
          foreach (sb.cell_log[i].queues[k]) begin
            if (sb.cell_log[i].queues[k] >= word * 64 && sb.cell_log[i].queues[k] < (word + 40) * 64) begin
              levels_order.push_back(sb.cell_log[i].queues[k]);
            end
          end
        end
      end
      for (int i = 1; i < levels_order.size(); i++) begin
        if (levels_order[i] <= levels_order[i - 1]) begin
          sb.error($sformatf("level %0d listed queue %0d after %0d, though every mark was there before the scanner went on",
                             level, levels_order[i], levels_order[i - 1]));
          break;
        end
      end
      if (levels_order.size() != run.size() + 3) begin
        sb.error($sformatf("%0d of %0d spread marks listed at level %0d", levels_order.size(), run.size() + 3, level));
      end

      // back to level 0, so that the later tests find room
      foreach (decoys[i]) plan(decoys[i], 2'd0);
      foreach (run[i]) plan(run[i], 2'd0);
      if (level != 3) plan((word + 20) * 64 + 33, 2'd0);
      wait_driver_idle();
    end

    // idle close at several settings: first beat at acceptance + 12 + IDLE_CYCLES
    foreach (idle_values[i]) begin
      u_ring.reg_write(REG_IDLE_CYCLES, 32'(idle_values[i]));
      quiet_latency(rng.range(0, queue_count() - 1), latency);
      if (latency != WRITE_LATENCY) sb.error($sformatf("IDLE_CYCLES %0d: first beat %0d cycles late", idle_values[i], latency - WRITE_LATENCY));
    end

    // two entries closer than the idle time share a cell, farther apart they do not
    for (int i = 0; i < 2; i++) begin
      u_ring.reg_write(REG_IDLE_CYCLES, i == 0 ? 12 : 40);
      for (int apart = 0; apart < 2; apart++) begin
        wait_quiet();
        sync_plan();
        sb.cell_log.delete();
        sb.keep_cells = 1;
        base = free_region(rng.range(0, (queue_count() - 2048) / 64 - 2) * 64, 6);
        plan(base, 2'd2);
        plan(base + 5, 2'd2, apart ? idle_setting() + 6 : idle_setting() - 4);
        wait_quiet();
        sb.keep_cells = 0;
        cells_in(2'd2, base, base + 5, found);
        counts = apart ? '{1, 1} : '{2};
        expect_counts($sformatf("two entries %0s the idle time of %0d", apart ? "beyond" : "within", idle_setting()),
                      found, counts);
      end
    end

    // 95 neighbours: 90 in the first cell
    run.delete();
    for (int i = 0; i < 95; i++) run.push_back(i);
    packed_run("95 neighbours", run, bits);
    if (bits[0] > CODE_BITS || bits.size() < 2) sb.error("the neighbours do not fill 90 entries");

    // 28 long codes and 3 short ones after the decoys fill the 480 bits, the next short code does not fit
    run.delete();
    run.push_back(0);
    for (int i = 1; i <= 28; i++) run.push_back(i * 17);
    for (int i = 1; i <= 4; i++) run.push_back(28 * 17 + i);
    packed_run("480 code bits exactly", run, bits);
    if (bits[0] != CODE_BITS) sb.error($sformatf("the exact fill uses %0d bits", bits[0]));

    // 28 long codes and one short leave 10 bits: the next long code opens a new cell
    run.delete();
    run.push_back(0);
    for (int i = 1; i <= 28; i++) run.push_back(i * 17);
    run.push_back(28 * 17 + 1);
    run.push_back(28 * 17 + 18);
    run.push_back(28 * 17 + 19);
    packed_run("10 bits left for a long code", run, bits);
    if (bits[0] != CODE_BITS - 10) sb.error($sformatf("the long code test leaves %0d bits", CODE_BITS - bits[0]));

    // levels: every level 3 entry first, then level 2, then level 1, and no cell mixes them
    stall_scanner();
    base = free_region(scaled(12000) + rng.range(0, 10) * 64, 300);
    for (int i = 0; i < 5; i++) plan(base + i, 2'd3);
    for (int i = 0; i < 5; i++) plan(base + 100 + i, 2'd1);
    for (int i = 0; i < 5; i++) plan(base + 200 + i, 2'd2);
    release_scanner();
    levels_order.delete();
    foreach (sb.cell_log[i]) begin
      if (sb.cell_log[i].queues[0] >= base && sb.cell_log[i].queues[0] < base + 300) begin
        foreach (sb.cell_log[i].queues[k]) levels_order.push_back(sb.cell_log[i].level);
      end
    end
    foreach (levels_order[i]) begin
      if (levels_order.size() != 15 || (i > 0 && levels_order[i] > levels_order[i - 1])) begin
        sb.error($sformatf("levels came in the order %p", levels_order));
        break;
      end
    end

    // order within a level: upwards from the word after the last one loaded, then round to the
    // lower words. Three marks in the words just below y go first and keep the scanner's words
    // taken while y and z are written; level 3 lists far away first, so that each level must
    // keep its own pointer.
    for (int trial = 0; trial < 2; trial++) begin
      sync_plan();
      word = order_region(trial == 0 ? 6 : 22);
      plan(free_region((word + 40) % ((queue_count() - 2048) / 64 - 2) * 64, 1), 2'd3);
      wait_quiet();
      stall_scanner();
      y = word * 64 + 5;
      z = (word - 4) * 64 + 9;
      for (int i = 3; i >= 1; i--) plan((word - i) * 64 + 20, 2'd2, 10);
      wait_driver_idle();
      cycles(10);
      plan(y, 2'd2);
      plan(z, 2'd2);
      release_scanner();
      found.delete();
      foreach (sb.cell_log[i]) if (sb.cell_log[i].level == 2) found.push_back(sb.cell_log[i]);
      if (found.size() != 2 || found[0].count != 4 || found[0].queues[3] != y || found[1].queues[0] != z) begin
        sb.error($sformatf("queues %0d and %0d after three below %0d came in %0d cells, the first of %0d entries",
                           y, z, y, found.size(), found.size() > 0 ? found[0].count : 0));
      end
    end

    // level 3 overtakes a long backlog of level 1
    stall_scanner();
    base = free_region(rng.range(0, 3) * 1024, 600);
    for (int i = 0; i < 600; i++) plan(base + i, 2'd1);
    for (int i = 0; i < 6; i++) plan(scaled(12000) + i * 3, 2'd3);
    release_scanner();
    last = 0;
    foreach (sb.cell_log[i]) begin
      if (sb.cell_log[i].level == 3) break;
      if (sb.cell_log[i].level == 1) last += sb.cell_log[i].count;
    end
    if (last > 4 * CELL_ENTRIES) sb.error($sformatf("%0d level 1 entries went out ahead of level 3", last));

    reset_positions();
    for (int longs = 0; longs < 4; longs++) full_cells_held(longs);
    latency_phases();
    every_word_order(2'd2);
    every_word_order(2'd3);
  endtask

  // Marks in every bitmap word of one level, waiting together, come out from that level's own
  // position round to it, while the other high level stands near queue 0. The filler words at the
  // top are left out.
  task automatic every_word_order(logic [1:0] level);
    int low;
    int high;
    int start;
    int q;
    int decoys [$];
    int ahead [$];
    int behind [$];
    int expected [$];
    int order [$];
    sync_plan();
    low = free_region(rng.range(2, 20) * 64, 64) + rng.range(0, 63);
    high = free_region(rng.range(scaled(120), scaled(170)) * 64, 64) + rng.range(0, 63);
    plan(low, 2'(5 - level));
    plan(high, level);
    wait_quiet();
    start = high / 64 + 1;
    stall_scanner();
    for (int w = start; w < start + 3; w++) begin
      decoys.push_back(w * 64 + rng.range(0, 63));
      plan(decoys[$], level, 10);
    end
    wait_driver_idle();
    cycles(10);
    for (int w = 0; w < (queue_count() - 2048) / 64; w++) begin
      if (w >= start && w < start + 3) continue;
      q = -1;
      for (int k = rng.range(0, 63), n = 0; n < 64 && q < 0; k = (k + 1) % 64, n++) begin
        if (planned[w * 64 + k] == 0) q = w * 64 + k;
      end
      if (q < 0) continue;
      if (w < start) behind.push_back(q);
      else ahead.push_back(q);
    end
    expected = {decoys, ahead, behind};
    ahead.shuffle();
    behind.shuffle();
    foreach (ahead[i]) plan(ahead[i], level);
    foreach (behind[i]) plan(behind[i], level);
    release_scanner();
    foreach (sb.cell_log[i]) begin
      if (sb.cell_log[i].level == level) foreach (sb.cell_log[i].queues[k]) order.push_back(sb.cell_log[i].queues[k]);
    end
    foreach (expected[i]) begin
      if (i >= order.size() || order[i] != expected[i]) begin
        sb.error($sformatf("level %0d from word %0d: entry %0d is queue %0d, expected %0d (level %0d at word %0d)",
                           level, start, i, i < order.size() ? order[i] : -1, expected[i], 5 - level, low / 64));
        break;
      end
    end

    // back to level 0
    foreach (expected[i]) plan(expected[i], 2'd0);
    plan(low, 2'd0);
    plan(high, 2'd0);
    wait_quiet();
  endtask

  // In a quiet block a cell comes a fixed time after its update, whatever the update's phase against
  // the sweep's slot. Since the core reset the sweep has taken one slot in eight from word 0, as no
  // state access came, so we wait until it is in the upper half of the queues and mark queues there.
  function automatic int sweep_word();
    return int'(((sb.now - sb.model.ready_time) / 8) % state_words());
  endfunction

  task automatic latency_phases();
    int latency;
    u_ring.reg_write(REG_IDLE_CYCLES, 4);
    while (sweep_word() < 1100 || sweep_word() > state_words() - 348) @(posedge clk);
    for (int phase = 0; phase < 8; phase++) begin
      quiet_latency(rng.range(UPPER_HALF, queue_count() - 2048 - 1), latency, phase);
      if (latency != WRITE_LATENCY) begin
        sb.error($sformatf("quiet block cell %0d cycles late for an update %0d cycles after the sweep's slot",
                           latency - WRITE_LATENCY, phase));
      end
    end
    if (sweep_word() < 1100) sb.error("the sweep left the upper half before every phase was tried");
    u_ring.reg_write(REG_IDLE_CYCLES, 64);
  endtask

  // A cell that closes at 90 entries while the cell port still holds the cell before it waits in the
  // packer with its last code placed. Long codes early in that cell move the last code's bit offset.
  task automatic full_cells_held(int longs);
    int run [$];
    int counts [$];
    int bits [$];
    cell_t found [$];
    int start;
    int base;
    int q;
    int waited;
    logic [1:0] level;
    level = 2'(1 + longs % 3);
    sync_plan();
    start = free_region(rng.range(0, 60) * 64, 3 * 64 + 3 * CELL_ENTRIES + 20 * longs);
    base = start + 3 * 64;
    stall_scanner();
    fillers_away(level);
    for (int i = 3; i >= 1; i--) begin
      run.push_back(base - 64 * i);
      plan(base - 64 * i, level, 10);
    end
    wait_driver_idle();
    cycles(10);
    q = base;
    for (int i = 3; i < 3 * CELL_ENTRIES; i++) begin
      run.push_back(q);
      plan(q, level);
      q += (i >= CELL_ENTRIES + 8 && i < CELL_ENTRIES + 8 + longs) ? 20 : 1;
    end
    wait_driver_idle();
    cycles(20);

    // the fillers go, the run's first cell is offered and held, and the second closes behind it
    u_sink.pattern = READY_ALWAYS;
    waited = 0;
    while (!(cell_valid === 1'b1 && cell_data[127:126] === level && u_monitor.beat == 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) sb.error($sformatf("no cell of level %0d came to hold", level));
    u_sink.pattern = READY_HOLD_LOW;
    cycles(2 * CELL_ENTRIES);
    release_scanner();
    pack_counts(run, counts, bits);
    cells_in(level, run[0], run[$], found);
    expect_counts($sformatf("full cells behind a held cell, %0d long codes", longs), found, counts);
    foreach (run[i]) plan(run[i], 2'd0);
    wait_quiet();
  endtask

  // After a core reset every level starts again at queue 0. We first move each level's position to
  // the middle. After the reset a mark below the middle, one above it and a second one in the lower
  // word come on consecutive edges, so that the level's first load may see both words.
  task automatic reset_positions();
    int middle;
    int low [4];
    int high [4];
    int second [4];
    cell_t found [$];
    wait_quiet();
    sync_plan();
    middle = free_region(scaled(120) * 64, 64);
    if (middle > scaled(140) * 64) sb.error($sformatf("no free word near the middle, first at queue %0d", middle));
    for (int l = 1; l < 4; l++) plan(middle + l, 2'(l));
    plan(middle + 8, 2'd1);
    wait_quiet();
    plan(middle + 8, 2'd0);
    wait_quiet();
    core_reset(20, 0.3);
    wait_for_ready();
    sync_plan();
    for (int l = 0; l < 4; l++) begin
      low[l] = rng.range(1, 100) * 64 + rng.range(0, 31);
      second[l] = low[l] + rng.range(1, 32);
      high[l] = (middle / 64 + rng.range(2, scaled(80))) * 64 + rng.range(0, 63);
    end
    sb.keep_cells = 1;
    for (int l = 3; l >= 0; l--) begin
      // level 0 marks come from level 1, after level 1 has had its turn
      if (l == 0) begin
        plan(low[0], 2'd1);
        plan(second[0], 2'd1);
        plan(high[0], 2'd1);
      end
      wait_quiet();
      sb.cell_log.delete();
      // upd_ready refuses one slot in eight, and the seven after it take updates on every edge
      do @(posedge clk); while (upd_ready !== 1'b0);
      plan(low[l], 2'(l));
      plan(high[l], 2'(l));
      plan(second[l], 2'(l));
      wait_quiet();
      found.delete();
      foreach (sb.cell_log[i]) if (sb.cell_log[i].level == l) found.push_back(sb.cell_log[i]);
      if (found.size() == 0 || found[0].queues[0] != low[l]) begin
        sb.error($sformatf("level %0d listed queue %0d first after a core reset, though %0d was marked first and lower",
                           l, found.size() == 0 ? -1 : found[0].queues[0], low[l]));
      end
    end
    sb.keep_cells = 0;
  endtask

  // starvation of the scanner's clears

  // Every update moves a queue of four bitmap words in the upper half between levels 3 and 2, so it
  // writes the same two bitmap macros. The sweep marks those macros too while it passes these words
  // after a tick, since the queues at level 3 have been listed and are stale again, and lane 0 of
  // each state word waits at level 2, listed, for the first visit. Level 3 is the highest level, so
  // its marks are under the listing bound, and level 2's only wait.
  localparam int STARVE_WORDS = 4;
  localparam int STARVE_CYCLES = 44000;
  localparam int TICK_SPACING = 22000;

  task automatic test_starve();
    int base;
    int busy [$];
    int q;
    longint start;
    longint accepted;

    sync_plan();
    base = UPPER_HALF + rng.range(0, (queue_count() - UPPER_HALF) / 64 - STARVE_WORDS) * 64;
    for (int i = 0; i < STARVE_WORDS * 64; i++) begin
      q = base + i;
      if (q % 8 == 0) begin
        plan(q, 2'd2);
      end else begin
        busy.push_back(q);
        plan(q, rng.chance(50) ? 2'd3 : 2'd2);
      end
      while (u_upd.directed.size() > 8) @(posedge clk);
    end
    wait_quiet();
    sb.note($sformatf("sustained level changes between levels 3 and 2 in queues %0d to %0d", base, base + STARVE_WORDS * 64 - 1));

`ifdef CRQ_PROBES
    u_probes.start(3, 2, 1'b1);
`else
    sb.error("the starve run measures inside the design, which only a build with CRQ_PROBES can do");
`endif
    sb.start_cell_times();
    start = sb.now;
    accepted = u_monitor.transfers;
    fork
      for (int k = 0; k * TICK_SPACING < STARVE_CYCLES - TICK_SPACING / 2; k++) begin
        while (sb.now < start + k * TICK_SPACING) @(posedge clk);
        tick();
      end
      while (sb.now < start + STARVE_CYCLES) begin
        while (u_upd.directed.size() < 2) begin
          q = busy[rng.range(0, busy.size() - 1)];
          plan(q, planned[q] == 2'd3 ? 2'd2 : 2'd3);
        end
        @(posedge clk);
      end
    join
    sb.note($sformatf("%0d updates in %0d cycles, each a level change", u_monitor.transfers - accepted, sb.now - start));
    drain();

`ifdef CRQ_PROBES
    u_probes.stop();
    sb.note($sformatf("the sweep marked level 3 in %0d slots and level 2 in %0d slots of the upper half",
                      u_probes.sweep_marks[3], u_probes.sweep_marks[2]));
    for (int l = 3; l >= 2; l--) begin
      sb.note($sformatf("%0d clears of level %0d, the longest %0d cycles after its capture", u_probes.clears[l], l,
                        u_probes.clear_wait_max[l]));
    end
    sb.note($sformatf("%0d level 3 marks listed, with at most %0d words holding level 3 queues, so within %0d cycles",
                      u_probes.top_listings, u_probes.top_words_max, u_probes.listing_bound()));
    $display("FIGURE clear_wait_max_cycles %0d", u_probes.clear_wait_all());
    $display("FIGURE listing_wait_max_cycles %0d", u_probes.listing_wait_max);
    $display("FIGURE lower_listing_wait_max_cycles %0d", u_probes.lower_wait_max);
`endif
    $display("FIGURE cell_wait_max_cycles %0d", sb.cell_wait_max[3]);
    $display("FIGURE lower_cell_wait_max_cycles %0d", sb.cell_wait_max[2]);
  endtask

  // the sweep's probe of a word that a level is loading

  // The sweep's probe of the very word that a level is about to read shares the read, so a quiet
  // block's cell keeps its latency. Each trial marks a queue of the bitmap word that the sweep
  // visits next, at each phase of the sweep's slot.
  task automatic test_probe_delay();
    int spare [BITMAP_WORDS];
    int latency;
    int next_word;
    int word;
    int q;
    logic [1:0] targets [] = '{2'd0, 2'd1, 2'd2, 2'd3};
    longint shared;

    u_ring.reg_write(REG_IDLE_CYCLES, 4);

    // a level 1 queue in every bitmap word, for the marks at level 0
    sync_plan();
    for (int w = 0; w < bitmap_words(); w++) begin
      spare[w] = w * 64 + rng.range(0, 63);
      plan(spare[w], 2'd1);
      while (u_upd.directed.size() > 8) @(posedge clk);
    end

    foreach (targets[t]) begin
`ifdef CRQ_PROBES
      shared = u_probes.shared_reads[targets[t]];
`endif
      for (int phase = 0; phase < 8; phase++) begin
        wait_quiet();
        sync_plan();
        // the sweep's last word and its next two share a bitmap word
        do @(posedge clk); while (upd_ready !== 1'b0 || refused_slots % 8 < 1 || refused_slots % 8 > 5);
        cycles(phase);
        next_word = int'(refused_slots % state_words());
        word = next_word / 8;
        q = spare[word];
        if (targets[t] != 0) begin
          q = word * 64 + rng.range(0, 63);
          for (int k = 0; k < 64 && planned[q] != 0; k++) q = word * 64 + (q + 1) % 64;
        end
        if (planned[q] != (targets[t] == 0 ? 2'd1 : 2'd0)) begin
          sb.error($sformatf("no queue in bitmap word %0d can move to level %0d", word, targets[t]));
          continue;
        end
        quiet_cell(q, targets[t], latency);
        if (latency != WRITE_LATENCY) begin
          sb.error($sformatf("quiet block cell %0d cycles late for a level %0d mark in the word the sweep probes (word %0d, %0d cycles after the sweep's slot)",
                             latency - WRITE_LATENCY, targets[t], next_word, phase));
        end
      end
`ifdef CRQ_PROBES
      if (u_probes.shared_reads[targets[t]] == shared) begin
        sb.error($sformatf("the sweep never probed the word that level %0d was reading", targets[t]));
      end
`endif
    end
    u_ring.reg_write(REG_IDLE_CYCLES, 64);
  endtask

  // everything at once, at random

  task automatic test_random();
    logic [31:0] value;
    longint stop;
    bit ring_running;
    u_upd.random_stream = 1;
    u_sink.pattern = READY_RANDOM;
    stop = sb.now + 14000;
    ring_running = 1;
    fork
      while (sb.now < stop) begin
        u_upd.rate_percent = rng.range(20, 100);
        u_upd.near_percent = rng.range(0, 40);
        u_sink.pattern = rng.chance(20) ? READY_BURSTS : READY_RANDOM;
        u_sink.percent = rng.range(30, 100);
        cycles(rng.range(500, 2500));
        if (rng.chance(30) && u_monitor.running && sb.now - sb.model.ready_time > 20) tick();
      end
      while (sb.now < stop) begin
        if (rng.chance(4)) begin
          fork
            random_ring_access(0);
            begin
              repeat (rng.range(0, 20)) @(posedge ring_clk);
              ring_reset(rng.range(2, 5));
            end
          join
        end else begin
          random_ring_access(1);
        end
      end
      begin
        cycles(rng.range(3000, 9000));
        core_reset(rng.range(2, 30), 0.3);
        wait_for_ready();
      end
    join
    u_upd.random_stream = 0;
  endtask

  // revision B0: the level 0 run counter

  // Queues at level 1, listed, whose move to level 0 makes a level 0 mark: five in each bitmap word from
  // word 150 up (112 at 12,288 queues), clear of the regions that the runs take for their higher marks
  int level1_pool [$];

  task automatic fill_level1_pool();
    int q;
    sync_plan();
    level1_pool.delete();
    for (int word = scaled(150); word < (queue_count() - 2048) / 64 - 4; word++) begin
      for (int k = 0; k < 5; k++) begin
        q = word * 64 + 12 * k + rng.range(0, 11);
        if (planned[q] != 2'd0) continue;
        plan(q, 2'd1);
        level1_pool.push_back(q);
        while (u_upd.directed.size() > 8) @(posedge clk);
      end
    end
    wait_quiet();
  endtask

  // Level 0 marks from the pool, each in a bitmap word of its own if asked
  function automatic void level0_marks(int count, ref int marked [$], input bit own_words = 1);
    bit clash;
    marked.delete();
    for (int i = 0; i < level1_pool.size() && marked.size() < count; i++) begin
      clash = 0;
      if (own_words) foreach (marked[k]) if (marked[k] / 64 == level1_pool[i] / 64) clash = 1;
      if (clash) continue;
      marked.push_back(level1_pool[i]);
      plan(level1_pool[i], 2'd0);
      level1_pool.delete(i);
      i--;
    end
    if (marked.size() < count) sb.error($sformatf("only %0d of %0d level 0 marks could be made", marked.size(), count));
  endfunction

  // Marks at a level behind a stalled scanner: three decoys, one to a word, take the level's held and
  // prefetched words, so that the rest wait whole in the next word and are peeled without a pause.
  task automatic higher_marks(int count, logic [1:0] level, ref int marked [$]);
    int base;
    sync_plan();
    base = free_region(rng.range(0, 100) * 64, 3 * 64 + count);
    marked.delete();
    for (int i = 0; i < 3 && i < count; i++) begin
      marked.push_back(base + 64 * i);
      plan(base + 64 * i, level, 10);
    end
    wait_driver_idle();
    cycles(10);
    for (int i = 3; i < count; i++) begin
      marked.push_back(base + 3 * 64 + i - 3);
      plan(base + 3 * 64 + i - 3, level);
    end
    wait_driver_idle();
  endtask

  // Every level 0 mark that waits, the stall's fillers among them, withdrawn to level 1
  task automatic withdraw_level0();
    for (int q = 0; q < QUEUES; q++) begin
      if (sb.model.pending[q] && sb.model.level[q] == 2'd0) plan(q, 2'd1);
    end
    wait_driver_idle();
  endtask

  task automatic back_to_level0(int queues [$]);
    foreach (queues[i]) if (planned[queues[i]] != 2'd0) plan(queues[i], 2'd0);
    wait_quiet();
  endtask

  // The runs that the probes counted since a point
  function automatic longint runs_mark();
`ifdef CRQ_PROBES
    return u_probes.runs_total;
`else
    return 0;
`endif
  endfunction

  function automatic void runs_from(longint first, ref run_t found [$]);
    longint dropped;
    found.delete();
`ifdef CRQ_PROBES
    dropped = u_probes.runs_total - u_probes.runs.size();
    for (longint i = first > dropped ? first : dropped; i < u_probes.runs_total; i++) found.push_back(u_probes.runs[i - dropped]);
`endif
  endfunction

  // Runs as the notes show them: the length, then F where level 0 took its turn while a higher mark waited,
  // L where it took an entry otherwise, I where it lost its work and R at a core reset, and p after a pause
  function automatic string run_text(run_t found [$]);
    string text;
    text = "";
    foreach (found[i]) begin
      text = {text, $sformatf(" %0d%s%s", found[i].length,
                              found[i].ending == RUN_LEVEL0 ? (found[i].higher_waiting ? "F" : "L") :
                              found[i].ending == RUN_IDLE ? "I" : "R", found[i].paused ? "p" : "")};
    end
    return text;
  endfunction

  // Entries from levels 1 to 3 taken since level 0's run began; without the probes, an estimate from time
  task automatic wait_run_length(int length, longint started);
    int waited;
    waited = 0;
`ifdef CRQ_PROBES
    while (u_probes.run_length < length && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000) sb.error($sformatf("the run never reached %0d entries from levels 1 to 3", length));
`else
    while (sb.now < started + 20 + length) @(posedge clk);
`endif
  endtask

  // A stalled scanner with level 0 marks written first and then count marks at level 3, all released at
  // once. The first run holds min(count, 15) entries and ends at a level 0 entry.
  task automatic candidate_run(int count, int level0_count);
    int lows [$];
    int highs [$];
    longint first;
    run_t found [$];
    int expected;
    int index;
    stall_scanner();
    first = runs_mark();
    level0_marks(level0_count, lows);
    wait_driver_idle();
    cycles(10);
    higher_marks(count, 2'd3, highs);
    release_scanner();
    runs_from(first, found);
    sb.note($sformatf("%0d candidates from level 3 with %0d level 0 marks: runs%s", count, level0_count, run_text(found)));
`ifdef CRQ_PROBES
    // a last part run after level 0's only mark has gone is not counted, so only full runs follow the first
    expected = count <= LEVEL0_RUN_LIMIT ? count : LEVEL0_RUN_LIMIT;
    index = 0;
    for (int part = 0; part < (count <= LEVEL0_RUN_LIMIT ? 1 : count / LEVEL0_RUN_LIMIT); part++) begin
      while (index < found.size() && found[index].length == 0) index++;
      if (index >= found.size() || found[index].length != expected || found[index].ending != RUN_LEVEL0
          || found[index].paused) begin
        sb.error($sformatf("%0d candidates behind level 0: expected run %0d to hold %0d entries and end at level 0, the runs were%s",
                           count, part + 1, expected, run_text(found)));
        break;
      end
      index++;
    end
`endif
    back_to_level0(highs);
  endtask

  // Level 0 takes an entry in mid-count when the higher levels run dry, and the run that starts again
  // once they fill must get its full length.
  task automatic mid_count_entry();
    int lows [$];
    int highs [$];
    int more [$];
    longint first;
    int base;
    int waited;
    bit seen;
    run_t found [$];
    stall_scanner();
    first = runs_mark();
    level0_marks(40, lows, 0);
    wait_driver_idle();
    cycles(10);
    higher_marks(6, 2'd3, highs);
    sync_plan();
    base = free_region(rng.range(0, 100) * 64, 64);
    u_sink.pattern = READY_ALWAYS;
    waited = 0;
    seen = 0;
    while (!seen && waited < 2000) begin
      @(posedge clk);
      waited++;
      runs_from(first, found);
      foreach (found[i]) if (found[i].ending == RUN_LEVEL0 && found[i].length > 0 && !found[i].higher_waiting) seen = 1;
`ifndef CRQ_PROBES
      seen = waited > 40;
`endif
    end
    for (int i = 0; i < 40; i++) begin
      more.push_back(base + i);
      plan(base + i, 2'd2);
    end
    release_scanner();
    runs_from(first, found);
    sb.note($sformatf("level 0 in mid-count: runs%s", run_text(found)));
`ifdef CRQ_PROBES
    seen = 0;
    foreach (found[i]) begin
      if (found[i].ending == RUN_LEVEL0 && found[i].length > 0 && found[i].length < LEVEL0_FORCED_FROM
          && !found[i].higher_waiting) begin
        for (int k = i + 1; k < found.size(); k++) if (found[k].higher_waiting && found[k].length >= LEVEL0_FORCED_FROM) seen = 1;
      end
    end
    if (!seen) sb.error($sformatf("no full run followed a level 0 entry in mid-count, the runs were%s", run_text(found)));
`endif
    foreach (more[i]) highs.push_back(more[i]);
    back_to_level0(highs);
  endtask

  // A core reset in mid-count; afterwards a run of 16 candidates is cut after 15 again
  task automatic reset_in_count();
    int lows [$];
    int highs [$];
    longint first;
    longint started;
    run_t found [$];
    stall_scanner();
    first = runs_mark();
    level0_marks(1, lows);
    wait_driver_idle();
    cycles(10);
    higher_marks(40, 2'd3, highs);
    cycles(20);
    u_sink.pattern = READY_ALWAYS;
    started = sb.now;
    wait_run_length(6, started);
    core_reset(20, 0.3);
    wait_for_ready();
    sb.keep_cells = 0;
    runs_from(first, found);
    sb.note($sformatf("core reset in mid-count: runs%s", run_text(found)));
`ifdef CRQ_PROBES
    if (found.size() == 0 || found[$].ending != RUN_RESET || found[$].length == 0
        || found[$].length >= LEVEL0_FORCED_FROM) begin
      sb.error($sformatf("the core reset did not come in mid-count, the runs were%s", run_text(found)));
    end
`endif
    fill_level1_pool();
    candidate_run(16, 1);
  endtask

  // Level 0's only mark is withdrawn by a level change in mid-count; a new mark later gets a full run
  task automatic emptied_in_count();
    int lows [$];
    int highs [$];
    int again [$];
    longint first;
    longint started;
    bit seen;
    run_t found [$];
    stall_scanner();
    withdraw_level0();
    first = runs_mark();
    level0_marks(1, lows);
    wait_driver_idle();
    cycles(10);
    higher_marks(70, 2'd3, highs);
    cycles(20);
    u_sink.pattern = READY_ALWAYS;
    started = sb.now;
    wait_run_length(2, started);
    plan(lows[0], 2'd1);
    wait_driver_idle();
    cycles(20);
    level0_marks(1, again);
    release_scanner();
    runs_from(first, found);
    sb.note($sformatf("level 0 emptied in mid-count: runs%s", run_text(found)));
`ifdef CRQ_PROBES
    seen = 0;
    foreach (found[i]) begin
      if (found[i].ending == RUN_IDLE && found[i].length < LEVEL0_FORCED_FROM) begin
        for (int k = i + 1; k < found.size(); k++) begin
          if (found[k].higher_waiting && found[k].length == LEVEL0_RUN_LIMIT && !found[k].paused) seen = 1;
        end
      end
    end
    if (!seen) sb.error($sformatf("no run of 15 followed level 0 emptied in mid-count, the runs were%s", run_text(found)));
`endif
    foreach (lows[i]) highs.push_back(lows[i]);
    back_to_level0(highs);
  endtask

  // cell_ready held low in the middle of a run, then random back-pressure over a long one
  task automatic stalled_runs();
    int lows [$];
    int highs [$];
    longint first;
    longint started;
    run_t found [$];
    stall_scanner();
    first = runs_mark();
    level0_marks(2, lows);
    wait_driver_idle();
    cycles(10);
    higher_marks(50, 2'd3, highs);
    cycles(20);
    u_sink.pattern = READY_ALWAYS;
    started = sb.now;
    wait_run_length(8, started);
    u_sink.pattern = READY_HOLD_LOW;
    cycles(300);
    release_scanner();
    runs_from(first, found);
    sb.note($sformatf("cell_ready held low in mid-run: runs%s", run_text(found)));
    back_to_level0(highs);

    stall_scanner();
    level0_marks(3, lows);
    wait_driver_idle();
    cycles(10);
    higher_marks(80, 2'd2, highs);
    u_sink.pattern = READY_RANDOM;
    u_sink.percent = 50;
    cycles(3000);
    release_scanner();
    back_to_level0(highs);
  endtask

  // Levels 1 to 3 kept busy by a stream of level changes among them while level 0 gets a mark now and then
  task automatic busy_levels(int length);
    int base;
    int busy [$];
    int q;
    longint stop;
    longint forced;
    sync_plan();
    base = queue_count() / 2 + rng.range(0, scaled(16)) * 64;
    base = free_region(base, 4 * 64);
    for (int i = 0; i < 4 * 64; i++) begin
      busy.push_back(base + i);
      plan(base + i, 2'(rng.range(1, 3)));
      while (u_upd.directed.size() > 8) @(posedge clk);
    end
    wait_quiet();
`ifdef CRQ_PROBES
    forced = u_probes.forced_turns;
`endif
    stop = sb.now + length;
    while (sb.now < stop) begin
      while (u_upd.directed.size() < 2) begin
        if (rng.chance(1) && level1_pool.size() > 0) begin
          q = level1_pool.pop_front();
          plan(q, 2'd0);
        end else begin
          q = busy[rng.range(0, busy.size() - 1)];
          plan(q, 2'(1 + (int'(planned[q]) + rng.range(0, 1)) % 3));
        end
      end
      @(posedge clk);
    end
    wait_quiet();
`ifdef CRQ_PROBES
    sb.note($sformatf("busy levels 1 to 3: %0d forced turns of level 0", u_probes.forced_turns - forced));
    if (u_probes.forced_turns == forced) sb.error("level 0 was never forced while levels 1 to 3 were busy");
`endif
    back_to_level0(busy);
  endtask

  task automatic test_b0_run();
    int counts [] = '{14, 15, 16, 13, 31};
    if (!sb.model.revision_b0) sb.error("the b0_run run is for revision B0 (+revision=B0)");
`ifdef CRQ_PROBES
    u_probes.b0_exact = 1;
`endif
    fill_level1_pool();
    busy_levels(6000);
    foreach (counts[i]) candidate_run(counts[i], counts[i] > 16 ? 2 : 1);
    mid_count_entry();
    emptied_in_count();
    stalled_runs();
    reset_in_count();
    // the final tick lets the sweep mark level 0 queues, which the probes do not see
`ifdef CRQ_PROBES
    u_probes.b0_exact = 0;
`endif
  endtask

  // revision B0: the overdue flag

  localparam int OVERDUE_STRIDE = 56;

  function automatic int pass_cycles();
    return state_words() * 8;
  endfunction

  function automatic int tick_two_passes();
    return 2 * pass_cycles() + 400;
  endfunction

  // 32 words below the fillers, 22 at 12,288 queues
  function automatic int overdue_words();
    return (queue_count() - 2048) / 8 / OVERDUE_STRIDE;
  endfunction

  // Core edges from the start of a ring access to the edge that takes it: a request sent from the next
  // ring edge reaches the core from the fifth edge after that, and the core takes it after its
  // synchronizer. The offset is learnt from the probes' record of each STATUS access.
  int status_offset = 3;
  bit status_offset_learnt = 0;

  function automatic longint core_edge_after(realtime t);
    return sb.now + longint'($floor((t - core_edge_time) / period_ns)) + 1;
  endfunction

  function automatic longint taken_if_sent_now();
    return core_edge_after($realtime - 0.1 + 6.0 * RING_PERIOD_NS) + status_offset;
  endfunction

  // A STATUS read or write sent from a ring edge, with the core edge that took it where the probes see it.
  // With aim at zero or more, the access starts from the first ring edge at which it would be taken on
  // edge aim - 1 or later.
  task automatic status_access(bit write, logic [31:0] data, output logic [31:0] value, output longint taken_at,
                               input longint aim = -1);
    longint first;
    longint predicted;
    value = 0;
    taken_at = -1;
    while (!u_ring.ready_to_send()) @(posedge ring_clk);
    do begin
      @(posedge ring_clk);
      #(0.1);
      predicted = taken_if_sent_now();
    end while (aim >= 0 && predicted < aim - 1);
`ifdef CRQ_PROBES
    first = u_probes.status_count;
`endif
    if (write) u_ring.reg_write(REG_STATUS, data);
    else u_ring.reg_read(REG_STATUS, value);
`ifdef CRQ_PROBES
    taken_at = u_probes.status_taken(first);
    if (taken_at >= 0 && !status_offset_learnt) begin
      status_offset += int'(taken_at - predicted);
      status_offset_learnt = 1;
    end
`endif
  endtask

  // A read of STATUS whose overdue bit the run expects, 1 or 0
  task automatic expect_overdue(int expected, string reason);
    logic [31:0] value;
    longint taken_at;
    status_access(0, 0, value, taken_at);
    if (value[1] !== 1'(expected)) begin
      sb.error($sformatf("STATUS.overdue read %0d, expected %0d: %s", value[1], expected, reason));
    end
  endtask

  // A write 1 to clear of STATUS cut by a ring reset after some ring cycles. A write that the core took
  // keeps its effect, and the probes tell whether it did (1 or 0, else -1).
  task automatic cut_status_write(logic [31:0] data, int delay, output int taken);
    longint first;
    taken = -1;
`ifdef CRQ_PROBES
    first = u_probes.status_count;
`endif
    fork
      u_ring.reg_write(REG_STATUS, data);
      begin
        repeat (delay) @(posedge ring_clk);
        ring_reset(rng.range(2, 5));
      end
    join
    // The core can still take the cut request in the few cycles after its own view of the ring reset ends.
    while (!u_ring.ready_to_send()) @(posedge ring_clk);
`ifdef CRQ_PROBES
    taken = u_probes.status_written(first, data[3:0]);
`endif
  endtask

  // The edge of the coming slot of a sweep word. The probes see the sweep's grants; without them we take
  // the slots that upd_ready refused since the core reset, which are all the sweep's while no ring state
  // access and no relief slot comes.
  function automatic longint slot_ahead(int word);
    longint last;
    int last_word;
    int ahead;
    last = refused_edge;
    last_word = int'((refused_slots - 1) % state_words());
`ifdef CRQ_PROBES
    last = u_probes.last_slot_edge;
    last_word = u_probes.last_slot_word;
`endif
    ahead = (word - last_word + state_words()) % state_words();
    if (ahead == 0) ahead = state_words();
    return last + 8 * ahead;
  endfunction

  function automatic int sweep_next_word();
`ifdef CRQ_PROBES
    return (u_probes.last_slot_word + 1) % state_words();
`else
    return int'(refused_slots % state_words());
`endif
  endfunction

  task automatic wait_edge(longint target);
    while (sb.now < target) @(posedge clk);
  endtask

  // Whether an access sent from one of the coming ring edges, from some cycles on, would be taken exactly on
  // edge aim
  function automatic bit aim_possible(longint aim, int from_cycles);
    realtime edge_time;
    longint taken;
    edge_time = 4.37 + RING_PERIOD_NS * $ceil(($realtime + from_cycles * period_ns - 4.37) / RING_PERIOD_NS);
    for (int i = 0; i < 200; i++) begin
      taken = core_edge_after(edge_time + i * RING_PERIOD_NS + 6.0 * RING_PERIOD_NS) + status_offset;
      if (taken == aim) return 1;
      if (taken > aim) return 0;
    end
    return 0;
  endfunction

  // One pass of the sweep over the overdue words, with something tried between each pair of sets: a write
  // 1 to clear, one cut by a ring reset, and with the probes, a read or a write 1 to clear aimed at the
  // next set's edge and judged by a read after it.
  int aimed_hits [2];
  int aimed_tries;
  int cut_taken [2];

  task automatic overdue_pass(int words [$], bit first_pass);
    longint sets [$];
    int order [$];
    logic [31:0] value;
    longint taken_at;
    longint aimed_at;
    longint target;
    longint after;
    int step;
    int aimed_kind;
    int taken;
    bit aimed;
    aimed = 0;
    foreach (words[i]) begin
      sets.push_back(slot_ahead(words[i]) + 4);
      order.push_back(i);
    end
    order.sort with (sets[item]);

    if (first_pass && sets[order[0]] > sb.now + 200) expect_overdue(0, "the sweep had not yet visited an overdue queue");
    foreach (order[j]) begin
      wait_edge(sets[order[j]] + 2);
      after = j + 1 < order.size() ? sets[order[j + 1]] : sets[order[0]] + pass_cycles();
      step = first_pass ? j % 4 : 2;
`ifdef CRQ_PROBES
      if (aimed) begin
        status_access(0, 0, value, taken_at);
        target = u_probes.slot_edge[words[order[j]]] + 4;
        if (value[1] !== (aimed_kind == 1 ? 1'(aimed_at <= target) : 1'b1)) begin
          sb.error($sformatf("STATUS.overdue read %0d after a %s taken on edge %0d, the set of word %0d on edge %0d",
                             value[1], aimed_kind == 1 ? "write 1 to clear" : "read", aimed_at, words[order[j]], target));
        end
        aimed = 0;
        continue;
      end
      if (step == 2 && (j + 1 == order.size() || !aim_possible(after, 150))) step = 3;
`else
      if (step == 2) step = 3;
`endif
      if (step == 0) begin
        expect_overdue(1, $sformatf("the sweep visited word %0d of a queue two epochs old and pending", words[order[j]]));
        status_access(1, 32'h2, value, taken_at);
        expect_overdue(0, "written 1 to clear, with no overdue word visited since");
      end else if (step == 1) begin
        cut_status_write(32'h2, rng.range(0, 8), taken);
        status_access(0, 0, value, taken_at);
        if (taken >= 0) begin
          cut_taken[taken]++;
          if (value[1] !== 1'(!taken)) begin
            sb.error($sformatf("STATUS.overdue read %0d after a write 1 to clear cut by a ring reset, which the core %s",
                               value[1], taken ? "took" : "never took"));
          end
        end
      end else if (step == 2) begin
        aimed_kind = aimed_hits[0] <= aimed_hits[1] ? 0 : 1;
        aimed_tries++;
        if (aimed_kind == 0) status_access(1, 32'h2, value, taken_at);
        status_access(aimed_kind == 1, 32'h2, value, aimed_at, after);
        wait_edge(after + 1);
`ifdef CRQ_PROBES
        target = u_probes.slot_edge[words[order[j + 1]]] + 4;
`endif
        if (target != after) sb.error($sformatf("the sweep visited word %0d on edge %0d, expected %0d", words[order[j + 1]], target - 4, after - 4));
        if (aimed_at == target) aimed_hits[aimed_kind]++;
        if (aimed_kind == 0 && value[1] !== 1'(aimed_at > target)) begin
          sb.error($sformatf("STATUS.overdue read %0d on edge %0d, the flag cleared before and set on edge %0d (A + 4 of word %0d)",
                             value[1], aimed_at, target, words[order[j + 1]]));
        end
        sb.note($sformatf("%s aimed at edge %0d taken on edge %0d", aimed_kind == 1 ? "write 1 to clear" : "read", target, aimed_at));
        aimed = 1;
      end else begin
        expect_overdue(1, $sformatf("the sweep visited word %0d of a queue two epochs old and pending", words[order[j]]));
      end
      if (step != 2 && sb.now >= after) sb.error($sformatf("the steps after the set of word %0d ran past the next set", words[order[j]]));
    end
  endtask

  // Light traffic over an epoch, each level change far ahead of the sweep, so that it is listed long
  // before the sweep comes. The block drains, and the flag must stay clear.
  task automatic drained_epoch(int length, int spared);
    longint stop;
    int word;
    int q;
    stop = sb.now + length;
    while (sb.now < stop - 400) begin
      sync_plan();
      word = (sweep_next_word() + rng.range(300, state_words() - 348)) % state_words();
      q = word * 8 + rng.range(0, 7);
      if (q / 8 != spared / 8) plan(q, other_level(q));
      cycles(rng.range(600, 2400));
      if (rng.chance(20)) expect_overdue(0, "a block that drains between ticks");
    end
    wait_edge(stop);
    expect_overdue(0, "a block that drains between ticks, at the end of the epoch");
  endtask

  // A level change of queue q written on edge A - 1 of the coming slot of its word, so the sweep finds its
  // mark pending although it is listed a few cycles later
  task automatic change_before_visit(int q);
    longint slot;
    longint written;
    sync_plan();
    slot = slot_ahead(q / 8);
    wait_edge(slot - 8);
    #(0.1);
    plan(q, planned[q] == 2'd0 ? 2'd1 : 2'd0);
    wait_driver_idle();
    written = sb.last_change_accept + WRITE_LATENCY;
    if (sb.last_change_queue != q || written < slot - 2 || written > slot) begin
      sb.error($sformatf("the level change of queue %0d was written on edge %0d, not just before the sweep's slot on edge %0d",
                         q, written, slot));
    end
    wait_edge(slot + 40);
  endtask

  task automatic test_b0_overdue();
    int words [$];
    int queues [$];
    int start;
    int q;
    int b1_queue;
    longint tick_at;
    logic [31:0] value;
    longint taken_at;
    if (!sb.model.revision_b0) sb.error("the b0_overdue run is for revision B0 (+revision=B0)");
    aimed_hits = '{0, 0};
    aimed_tries = 0;
    cut_taken = '{0, 0};
    for (int i = 0; i < 3; i++) expect_overdue(0, "after power-up");

    // queues marked while cell_ready stays low, one in every 56th state word below the fillers
    stall_scanner();
    start = rng.range(0, OVERDUE_STRIDE - 1);
    for (int k = 0; k < overdue_words(); k++) begin
      words.push_back(start + k * OVERDUE_STRIDE);
      q = words[k] * 8 + rng.range(0, 7);
      queues.push_back(q);
      plan(q, 2'd1);
    end
    wait_driver_idle();
    cycles(20);
    expect_overdue(0, "marks pending, no tick yet");

    // two epochs with ticks two passes apart, and the first visits after the second tick set the flag
    tick();
    cycles(tick_two_passes());
    expect_overdue(0, "marks pending for one epoch");
    tick();
    overdue_pass(words, 1);
`ifdef CRQ_PROBES
    for (int pass = 1; pass < 4 && (aimed_hits[0] == 0 || aimed_hits[1] == 0); pass++) overdue_pass(words, 0);
    sb.note($sformatf("aimed accesses: %0d reads and %0d writes 1 to clear on the edge of a set, of %0d",
                      aimed_hits[0], aimed_hits[1], aimed_tries));
    if (aimed_hits[0] == 0) sb.error("no read of STATUS was taken on the edge that set the overdue flag");
    if (aimed_hits[1] == 0) sb.error("no write 1 to clear of STATUS was taken on the edge that set the overdue flag");
    sb.note($sformatf("writes 1 to clear cut by a ring reset: %0d taken by the core, %0d not", cut_taken[1], cut_taken[0]));
    if (cut_taken[0] == 0 || cut_taken[1] == 0) sb.error("the ring resets did not cut writes 1 to clear on both sides of the core's edge");
`endif
    // the flag stays set once its queues are listed, through writes that leave bit 1 and a ring reset
    wait_edge(slot_ahead(words[0]) + 10);
    release_scanner();
    expect_overdue(1, "set, and its queues listed since");
    status_access(1, 32'h4, value, taken_at);
    expect_overdue(1, "written 1 to bit 2 only");
    status_access(1, 32'hFFFF_FFFD, value, taken_at);
    expect_overdue(1, "written 1 to every bit but bit 1");
    ring_reset(4);
    expect_overdue(1, "set before a ring reset");
    core_reset(20, 0.3);
    wait_for_ready();
    expect_overdue(0, "after a core reset");

    // a drained block over ticks two passes apart, then three visits of one word, each just after a level
    // change of the same queue: the queue is pending at every visit and its report epoch is not renewed, so
    // the third visit, two epochs on, sets the flag although every mark was listed
    b1_queue = -1;
    for (int epoch = 0; epoch < 2; epoch++) begin
      tick();
      drained_epoch(tick_two_passes(), b1_queue);
    end
    tick();
    tick_at = sb.now;
    b1_queue = ((sweep_next_word() + rng.range(400, 1200)) % state_words()) * 8 + rng.range(0, 7);
    sb.note($sformatf("queue %0d changes level just before each visit of the sweep", b1_queue));
    for (int visit = 0; visit < 2; visit++) begin
      change_before_visit(b1_queue);
      expect_overdue(0, $sformatf("queue %0d pending at visit %0d after the tick, aged 1", b1_queue, visit + 1));
    end
    wait_edge(tick_at + tick_two_passes());
    tick();
    change_before_visit(b1_queue);
    expect_overdue(1, $sformatf("queue %0d pending at its third visit, aged 2, though its marks were listed", b1_queue));
    status_access(1, 32'h2, value, taken_at);
    expect_overdue(0, "written 1 to clear after the drained block");
  endtask

  // Revision B0 in the ring_reset run: a write 1 to clear of STATUS cut by a ring reset, with tick_early
  // set by two ticks while the sweep is off
  task automatic cut_status_writes();
    logic [31:0] value;
    int taken;
    int seen [2];
    seen = '{0, 0};
    u_ring.reg_write(REG_CONTROL, 0);
    for (int trial = 0; trial < 10; trial++) begin
      tick();
      cycles(40);
      tick();
      cut_status_write(32'h6, trial % 9, taken);
      u_ring.reg_read(REG_STATUS, value);
      if (taken >= 0) begin
        seen[taken]++;
        if (value[2] !== 1'(!taken)) begin
          sb.error($sformatf("STATUS.tick_early read %0d after a write 1 to clear cut by a ring reset, which the core %s",
                             value[2], taken ? "took" : "never took"));
        end
      end
    end
    u_ring.reg_write(REG_STATUS, 32'h6);
    u_ring.reg_write(REG_CONTROL, 1);
`ifdef CRQ_PROBES
    sb.note($sformatf("writes 1 to clear cut by a ring reset: %0d taken by the core, %0d not", seen[1], seen[0]));
    if (seen[0] == 0 || seen[1] == 0) sb.error("the ring resets did not cut writes 1 to clear on both sides of the core's edge");
`endif
  endtask

  // 12K derivative: queue numbers from 12,288 to 16,383, which reach the ports but not the block

  // Numbers beyond the block's queues, and the queues that a fault in the bank or bitmap decode would write for
  // them (q - 4096, q - 8192 and q - 12288) with the last state word below them
  int range_queues [$];
  int range_aliases [$];
  int range_sent;

  // While such updates are offered, every edge that upd_ready refuses must fall on the slot counter's eighth
  // slot, as the other refusals do, so that no update is stalled for its number.
  bit range_watch;
  longint range_phase;
  int range_phase_faults;

  always @(negedge clk) begin
    if (!range_watch || rst_n !== 1'b1 || !u_monitor.running) begin
      range_phase = -1;
    end else if (upd_ready === 1'b0) begin
      if (range_phase < 0) begin
        range_phase = (sb.now + 1) % 8;
      end else if ((sb.now + 1) % 8 != range_phase) begin
        range_phase_faults++;
        if (range_phase_faults <= 3) begin
          sb.error($sformatf("upd_ready refused edge %0d outside the eighth slots (edges %0d modulo 8) while updates beyond queue %0d came",
                             sb.now + 1, range_phase, queue_count() - 1));
        end
      end
    end
  end

  // A depth that would move one of its aliases, or an extreme one
  function automatic logic [19:0] range_depth(int q);
    int alias_queue;
    case (rng.range(0, 5))
      0: return 0;
      1: return 20'hFFFFF;
      default: begin
        alias_queue = q - 4096 * rng.range(1, 3);
        return depth_to(sb.model.profile[alias_queue], planned[alias_queue], other_level(alias_queue));
      end
    endcase
  endfunction

  function automatic int range_pick();
    return range_queues[rng.range(0, range_queues.size() - 1)];
  endfunction

  function automatic void range_update(int q, int gap = 0);
    u_upd.push(q, range_depth(q), gap);
    range_sent++;
  endfunction

  task automatic expect_range(int expected, string reason);
    logic [31:0] value;
    u_ring.reg_read(REG_STATUS, value);
    if (value[3] !== 1'(expected)) sb.error($sformatf("STATUS.queue_range read %0d, expected %0d: %s", value[3], expected, reason));
  endtask

  // The aliases and the last state word at levels 1 to 3, most with a profile of their own, listed and
  // left alone by the random stream
  task automatic range_setup();
    logic [31:0] value;
    int q;
    bit seen [QUEUES];
    range_queues = '{12288, 12289, 13311, 13312, 14336, 15359, 16376, 16383};
    for (int i = 0; i < 8; i++) range_queues.push_back(rng.range(12288, 16383));
    for (int p = 1; p < PROFILES; p++) program_profile(p, 150 * p);
    for (int k = 8; k >= 1; k--) range_aliases.push_back(queue_count() - k);
    foreach (range_queues[i]) begin
      for (int k = 1; k <= 3; k++) if (!seen[range_queues[i] - 4096 * k]) range_aliases.push_back(range_queues[i] - 4096 * k);
      for (int k = 1; k <= 3; k++) seen[range_queues[i] - 4096 * k] = 1;
    end
    foreach (range_aliases[i]) begin
      q = range_aliases[i];
      if (rng.chance(60)) set_profile(q, rng.range(1, 7));
      u_upd.locked[q] = 1;
    end
    wait_driver_idle();
    sync_plan();
    foreach (range_aliases[i]) plan(range_aliases[i], 2'(rng.range(1, 3)));
    wait_quiet();
    foreach (range_aliases[i]) u_ring.state_read(range_aliases[i], value);
    sb.note($sformatf("%0d numbers beyond queue %0d, %0d queues that they could alias", range_queues.size(),
                      queue_count() - 1, range_aliases.size()));
  endtask

  // Such updates among random ones, alone, back to back and next to updates of their aliases, under each
  // cell_ready pattern
  task automatic range_traffic();
    pattern_t patterns [] = '{READY_RANDOM, READY_BURSTS, READY_ALTERNATE, READY_HOLD_LOW, READY_ALWAYS};
    logic [31:0] value;
    longint stop;
    longint accepted;
    int sent;
    int q;
    int alias_queue;
    accepted = sb.range_accepted.size();
    sent = range_sent;
    u_upd.random_stream = 1;
    u_upd.rate_percent = 85;
    u_sink.percent = 60;
    u_sink.stall_low = 20;
    u_sink.stall_high = 300;
    range_watch = 1;
    foreach (patterns[i]) begin
      u_sink.pattern = patterns[i];
      stop = sb.now + (patterns[i] == READY_HOLD_LOW ? 600 : 1500);
      while (sb.now < stop) begin
        q = range_pick();
        alias_queue = q - 4096 * rng.range(1, 3);
        case (rng.range(0, 3))
          0: range_update(q);
          1: for (int k = rng.range(2, 6); k > 0; k--) range_update(range_pick());
          2: begin
            plan(alias_queue, other_level(alias_queue));
            range_update(q, rng.range(0, 4));
          end
          default: begin
            range_update(q);
            plan(alias_queue, other_level(alias_queue), rng.range(0, 4));
          end
        endcase
        cycles(rng.range(5, 60));
      end
    end
    u_upd.random_stream = 0;
    wait_quiet();
    range_watch = 0;
    if (sb.range_accepted.size() - accepted != range_sent - sent) begin
      sb.error($sformatf("%0d updates beyond queue %0d were sent and %0d taken", range_sent - sent, queue_count() - 1,
                         sb.range_accepted.size() - accepted));
    end
    sb.note($sformatf("%0d updates beyond queue %0d among %0d updates", range_sent - sent, queue_count() - 1, u_monitor.transfers));
    expect_range(1, "after updates beyond the block's queues");
    u_ring.reg_read(REG_UPDATE_COUNT, value);
    foreach (range_aliases[i]) u_ring.state_read(range_aliases[i], value);
  endtask

  // A core reset, after which an update beyond the block's queues waits at the port and is taken on the
  // first edge on which upd_ready is high. It sets the flag again, and changes none of its aliases.
  task automatic range_reset(int length, real offset);
    logic [31:0] value;
    int q;
    wait_driver_idle();
    core_reset(length, offset);
    sync_plan();
    q = range_pick();
    range_update(q);
    wait_for_ready();
    wait_driver_idle();
    if (sb.range_accepted.size() == 0 || sb.range_accepted[$] != sb.model.ready_time) begin
      sb.error($sformatf("the update of queue %0d was not taken on edge %0d, the first with upd_ready high after the reset",
                         q, sb.model.ready_time));
    end
    cycles(10);
    expect_range(1, $sformatf("queue %0d updated on the first edge after a core reset", q));
    u_ring.reg_read(REG_UPDATE_COUNT, value);
    sync_plan();
    for (int k = 1; k <= 3; k++) u_ring.state_read(q - 4096 * k, value);
  endtask

  // The flag's clears: writes of the other bits, a write 1 to clear, ring resets and core resets
  task automatic range_flag();
    logic [31:0] value;
    int taken;
    int seen [2];
    u_ring.reg_write(REG_STATUS, 32'hFFFF_FFF7);
    expect_range(1, "written 1 to every bit but bit 3");
    u_ring.reg_write(REG_STATUS, 32'h8);
    expect_range(0, "written 1 to clear");
    range_update(range_pick());
    wait_driver_idle();
    cycles(10);
    expect_range(1, "set again");
    ring_reset(4);
    expect_range(1, "set before a ring reset");

    // A write 1 to clear cut by a ring reset keeps its effect if the core took it.
    seen = '{0, 0};
    for (int trial = 0; trial < 10; trial++) begin
      range_update(range_pick());
      wait_driver_idle();
      cycles(10);
      cut_status_write(32'h8, trial % 9, taken);
      u_ring.reg_read(REG_STATUS, value);
      if (taken >= 0) begin
        seen[taken]++;
        if (value[3] !== 1'(!taken)) begin
          sb.error($sformatf("STATUS.queue_range read %0d after a write 1 to clear cut by a ring reset, which the core %s",
                             value[3], taken ? "took" : "never took"));
        end
      end
    end
`ifdef CRQ_PROBES
    sb.note($sformatf("writes 1 to clear of STATUS.queue_range cut by a ring reset: %0d taken by the core, %0d not", seen[1], seen[0]));
    if (seen[0] == 0 || seen[1] == 0) sb.error("the ring resets did not cut writes 1 to clear on both sides of the core's edge");
`endif

    // core resets of several lengths, the flag set before each
    for (int trial = 0; trial < 4; trial++) begin
      range_update(range_pick());
      wait_driver_idle();
      cycles(10);
      expect_range(1, "set before a core reset");
      range_reset(trial == 0 ? 2 : rng.range(3, 60), 0.15 + 0.2 * trial);
    end

    // An update taken a few edges before the core reset is discarded, and cannot set the flag after it.
    for (int spacing = 0; spacing < 4; spacing++) begin
      u_ring.reg_write(REG_STATUS, 32'h8);
      range_update(range_pick());
      while (u_upd.busy() || u_upd.holding) @(posedge clk);
      cycles(spacing);
      core_reset(20, 0.3);
      wait_for_ready();
      expect_range(0, "an update beyond the block's queues taken just before a core reset");
      range_reset(2 + 7 * spacing, 0.4);
    end
  endtask

  // With the probes: reads and writes 1 to clear of STATUS taken d edges after the edge A that takes an update
  // beyond the block's queues, for d from 0 to 7. A read returns the flag as it stood before its edge, so the
  // reads find the edge A + k that sets the flag, and a write 1 to clear taken on that very edge must leave it
  // set.
  task automatic range_clear_edge();
`ifdef CRQ_PROBES
    logic [31:0] value;
    longint taken_at;
    longint predicted;
    longint first;
    int seen [2][8];
    int d;
    int target;
    int set_edge;
    bit covered;
    for (int kind = 0; kind < 2; kind++) for (int i = 0; i < 8; i++) seen[kind][i] = -1;
    status_access(0, 0, value, taken_at);
    for (int kind = 0; kind < 2; kind++) begin
      for (int attempt = 0; attempt < 48; attempt++) begin
        target = -1;
        for (int i = 7; i >= 0; i--) if (seen[kind][i] < 0) target = i;
        if (target < 0) break;
        u_ring.reg_write(REG_STATUS, 32'h8);
        while (!u_ring.ready_to_send()) @(posedge ring_clk);
        @(posedge ring_clk);
        #(0.1);
        predicted = taken_if_sent_now();
        first = u_probes.status_count;
        fork
          if (kind == 0) u_ring.reg_read(REG_STATUS, value);
          else u_ring.reg_write(REG_STATUS, 32'h8);
          begin
            wait_edge(predicted - (target + attempt % 3) - 2);
            #(0.1);
            range_update(range_pick());
          end
        join
        wait_driver_idle();
        taken_at = u_probes.status_taken(first);
        cycles(10);
        if (kind == 1) u_ring.reg_read(REG_STATUS, value);
        d = int'(taken_at - sb.range_accepted[$]);
        if (taken_at < 0 || d < 0 || d > 7) continue;
        if (seen[kind][d] >= 0 && seen[kind][d] != int'(value[3])) begin
          sb.error($sformatf("STATUS.queue_range %s %0d edges after the update both 0 and 1", kind ? "kept after a write 1 to clear" : "read", d));
        end
        seen[kind][d] = int'(value[3]);
      end
    end

    covered = 1;
    for (int kind = 0; kind < 2; kind++) for (int i = 0; i < 8; i++) if (seen[kind][i] < 0) covered = 0;
    if (!covered) begin
      sb.error($sformatf("accesses of STATUS aimed at edges A to A + 7 of an update beyond the block's queues missed some: reads %p, writes %p",
                         seen[0], seen[1]));
      return;
    end
    set_edge = -1;
    for (int i = 0; i < 8; i++) begin
      if (seen[0][i] == 1 && set_edge < 0) set_edge = i - 1;
      if (seen[0][i] == 0 && set_edge >= 0) sb.error($sformatf("STATUS.queue_range read 0 on edge A + %0d after 1 on an earlier edge", i));
    end
    sb.note($sformatf("STATUS.queue_range: reads on edges A to A + 7 gave %p, writes 1 to clear left %p, so the flag sets on edge A + %0d",
                      seen[0], seen[1], set_edge));
    if (set_edge < 0 || set_edge > WRITE_LATENCY) begin
      sb.error($sformatf("STATUS.queue_range set on edge A + %0d, not by A + %0d", set_edge, WRITE_LATENCY));
    end
    for (int i = 0; i < 8; i++) begin
      if (seen[1][i] != (seen[0][i] == 0)) begin
        sb.error($sformatf("STATUS.queue_range %s after a write 1 to clear taken on edge A + %0d, the flag setting on edge A + %0d",
                           seen[1][i] ? "stayed set" : "was cleared", i, set_edge));
      end
    end
`endif
  endtask

  // State reads and profile writes of numbers beyond the block's queues, and of its last queue, in traffic, in a
  // core reset and in the initialisation after it
  task automatic range_ring();
    logic [31:0] value;
    int q;
    int fixed [] = '{12288, 16383, 12287};
    u_upd.random_stream = 1;
    u_upd.rate_percent = 60;
    u_sink.pattern = READY_RANDOM;
    u_sink.percent = 70;
    for (int i = 0; i < 40; i++) begin
      q = i < fixed.size() ? fixed[i] : rng.chance(15) ? queue_count() - 1 : rng.range(12288, 16383);
      if (rng.chance(50)) begin
        u_ring.state_read(q, value);
      end else if (q < queue_count()) begin
        set_profile(q, rng.range(0, 7));
      end else begin
        value = rng.next();
        u_ring.profile_write(q, {value[31:3], 3'(rng.range(1, 7))});
        u_ring.state_read(q - 4096 * rng.range(1, 3), value);
      end
    end
    u_upd.random_stream = 0;
    wait_driver_idle();
    foreach (range_aliases[i]) u_ring.state_read(range_aliases[i], value);

    // Long resets, with accesses in them and at a range of times after the release
    for (int trial = 0; trial < 8; trial++) begin
      fork
        core_reset(700, 0.2 + 0.1 * trial);
        begin
          cycles(30);
          u_ring.state_read(range_pick(), value);
          u_ring.profile_write(range_pick(), 32'(rng.range(1, 7)));
          u_ring.state_read(queue_count() - 1, value);
        end
      join
      q = range_pick();
      range_update(q);
      cycles(20 + 4 * trial);
      case (trial % 3)
        0: u_ring.state_read(range_pick(), value);
        1: u_ring.profile_write(range_pick(), 32'(rng.range(1, 7)));
        default: u_ring.state_read(queue_count() - 1, value);
      endcase
      wait_for_ready();
      wait_driver_idle();
      if (sb.range_accepted[$] != sb.model.ready_time) begin
        sb.error($sformatf("the update of queue %0d was not taken on edge %0d, the first with upd_ready high after the reset",
                           q, sb.model.ready_time));
      end
      u_ring.state_read(range_pick(), value);
      expect_range(1, $sformatf("queue %0d updated on the first edge after a core reset", q));
    end
    sb.note($sformatf("state accesses beyond queue %0d: %0d in a core reset, %0d in the initialisation, %0d running",
                      queue_count() - 1, sb.model.range_in_reset, sb.model.range_in_init, sb.model.range_running));
    if (sb.model.range_in_reset == 0 || sb.model.range_in_init == 0 || sb.model.range_running == 0) begin
      sb.error("state accesses beyond the block's queues did not come in a core reset, in the initialisation and while running");
    end
  endtask

  task automatic test_queue_range();
    if (queue_count() != 12288) begin
      sb.error($sformatf("the queue_range run is for the 12K derivative (+queues=12288), not for %0d queues", queue_count()));
      return;
    end
    range_sent = 0;
    range_phase_faults = 0;
    range_setup();
    range_traffic();
    range_flag();
    range_clear_edge();
    range_ring();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("revision=%s", revision)) revision = "A0";
    watchdog_cycles = test == "epochs" || test == "starve" || test == "queue_range" ? 250000 : test == "b0_overdue" ? 450000 : 150000;
    if (queue_count_fault() != "") begin
      $display("BENCH FAIL: %s", queue_count_fault());
      $fatal(1, "queue count");
    end
    @(posedge clk);
    // C0 runs with B0's rules and adds its counters
    if (revision == "C0") begin
      sb.model.revision_c0 = 1;
      revision = "B0";
    end
    if (revision == "B0") sb.model.revision_b0 = 1;
    else if (revision != "A0") sb.error($sformatf("no revision named %s", revision));
`ifdef CRQ_PROBES
    u_probes.b0_runs = sb.model.revision_b0;
`endif
    rng = new(seed);
    u_upd.seed(seed * 3 + 1);
    u_sink.seed(seed * 5 + 2);
    power_up();

    case (test)
      "workload": test_workload();
      "hazards": test_hazards();
      "stalls": test_stalls();
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "replay": test_replay();
      "epochs": test_epochs();
      "cells": test_cells();
      "random": test_random();
      "starve": test_starve();
      "probe_delay": test_probe_delay();
      "b0_run": test_b0_run();
      "b0_overdue": test_b0_overdue();
      "queue_range": test_queue_range();
      default: sb.error($sformatf("no test named %s", test));
    endcase
    order_checks.run(test);

    if (test != "workload" && test != "starve") drain();
    finish_run();
  end

endmodule
