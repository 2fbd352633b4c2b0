// Scanner of the four levels' dirty bitmaps. Each level searches its summary for
// the next marked word at or after its pointer, reads that word into a prefetch or
// held register, and clears the captured bits in the macro from a one-word clear
// buffer. Each cycle the peel takes the lowest set bit of the held word of the
// registered level select and hands the queue and level to the packer. A sweep
// word's probe gets back the marks still pending for its eight queues.
module crq_scanner (
  input  logic            clk,
  input  logic            reset_core,
  input  logic            scan_en,
  input  logic            init_active,
  input  logic [6:0]      init_address,
  input  logic            mark_valid,
  input  logic [7:0]      mark_word,
  input  logic [2:0]      mark_group,
  input  logic [3:0][7:0] mark_set,
  input  logic [3:0][7:0] mark_clear,
  input  logic            probe_valid,
  input  logic [7:0]      probe_word,
  input  logic [2:0]      probe_group,
  output logic [3:0][7:0] sweep_pending,
  output logic            clear_relief,
  output logic            entry_valid,
  output logic [13:0]     entry_queue,
  output logic [1:0]      entry_level,
  input  logic            entry_ready
);

  // Lowest set bit, one-hot
  function automatic logic [63:0] lowest_bit(input logic [63:0] bits);
    logic [63:0] seen;
    seen = bits;
    for (int step = 1; step < 64; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [5:0] one_hot_index(input logic [63:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index = index | (one_hot[i] ? 6'(i) : 6'd0);
    end
    return index;
  endfunction

  function automatic logic [15:0] lowest_bit16(input logic [15:0] bits);
    logic [15:0] seen;
    seen = bits;
    for (int step = 1; step < 16; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [3:0] one_hot_index16(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | (one_hot[i] ? 4'(i) : 4'd0);
    end
    return index;
  endfunction

  // First set bit of 256, by groups of 16
  function automatic logic [8:0] first_set(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [15:0] group_first;
    logic [15:0] group_bits;
    logic [15:0] bit_first;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
    end
    group_first = lowest_bit16(group_any);
    group_bits = '0;
    for (int g = 0; g < 16; g++) begin
      group_bits = group_bits | (group_first[g] ? bits[16*g +: 16] : 16'd0);
    end
    bit_first = lowest_bit16(group_bits);
    return {|group_any, one_hot_index16(group_first), one_hot_index16(bit_first)};
  endfunction

  // Bitmap macro pins
  logic [7:0]       read_enable;
  logic [7:0][6:0]  read_address;
  logic [7:0][63:0] read_data;
  logic [7:0]       write_enable;
  logic [7:0][6:0]  write_address;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] write_mask;
  logic [7:0]       clear_grant;

  // Level state
  logic [7:0]        pointer [4];
  logic              search_valid [4];
  logic [7:0]        search_word [4];
  logic              inflight [4];
  logic [7:0]        inflight_word [4];
  logic              prefetch_valid [4];
  logic [7:0]        prefetch_word [4];
  logic [63:0]       prefetch_bits [4];
  logic [7:0]        held_word [4];
  logic [63:0]       held_bits [4];
  logic              clear_valid [4];
  logic [7:0]        clear_word [4];
  logic [63:0]       clear_bits [4];
  logic [2:0]        clear_wait [4];

  logic [3:0]        read_issue;
  logic [3:0]        clear_granted;
  logic [3:0]        clear_stuck;
  logic [3:0]        peel;

  // The metal-only revision's run counter and level override are built on these nets, so they are kept by name.
  (* keep *) logic [3:0] pending;
  (* keep *) logic       peel_any;
  logic [63:0]       peel_bit [4];

  logic [3:0][255:0] summary;
  logic [3:0]        summary_set;
  logic [3:0][7:0]   summary_clear_word;

  logic [3:0]        probe_marked;
  logic [3:0]        probe_live;
  logic [3:0]        probe_read;

  logic [1:0]        level_select;
  logic              level_select_valid;
  logic [1:0]        level_select_next;
  logic              level_select_valid_next;
  logic              entry_free;

  // Marks as bitmap word lanes
  logic [3:0][63:0]  mark_set_bits;
  logic [3:0][63:0]  mark_clear_bits;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      mark_set_bits[level] = mark_valid ? 64'(mark_set[level]) << {mark_group, 3'b000} : 64'd0;
      mark_clear_bits[level] = mark_valid ? 64'(mark_clear[level]) << {mark_group, 3'b000} : 64'd0;
    end
  end

  // Summary flops
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      summary_set[level] = mark_valid && !init_active && mark_set[level] != 8'd0;
      summary_clear_word[level] = search_word[level];
    end
  end

  crq_summary u_summary (
    .clk          (clk),
    .reset_core   (reset_core),
    .set_enable   (summary_set),
    .set_word     (mark_word),
    .clear_enable (read_issue),
    .clear_word   (summary_clear_word),
    .summary      (summary)
  );

  // Bitmap macros and their write ports
  for (genvar k = 0; k < 8; k++) begin : g_bitmap
    localparam int LEVEL = k / 2;
    localparam logic HALF = 1'(k % 2);

    logic mark_hit;
    logic probe_here;

    // The pipeline's marks take the write port first, the scanner's clear waits.
    assign mark_hit = mark_valid && mark_word[7] == HALF
                      && (mark_set[LEVEL] != 8'd0 || mark_clear[LEVEL] != 8'd0);
    assign clear_grant[k] = !init_active && !mark_hit && clear_valid[LEVEL]
                            && clear_word[LEVEL][7] == HALF;

    always_comb begin
      if (init_active) begin
        write_enable[k] = 1'b1;
        write_address[k] = init_address;
        write_data[k] = '0;
        write_mask[k] = '1;
      end else if (mark_hit) begin
        write_enable[k] = 1'b1;
        write_address[k] = mark_word[6:0];
        write_data[k] = mark_set_bits[LEVEL];
        write_mask[k] = mark_set_bits[LEVEL] | mark_clear_bits[LEVEL];
      end else begin
        write_enable[k] = clear_grant[k];
        write_address[k] = clear_word[LEVEL][6:0];
        write_data[k] = '0;
        write_mask[k] = clear_bits[LEVEL];
      end
    end

    // The sweep's probe takes the read port first, and a level read of the same word shares it.
    assign probe_here = probe_read[LEVEL] && probe_word[7] == HALF;
    assign read_enable[k] = probe_here || (read_issue[LEVEL] && search_word[LEVEL][7] == HALF);
    assign read_address[k] = probe_here ? probe_word[6:0] : search_word[LEVEL][6:0];

    crq_regfile u_bitmap (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (read_enable[k]),
      .read_address  (read_address[k]),
      .read_data     (read_data[k]),
      .write_enable  (write_enable[k]),
      .write_address (write_address[k]),
      .write_data    (write_data[k]),
      .write_mask    (write_mask[k])
    );

    // The macro returns X for a read of a word written on the same edge.
    assert property (@(posedge clk) disable iff (reset_core !== 1'b0)
      !(read_enable[k] && write_enable[k] && read_address[k] == write_address[k]));

    // A shared read is of one word.
    assert property (@(posedge clk) disable iff (reset_core !== 1'b0)
      probe_here && read_issue[LEVEL] && search_word[LEVEL][7] == HALF
      |-> search_word[LEVEL][6:0] == probe_word[6:0]);
  end

  // Room for a peeled entry
  assign entry_free = !entry_valid || entry_ready;

  for (genvar level = 0; level < 4; level++) begin : g_level
    logic [255:0] at_or_after;
    logic [8:0]   first_after;
    logic [8:0]   first_any;
    logic [7:0]   search_next;
    logic [2:0]   read_macro;
    logic         read_request;
    logic         read_conflict;
    logic         probe_conflict;
    logic [63:0]  held_clear;
    logic [63:0]  held_live;
    logic [63:0]  held_rest;
    logic         held_any;
    logic         rest_any;
    logic         keep;
    logic [63:0]  prefetch_live;
    logic [63:0]  capture_raw;
    logic [63:0]  capture_live;
    logic         from_prefetch;
    logic         capture_to_held;
    logic         capture_to_prefetch;
    logic         held_nonempty_next;
    logic         prefetch_valid_next;

    // Summary search from the pointer, wrapping
    always_comb begin
      for (int w = 0; w < 256; w++) begin
        at_or_after[w] = 8'(w) >= pointer[level];
      end
    end

    assign first_after = first_set(summary[level] & at_or_after);
    assign first_any = first_set(summary[level]);
    assign search_next = first_after[8] ? first_after[7:0] : first_any[7:0];

    // Word read, delayed on a same-word write
    assign read_macro = {2'(level), search_word[level][7]};
    assign read_request = !init_active && search_valid[level] && !inflight[level]
                          && !prefetch_valid[level] && (!clear_valid[level] || clear_granted[level]);
    assign read_conflict = write_enable[read_macro]
                           && write_address[read_macro] == search_word[level][6:0];
    assign probe_conflict = probe_marked[level] && probe_word[7] == search_word[level][7]
                            && probe_word[6:0] != search_word[level][6:0];
    assign read_issue[level] = read_request && !read_conflict && !probe_conflict;
    assign clear_granted[level] = clear_grant[2*level] || clear_grant[2*level+1];

    // Withdrawn marks removed
    assign held_clear = mark_valid && mark_word == held_word[level] ? mark_clear_bits[level] : 64'd0;
    assign held_live = held_bits[level] & ~held_clear;
    assign peel_bit[level] = lowest_bit(held_live);
    assign held_rest = held_live & ~peel_bit[level];
    assign held_any = |held_live;
    assign rest_any = |held_rest;

    assign prefetch_live = prefetch_bits[level]
                           & ~(mark_valid && mark_word == prefetch_word[level] ? mark_clear_bits[level] : 64'd0);
    assign capture_raw = read_data[2*level + int'(inflight_word[level][7])];
    assign capture_live = capture_raw
                          & ~(mark_valid && mark_word == inflight_word[level] ? mark_clear_bits[level] : 64'd0);

    // Peel and refill
    assign peel[level] = level_select_valid && level_select == 2'(level) && held_any && entry_free;
    assign keep = peel[level] ? rest_any : held_any;
    assign from_prefetch = !keep && prefetch_valid[level];
    assign capture_to_held = !keep && !prefetch_valid[level] && inflight[level];
    assign capture_to_prefetch = inflight[level] && !capture_to_held;

    assign held_nonempty_next = keep || (from_prefetch && |prefetch_live)
                                || (capture_to_held && |capture_live);
    assign prefetch_valid_next = capture_to_prefetch || (prefetch_valid[level] && !from_prefetch);
    assign pending[level] = held_nonempty_next || prefetch_valid_next || read_issue[level]
                            || first_any[8];

    always_ff @(posedge clk) begin
      if (reset_core) begin
        pointer[level] <= '0;
        search_valid[level] <= 1'b0;
        inflight[level] <= 1'b0;
        prefetch_valid[level] <= 1'b0;
        held_bits[level] <= '0;
        clear_valid[level] <= 1'b0;
        clear_wait[level] <= 3'd0;
      end else begin
        search_valid[level] <= first_any[8];
        inflight[level] <= read_issue[level];
        prefetch_valid[level] <= prefetch_valid_next;

        if (read_issue[level]) begin
          pointer[level] <= search_word[level] + 8'd1;
        end

        if (keep) begin
          held_bits[level] <= peel[level] ? held_rest : held_live;
        end else if (prefetch_valid[level]) begin
          held_bits[level] <= prefetch_live;
        end else if (inflight[level]) begin
          held_bits[level] <= capture_live;
        end else begin
          held_bits[level] <= '0;
        end

        if (inflight[level]) begin
          clear_valid[level] <= 1'b1;
        end else if (clear_granted[level]) begin
          clear_valid[level] <= 1'b0;
        end

        if (!clear_valid[level] || clear_granted[level]) begin
          clear_wait[level] <= 3'd0;
        end else if (clear_wait[level] != 3'd7) begin
          clear_wait[level] <= clear_wait[level] + 3'd1;
        end
      end
    end

    assign clear_stuck[level] = clear_valid[level] && !clear_granted[level] && clear_wait[level] == 3'd7;

    // Word registers without reset
    always_ff @(posedge clk) begin
      search_word[level] <= search_next;

      if (read_issue[level]) begin
        inflight_word[level] <= search_word[level];
      end

      if (from_prefetch) begin
        held_word[level] <= prefetch_word[level];
      end else if (capture_to_held) begin
        held_word[level] <= inflight_word[level];
      end

      if (capture_to_prefetch) begin
        prefetch_bits[level] <= capture_live;
        prefetch_word[level] <= inflight_word[level];
      end else begin
        prefetch_bits[level] <= prefetch_live;
      end

      // A new mark on a captured bit leaves the clear buffer, so the clear keeps it.
      if (inflight[level]) begin
        clear_word[level] <= inflight_word[level];
        clear_bits[level] <= capture_raw
                             & ~(mark_word == inflight_word[level] ? mark_set_bits[level] : 64'd0);
      end else begin
        clear_bits[level] <= clear_bits[level]
                             & ~(mark_word == clear_word[level] ? mark_set_bits[level] : 64'd0);
      end
    end

    // One read in flight, into free buffers
    assert property (@(posedge clk) disable iff (reset_core !== 1'b0)
      inflight[level] |-> !prefetch_valid[level] && !clear_valid[level]);
  end

  // A clear that has waited eight cycles asks the arbiter for a slot without marks.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      clear_relief <= 1'b0;
    end else begin
      clear_relief <= |clear_stuck;
    end
  end

  // Pending probe of a sweep word
  // We skip the read of a word whose summary bit is clear, since it holds only bits its level has captured,
  // and leave the port to the level's own read, so the sweep never delays a quiet block's cell. The bit is
  // looked up a cycle ahead for the sweep's next word, and a probe of any other word counts as marked.
  logic [10:0] ahead_word;
  logic [3:0]  ahead_marked;
  logic        ahead_hit;
  logic [3:0]  pending_live;
  logic [3:0]  pending_read;
  logic [7:0]  pending_word;
  logic [2:0]  pending_group;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      ahead_word <= 11'd0;
    end else if (probe_valid) begin
      ahead_word <= {probe_word, probe_group} + 11'd1;
    end
  end

  assign ahead_hit = {probe_word, probe_group} == ahead_word;

  for (genvar level = 0; level < 4; level++) begin : g_probe
    logic [2:0]  probe_macro;
    logic        probe_write_hit;
    logic [63:0] probe_bits;

    // A word written on the probe edge would read as X, so its level counts as not pending.
    assign probe_macro = {2'(level), probe_word[7]};
    assign probe_write_hit = write_enable[probe_macro] && write_address[probe_macro] == probe_word[6:0];

    // The lookup misses only a clear on the next edge, which makes the probe read a word it could skip.
    always_ff @(posedge clk) begin
      ahead_marked[level] <= summary[level][ahead_word[10:3]]
                             || (summary_set[level] && mark_word == ahead_word[10:3]);
    end

    assign probe_marked[level] = probe_valid && !init_active && (!ahead_hit || ahead_marked[level]);
    assign probe_live[level] = probe_valid && !init_active && !probe_write_hit;
    assign probe_read[level] = probe_marked[level] && !probe_write_hit;

    // Bits read, held and prefetched
    assign probe_bits = ({64{pending_read[level]}} & read_data[2*level + int'(pending_word[7])])
                        | ({64{held_word[level] == pending_word}} & held_bits[level])
                        | ({64{prefetch_valid[level] && prefetch_word[level] == pending_word}}
                           & prefetch_bits[level]);

    always_ff @(posedge clk) begin
      if (reset_core) begin
        pending_live[level] <= 1'b0;
        pending_read[level] <= 1'b0;
        sweep_pending[level] <= 8'd0;
      end else begin
        pending_live[level] <= probe_live[level];
        pending_read[level] <= probe_read[level];
        sweep_pending[level] <= {8{pending_live[level]}} & probe_bits[8*pending_group +: 8];
      end
    end

    // A level read in flight on the probed word is the probe's own read.
    assert property (@(posedge clk) disable iff (reset_core !== 1'b0)
      pending_live[level] && inflight[level] && inflight_word[level] == pending_word |-> pending_read[level]);
  end

  always_ff @(posedge clk) begin
    pending_word <= probe_word;
    pending_group <= probe_group;
  end

  assign peel_any = peel != 4'd0;

  // Level select, a cycle ahead
  always_comb begin
    level_select_next = 2'd0;
    for (int level = 0; level < 4; level++) begin
      if (pending[level]) begin
        level_select_next = 2'(level);
      end
    end
    level_select_valid_next = pending != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      level_select <= 2'd0;
      level_select_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      level_select <= level_select_next;
      level_select_valid <= level_select_valid_next;

      if (peel_any) begin
        entry_valid <= 1'b1;
      end else if (entry_ready) begin
        entry_valid <= 1'b0;
      end
    end
  end

  // Peeled queue to the packer
  always_ff @(posedge clk) begin
    if (peel_any) begin
      entry_queue <= {held_word[level_select], one_hot_index(peel_bit[level_select])};
      entry_level <= level_select;
    end
  end

endmodule
