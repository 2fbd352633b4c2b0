// Scoreboard of the CRQ testbench
package crq_scoreboard_pkg;

  import crq_model_pkg::*;

  typedef struct {
    logic [1:0] level;
    int count;
    int queues [$];
    logic [2:0] epoch;
    logic [5:0] sequence_number;
    longint first_beat;
    longint last_beat;
  } cell_t;

  // A state write that an accepted update owes, or does not
  typedef struct {
    longint edge_due;
    longint accepted;
    int queue;
    bit change;
    bit certain;
    logic [1:0] old_level;
    logic [1:0] new_level;
  } state_write_t;

  localparam int BITMAP_WORDS = QUEUES / 64;

  // Runs of entries from levels 1 to 3 while level 0 has work (revision B0), as the probes count them
  typedef enum int {RUN_LEVEL0, RUN_IDLE, RUN_RESET} run_end_t;

  typedef struct {
    int length;
    run_end_t ending;
    bit paused;
    bit higher_waiting;
  } run_t;

  class crq_scoreboard;

    crq_model model;
    longint now;
    longint stall_total;

    // Cycles since the last core reset whose pipeline slot no update took: the sweep, which
    // starts from word 0, can have visited no more words than that.
    longint free_slots;
    int errors;
    int error_limit;

    // cells
    logic [5:0] next_sequence;
    longint cells;
    longint entries;
    longint first_beats [$];
    bit keep_cells;
    bit show_cells;
    cell_t cell_log [$];
    longint cells_in_reset;

    // A cell in flight at a core reset is checked against the state from before it
    crq_model saved_model;
    logic [5:0] saved_sequence;

    // listings
    bit drain_seen [QUEUES];
    bit drain_expected [QUEUES];
    int drain_missing;
    longint drain_start;
    bit draining;

    int last_at_level [LEVELS];

    // level 0 entries in the order they came, while a sweep pass lists every queue
    bit record_order;
    int sweep_order [$];

    // acceptances of updates that change the level, for latency
    longint last_change_accept;
    int last_change_queue;

    // acceptances of updates to queue numbers the block does not have
    longint range_accepted [$];

    // state writes owed by accepted updates, oldest first
    state_write_t writes_due [$];

    // Edge on which each queue's last level change is written, and the level it marks. A bitmap word
    // (q[13:6]) can hold marks of a level only while one of its queues is at that level, so we count
    // them.
    longint mark_written [QUEUES];
    logic [1:0] mark_level [QUEUES];
    int level_queues [LEVELS][BITMAP_WORDS];
    int level_words [LEVELS];

    // From a level change's write to the first beat of the cell that lists it, by level
    bit time_cells;
    int cell_wait_max [LEVELS];
    longint cell_timed [QUEUES];

    function new();
      model = new();
      now = 0;
      stall_total = 0;
      free_slots = 0;
      errors = 0;
      error_limit = 30;
      next_sequence = 0;
      cells = 0;
      entries = 0;
      keep_cells = 0;
      show_cells = $test$plusargs("show_cells");
      cells_in_reset = 0;
      draining = 0;
      record_order = 0;
      time_cells = 0;
      clear_levels();
    endfunction

    function void start_cell_times();
      time_cells = 1;
      for (int l = 0; l < LEVELS; l++) cell_wait_max[l] = 0;
      for (int q = 0; q < QUEUES; q++) cell_timed[q] = -1;
    endfunction

    // Every queue at level 0 with no mark, as after a core reset
    function void clear_levels();
      writes_due.delete();
      for (int q = 0; q < QUEUES; q++) mark_written[q] = -1;
      for (int l = 0; l < LEVELS; l++) begin
        for (int w = 0; w < BITMAP_WORDS; w++) level_queues[l][w] = l == 0 && w < bitmap_words() ? 64 : 0;
        level_words[l] = l == 0 ? bitmap_words() : 0;
      end
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR %0d at cycle %0d: %s", errors, now, text);
    endfunction

    function void note(string text);
      $display("NOTE  cycle %0d: %s", now, text);
    endfunction

    // core reset, seen at the first edge with rst_n low
    function void core_reset(longint when);
      saved_model = new model;
      saved_sequence = next_sequence;
      model.reset(when);
      free_slots = 0;
      next_sequence = 0;
      cells_in_reset = 0;
      clear_levels();
    endfunction

    // an update taken on this edge
    function void accept(int q, logic [19:0] depth);
      state_write_t write;
      logic [1:0] old_level;
      int word;
      write.certain = level_certain(q);
      old_level = model.level[q];
      write.change = model.update(q, depth, now, stall_total);
      write.old_level = old_level;
      write.new_level = model.level[q];
      write.edge_due = now + WRITE_LATENCY;
      write.accepted = now;
      write.queue = q;
      writes_due.push_back(write);
      if (!queue_in_range(q)) range_accepted.push_back(now);
      if (write.change) begin
        last_change_accept = now;
        last_change_queue = q;
        mark_written[q] = now + WRITE_LATENCY;
        mark_level[q] = model.level[q];
        word = q / 64;
        level_queues[old_level][word]--;
        if (level_queues[old_level][word] == 0) level_words[old_level]--;
        level_queues[model.level[q]][word]++;
        if (level_queues[model.level[q]][word] == 1) level_words[model.level[q]]++;
      end
    endfunction

    // The model knows the outcome of an update only while the queue's profile and that profile's
    // thresholds are known exactly.
    function bit level_certain(int q);
      int p;
      if (model.profile_uncertain[q]) return 0;
      p = model.profile[q];
      for (int b = 1; b <= 3; b++) begin
        for (int d = 0; d < 2; d++) begin
          if (model.register_either.exists(threshold_address(p, b, d))) return 0;
        end
      end
      return 1;
    endfunction

    function void tick();
      model.tick(now);
    endfunction

    // A whole cell, its first beat valid from the edge first_beat
    function void take_cell(logic [511:0] data, longint first_beat, longint stall_at_first, longint slots_at_first,
                            bit before_reset);
      cell_t c;
      crq_model state;
      logic [5:0] expected_sequence;
      int position;
      int number;
      int delta;
      longint lower;
      byte epochs;
      string fault;
      longint written;
      bit withdrawn;

      c.level = data[511:510];
      c.count = int'(data[509:503]);
      c.epoch = data[488:486];
      c.sequence_number = data[485:480];
      c.first_beat = first_beat;
      c.last_beat = now;
      state = before_reset && saved_model != null ? saved_model : model;
      expected_sequence = before_reset ? saved_sequence : next_sequence;

      // header
      if (c.count < 1 || c.count > CELL_ENTRIES) error($sformatf("cell entry count %0d", c.count));
      if (c.sequence_number != expected_sequence) begin
        error($sformatf("cell sequence number %0d, expected %0d", c.sequence_number, expected_sequence));
      end
      if (before_reset) saved_sequence = c.sequence_number + 1;
      else next_sequence = c.sequence_number + 1;
      lower = first_beats.size() >= 3 ? first_beats[first_beats.size() - 3] - 300 : state.reset_time;
      epochs = state.epochs_between(lower, first_beat);
      if (!epochs[c.epoch]) begin
        error($sformatf("cell epoch %0d, epochs in force since cycle %0d are %b", c.epoch, lower, epochs));
      end
      first_beats.push_back(first_beat);
      if (first_beats.size() > 4) void'(first_beats.pop_front());

      // codes
      number = int'(data[502:489]);
      c.queues.push_back(number);
      position = CODE_BITS - 1;
      for (int i = 1; i < c.count && i < CELL_ENTRIES; i++) begin
        if (position < 4) begin
          error($sformatf("cell of %0d entries runs out of code bits at entry %0d", c.count, i));
          break;
        end
        if (data[position] == 1'b0) begin
          delta = int'(data[position - 1 -: 4]) + 1;
          position -= 5;
        end else begin
          if (position < 14) begin
            error($sformatf("cell of %0d entries runs out of code bits at entry %0d", c.count, i));
            break;
          end
          delta = int'(data[position - 1 -: 14]) + 1;
          if (delta <= 16) error($sformatf("long code for delta %0d in cell at entry %0d", delta, i));
          position -= 15;
        end
        number += delta;
        if (number >= queue_count()) begin
          error($sformatf("cell entry %0d runs past the last queue (%0d)", i, number));
          break;
        end
        c.queues.push_back(number);
      end
      for (int b = position; b >= 0; b--) begin
        if (data[b] !== 1'b0) begin
          error($sformatf("cell bit %0d is set after the last code (count %0d)", b, c.count));
          break;
        end
      end

      // entries against the marks
      foreach (c.queues[i]) begin
        withdrawn = state.withdrawn_in(c.queues[i], c.level);
        fault = state.listing(c.queues[i], c.level, first_beat, stall_at_first);
        if (fault != "") error(fault);
        if (!before_reset) begin
          written = -1;
          if (state.listed_kind == LISTED_CHANGE && !withdrawn && mark_level[c.queues[i]] == c.level) begin
            written = mark_written[c.queues[i]];
          end
          fault = model.level0_listing(c.queues[i], c.level, written);
          if (fault != "") error(fault);
          model.counter_entry(c.queues[i], c.level, written, now);
        end
        if (!before_reset && state.listed_by_sweep && slots_at_first < state_words()
            && c.queues[i] / 8 > slots_at_first + 2) begin
          error($sformatf("queue %0d listed by the sweep %0d free slots after the reset, before the sweep can reach its word",
                          c.queues[i], slots_at_first));
        end
        if (record_order && !before_reset && first_beat > drain_start && c.level == 0) begin
          sweep_order.push_back(c.queues[i]);
        end
        if (time_cells && !before_reset && mark_written[c.queues[i]] >= 0 && mark_written[c.queues[i]] <= first_beat
            && mark_level[c.queues[i]] == c.level && cell_timed[c.queues[i]] != mark_written[c.queues[i]]) begin
          cell_timed[c.queues[i]] = mark_written[c.queues[i]];
          if (first_beat - mark_written[c.queues[i]] > cell_wait_max[c.level]) begin
            cell_wait_max[c.level] = int'(first_beat - mark_written[c.queues[i]]);
          end
        end
        if (draining && !before_reset && !drain_seen[c.queues[i]] && first_beat > drain_start
            && c.level == model.level[c.queues[i]]) begin
          drain_seen[c.queues[i]] = 1;
          if (drain_expected[c.queues[i]]) drain_missing--;
        end
      end

      if (show_cells) begin
        note($sformatf("cell %0d level %0d, %0d entries %0d to %0d, epoch %0d, first beat %0d",
                       c.sequence_number, c.level, c.count, c.queues[0], c.queues[$], c.epoch, first_beat));
      end
      last_at_level[c.level] = c.queues[$];
      cells++;
      entries += c.queues.size();
      if (before_reset) begin
        cells_in_reset++;
      end else begin
        model.cells_completed++;
        model.entries_completed += c.queues.size();
      end
      if (keep_cells) cell_log.push_back(c);
    endfunction

    // Final listing: after a tick every queue whose entry is stale must be listed at its level
    function void drain_begin(longint when);
      byte new_epoch;
      draining = 1;
      drain_start = when;
      drain_missing = 0;
      new_epoch = epoch_bit(model.epoch_now());
      for (int q = 0; q < queue_count(); q++) begin
        drain_seen[q] = 0;
        drain_expected[q] = (model.report_epochs[q] & new_epoch) == 0;
        if (drain_expected[q]) drain_missing++;
      end
    endfunction

    function void drain_report();
      int shown;
      shown = 0;
      for (int q = 0; q < queue_count() && shown < 10; q++) begin
        if (drain_expected[q] && !drain_seen[q]) begin
          error($sformatf("queue %0d (level %0d) not listed at its level after the final tick", q, model.level[q]));
          shown++;
        end
      end
      draining = 0;
    endfunction

    function void check_sweep_order();
      bit seen [QUEUES];
      int wraps;
      wraps = 0;
      foreach (sweep_order[i]) begin
        if (seen[sweep_order[i]]) begin
          error($sformatf("queue %0d listed twice in one sweep pass", sweep_order[i]));
          break;
        end
        seen[sweep_order[i]] = 1;
        if (i > 0 && sweep_order[i] < sweep_order[i - 1]) begin
          wraps++;
          if (wraps == 2) error($sformatf("the sweep pass listed queue %0d after %0d, a second wrap",
                                          sweep_order[i], sweep_order[i - 1]));
        end
      end
      if (sweep_order.size() != queue_count()) error($sformatf("the sweep pass listed %0d queues", sweep_order.size()));
      record_order = 0;
      sweep_order.delete();
    endfunction

    // Marks that are still owed at the end
    function void check_no_pending();
      int shown;
      shown = 0;
      if (model.pending_total == 0) return;
      for (int q = 0; q < QUEUES && shown < 10; q++) begin
        if (model.pending[q]) begin
          error($sformatf("mark of queue %0d at level %0d was never listed", q, model.level[q]));
          shown++;
        end
      end
      if (model.pending_total > shown) error($sformatf("%0d marks were never listed", model.pending_total));
    endfunction

  endclass

  crq_scoreboard sb;

endpackage
