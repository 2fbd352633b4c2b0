// Core reset at the cell port: a held cell finishes, the buffered cell is dropped, counting restarts
`timescale 1ns/1ps

module cell_port_reset_tb;

  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime RING_PERIOD = 8.0;
  localparam realtime DRIVE_DELAY = 0.2;
  localparam int IDLE_CYCLES = 64;
  localparam int INIT_CYCLES = 128;
  localparam int READY_LIMIT = 140;
  localparam int QUIET_LATENCY = 12 + IDLE_CYCLES;
  localparam int FINISH_SLACK = 4;
  localparam int UPDATE_SPACING = 4;
  localparam int WAIT_LIMIT = 2000;
  localparam longint CYCLE_LIMIT = 300000;

  // Depths that take a level 0 queue to levels 3, 2 and 1 with the default thresholds
  localparam logic [19:0] DEPTH_LEVEL3 = 20'd16384;
  localparam logic [19:0] DEPTH_LEVEL2 = 20'd2000;
  localparam logic [19:0] DEPTH_LEVEL1 = 20'd1;
  localparam int FILLER_QUEUE = 6500;
  localparam int PROBE_QUEUE = 7000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         upd_valid = 1'b0;
  logic [13:0]  upd_queue = '0;
  logic [19:0]  upd_depth = '0;
  logic         cell_ready = 1'b1;
  wire          upd_ready;
  wire          cell_valid;
  wire  [127:0] cell_data;
  wire          cell_last;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [8:0]   scan_out;

  crq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .upd_valid      (upd_valid),
    .upd_queue      (upd_queue),
    .upd_depth      (upd_depth),
    .upd_ready      (upd_ready),
    .epoch_tick     (1'b0),
    .cell_valid     (cell_valid),
    .cell_data      (cell_data),
    .cell_last      (cell_last),
    .cell_ready     (cell_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  initial begin
    #0.37;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // History
  // Outputs are sampled in the middle of each cycle and stored under the rising edge before it, and the
  // inputs under the edge at which they are taken. A beat moves on edge E when the sample of E - 1 is valid
  // and cell_ready is high at E. Inputs change DRIVE_DELAY after an edge.
  typedef struct {
    logic         valid;
    logic         last;
    logic [127:0] data;
    logic         upd_ready;
  } sample_t;

  longint  edge_count = 0;
  sample_t after_edge [longint];
  bit      ready_at_edge [longint];
  bit      offer_at_edge [longint];

  always @(posedge clk) begin
    edge_count++;
    ready_at_edge[edge_count] = cell_ready;
    offer_at_edge[edge_count] = upd_valid;
  end

  always @(negedge clk) begin
    after_edge[edge_count] = '{valid: cell_valid, last: cell_last, data: cell_data, upd_ready: upd_ready};
  end

  // Watchdog
  always @(posedge clk) begin
    if (edge_count > CYCLE_LIMIT) begin
      $display("ERROR watchdog: %0d cycles passed", edge_count);
      $display("CELLPORT FAIL");
      $fatal(1, "cycle limit");
    end
  end

  task automatic next_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Cells as the interface codes them
  typedef logic [511:0] cell_t;

  function automatic cell_t cell_of(int level, int queues [$], int number);
    cell_t bits = '0;
    int position = 479;
    bits[511:510] = 2'(level);
    bits[509:503] = 7'(queues.size());
    bits[502:489] = 14'(queues[0]);
    bits[485:480] = 6'(number);
    for (int i = 1; i < queues.size(); i++) begin
      int delta = queues[i] - queues[i - 1];
      if (delta <= 16) begin
        bits[position -: 5] = {1'b0, 4'(delta - 1)};
        position -= 5;
      end else begin
        bits[position -: 15] = {1'b1, 14'(delta - 1)};
        position -= 15;
      end
    end
    return bits;
  endfunction

  function automatic logic [127:0] beat_of(cell_t bits, int beat);
    return bits[511 - 128 * beat -: 128];
  endfunction

  // Queues of the held cell (level 3) and the buffered cell (level 2)
  // Each entry has a bitmap word of its own and a long code, so that every beat of the held cell
  // carries its own codes and the scanner can never find a mark behind its pointer.
  int held_queues [$];
  int buffered_queues [$];
  int probe_queues [$] = {PROBE_QUEUE};

  function automatic void plan_queues();
    int queue = 69;
    for (int i = 0; i < 30; i++) begin
      held_queues.push_back(queue);
      queue += 64 + (i * 7) % 60;
    end
    queue = 4200;
    for (int i = 0; i < 6; i++) begin
      buffered_queues.push_back(queue);
      queue += 64 + (i * 13) % 50;
    end
  endfunction

  // Case state
  string  case_name;
  string  case_context;
  string  release_name;
  bit     gap_case;
  int     case_faults;
  int     total_faults = 0;
  int     failed_cases = 0;
  int     case_count = 0;
  int     next_sequence = 0;
  cell_t  held_cell;
  cell_t  buffered_cell;
  cell_t  probe_cell;

  function automatic void fault(string what);
    case_faults++;
    if (case_faults <= 6) $display("ERROR case %s (%s): %s", case_name, case_context, what);
    if (case_faults == 6) $display("ERROR case %s: further faults of this case not shown", case_name);
  endfunction

  function automatic string hex_head(logic [127:0] data);
    return $sformatf("%h...", data[127:96]);
  endfunction

  // Zero beats are named only by position, since the three cells share them
  function automatic string label(logic [127:0] data, logic last);
    if (data === '0) return $sformatf("zero beat, last %b", last);
    for (int b = 0; b < 4; b++) begin
      if (last !== (b == 3)) continue;
      if (data === beat_of(held_cell, b)) return $sformatf("held cell beat %0d", b + 1);
      if (data === beat_of(buffered_cell, b)) return $sformatf("buffered cell beat %0d", b + 1);
      if (data === beat_of(probe_cell, b)) return $sformatf("beat %0d of the cell after the reset", b + 1);
    end
    return $sformatf("beat %s last %b (level %0d, count %0d, queue %0d, sequence %0d if a first beat)", hex_head(data),
                     last, data[127:126], data[125:119], data[118:105], data[101:96]);
  endfunction

  function automatic bit is_held_beat(logic [127:0] data, logic last);
    for (int b = 0; b < 4; b++) begin
      if (data === beat_of(held_cell, b) && last === (b == 3)) return 1;
    end
    return 0;
  endfunction

  // Stimulus
  task automatic send_update(int queue, logic [19:0] depth, int gap);
    longint offered;
    upd_valid = 1'b1;
    upd_queue = 14'(queue);
    upd_depth = depth;
    offered = edge_count;
    do begin
      next_edge();
      if (edge_count - offered > WAIT_LIMIT) begin
        fault($sformatf("update of queue %0d not taken in %0d cycles", queue, WAIT_LIMIT));
        break;
      end
    end while (!(after_edge[edge_count - 1].upd_ready === 1'b1));
    upd_valid = 1'b0;
    repeat (gap) next_edge();
  endtask

  // The held cell's first beat appears, k beats go, and the buffered cell closes behind it
  task automatic hold_cell(int taken_beats, output bit ready);
    int waited = 0;
    cell_ready = 1'b0;
    foreach (held_queues[i]) send_update(held_queues[i], DEPTH_LEVEL3, UPDATE_SPACING - 1);
    foreach (buffered_queues[i]) send_update(buffered_queues[i], DEPTH_LEVEL2, UPDATE_SPACING - 1);
    send_update(FILLER_QUEUE, DEPTH_LEVEL1, 0);
    while (cell_valid !== 1'b1 && waited < WAIT_LIMIT) begin
      next_edge();
      waited++;
    end
    ready = cell_valid === 1'b1;
    if (!ready) begin
      fault($sformatf("no cell offered in %0d cycles after the updates", WAIT_LIMIT));
      return;
    end
    if (taken_beats > 0) begin
      cell_ready = 1'b1;
      repeat (taken_beats) next_edge();
      cell_ready = 1'b0;
    end
    repeat (2 * IDLE_CYCLES + 20) next_edge();
  endtask

  // One case
  // rst_n falls DRIVE_DELAY after edge fall_edge and rises after edge release_edge. cell_ready rises after
  // edge ready_edge, or with the fall when ready_with_fall is set. With offer_at_release the probe update
  // is offered from the first edge after the last release, otherwise once the block has settled.
  typedef enum int {FROM_RELEASE, FROM_SECOND_FALL} anchor_t;

  task automatic run_case(string group, int taken_beats, int first_length, int gap, int second_length,
                          anchor_t anchor, int ready_offset, bit ready_with_fall, bit offer_at_release);
    longint start_edge, fall_edge, release_edge, second_fall_edge, final_release_edge, ready_edge;
    longint end_edge, offer_edge, earliest_offer;
    bit offered = 0, accepted = 0, set_up;

    case_count++;
    case_name = $sformatf("%s-%02d", group, case_count);
    case_faults = 0;
    release_name = gap >= 0 ? "second release" : "release";
    gap_case = gap >= 0;
    case_context = $sformatf("reset %0d", first_length);
    if (gap >= 0) case_context = {case_context, $sformatf(", then reset %0d at release+%0d", second_length, gap)};
    case_context = {case_context, $sformatf(", beat %0d held", taken_beats + 1)};
    if (ready_with_fall) case_context = {case_context, ", cell_ready high from the fall"};
    else if (anchor == FROM_SECOND_FALL) begin
      case_context = {case_context, $sformatf(", cell_ready second fall+%0d", ready_offset)};
    end
    else case_context = {case_context, $sformatf(", cell_ready %s%s%0d", release_name, ready_offset < 0 ? "" : "+",
                                                 ready_offset)};
    if (offer_at_release) case_context = {case_context, ", update offered at release"};

    held_cell = cell_of(3, held_queues, next_sequence);
    buffered_cell = cell_of(2, buffered_queues, (next_sequence + 1) % 64);
    probe_cell = cell_of(1, probe_queues, 0);

    // Set-up
    start_edge = edge_count;
    hold_cell(taken_beats, set_up);

    // Resets and cell_ready
    fall_edge = edge_count;
    release_edge = fall_edge + first_length;
    second_fall_edge = gap >= 0 ? release_edge + gap : -1;
    final_release_edge = gap >= 0 ? second_fall_edge + second_length : release_edge;
    if (ready_with_fall) ready_edge = fall_edge;
    else if (anchor == FROM_SECOND_FALL) ready_edge = second_fall_edge + ready_offset;
    else ready_edge = final_release_edge + ready_offset;
    earliest_offer = offer_at_release ? final_release_edge : final_release_edge + 2 * READY_LIMIT;
    if (ready_edge + 40 > earliest_offer) earliest_offer = ready_edge + 40;
    end_edge = -1;

    while (end_edge < 0 || edge_count < end_edge) begin
      if (edge_count == fall_edge || edge_count == second_fall_edge) rst_n = 1'b0;
      if (edge_count == release_edge || edge_count == final_release_edge) rst_n = 1'b1;
      if (edge_count == ready_edge) cell_ready = 1'b1;
      if (!offered && edge_count >= earliest_offer && (offer_at_release || upd_ready === 1'b1)) begin
        upd_valid = 1'b1;
        upd_queue = 14'(PROBE_QUEUE);
        upd_depth = DEPTH_LEVEL1;
        offered = 1;
        offer_edge = edge_count;
      end
      next_edge();
      if (offered && !accepted && after_edge[edge_count - 1].upd_ready === 1'b1) begin
        accepted = 1;
        upd_valid = 1'b0;
        end_edge = edge_count + QUIET_LATENCY + 60;
      end
      if (offered && !accepted && edge_count - offer_edge > 4 * READY_LIMIT) begin
        fault("the update after the reset was never taken");
        upd_valid = 1'b0;
        end_edge = edge_count + 1;
      end
      if (edge_count - start_edge > 20 * WAIT_LIMIT) begin
        fault("the case did not end");
        rst_n = 1'b1;
        end_edge = edge_count + 1;
      end
    end
    cell_ready = 1'b1;

    check_case(start_edge, end_edge, fall_edge, final_release_edge, ready_with_fall ? fall_edge : ready_edge,
               taken_beats, set_up);
    next_sequence = 1;
    for (longint e = start_edge - 1; e < end_edge - 1; e++) begin
      after_edge.delete(e);
      ready_at_edge.delete(e);
      offer_at_edge.delete(e);
    end

    if (case_faults == 0) $display("CASE %s %s: PASS", case_name, case_context);
    else begin
      $display("CASE %s %s: FAIL (%0d faults)", case_name, case_context, case_faults);
      failed_cases++;
    end
    total_faults += case_faults;
  endtask

  // Checks of one case over its whole history
  typedef struct {
    longint       at;
    logic [127:0] data;
    logic         last;
  } beat_t;

  task automatic check_case(longint start_edge, longint end_edge, longint fall_edge, longint release_edge,
                            longint ready_edge, int taken_beats, bit set_up);
    beat_t        moved [$];
    beat_t        starts [$];
    longint       accepts [$];
    longint       rise_edge = -1;
    longint       finished_edge;
    longint       probe_start = -1;
    longint       probe_accept = -1;
    int           probe_index = -1;
    int           other_count = 0;
    int           other_first = 0;
    bit           first_seen = 0;
    bit           between = 1;

    // Beats, cell starts, acceptances and unknown values
    for (longint e = start_edge; e < end_edge; e++) begin
      sample_t previous = after_edge[e - 1];
      sample_t present = after_edge[e];
      bit moved_now = previous.valid === 1'b1 && ready_at_edge[e];
      if (moved_now) moved.push_back('{at: e, data: previous.data, last: previous.last});
      if (previous.upd_ready === 1'b1 && offer_at_edge[e]) accepts.push_back(e);
      if ($isunknown({present.valid, present.upd_ready}) || (present.valid === 1'b1 && $isunknown(present.last))) begin
        fault($sformatf("unknown value after edge fall%s%0d: cell_valid %b, cell_last %b, upd_ready %b",
                        e < fall_edge ? "" : "+", e - fall_edge,
                        present.valid, present.last, present.upd_ready));
      end
      if (previous.valid === 1'b1 && !moved_now && (present.valid !== 1'b1 || present.data !== previous.data
                                                  || present.last !== previous.last)) begin
        fault($sformatf("a held beat changed on edge fall%s%0d: seen %s, expected %s still offered",
                        e < fall_edge ? "" : "+", e - fall_edge,
                        present.valid === 1'b1 ? label(present.data, present.last) : "cell_valid low",
                        label(previous.data, previous.last)));
      end
      // A first beat follows an idle cycle or a last beat that moved
      if (present.valid === 1'b1 && (previous.valid !== 1'b1 || (moved_now && previous.last === 1'b1))) begin
        starts.push_back('{at: e, data: present.data, last: present.last});
      end
    end

    // upd_ready from the second edge after the fall until initialization ends
    for (longint e = fall_edge + 2; e < end_edge; e++) begin
      if (e > release_edge && after_edge[e].upd_ready === 1'b1) begin
        rise_edge = e;
        break;
      end
      if (after_edge[e].upd_ready !== 1'b0 && between) begin
        fault($sformatf("upd_ready is %b after edge fall+%0d, during the reset or the initialization",
                        after_edge[e].upd_ready, e - fall_edge));
        between = 0;
      end
    end
    if (rise_edge < 0) begin
      fault($sformatf("upd_ready did not rise in %0d cycles after the %s", end_edge - release_edge, release_name));
    end else if (rise_edge - release_edge > READY_LIMIT || rise_edge - release_edge < INIT_CYCLES) begin
      fault($sformatf("upd_ready rose %0d cycles after the %s, expected %0d to %0d", rise_edge - release_edge,
                      release_name, INIT_CYCLES, READY_LIMIT));
    end
    if (rise_edge >= 0) begin
      case_context = {case_context, $sformatf(", upd_ready %s+%0d", release_name, rise_edge - release_edge)};
    end

    if (!set_up) return;

    // Cell starts after the fall: only the cell of the update after the reset, at the quiet-block latency
    foreach (accepts[i]) begin
      if (accepts[i] <= fall_edge) continue;
      if (probe_accept < 0) probe_accept = accepts[i];
      else fault($sformatf("a second update taken on edge %s+%0d", release_name, accepts[i] - release_edge));
    end
    // A beat of the held cell offered again after a gap is judged with the held cell below
    foreach (starts[i]) begin
      if (starts[i].at <= fall_edge || is_held_beat(starts[i].data, starts[i].last)) continue;
      if (!first_seen && starts[i].data[101:96] !== 6'd0) begin
        fault($sformatf("first cell after the reset has sequence number %0d (%s), expected 0", starts[i].data[101:96],
                        label(starts[i].data, starts[i].last)));
      end
      first_seen = 1;
      if (probe_start < 0 && probe_accept >= 0 && starts[i].at > probe_accept
          && starts[i].data === beat_of(probe_cell, 0)) begin
        probe_start = starts[i].at;
      end else if (rise_edge < 0 || starts[i].at <= rise_edge) begin
        fault($sformatf("a cell started %0d cycles after the %s, during %s, expected none before the update: %s",
                        starts[i].at - release_edge, release_name,
                        starts[i].at > release_edge ? "the initialization" : gap_case ? "the resets" : "the reset",
                        label(starts[i].data, starts[i].last)));
      end else begin
        fault($sformatf("a cell started %0d cycles after the %s with no update since the reset: %s",
                        starts[i].at - release_edge, release_name, label(starts[i].data, starts[i].last)));
      end
    end
    if (probe_accept < 0) fault("no update taken after the reset");
    else if (probe_start < 0) begin
      fault($sformatf("no cell for the update taken on edge %s+%0d, expected level 1, queue %0d, sequence 0",
                      release_name, probe_accept - release_edge, PROBE_QUEUE));
    end else if (probe_start != probe_accept + QUIET_LATENCY) begin
      fault($sformatf("the cell after the reset started %0d cycles after its update was taken, expected %0d",
                      probe_start - probe_accept, QUIET_LATENCY));
    end

    // The held cell: its first beats before the fall, the rest once cell_ready rises, none repeated or cut
    finished_edge = ready_edge + (4 - taken_beats) + FINISH_SLACK;
    for (int b = 0; b < 4; b++) begin
      if (b >= moved.size()) begin
        fault($sformatf("held cell cut: %0d of its 4 beats moved", moved.size()));
        break;
      end
      if (moved[b].data !== beat_of(held_cell, b) || moved[b].last !== (b == 3)) begin
        fault($sformatf("beat %0d of the held cell on edge fall+%0d: seen %s, expected %s", b + 1,
                        moved[b].at - fall_edge,
                        label(moved[b].data, moved[b].last), label(beat_of(held_cell, b), b == 3)));
      end
      if (b < taken_beats && moved[b].at > fall_edge) begin
        fault($sformatf("beat %0d of the held cell moved after the fall", b + 1));
      end
      if (b >= taken_beats && moved[b].at <= ready_edge) begin
        fault($sformatf("beat %0d of the held cell moved on edge fall+%0d, before cell_ready rose", b + 1,
                        moved[b].at - fall_edge));
      end
      if (b >= taken_beats && moved[b].at > finished_edge) begin
        fault($sformatf("beat %0d of the held cell moved on edge fall+%0d, expected by fall+%0d", b + 1,
                        moved[b].at - fall_edge, finished_edge - fall_edge));
      end
    end

    // Every later beat belongs to the cell of the update after the reset
    for (int i = 4; i < moved.size(); i++) begin
      if (probe_start >= 0 && moved[i].at > probe_start && probe_index < 0) probe_index = i;
      if (probe_index < 0 || i >= probe_index + 4) begin
        if (other_count == 0) other_first = i;
        other_count++;
      end
    end
    if (other_count > 0) begin
      fault($sformatf("%0d beats of other cells moved after the held cell, from edge %s+%0d with %s, %s",
                      other_count, release_name, moved[other_first].at - release_edge,
                      label(moved[other_first].data, moved[other_first].last),
                      "expected only the cell of the update after the reset"));
    end
    if (probe_index >= 0) begin
      for (int b = 0; b < 4; b++) begin
        if (probe_index + b >= moved.size()) begin
          fault($sformatf("cell after the reset cut: %0d of its 4 beats moved", b));
          break;
        end
        if (moved[probe_index + b].data !== beat_of(probe_cell, b) || moved[probe_index + b].last !== (b == 3)) begin
          fault($sformatf("beat %0d of the cell after the reset: seen %s, expected %s", b + 1,
                          label(moved[probe_index + b].data, moved[probe_index + b].last),
                          label(beat_of(probe_cell, b), b == 3)));
        end
      end
    end
    if (after_edge[end_edge - 1].valid !== 1'b0) fault("cell_valid still high at the end of the case");
  endtask

  // Power-up: both resets low together
  task automatic power_up();
    int waited = 0;
    $assertoff(0, dut);
    repeat (3) next_edge();
    $asserton(0, dut);
    repeat (20) next_edge();
    ring_rst_n = 1'b1;
    repeat (3) next_edge();
    rst_n = 1'b1;
    while (upd_ready !== 1'b1 && waited < 4 * READY_LIMIT) begin
      next_edge();
      waited++;
    end
    if (upd_ready !== 1'b1) begin
      $display("ERROR power-up: upd_ready did not rise in %0d cycles", waited);
      total_faults++;
    end
    repeat (10) next_edge();
  endtask

  // Cases
  localparam int LENGTHS [4] = '{2, 3, 8, 20};
  localparam int READY_POINTS [7] = '{0, 1, 5, 60, 121, 130, 200};
  localparam int HELD_POINTS [5] = '{0, 5, 60, 121, 200};
  localparam int FIRST_LENGTHS [4] = '{8, 8, 2, 20};
  localparam int GAPS [4] = '{1, 60, 120, 30};
  localparam int SECOND_LENGTHS [4] = '{3, 20, 8, 2};

  initial begin
    int cases_planned;
    plan_queues();
    cases_planned = 4 * 9 - 1 + 3 * 3 * 6 + 4 * 4 + 5;
    $display("CELLPORT cases %0d", cases_planned);
    power_up();

    // (a) last beat held, reset lengths against cell_ready times
    foreach (LENGTHS[l]) begin
      run_case("a", 3, LENGTHS[l], -1, 0, FROM_RELEASE, 1 - LENGTHS[l], 0, 0);
      if (LENGTHS[l] > 2) run_case("a", 3, LENGTHS[l], -1, 0, FROM_RELEASE, -1, 0, 0);
      foreach (READY_POINTS[p]) run_case("a", 3, LENGTHS[l], -1, 0, FROM_RELEASE, READY_POINTS[p], 0, 0);
    end

    // (b) first, second or third beat held
    for (int held = 0; held < 3; held++) begin
      foreach (LENGTHS[l]) begin
        if (LENGTHS[l] == 3) continue;
        run_case("b", held, LENGTHS[l], -1, 0, FROM_RELEASE, -1, 0, 0);
        foreach (HELD_POINTS[p]) run_case("b", held, LENGTHS[l], -1, 0, FROM_RELEASE, HELD_POINTS[p], 0, 0);
      end
    end

    // (c) a second reset during the initialization while the last beat is held
    foreach (FIRST_LENGTHS[i]) begin
      run_case("c", 3, FIRST_LENGTHS[i], GAPS[i], SECOND_LENGTHS[i], FROM_SECOND_FALL, 1, 0, 0);
      run_case("c", 3, FIRST_LENGTHS[i], GAPS[i], SECOND_LENGTHS[i], FROM_RELEASE, 0, 0, 0);
      run_case("c", 3, FIRST_LENGTHS[i], GAPS[i], SECOND_LENGTHS[i], FROM_RELEASE, 121, 0, 0);
      run_case("c", 3, FIRST_LENGTHS[i], GAPS[i], SECOND_LENGTHS[i], FROM_RELEASE, 200, 0, 0);
    end

    // (d) cell_ready high through the reset, an update offered from the first cycle after it
    foreach (LENGTHS[l]) run_case("d", 0, LENGTHS[l], -1, 0, FROM_RELEASE, 0, 1, 1);
    run_case("d", 0, 8, 40, 3, FROM_RELEASE, 0, 1, 1);

    if (case_count != cases_planned) begin
      $display("ERROR ran %0d cases, planned %0d", case_count, cases_planned);
      total_faults++;
    end
    $display("CELLPORT %0d cases, %0d failed, %0d faults, %0d cycles", case_count, failed_cases, total_faults,
             edge_count);
    if (total_faults == 0) begin
      $display("CELLPORT PASS");
    end else begin
      $display("CELLPORT FAIL");
      $error("cell port checks failed");
    end
    $finish;
  end

endmodule
