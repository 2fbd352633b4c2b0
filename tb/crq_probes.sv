// Checks on nets inside the design, for the testbench's own builds (CRQ_PROBES)
module crq_probes
  import crq_model_pkg::*;
  import crq_scoreboard_pkg::*;
(
  input logic clk
);

  localparam int CLEAR_BOUND = 46;
  localparam int READ_INTERVAL = 80;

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

  for (genvar b = 0; b < 16; b++) begin : g_bank
    assign bank_write[b] = crq_tb.dut.u_state_pipe.g_bank[b].u_bank.write_enable;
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

  longint state_writes_checked;
  bit peeled;

  initial begin
    measuring = 0;
    peeled = 0;
    state_writes_checked = 0;
    for (int l = 0; l < LEVELS; l++) shared_reads[l] = 0;
  end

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
