// Reference model of the CRQ block as seen at its ports and registers
package crq_model_pkg;

  // sizes
  localparam int QUEUES = 16384;
  localparam int STATE_WORDS = QUEUES / 8;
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
  localparam int SWEEP_PASS_SLOTS = STATE_WORDS;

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
    localparam int SLOTS = 3;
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

    function new();
      reset(0);
      in_reset = 0;
      released = 1;
    endfunction

    // Core reset: registers to defaults, every entry to level 0, profile 0, epoch 0, no marks
    function void reset(longint now);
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
      return sweep_cycles(last_tick_time, now) > longint'(SWEEP_PASS_SLOTS) * 20 + 200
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

      // a level change mark not yet listed
      if (at_level == level[q] && pending[q]) begin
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

    // A profile write answered done, or abandoned by a ring reset (it may or may not take effect)
    function void profile_write(int q, logic [2:0] value, bit abandoned);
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
        end
        default: begin
          if (is_threshold_address(address)) begin
            threshold_index(address, p, b);
            value = {12'b0, address[0] ? down[p][b] : up[p][b]};
          end
        end
      endcase
    endfunction

    // A read settles the bits that were open
    function void register_observed(logic [15:0] address, logic [31:0] data, longint when);
      if (address == REG_STATUS && tick_early == FLAG_EITHER) tick_early = data[2] ? FLAG_SET : FLAG_CLEAR;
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
        end else if (address == REG_CONTROL || address == REG_IDLE_CYCLES || is_threshold_address(address)) begin
          register_either[address] = either | (previous ^ data);
        end
        return;
      end
      register_either.delete(address);
      case (address)
        REG_CONTROL: set_sweep(data[0], when);
        REG_IDLE_CYCLES: idle_cycles = data[7:0];
        REG_STATUS: if (data[2]) tick_early = FLAG_CLEAR;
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

  endclass

endpackage
