// Reference model of the CRQ block as seen at its ports and registers
package crq_model_pkg;

  // sizes of the 14-bit queue number space
  localparam int QUEUES = 16384;
  localparam int STATE_WORDS = QUEUES / 8;
  localparam int UPPER_HALF = QUEUES / 2;
  localparam int PROFILES = 8;
  localparam int LEVELS = 4;
  localparam int CELL_ENTRIES = 90;
  localparam int CODE_BITS = 480;

  // timing that the interface guarantees, in core cycles
  localparam int WRITE_LATENCY = 5;
  localparam int PORT_LATENCY = 7;
  localparam int WITHDRAW_WINDOW = 200;
  localparam int INIT_CYCLES = 128;
  localparam int READY_AFTER_RELEASE = 140;

  // ring commands and status
  localparam logic [2:0] CMD_REG_READ = 3'd0;
  localparam logic [2:0] CMD_REG_WRITE = 3'd1;
  localparam logic [2:0] CMD_STATE_READ = 3'd2;
  localparam logic [2:0] CMD_PROFILE_WRITE = 3'd3;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_BAD = 2'd2;

  // registers
  localparam logic [15:0] REG_CONTROL = 16'h000;
  localparam logic [15:0] REG_IDLE_CYCLES = 16'h001;
  localparam logic [15:0] REG_STATUS = 16'h002;
  localparam logic [15:0] REG_EPOCH = 16'h003;
  localparam logic [15:0] REG_UPDATE_COUNT = 16'h004;
  localparam logic [15:0] REG_CELL_COUNT = 16'h005;
  localparam logic [15:0] REG_ENTRY_COUNT = 16'h006;
  localparam logic [15:0] REG_THRESHOLD = 16'h040;

  localparam logic [19:0] DEFAULT_UP [3] = '{20'd1, 20'd1024, 20'd16384};
  localparam logic [19:0] DEFAULT_DOWN [3] = '{20'd1, 20'd768, 20'd12288};

  // Possible values of a register bit that depends on internal timing
  typedef enum byte {FLAG_CLEAR, FLAG_SET, FLAG_EITHER} flag_t;

  // How the model explained a listed entry
  typedef enum byte {LISTED_CHANGE, LISTED_WITHDRAWN, LISTED_SWEEP} listed_t;

  // Revision B0: entries from levels 1 to 3 in a row while level 0 has work, and the count from which the
  // run counter forces level 0
  localparam int LEVEL0_RUN_LIMIT = 15;
  localparam int LEVEL0_FORCED_FROM = 13;

  // Revision C0: six read-only counters, and the most level 0 entries that one forced turn can take
  localparam logic [15:0] REG_LEVEL0_COUNT = 16'h008;
  localparam logic [15:0] REG_FORCED_COUNT = 16'h00C;
  localparam logic [15:0] REG_OVERDUE_COUNT = 16'h00D;
  localparam int FORCED_TURN_LIMIT = 3;

  function automatic bit is_counter_address(logic [15:0] address);
    return address >= REG_LEVEL0_COUNT && address <= REG_OVERDUE_COUNT;
  endfunction

  function automatic string counter_name(logic [15:0] address);
    if (address == REG_FORCED_COUNT) return "FORCED_COUNT";
    if (address == REG_OVERDUE_COUNT) return "OVERDUE_COUNT";
    return $sformatf("LEVEL%0d_COUNT", address - REG_LEVEL0_COUNT);
  endfunction

  // Queues of the block under test, 16,384 or 12,288 (+queues). The 12K derivative has queues 0 to 12,287,
  // and the port can still carry the numbers above them.
  int queue_total = 0;
  int queue_request = 0;
  bit queue_given = 0;

  function automatic int queue_count();
    if (queue_total == 0) begin
      queue_total = QUEUES;
      queue_given = $value$plusargs("queues=%d", queue_request);
      if (queue_given && queue_request == 12288) queue_total = 12288;
    end
    return queue_total;
  endfunction

  // An empty string, or why the +queues setting cannot be run
  function automatic string queue_count_fault();
    void'(queue_count());
    if (queue_given && queue_request != 12288 && queue_request != 16384) begin
      return $sformatf("+queues=%0d: the block has 12288 or 16384 queues", queue_request);
    end
    return "";
  endfunction

  function automatic int state_words();
    return queue_count() / 8;
  endfunction

  function automatic int bitmap_words();
    return queue_count() / 64;
  endfunction

  function automatic bit queue_in_range(int q);
    return q >= 0 && q < queue_count();
  endfunction

  function automatic logic [15:0] threshold_address(int profile, int boundary, int direction);
    return REG_THRESHOLD + 16'(8 * profile + 2 * (boundary - 1) + direction);
  endfunction

  function automatic bit is_threshold_address(logic [15:0] address);
    return address >= 16'h040 && address <= 16'h07F && address[2:1] != 2'b11;
  endfunction

  function automatic bit is_register_address(logic [15:0] address);
    return address <= REG_ENTRY_COUNT || is_threshold_address(address);
  endfunction

  // Level from depth with hysteresis
  function automatic logic [1:0] next_level(logic [19:0] depth, logic [1:0] old_level,
                                            logic [19:0] up [3], logic [19:0] down [3]);
    int up_count;
    int down_count;
    up_count = 0;
    down_count = 0;
    for (int b = 0; b < 3; b++) begin
      if (depth >= up[b]) up_count++;
      if (depth >= down[b]) down_count++;
    end
    if (up_count > int'(old_level)) return 2'(up_count);
    if (down_count < int'(old_level)) return 2'(down_count);
    return old_level;
  endfunction

  function automatic byte epoch_bit(int epoch);
    return byte'(1 << (epoch & 7));
  endfunction

  // Delta code of one cell entry
  function automatic int code_length(int delta);
    return (delta >= 1 && delta <= 16) ? 5 : 15;
  endfunction

  // A cell as the block must send it: header, then delta codes from bit 479 down
  function automatic logic [511:0] encode_cell(logic [1:0] level, int queues [$], logic [2:0] epoch,
                                               logic [5:0] sequence_number);
    logic [511:0] bits;
    int position;
    int delta;
    bits = '0;
    bits[511:510] = level;
    bits[509:503] = 7'(queues.size());
    bits[502:489] = 14'(queues[0]);
    bits[488:486] = epoch;
    bits[485:480] = sequence_number;
    position = CODE_BITS - 1;
    for (int i = 1; i < queues.size(); i++) begin
      delta = queues[i] - queues[i - 1];
      if (code_length(delta) == 5) begin
        bits[position -: 5] = {1'b0, 4'(delta - 1)};
        position -= 5;
      end else begin
        bits[position -: 15] = {1'b1, 14'(delta - 1)};
        position -= 15;
      end
    end
    return bits;
  endfunction

  class crq_model;

    // queue state
    logic [1:0] level [QUEUES];
    logic [2:0] profile [QUEUES];
    logic [19:0] last_depth [QUEUES];
    bit profile_uncertain [QUEUES];
    logic [2:0] profile_other [QUEUES];

    // Report epochs are not known exactly, because the sweep's visits are not seen from outside:
    // we keep the set of epochs the entry can hold and the time from which that set holds.
    byte report_epochs [QUEUES];
    longint report_time [QUEUES];

    // marks
    bit pending [QUEUES];
    bit listed_by_sweep;
    listed_t listed_kind;

    // A queue can change level four times inside one withdrawal window, so each keeps six allowances.
    localparam int SLOTS = 6;
    bit allow_valid [QUEUES][SLOTS];
    bit allow_open [QUEUES][SLOTS];
    logic [1:0] allow_level [QUEUES][SLOTS];
    longint allow_time [QUEUES][SLOTS];
    longint allow_stall [QUEUES][SLOTS];
    int pending_total;

    // last level changes for state reads: acceptance time and level after it
    localparam int HISTORY = 4;
    longint history_time [QUEUES][HISTORY];
    logic [1:0] history_level [QUEUES][HISTORY];
    int history_count [QUEUES];
    logic [1:0] level_before_history [QUEUES];

    // registers
    logic [19:0] up [PROFILES][3];
    logic [19:0] down [PROFILES][3];
    bit sweep_enable;
    logic [7:0] idle_cycles;
    flag_t tick_early;
    bit ticked_since_reset;

    // 12K derivative: STATUS.queue_range, set by an update to a queue number the block does not have by the
    // edge its state write would take, so open until then
    flag_t queue_range;
    longint queue_range_due;

    // Bits that an abandoned register write may or may not have changed, by address
    logic [31:0] register_either [logic [15:0]];

    // epochs and sweep switches as time lines
    longint epoch_change_time [$];
    int epoch_value [$];
    longint sweep_change_time [$];
    bit sweep_value [$];
    longint last_tick_time;
    longint reset_time;
    longint release_time;
    longint ready_time;
    bit in_reset;
    bit released;

    // figures seen at the ports since the last core reset
    longint updates_accepted;
    longint cells_completed;
    longint entries_completed;

    // Revision B0. The overdue flag can set only at a sweep visit that finds a queue aged 2 or more,
    // which we cannot see, so from the second tick after a core reset it may set at any time.
    bit revision_b0;
    flag_t overdue;
    int ticks_since_reset;

    // Edges that wrote the marks of the entries from levels 1 to 3 listed since the last level 0 entry,
    // -1 where the mark is not known
    longint run_written [$];
    bit level0_last;
    longint short_turn_written;
    int short_turn_queue;
    int short_turn_after;

    // Revision C0. The level counts are judged by the cells completed since the core reset, kept as the edge,
    // level and entries of each cell.
    bit revision_c0;
    longint counted_edge [$];
    logic [1:0] counted_level [$];
    int counted_entries [$];
    longint level_total [LEVELS];

    // FORCED_COUNT. A forced turn follows at least 13 entries from levels 1 to 3 in a row and takes at most
    // three level 0 entries, which bounds the count from above. The scanner takes an entry up only after its
    // mark is written, and in the order of the cells, so it takes a level 0 entry up after the latest known
    // mark of the entries listed so far. Higher entries listed later whose marks were written by then waited
    // while level 0 was let in. The level select sees a level's work in its held word and its summary only,
    // and with the held word empty two more words can sit in the prefetched word and a read in flight, so a
    // level 0 entry is proven forced once marks of one higher level in three bitmap words waited so. We keep
    // the level 0 entries with that edge until they are proven, and the cell edges of the proven ones.
    localparam int WAITING_SLOTS = 256;
    localparam int PROOF_WORDS = 3;
    int higher_in_row;
    int forced_turn_left;
    longint forced_possible;
    longint listed_latest;
    bit waiting_live [WAITING_SLOTS];
    longint waiting_latest [WAITING_SLOTS];
    longint waiting_edge [WAITING_SLOTS];
    int waiting_word [WAITING_SLOTS][3][PROOF_WORDS];
    int waiting_count [WAITING_SLOTS][3];
    int waiting_next;
    longint waiting_max;
    longint proven_edge [$];

    // OVERDUE_COUNT counts on the edge that sets STATUS.overdue, so STATUS reads show stretches of edges with
    // no event (the flag read 0 since it was last known clear) and stretches with one at least (read 1 since
    // the last clear or reset). A clear's own edge is not known, so the next read fixes where quiet starts.
    longint overdue_quiet_from;
    bit overdue_quiet_open;
    bit overdue_proof_due;
    longint quiet_first [$];
    longint quiet_last [$];
    longint proof_last [$];

    // Counter reads since the core reset, judged when it ends, and what they found wrong
    logic [15:0] read_address [$];
    logic [31:0] read_value [$];
    longint read_request [$];
    longint read_response [$];
    string counter_faults [$];

    function new();
      revision_b0 = 0;
      reset(0);
      in_reset = 0;
      released = 1;
    endfunction

    // Core reset: registers to defaults, every entry to level 0, profile 0, epoch 0, no marks
    function void reset(longint now);
      counter_reset(now);
      for (int q = 0; q < QUEUES; q++) begin
        level[q] = 0;
        profile[q] = 0;
        last_depth[q] = 0;
        profile_uncertain[q] = 0;
        profile_other[q] = 0;
        report_epochs[q] = epoch_bit(0);
        report_time[q] = now;
        pending[q] = 0;
        history_count[q] = 0;
        level_before_history[q] = 0;
        for (int s = 0; s < SLOTS; s++) begin
          allow_valid[q][s] = 0;
          allow_open[q][s] = 0;
        end
      end
      for (int p = 0; p < PROFILES; p++) begin
        for (int b = 0; b < 3; b++) begin
          up[p][b] = DEFAULT_UP[b];
          down[p][b] = DEFAULT_DOWN[b];
        end
      end
      pending_total = 0;
      sweep_enable = 1;
      idle_cycles = 8'd64;
      tick_early = FLAG_CLEAR;
      ticked_since_reset = 0;
      queue_range = FLAG_CLEAR;
      queue_range_due = -1;
      overdue = FLAG_CLEAR;
      ticks_since_reset = 0;
      run_written.delete();
      level0_last = 0;
      short_turn_written = -1;
      register_either.delete();
      epoch_change_time.delete();
      epoch_value.delete();
      epoch_change_time.push_back(now);
      epoch_value.push_back(0);
      sweep_change_time.delete();
      sweep_value.delete();
      sweep_change_time.push_back(now);
      sweep_value.push_back(1);
      last_tick_time = now;
      reset_time = now;
      release_time = now;
      ready_time = now;
      in_reset = 1;
      released = 0;
      updates_accepted = 0;
      cells_completed = 0;
      entries_completed = 0;
    endfunction

    function void release_reset(longint now);
      release_time = now;
      released = 1;
    endfunction

    function void core_ready(longint now);
      ready_time = now;
      in_reset = 0;
      last_tick_time = now;
    endfunction

    // time lines

    function int epoch_now();
      return epoch_value[$];
    endfunction

    // Epochs in force at any time within [from, to]; one cycle either side covers the tick's own edge
    function byte epochs_between(longint from, longint to);
      byte mask;
      mask = 0;
      for (int i = 0; i < epoch_value.size(); i++) begin
        longint start;
        longint stop;
        start = epoch_change_time[i];
        stop = (i + 1 < epoch_value.size()) ? epoch_change_time[i + 1] : 64'h7fff_ffff_ffff_ffff;
        if (start <= to + 1 && stop >= from - 1) mask |= epoch_bit(epoch_value[i]);
      end
      return mask;
    endfunction

    function bit sweep_between(longint from, longint to);
      for (int i = 0; i < sweep_value.size(); i++) begin
        longint start;
        longint stop;
        start = sweep_change_time[i];
        stop = (i + 1 < sweep_value.size()) ? sweep_change_time[i + 1] : 64'h7fff_ffff_ffff_ffff;
        if (sweep_value[i] && start <= to && stop >= from) return 1;
      end
      return 0;
    endfunction

    // Cycles in [from, to] with the sweep enabled for the whole cycle
    function longint sweep_cycles(longint from, longint to);
      longint total;
      total = 0;
      for (int i = 0; i < sweep_value.size(); i++) begin
        longint start;
        longint stop;
        start = sweep_change_time[i];
        stop = (i + 1 < sweep_value.size()) ? sweep_change_time[i + 1] : to;
        if (start < from) start = from;
        if (stop > to) stop = to;
        if (sweep_value[i] && stop > start) total += stop - start;
      end
      return total;
    endfunction

    // The sweep has surely finished a pass since the last tick. A sweep slot comes at most every
    // eight cycles, but the ring and the scanner can take it, so we count twenty cycles a slot.
    function bit full_pass_since_tick(longint now);
      return sweep_cycles(last_tick_time, now) > longint'(state_words()) * 20 + 200
             && sweep_between(last_tick_time, now) && !sweep_off_since(last_tick_time, now);
    endfunction

    function bit sweep_off_since(longint from, longint to);
      for (int i = 0; i < sweep_value.size(); i++) begin
        longint start;
        longint stop;
        start = sweep_change_time[i];
        stop = (i + 1 < sweep_value.size()) ? sweep_change_time[i + 1] : 64'h7fff_ffff_ffff_ffff;
        if (!sweep_value[i] && start <= to && stop >= from) return 1;
      end
      return 0;
    endfunction

    // Epoch tick taken by the core at this edge
    function void tick(longint now);
      longint enabled;
      enabled = sweep_cycles(last_tick_time, now);
      // Only a sweep held off since the last tick surely has not finished a pass: a pass that
      // began before that tick may end just after it. The first tick after a core reset has no
      // previous tick, so there the flag stays open.
      if (enabled == 0 && ticked_since_reset) tick_early = FLAG_SET;
      else if (!full_pass_since_tick(now) && tick_early == FLAG_CLEAR) tick_early = FLAG_EITHER;
      ticked_since_reset = 1;
      ticks_since_reset++;
      last_tick_time = now;
      epoch_change_time.push_back(now + 1);
      epoch_value.push_back((epoch_value[$] + 1) % 8);
    endfunction

    function void set_sweep(bit enable, longint now);
      sweep_enable = enable;
      sweep_change_time.push_back(now);
      sweep_value.push_back(enable);
    endfunction

    // Could the sweep have marked this queue by the given time, and with which epochs?
    function byte sweep_visit_epochs(int q, longint at);
      byte in_force;
      if (!sweep_between(report_time[q], at)) return 0;
      in_force = epochs_between(report_time[q], at);
      if ($countones(report_epochs[q]) == 1) return in_force & ~report_epochs[q];
      return in_force;
    endfunction

    // marks

    function void add_allowance(int q, logic [1:0] at_level, longint write_time, longint stall);
      int slot;
      slot = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (!allow_valid[q][s]) begin
          slot = s;
          break;
        end
        if (allow_time[q][s] < allow_time[q][slot]) slot = s;
      end
      allow_valid[q][slot] = 1;
      allow_open[q][slot] = 0;
      allow_level[q][slot] = at_level;
      allow_time[q][slot] = write_time;
      allow_stall[q][slot] = stall;
    endfunction

    function bit allowance_holds(int q, int s, longint first_beat, longint stall_at_beat);
      if (allow_open[q][s]) return 1;
      return first_beat - allow_time[q][s] <= (stall_at_beat - allow_stall[q][s]) + WITHDRAW_WINDOW;
    endfunction

    // An update accepted at this edge. Returns 1 when it changes the level.
    function bit update(int q, logic [19:0] depth, longint accepted, longint stall);
      logic [1:0] old_level;
      logic [1:0] new_level;
      longint written;
      int slot;
      updates_accepted++;
      if (!queue_in_range(q)) begin
        queue_range = FLAG_SET;
        queue_range_due = accepted + WRITE_LATENCY;
        return 0;
      end
      last_depth[q] = depth;
      old_level = level[q];
      new_level = next_level(depth, old_level, up[profile[q]], down[profile[q]]);
      if (new_level == old_level) return 0;
      written = accepted + WRITE_LATENCY;

      // The old mark is withdrawn, but the scanner may have taken it up already.
      if (pending[q] || sweep_visit_epochs(q, written) != 0) begin
        add_allowance(q, old_level, written, stall);
      end
      if (!pending[q]) pending_total++;
      pending[q] = 1;
      level[q] = new_level;

      slot = history_count[q] % HISTORY;
      if (history_count[q] >= HISTORY) level_before_history[q] = history_level[q][slot];
      history_time[q][slot] = accepted;
      history_level[q][slot] = new_level;
      history_count[q]++;
      return 1;
    endfunction

    // One entry (q, at_level) of a cell whose first beat was valid from first_beat. Returns "" or a fault.
    function string listing(int q, logic [1:0] at_level, longint first_beat, longint stall_at_beat);
      byte visits;
      listed_by_sweep = 0;
      if (!queue_in_range(q)) begin
        return $sformatf("queue %0d listed at level %0d, beyond the block's last queue %0d", q, at_level, queue_count() - 1);
      end

      // a level change mark not yet listed
      if (at_level == level[q] && pending[q]) begin
        listed_kind = LISTED_CHANGE;
        pending[q] = 0;
        pending_total--;
        for (int s = 0; s < SLOTS; s++) begin
          if (allow_valid[q][s] && allow_level[q][s] == at_level
              && allowance_holds(q, s, first_beat, stall_at_beat)) begin
            allow_open[q][s] = 1;
          end
        end
        return "";
      end

      // a withdrawn mark that the scanner had already taken up
      for (int s = 0; s < SLOTS; s++) begin
        if (allow_valid[q][s] && allow_level[q][s] == at_level) begin
          if (allowance_holds(q, s, first_beat, stall_at_beat)) begin
            allow_valid[q][s] = 0;
            listed_kind = LISTED_WITHDRAWN;
            return "";
          end
        end
      end

      // a sweep mark of a stale queue
      if (at_level == level[q]) begin
        visits = sweep_visit_epochs(q, first_beat);
        if (visits != 0) begin
          report_epochs[q] = visits;
          report_time[q] = first_beat;
          listed_by_sweep = 1;
          listed_kind = LISTED_SWEEP;
          return "";
        end
        return $sformatf("queue %0d listed again at level %0d with no new mark (report epochs %b since %0d, epoch %0d)",
                         q, at_level, report_epochs[q], report_time[q], epoch_now());
      end
      return $sformatf("queue %0d listed at level %0d but its level is %0d and no withdrawn mark fits",
                       q, at_level, level[q]);
    endfunction

    // Queues whose allowance is past any window can be forgotten
    function void expire(longint now, longint stall_now);
      for (int q = 0; q < QUEUES; q++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (allow_valid[q][s] && !allow_open[q][s]
              && now - allow_time[q][s] > (stall_now - allow_stall[q][s]) + WITHDRAW_WINDOW + 8) begin
            allow_valid[q][s] = 0;
          end
        end
      end
    endfunction

    // A mark withdrawn from this level may still be listed, so a listing at the level need not be the last mark
    function bit withdrawn_in(int q, logic [1:0] at_level);
      for (int s = 0; s < SLOTS; s++) if (allow_valid[q][s] && allow_level[q][s] == at_level) return 1;
      return 0;
    endfunction

    // B0: while level 0 has work, the block lists at most 15 entries from levels 1 to 3 in a row. Cells
    // keep the order in which the scanner handed entries to the packer, so a level 0 entry whose mark was
    // written on edge M must come after at most 15 higher entries whose marks were written after M, since
    // level 0 had work from M until it was taken. Entries whose marks are not known count for nothing.
    // The counter forces level 0 only from a count of 13, so a level 0 entry after fewer higher entries
    // must have come because no higher mark waited: a higher entry listed after it with its mark written
    // before M shows that it was forced too early. Level 0 may take more than one entry in a turn, so only
    // its first entry after a higher one is judged.
    function string level0_listing(int q, logic [1:0] at_level, longint written);
      int after;
      string fault;
      if (!revision_b0) return "";
      if (at_level != 2'd0) begin
        fault = "";
        if (short_turn_written >= 0 && written >= 0 && written <= short_turn_written) begin
          fault = $sformatf("level 0 listed queue %0d (mark written on edge %0d) after only %0d entries from levels 1 to 3, ahead of queue %0d of level %0d marked on edge %0d",
                            short_turn_queue, short_turn_written, short_turn_after, q, at_level, written);
          short_turn_written = -1;
        end
        run_written.push_back(written);
        level0_last = 0;
        return fault;
      end
      if (!level0_last) short_turn_written = -1;
      if (!level0_last && written >= 0 && run_written.size() < LEVEL0_FORCED_FROM) begin
        short_turn_written = written;
        short_turn_queue = q;
        short_turn_after = run_written.size();
      end
      after = 0;
      if (written >= 0) foreach (run_written[i]) if (run_written[i] > written) after++;
      run_written.delete();
      level0_last = 1;
      if (after > LEVEL0_RUN_LIMIT) begin
        return $sformatf("%0d entries from levels 1 to 3 marked after the level 0 mark of queue %0d (edge %0d) were listed ahead of it, over the limit of %0d",
                         after, q, written, LEVEL0_RUN_LIMIT);
      end
      return "";
    endfunction

    // ring accesses

    function logic [1:0] level_at(int q, longint when);
      logic [1:0] result;
      int count;
      int first;
      count = history_count[q] < HISTORY ? history_count[q] : HISTORY;
      first = history_count[q] - count;
      result = level_before_history[q];
      for (int i = first; i < history_count[q]; i++) begin
        if (history_time[q][i % HISTORY] < when) result = history_level[q][i % HISTORY];
      end
      return result;
    endfunction

    // Levels a state read can return when its request reached the node at request and its
    // response left at response
    function byte levels_between(int q, longint request, longint response);
      byte mask;
      int count;
      count = history_count[q] < HISTORY ? history_count[q] : HISTORY;
      if (history_count[q] > HISTORY && history_time[q][history_count[q] % HISTORY] >= request) return 8'hf;
      mask = byte'(1 << level_at(q, request));
      for (int i = history_count[q] - count; i < history_count[q]; i++) begin
        if (history_time[q][i % HISTORY] >= request && history_time[q][i % HISTORY] < response) begin
          mask |= byte'(1 << history_level[q][i % HISTORY]);
        end
      end
      return mask;
    endfunction

    // Core windows. A request's last word reached the node at request and its response left at
    // response, so the core took it somewhere in between.
    function bit registers_down(longint request, longint response);
      return in_reset && reset_time <= request && (!released || release_time >= response);
    endfunction

    // The node learns that the core left reset through a synchronizer on the ring clock, so we
    // give it eight ring cycles after the release before a register access must be served.
    function bit registers_up(longint request);
      return reset_time < request && released && request > release_time + 64;
    endfunction

    function bit state_down(longint request, longint response);
      return reset_time <= request && (in_reset || ready_time >= response);
    endfunction

    function bit state_up(longint request);
      return !in_reset && ready_time <= request;
    endfunction

    function string check_state_read(int q, logic [1:0] status, logic [31:0] data,
                                     longint request, longint response);
      byte levels;
      byte epochs;
      logic [1:0] read_level;
      logic [2:0] read_profile;
      logic [2:0] read_epoch;
      if (!queue_in_range(q)) return range_access("state read", q, status, data, request, response);
      if (state_down(request, response)) begin
        if (status != STATUS_NOT_READY) begin
          return $sformatf("state read of queue %0d in reset or initialisation gave status %0d", q, status);
        end
        return "";
      end
      if (!state_up(request)) begin
        if (status == STATUS_NOT_READY) return "";
      end
      if (status != STATUS_DONE) return $sformatf("state read of queue %0d gave status %0d", q, status);
      if (data[31:8] != 0) return $sformatf("state read of queue %0d has bits 31:8 set: %h", q, data);
      read_level = data[7:6];
      read_profile = data[5:3];
      read_epoch = data[2:0];
      levels = levels_between(q, request, response);
      if (!levels[read_level]) begin
        return $sformatf("state read of queue %0d gave level %0d, expected one of %b", q, read_level, levels[3:0]);
      end
      if (read_profile != profile[q] && !(profile_uncertain[q] && read_profile == profile_other[q])) begin
        return $sformatf("state read of queue %0d gave profile %0d, expected %0d", q, read_profile, profile[q]);
      end

      // Only the sweep writes the report epoch, and it skips a queue whose mark is still waiting, so a
      // whole pass since the tick does not make the epoch current.
      epochs = report_epochs[q] | epochs_between(report_time[q] < request ? report_time[q] : request, response);
      if (!epochs[read_epoch]) begin
        return $sformatf("state read of queue %0d gave report epoch %0d, expected one of %b", q, read_epoch, epochs);
      end
      if (profile_uncertain[q]) begin
        profile[q] = read_profile;
        profile_uncertain[q] = 0;
      end
      return "";
    endfunction

    // A state access to a queue number the block does not have: status 1 while the core is in reset, else
    // status 2 with data zero, in the initialisation too. We count the accesses that came in each.
    int range_in_reset;
    int range_in_init;
    int range_running;

    function string range_access(string kind, int q, logic [1:0] status, logic [31:0] data,
                                 longint request, longint response);
      if (registers_down(request, response)) begin
        range_in_reset++;
        if (status != STATUS_NOT_READY) return $sformatf("%s of queue %0d in reset gave status %0d", kind, q, status);
        return "";
      end
      if (!registers_up(request) && status == STATUS_NOT_READY) return "";
      if (status != STATUS_BAD || data != 0) begin
        return $sformatf("%s of queue %0d, beyond the block's last queue %0d, gave status %0d and data %h",
                         kind, q, queue_count() - 1, status, data);
      end
      // answered before upd_ready rose, from a request sent after the release
      if (in_reset && released && request > release_time) range_in_init++;
      else if (!in_reset) range_running++;
      return "";
    endfunction

    // A profile write answered done, or abandoned by a ring reset (it may or may not take effect)
    function void profile_write(int q, logic [2:0] value, bit abandoned);
      if (!queue_in_range(q)) return;
      if (abandoned) begin
        if (value != profile[q]) begin
          profile_other[q] = value;
          profile_uncertain[q] = 1;
        end
      end else begin
        profile[q] = value;
        profile_uncertain[q] = 0;
      end
    endfunction

    function logic [1:0] register_status(logic [15:0] address);
      if (revision_c0 && is_counter_address(address)) return STATUS_DONE;
      return is_register_address(address) ? STATUS_DONE : STATUS_BAD;
    endfunction

    function void threshold_index(logic [15:0] address, output int p, output int b);
      p = (address - REG_THRESHOLD) / 8;
      b = ((address - REG_THRESHOLD) % 8) / 2;
    endfunction

    // Value a read of a stored register must return, and the bits that may take either value.
    // The counters and the epoch are checked by the scoreboard against the ports.
    function void register_value(logic [15:0] address, output logic [31:0] value, output logic [31:0] either);
      int p;
      int b;
      value = 0;
      either = register_either.exists(address) ? register_either[address] : 0;
      case (address)
        REG_CONTROL: value = {31'b0, sweep_enable};
        REG_IDLE_CYCLES: value = {24'b0, idle_cycles};
        REG_STATUS: begin
          value[2] = tick_early == FLAG_SET;
          either[2] = tick_early == FLAG_EITHER;
          value[3] = queue_range == FLAG_SET;
          either[3] = queue_range == FLAG_EITHER;
          if (revision_b0) begin
            value[1] = overdue == FLAG_SET;
            either[1] = overdue == FLAG_EITHER || (overdue == FLAG_CLEAR && overdue_possible());
          end
        end
        default: begin
          if (is_threshold_address(address)) begin
            threshold_index(address, p, b);
            value = {12'b0, address[0] ? down[p][b] : up[p][b]};
          end
        end
      endcase
    endfunction

    // The overdue flag can have set since it was last known clear
    function bit overdue_possible();
      return revision_b0 && ticks_since_reset >= 2;
    endfunction

    // A read settles the bits that were open
    function void register_observed(logic [15:0] address, logic [31:0] data, longint when, longint request = 0);
      if (address == REG_STATUS && tick_early == FLAG_EITHER) tick_early = data[2] ? FLAG_SET : FLAG_CLEAR;
      if (address == REG_STATUS && queue_range == FLAG_EITHER && queue_range_due < request) begin
        queue_range = data[3] ? FLAG_SET : FLAG_CLEAR;
      end
      if (address == REG_STATUS && revision_b0 && overdue != FLAG_SET) overdue = data[1] ? FLAG_SET : FLAG_CLEAR;
      if (register_either.exists(address)) begin
        register_either.delete(address);
        register_write(address, data, when);
      end
    endfunction

    // A register write answered done, or abandoned by a ring reset
    function void register_write(logic [15:0] address, logic [31:0] data, longint when, bit abandoned = 0);
      logic [31:0] previous;
      logic [31:0] either;
      int p;
      int b;
      if (abandoned) begin
        register_value(address, previous, either);
        if (address == REG_STATUS) begin
          if (data[2] && tick_early == FLAG_SET) tick_early = FLAG_EITHER;
          if (data[1] && overdue == FLAG_SET) overdue = FLAG_EITHER;
          if (data[3] && queue_range == FLAG_SET) queue_range = FLAG_EITHER;
          if (data[1] && revision_c0) overdue_quiet_open = 1;
        end else if (address == REG_CONTROL || address == REG_IDLE_CYCLES || is_threshold_address(address)) begin
          register_either[address] = either | (previous ^ data);
        end
        return;
      end
      register_either.delete(address);
      case (address)
        REG_CONTROL: set_sweep(data[0], when);
        REG_IDLE_CYCLES: idle_cycles = data[7:0];
        REG_STATUS: begin
          if (data[2]) tick_early = FLAG_CLEAR;
          if (data[1] && revision_b0) overdue = FLAG_CLEAR;
          if (data[1] && revision_c0) begin
            overdue_quiet_open = 1;
            overdue_proof_due = 1;
          end
          // a set still on its way may come on or after the clear's edge, and then wins
          if (data[3]) queue_range = queue_range_due >= when ? FLAG_EITHER : FLAG_CLEAR;
        end
        default: begin
          if (is_threshold_address(address)) begin
            threshold_index(address, p, b);
            if (address[0]) down[p][b] = data[19:0];
            else up[p][b] = data[19:0];
          end
        end
      endcase
    endfunction

    function logic [19:0] threshold(int p, int boundary, int direction);
      return direction ? down[p][boundary - 1] : up[p][boundary - 1];
    endfunction

    // Revision C0: the counters

    // A core reset judges the reads taken since the last one, and the counts start again from zero
    function void counter_reset(longint now);
      if (revision_c0) counter_close(1);
      counted_edge.delete();
      counted_level.delete();
      counted_entries.delete();
      for (int l = 0; l < LEVELS; l++) level_total[l] = 0;
      higher_in_row = 0;
      forced_turn_left = 0;
      forced_possible = 0;
      listed_latest = -1;
      for (int slot = 0; slot < WAITING_SLOTS; slot++) waiting_live[slot] = 0;
      waiting_next = 0;
      waiting_max = -1;
      proven_edge.delete();
      overdue_quiet_from = now;
      overdue_quiet_open = 0;
      overdue_proof_due = 1;
      quiet_first.delete();
      quiet_last.delete();
      proof_last.delete();
      read_address.delete();
      read_value.delete();
      read_request.delete();
      read_response.delete();
    endfunction

    // An entry of a cell completed on edge now, whose mark was written on edge written (-1 where not known)
    function void counter_entry(int q, logic [1:0] at_level, longint written, longint now);
      int slot;
      int index;
      int word;
      bit seen;
      if (!revision_c0) return;
      if (counted_edge.size() != 0 && counted_edge[$] == now) begin
        counted_entries[counted_entries.size() - 1]++;
      end else begin
        counted_edge.push_back(now);
        counted_level.push_back(at_level);
        counted_entries.push_back(1);
      end
      level_total[at_level]++;
      if (written > listed_latest) listed_latest = written;

      if (at_level == 2'd0) begin
        if (higher_in_row >= LEVEL0_FORCED_FROM) forced_turn_left = FORCED_TURN_LIMIT;
        if (forced_turn_left > 0) begin
          forced_possible++;
          forced_turn_left--;
        end
        higher_in_row = 0;
        if (listed_latest >= 0) begin
          // the oldest entry gives up its slot when all are taken, which only weakens the lower bound
          slot = waiting_next;
          waiting_next = (waiting_next + 1) % WAITING_SLOTS;
          waiting_live[slot] = 1;
          waiting_latest[slot] = listed_latest;
          waiting_edge[slot] = now;
          for (int l = 0; l < 3; l++) waiting_count[slot][l] = 0;
          if (listed_latest > waiting_max) waiting_max = listed_latest;
        end
        return;
      end

      higher_in_row++;
      forced_turn_left = 0;
      if (written < 0 || written > waiting_max) return;
      index = int'(at_level) - 1;
      word = q / 64;
      waiting_max = -1;
      for (slot = 0; slot < WAITING_SLOTS; slot++) begin
        if (!waiting_live[slot]) continue;
        if (waiting_latest[slot] >= written) begin
          seen = 0;
          for (int k = 0; k < waiting_count[slot][index]; k++) if (waiting_word[slot][index][k] == word) seen = 1;
          if (!seen) begin
            waiting_word[slot][index][waiting_count[slot][index]] = word;
            waiting_count[slot][index]++;
          end
          if (waiting_count[slot][index] == PROOF_WORDS) begin
            proven_edge.push_back(waiting_edge[slot]);
            waiting_live[slot] = 0;
            continue;
          end
        end
        if (waiting_latest[slot] > waiting_max) waiting_max = waiting_latest[slot];
      end
    endfunction

    // Entries of one level in the cells completed up to an edge
    function longint level_total_at(int at_level, longint last_edge);
      longint total;
      total = level_total[at_level];
      for (int i = counted_edge.size() - 1; i >= 0 && counted_edge[i] > last_edge; i--) begin
        if (counted_level[i] == at_level) total -= counted_entries[i];
      end
      return total;
    endfunction

    // Level 0 entries proven forced, from cells completed up to an edge
    function longint forced_proven_at(longint last_edge);
      longint total;
      total = 0;
      foreach (proven_edge[i]) if (proven_edge[i] <= last_edge) total++;
      return total;
    endfunction

    // Whether no overdue event can come on the edges from first to last. None comes before the epoch of the
    // second tick after the core reset reaches a sweep word, or in a stretch that a STATUS read of 0 showed.
    function bit overdue_quiet(longint first, longint last);
      longint position;
      bit moved;
      position = first;
      if (epoch_change_time.size() < 3) return 1;
      if (position <= epoch_change_time[2] + 4) position = epoch_change_time[2] + 5;
      do begin
        moved = 0;
        foreach (quiet_first[i]) begin
          if (quiet_first[i] <= position && quiet_last[i] >= position) begin
            position = quiet_last[i] + 1;
            moved = 1;
          end
        end
      end while (moved && position <= last);
      return position > last;
    endfunction

    // Bounds of an OVERDUE_COUNT read whose request reached the node at request and whose response left at
    // response. Each stretch that a STATUS read showed to hold an event, and that ended before the request,
    // counts one. Above, the count is zero over quiet edges, else at most one a sweep slot, and the sweep
    // gets one slot in eight at most.
    function void overdue_bounds(longint request, longint response, output longint low, output longint high);
      longint start;
      low = 0;
      foreach (proof_last[i]) if (proof_last[i] <= request) low++;
      if (overdue_quiet(reset_time, response)) begin
        high = 0;
        return;
      end
      start = epoch_change_time[2] + 1;
      high = sweep_cycles(start, response) / 8 + 1;
    endfunction

    // A register read answered with status 0. A STATUS read adds to what is known of the overdue events. A
    // counter read must not go back from the last read of the same counter, and a level count must lie
    // between the entries of the cells completed by the request and those completed by the response, plus
    // the three cells that the packer and the cell buffers can hold.
    function string counter_read(logic [15:0] address, logic [31:0] value, longint request, longint response);
      logic [31:0] step;
      longint low;
      longint high;
      int at_level;
      if (!revision_c0) return "";
      if (overdue_quiet_open) begin
        overdue_quiet_from = request;
        overdue_quiet_open = 0;
      end
      if (address == REG_STATUS) begin
        if (!value[1]) begin
          quiet_first.push_back(overdue_quiet_from);
          quiet_last.push_back(request - 1);
        end else if (overdue_proof_due) begin
          proof_last.push_back(response);
          overdue_proof_due = 0;
        end
        return "";
      end
      if (!is_counter_address(address)) return "";

      for (int i = read_address.size() - 1; i >= 0; i--) begin
        if (read_address[i] == address) begin
          step = value - read_value[i];
          if (step[31]) begin
            return $sformatf("%s read %0d after %0d on the read before, with no core reset between",
                             counter_name(address), value, read_value[i]);
          end
          break;
        end
      end
      read_address.push_back(address);
      read_value.push_back(value);
      read_request.push_back(request);
      read_response.push_back(response);

      if (address < REG_FORCED_COUNT) begin
        at_level = int'(address - REG_LEVEL0_COUNT);
        low = level_total_at(at_level, request);
        high = level_total_at(at_level, response) + 3 * CELL_ENTRIES;
        if (longint'(value) < low || longint'(value) > high) begin
          return $sformatf("%s read %0d, expected %0d to %0d from the cells of level %0d since the core reset",
                           counter_name(address), value, low, high, at_level);
        end
      end
      return "";
    endfunction

    // FORCED_COUNT and OVERDUE_COUNT reads are judged once their stretch between core resets has ended, since
    // later cells and STATUS reads still tell about them. A core reset can leave the entries of up to three
    // cells unlisted, and their forced entries with them.
    function void counter_close(bit by_reset);
      longint low;
      longint high;
      foreach (read_address[i]) begin
        if (read_address[i] == REG_FORCED_COUNT) begin
          low = forced_proven_at(read_request[i]);
          high = forced_possible + (by_reset ? 3 * CELL_ENTRIES : 0);
        end else if (read_address[i] == REG_OVERDUE_COUNT) begin
          overdue_bounds(read_request[i], read_response[i], low, high);
        end else begin
          continue;
        end
        if (longint'(read_value[i]) < low) begin
          counter_faults.push_back($sformatf("%s read %0d between edges %0d and %0d, below the %0d events that the ports prove",
                                             counter_name(read_address[i]), read_value[i], read_request[i],
                                             read_response[i], low));
        end
        if (longint'(read_value[i]) > high) begin
          counter_faults.push_back($sformatf("%s read %0d between edges %0d and %0d, above the %0d events that can have come",
                                             counter_name(read_address[i]), read_value[i], read_request[i],
                                             read_response[i], high));
        end
      end
      read_address.delete();
      read_value.delete();
      read_request.delete();
      read_response.delete();
    endfunction

  endclass

endpackage
