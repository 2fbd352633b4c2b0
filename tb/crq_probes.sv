// Checks on nets inside the design, for the testbench's own builds (CRQ_PROBES)
module crq_probes
  import crq_model_pkg::*;
  import crq_scoreboard_pkg::*;
(
  input logic clk
);

  localparam int CLEAR_BOUND = 46;
  localparam int READ_INTERVAL = 80;

  // State banks of the design, one for each 1,024 queues. The names inside the design are resolved when the
  // bench is built, so a build for the 12K derivative sets 12 here and runs with +queues=12288.
`ifdef CRQ_STATE_BANKS
  localparam int STATE_BANKS = `CRQ_STATE_BANKS;
`else
  localparam int STATE_BANKS = 16;
`endif

  // Nets inside the design
  logic [15:0]       bank_write;
  logic [LEVELS-1:0] inflight;
  logic [LEVELS-1:0] clear_valid;
  logic [LEVELS-1:0] clear_granted;
  logic [LEVELS-1:0] shared_read;
  logic              peel_any;
  logic [13:0]       entry_queue;
  logic [1:0]        entry_level;
  logic              mark_valid;
  logic [7:0]        mark_word;
  logic [3:0][7:0]   mark_set;
  logic              entry_valid;
  logic              entry_ready;
  logic              sweep_grant;
  logic [10:0]       sweep_address;
  logic              reset_core;
  logic              status_access;
  logic              status_write;
  logic [3:0]        status_data;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    if (b < STATE_BANKS) begin : g_used
      assign bank_write[b] = crq_tb.dut.u_state_pipe.g_bank[b].u_bank.write_enable;
    end else begin : g_none
      assign bank_write[b] = 1'b0;
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    assign inflight[l] = crq_tb.dut.u_scanner.inflight[l];
    assign clear_valid[l] = crq_tb.dut.u_scanner.clear_valid[l];
    assign clear_granted[l] = crq_tb.dut.u_scanner.clear_granted[l];
    assign shared_read[l] = crq_tb.dut.u_scanner.read_issue[l] && crq_tb.dut.u_scanner.probe_read[l]
                            && crq_tb.dut.u_scanner.probe_word == crq_tb.dut.u_scanner.search_word[l];
  end

  assign peel_any = crq_tb.dut.u_scanner.peel != 4'd0;
  assign entry_queue = crq_tb.dut.u_scanner.entry_queue;
  assign entry_level = crq_tb.dut.u_scanner.entry_level;
  assign mark_valid = crq_tb.dut.u_state_pipe.mark_valid;
  assign mark_word = crq_tb.dut.u_state_pipe.mark_word;
  assign mark_set = crq_tb.dut.u_state_pipe.mark_set;
  assign entry_valid = crq_tb.dut.u_scanner.entry_valid;
  assign entry_ready = crq_tb.dut.u_scanner.entry_ready;
  assign sweep_grant = crq_tb.dut.u_ingress.sweep_grant;
  assign sweep_address = crq_tb.dut.u_ingress.sweep_address;
  assign reset_core = crq_tb.dut.reset_core;
  assign status_access = crq_tb.dut.u_regs.access_live && crq_tb.dut.u_regs.status_selected;
  assign status_write = crq_tb.dut.u_regs.register_write;
  assign status_data = crq_tb.dut.u_regs.access_data[3:0];

  // Measurements of the starve run
  // A clear is timed from the edge that captures its word's read data to the edge that writes it,
  // and a level change's mark from its write to the edge on which the scanner peels it for the packer.
  bit measuring;
  int top_level;
  int lower_level;
  bit busy_half;
  longint capture_edge [LEVELS];
  int clear_wait_max [LEVELS];
  longint clears [LEVELS];
  int clear_faults;
  int top_words_max;
  int listing_wait_max;
  int lower_wait_max;
  longint top_listings;
  longint lower_listings;
  int listing_faults;
  longint sweep_marks [LEVELS];
  longint measured [QUEUES];

  // Shared reads of the sweep's probe and a level, by level
  longint shared_reads [LEVELS];

  // Level 0 runs of revision B0
  // Level 0 has work from the edge that writes a level change mark into its bitmap until the scanner peels
  // it or a level change withdraws it. The sweep's marks and updates whose outcome the model does not know
  // are left out, which can only shorten the runs we count. Each entry counts by the work level 0 had when
  // the scanner took it, and the runs are counted in the order in which the packer accepts the entries.
  typedef struct {
    int queue;
    logic [1:0] level;
    longint peeled_at;
    bit work;
    longint work_period;
    bit higher_waiting;
    bit paused;
  } taken_t;

  bit b0_runs;
  bit b0_exact;
  longint level0_mark [QUEUES];
  longint higher_mark [QUEUES];
  logic [1:0] higher_level [QUEUES];
  int level0_marks;
  int higher_marks;
  int added_queue [$];
  logic [1:0] added_level [$];
  int recent_higher [$];
  bit level0_work;
  longint work_periods;
  longint run_period;
  longint last_peel;
  taken_t taken [$];
  int run_length;
  bit run_paused;
  bit last_was_level0;
  int turn_length;
  run_t runs [$];
  longint runs_total;
  int run_faults;
  int longest_run;
  int longest_turn;
  int accepted_run;
  int accepted_run_max;
  int accepted_over;
  longint forced_turns;

  // STATUS accesses as the core takes them, and the edge of each sweep word's last slot
  typedef struct {
    longint taken_at;
    bit write;
    logic [3:0] data;
  } status_t;

  status_t status_log [$];
  longint status_count;
  longint slot_edge [STATE_WORDS];
  longint last_slot_edge;
  int last_slot_word;

  longint state_writes_checked;
  bit peeled;

  initial begin
    measuring = 0;
    peeled = 0;
    state_writes_checked = 0;
    for (int l = 0; l < LEVELS; l++) shared_reads[l] = 0;
    b0_runs = 0;
    b0_exact = 0;
    run_faults = 0;
    longest_run = 0;
    longest_turn = 0;
    accepted_run_max = 0;
    accepted_over = 0;
    forced_turns = 0;
    last_slot_edge = -1;
    last_slot_word = 0;
    status_count = 0;
    work_periods = 0;
    runs_total = 0;
    for (int w = 0; w < STATE_WORDS; w++) slot_edge[w] = -1;
    clear_marks();
    if (queue_count() != STATE_BANKS * 1024) begin
      #1 sb.error($sformatf("the probes were built for %0d state banks, but the run has %0d queues", STATE_BANKS, queue_count()));
    end
  end

  function automatic void clear_marks();
    for (int q = 0; q < QUEUES; q++) begin
      level0_mark[q] = -1;
      higher_mark[q] = -1;
    end
    level0_marks = 0;
    higher_marks = 0;
    added_queue.delete();
    added_level.delete();
    recent_higher.delete();
    level0_work = 0;
    work_periods++;
    taken.delete();
    run_length = 0;
    run_paused = 0;
    last_was_level0 = 0;
    turn_length = 0;
    accepted_run = 0;
    last_peel = -1;
  endfunction

  function automatic void drop_level0(int q);
    if (level0_mark[q] >= 0) begin
      level0_mark[q] = -1;
      level0_marks--;
    end
  endfunction

  function automatic void drop_higher(int q);
    if (higher_mark[q] >= 0) begin
      higher_mark[q] = -1;
      higher_marks--;
    end
  endfunction

  function automatic void end_run(run_end_t ending, bit higher_waiting);
    run_t r;
    if (run_length == 0 && ending != RUN_LEVEL0) return;
    r.length = run_length;
    r.ending = ending;
    r.paused = run_paused;
    r.higher_waiting = higher_waiting;
    runs.push_back(r);
    runs_total++;
    if (runs.size() > 4096) void'(runs.pop_front());
    run_length = 0;
    run_paused = 0;
  endfunction

  // The core reset ends the run and every mark
  function automatic void core_reset();
    end_run(RUN_RESET, 0);
    clear_marks();
  endfunction

  // The entry that the packer accepts on the coming edge
  function automatic void accept(taken_t entry, longint accepted_at);
    if (entry.level == 2'd0) begin
      if (!last_was_level0) begin
        if (b0_exact && entry.higher_waiting && run_length < LEVEL0_FORCED_FROM) begin
          sb.error($sformatf("level 0 took queue %0d on edge %0d after only %0d entries from levels 1 to 3, while a higher mark waited",
                             entry.queue, entry.peeled_at, run_length));
        end
        if (entry.higher_waiting) forced_turns++;
        turn_length = 0;
      end
      turn_length++;
      if (entry.higher_waiting && turn_length > longest_turn) longest_turn = turn_length;
      end_run(RUN_LEVEL0, entry.higher_waiting);
      last_was_level0 = 1;
    end else begin
      last_was_level0 = 0;
      // a run ends where level 0 loses its work, even with no entry taken meanwhile
      if (entry.work && entry.work_period != run_period) end_run(RUN_IDLE, 0);
      if (entry.work) begin
        run_period = entry.work_period;
        run_length++;
        if (run_length > LEVEL0_FORCED_FROM && entry.paused) run_paused = 1;
        if (run_length > longest_run) longest_run = run_length;
        if (run_length > LEVEL0_RUN_LIMIT) begin
          run_faults++;
          if (run_faults <= 3) begin
            sb.error($sformatf("%0d entries in a row from levels 1 to 3 handed to the packer while level 0 had work, the last queue %0d of level %0d taken on edge %0d",
                               run_length, entry.queue, entry.level, entry.peeled_at));
          end
        end
      end else begin
        end_run(RUN_IDLE, 0);
      end
    end

    // the same count taken with level 0's work at the packer's acceptance
    if (entry.level == 2'd0 || level0_marks == 0) accepted_run = 0;
    else accepted_run++;
    if (accepted_run > accepted_run_max) accepted_run_max = accepted_run;
    if (accepted_run == LEVEL0_RUN_LIMIT + 1) accepted_over++;
    if (accepted_run == LEVEL0_RUN_LIMIT + 1 && accepted_over <= 3) begin
      sb.note($sformatf("%0d entries from levels 1 to 3 accepted in a row while level 0 had work at each acceptance, edge %0d",
                        accepted_run, accepted_at));
    end
  endfunction

  // Every higher mark that waits, less those written on the last two edges, which the level select cannot
  // have seen yet
  function automatic bit higher_waiting_now();
    int recent;
    int kept [$];
    recent = 0;
    foreach (recent_higher[i]) begin
      if (higher_mark[recent_higher[i]] >= sb.now - 1) begin
        recent++;
        kept.push_back(recent_higher[i]);
      end
    end
    recent_higher = kept;
    return higher_marks > recent;
  endfunction

  // The first STATUS access taken after the first count of them, and whether a write among them had one
  // of the given data bits
  function automatic longint status_taken(longint first);
    int back;
    back = int'(status_count - first);
    if (back <= 0 || back > status_log.size()) return -1;
    return status_log[status_log.size() - back].taken_at;
  endfunction

  function automatic bit status_written(longint first, logic [3:0] bits);
    int back;
    back = int'(status_count - first);
    for (int i = status_log.size() - back; i < status_log.size(); i++) begin
      if (i >= 0 && status_log[i].write && (status_log[i].data & bits) != 4'd0) return 1;
    end
    return 0;
  endfunction

  // Each entry's work and waiting, the mark writes and withdrawals, and the packer's acceptance. Called in
  // mid-cycle after the state write checks, with the write due on the coming edge, if any.
  function automatic void b0_cycle(bit update_due, state_write_t write);
    taken_t entry;
    int q;

    // the entry peeled on the edge just gone
    if (peeled) begin
      q = int'(entry_queue);
      entry.queue = q;
      entry.level = entry_level;
      entry.peeled_at = sb.now;
      entry.work = level0_work;
      entry.work_period = work_periods;
      entry.paused = last_peel >= 0 && sb.now - last_peel > 1;
      entry.higher_waiting = entry_level == 2'd0 && higher_waiting_now();
      last_peel = sb.now;
      if (entry_level == 2'd0) drop_level0(q);
      else if (higher_level[q] == entry_level) drop_higher(q);
      taken.push_back(entry);
    end

    // marks written on the edge just gone
    foreach (added_queue[i]) begin
      q = added_queue[i];
      if (added_level[i] == 2'd0) begin
        if (level0_mark[q] < 0) level0_marks++;
        level0_mark[q] = sb.now;
      end else begin
        if (higher_mark[q] < 0) higher_marks++;
        higher_mark[q] = sb.now;
        higher_level[q] = added_level[i];
        recent_higher.push_back(q);
      end
    end
    added_queue.delete();
    added_level.delete();

    // A withdrawal counts from the cycle before its write, as the scanner drops a held mark in that cycle.
    // An update that the model does not know exactly only withdraws.
    if (update_due && (write.change || !write.certain)) begin
      drop_level0(write.queue);
      drop_higher(write.queue);
      if (write.change && write.certain) begin
        added_queue.push_back(write.queue);
        added_level.push_back(write.new_level);
      end
    end
    if (level0_work && level0_marks == 0) work_periods++;
    level0_work = level0_marks > 0;

    if (entry_valid === 1'b1 && entry_ready === 1'b1) begin
      if (taken.size() == 0) sb.error("the packer accepted an entry that the scanner never peeled");
      else accept(taken.pop_front(), sb.now + 1);
    end
  endfunction

  function automatic void start(int top, int lower, bit half);
    measuring = 1;
    top_level = top;
    lower_level = lower;
    busy_half = half;
    clear_faults = 0;
    listing_faults = 0;
    top_words_max = 0;
    listing_wait_max = 0;
    lower_wait_max = 0;
    top_listings = 0;
    lower_listings = 0;
    for (int l = 0; l < LEVELS; l++) begin
      capture_edge[l] = -1;
      clear_wait_max[l] = 0;
      clears[l] = 0;
      sweep_marks[l] = 0;
    end
    for (int q = 0; q < QUEUES; q++) measured[q] = -1;
  endfunction

  function automatic int listing_bound();
    return READ_INTERVAL * (top_words_max + 1);
  endfunction

  // Every net is read in mid-cycle, where it holds what the next rising edge takes and the
  // monitor's cycle count has settled, so the edge in question is sb.now + 1.
  always @(negedge clk) begin
    longint next_edge;
    bit update_due;
    state_write_t write;
    logic [15:0] expected;
    int wait_cycles;
    int q;
    int level;

    next_edge = sb.now + 1;
    while (sb.writes_due.size() != 0 && sb.writes_due[0].edge_due < next_edge) void'(sb.writes_due.pop_front());
    update_due = sb.writes_due.size() != 0 && sb.writes_due[0].edge_due == next_edge;

    // state bank writes of an update, on its edge A + 5
    write = '{default: 0};
    if (update_due) begin
      write = sb.writes_due.pop_front();
      expected = write.change ? 16'd1 << (write.queue / 1024) : 16'd0;
      if (write.certain && bank_write !== expected) begin
        if (write.change && bank_write[write.queue / 1024] !== 1'b1) begin
          sb.error($sformatf("state bank %0d not written on edge %0d for queue %0d, accepted on edge %0d with a level change",
                             write.queue / 1024, next_edge, write.queue, write.accepted));
        end else if (!write.change) begin
          sb.error($sformatf("state banks %b written on edge %0d for queue %0d, accepted on edge %0d, which keeps its level",
                             bank_write, next_edge, write.queue, write.accepted));
        end else begin
          sb.error($sformatf("state banks %b written on edge %0d beside bank %0d of queue %0d, accepted on edge %0d",
                             bank_write, next_edge, write.queue / 1024, write.queue, write.accepted));
        end
      end
      if (write.certain) state_writes_checked++;
    end

    for (int l = 0; l < LEVELS; l++) if (shared_read[l] === 1'b1) shared_reads[l]++;

    if (b0_runs && reset_core !== 1'b0) core_reset();
    else if (b0_runs) b0_cycle(update_due, write);

    if (sweep_grant === 1'b1) begin
      slot_edge[sweep_address] = next_edge;
      last_slot_edge = next_edge;
      last_slot_word = int'(sweep_address);
    end
    if (status_access === 1'b1) begin
      status_log.push_back('{taken_at: next_edge, write: status_write === 1'b1, data: status_data});
      status_count++;
      if (status_log.size() > 64) void'(status_log.pop_front());
    end

    if (measuring) begin
      if (sb.level_words[top_level] > top_words_max) top_words_max = sb.level_words[top_level];

      // marks that are not an update's, in the busy half
      if (mark_valid === 1'b1 && !update_due && mark_word[7] == busy_half) begin
        for (int l = 0; l < LEVELS; l++) if (mark_set[l] != 8'd0) sweep_marks[l]++;
      end

      // clears
      for (int l = 0; l < LEVELS; l++) begin
        if (inflight[l] === 1'b1) capture_edge[l] = next_edge;
        if (clear_valid[l] === 1'b1 && clear_granted[l] === 1'b1 && capture_edge[l] >= 0) begin
          wait_cycles = int'(next_edge - capture_edge[l]);
          clears[l]++;
          if (wait_cycles > clear_wait_max[l]) clear_wait_max[l] = wait_cycles;
          if (wait_cycles > CLEAR_BOUND) begin
            clear_faults++;
            if (clear_faults <= 3) begin
              sb.error($sformatf("clear of level %0d written on edge %0d, %0d cycles after its capture, over the bound of %0d",
                                 l, next_edge, wait_cycles, CLEAR_BOUND));
            end
          end
          capture_edge[l] = -1;
        end
      end

      // The entry register took a peeled queue on the edge just gone.
      if (peeled) begin
        q = int'(entry_queue);
        level = int'(entry_level);
        if (sb.mark_written[q] >= 0 && sb.mark_written[q] <= sb.now && sb.mark_level[q] == level
            && measured[q] != sb.mark_written[q]) begin
          measured[q] = sb.mark_written[q];
          wait_cycles = int'(sb.now - sb.mark_written[q]);
          if (level == top_level) begin
            top_listings++;
            if (wait_cycles > listing_wait_max) listing_wait_max = wait_cycles;
            if (wait_cycles > listing_bound()) begin
              listing_faults++;
              if (listing_faults <= 3) begin
                sb.error($sformatf("mark of queue %0d at level %0d listed on edge %0d, %0d cycles after its write, %s = %0d with W = %0d",
                                   q, level, sb.now, wait_cycles, "over the listing bound 80 * (W + 1)", listing_bound(),
                                   top_words_max));
              end
            end
          end else if (level == lower_level) begin
            lower_listings++;
            if (wait_cycles > lower_wait_max) lower_wait_max = wait_cycles;
          end
        end
      end
    end
    peeled = peel_any === 1'b1;
  end

  // Closes the measurement. A clear still waiting counts as written now, and a run in which the
  // sweep never marked the busy macros, or no clear or listing was seen, has tested nothing.
  function automatic void stop();
    int wait_cycles;
    for (int l = 0; l < LEVELS; l++) begin
      if (capture_edge[l] >= 0 && clear_valid[l] === 1'b1) begin
        wait_cycles = int'(sb.now - capture_edge[l]);
        if (wait_cycles > clear_wait_max[l]) clear_wait_max[l] = wait_cycles;
        if (wait_cycles > CLEAR_BOUND) begin
          clear_faults++;
          sb.error($sformatf("clear of level %0d still waits %0d cycles after its capture", l, wait_cycles));
        end
      end
    end
    measuring = 0;
    if (clear_faults > 3) sb.error($sformatf("%0d clears in all waited over %0d cycles", clear_faults, CLEAR_BOUND));
    if (listing_faults > 3) sb.error($sformatf("%0d marks in all at level %0d went over the listing bound", listing_faults, top_level));
    foreach (clears[l]) begin
      if ((l == top_level || l == lower_level) && clears[l] == 0) sb.error($sformatf("no clear of level %0d was seen", l));
      if ((l == top_level || l == lower_level) && sweep_marks[l] == 0) begin
        sb.error($sformatf("the sweep never marked level %0d in the busy half", l));
      end
    end
    if (top_listings == 0) sb.error($sformatf("no level change mark at level %0d was seen listed", top_level));
    if (lower_listings == 0) sb.error($sformatf("no level change mark at level %0d was seen listed", lower_level));
  endfunction

  function automatic int clear_wait_all();
    int most;
    most = 0;
    foreach (clear_wait_max[l]) if (clear_wait_max[l] > most) most = clear_wait_max[l];
    return most;
  endfunction

endmodule
