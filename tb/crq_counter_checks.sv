// Level counters of revision C0, read after each run's summary
module crq_counter_checks;

  import crq_model_pkg::*;
  import crq_tb_pkg::*;
  import crq_scoreboard_pkg::*;

  localparam int OVERDUE_STRIDE = 112;
  localparam int OVERDUE_WORDS = 8;

  crq_random rng;
  int final_reads_done;

  function automatic logic [15:0] counter_address(int index);
    return REG_LEVEL0_COUNT + 16'(index);
  endfunction

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    crq_tb.u_ring.reg_read(address, value);
  endtask

  // Single reads are atomic, so the level counts read one after another must lie between the
  // ENTRY_COUNT read before them and the one read after them.
  task automatic read_round(string when, output logic [31:0] counts [6]);
    logic [31:0] entry_first;
    logic [31:0] entry_last;
    logic [31:0] level_sum;
    longint reset_at;
    bit served;
    reset_at = sb.model.reset_time;
    served = sb.model.registers_up(sb.now);
    read_register(REG_ENTRY_COUNT, entry_first);
    for (int i = 0; i < 4; i++) read_register(counter_address(i), counts[i]);
    read_register(REG_ENTRY_COUNT, entry_last);
    for (int i = 4; i < 6; i++) read_register(counter_address(i), counts[i]);
    sb.note($sformatf("level counters %s: %0d, %0d, %0d, %0d of levels 0 to 3 between ENTRY_COUNT %0d and %0d, FORCED_COUNT %0d, OVERDUE_COUNT %0d",
                      when, counts[0], counts[1], counts[2], counts[3], entry_first, entry_last, counts[4], counts[5]));
    if (!served || sb.model.reset_time != reset_at) return;
    level_sum = counts[0] + counts[1] + counts[2] + counts[3];
    if (level_sum - entry_first > entry_last - entry_first) begin
      sb.error($sformatf("the level counts read %s add up to %0d, outside ENTRY_COUNT %0d read before them and %0d after",
                         when, level_sum, entry_first, entry_last));
    end
  endtask

  // Final reads

  // With the block quiet before and after the reads, every entry that the counters counted is in a cell that
  // has been checked, so the level counts are exact.
  task automatic final_reads();
    logic [31:0] counts [6];
    logic [31:0] entry_first;
    logic [31:0] entry_last;
    logic [31:0] status;
    logic [31:0] level_sum;
    longint listed;
    longint reset_at;
    longint proven;
    longint overdue_low;
    longint overdue_high;
    bit quiet;

    quiet = 0;
    for (int attempt = 0; attempt < 4 && !quiet; attempt++) begin
      crq_tb.wait_cell_idle(crq_tb.idle_setting() + 40);
      listed = sb.model.entries_completed;
      reset_at = sb.model.reset_time;
      read_register(REG_ENTRY_COUNT, entry_first);
      for (int i = 0; i < 6; i++) read_register(counter_address(i), counts[i]);
      read_register(REG_ENTRY_COUNT, entry_last);
      read_register(REG_STATUS, status);
      crq_tb.wait_cell_idle(crq_tb.idle_setting() + 40);
      quiet = sb.model.entries_completed == listed && sb.model.reset_time == reset_at;
      if (!quiet) sb.note($sformatf("final counter reads again: %0d entries listed during them", sb.model.entries_completed - listed));
    end
    if (!quiet) begin
      sb.error("the block did not stay quiet over the final counter reads");
      return;
    end

    // level counts, exact
    level_sum = counts[0] + counts[1] + counts[2] + counts[3];
    for (int l = 0; l < LEVELS; l++) begin
      if (longint'(counts[l]) != sb.model.level_total[l]) begin
        sb.error($sformatf("LEVEL%0d_COUNT read %0d at the end, but the cells since the core reset hold %0d entries of level %0d",
                           l, counts[l], sb.model.level_total[l], l));
      end
    end
    if (entry_first != entry_last || entry_last != level_sum || longint'(entry_last) != sb.model.entries_completed) begin
      sb.error($sformatf("at the end ENTRY_COUNT read %0d and %0d, the level counts add up to %0d and the cells hold %0d entries",
                         entry_first, entry_last, level_sum, sb.model.entries_completed));
    end

    // forced entries, between the bounds that the cells give
    proven = sb.model.forced_proven_at(sb.now);
    if (longint'(counts[4]) < proven) begin
      sb.error($sformatf("FORCED_COUNT read %0d at the end, below the %0d level 0 entries that the cells prove forced",
                         counts[4], proven));
    end
    if (longint'(counts[4]) > sb.model.forced_possible) begin
      sb.error($sformatf("FORCED_COUNT read %0d at the end, above the %0d level 0 entries that forced turns can hold",
                         counts[4], sb.model.forced_possible));
    end
    if (counts[4] > counts[0]) sb.error($sformatf("FORCED_COUNT read %0d at the end, above LEVEL0_COUNT %0d", counts[4], counts[0]));

    // overdue events, judged with the other reads since the core reset
    overdue_low = 0;
    overdue_high = 0;
    for (int i = sb.model.read_address.size() - 1; i >= 0; i--) begin
      if (sb.model.read_address[i] == REG_OVERDUE_COUNT) begin
        sb.model.overdue_bounds(sb.model.read_request[i], sb.model.read_response[i], overdue_low, overdue_high);
        break;
      end
    end
    sb.model.counter_close(0);
    foreach (sb.model.counter_faults[i]) sb.error(sb.model.counter_faults[i]);
    sb.model.counter_faults.delete();

    sb.note($sformatf("level counters at the end: %0d, %0d, %0d, %0d of levels 0 to 3, ENTRY_COUNT %0d, FORCED_COUNT %0d (%0d to %0d), OVERDUE_COUNT %0d (%0d to %0d)",
                      counts[0], counts[1], counts[2], counts[3], entry_last, counts[4], proven, sb.model.forced_possible,
                      counts[5], overdue_low, overdue_high));
    final_reads_done++;
  endtask

  // The core_reset run: reads in mid-traffic, across a core reset, and after one

  task automatic mid_traffic();
    logic [31:0] counts [6];
    logic [31:0] value;

    crq_tb.u_upd.random_stream = 1;
    crq_tb.u_upd.rate_percent = 100;
    crq_tb.u_sink.pattern = READY_RANDOM;
    crq_tb.u_sink.percent = 90;
    for (int round = 0; round < 3; round++) begin
      crq_tb.cycles(rng.range(200, 800));
      read_round("in mid-traffic", counts);
    end

    // a core reset in mid-traffic, with a read inside it
    fork
      crq_tb.core_reset(rng.range(3, 30), 0.15);
      begin
        crq_tb.cycles(2);
        read_register(counter_address(rng.range(0, 5)), value);
      end
    join
    crq_tb.wait_for_ready();
    for (int round = 0; round < 3; round++) begin
      read_round("after a core reset in mid-traffic", counts);
      crq_tb.cycles(rng.range(200, 800));
    end

    // with no traffic, every count reads zero after a core reset
    crq_tb.u_upd.random_stream = 0;
    crq_tb.wait_quiet();
    crq_tb.core_reset(20, 0.3);
    crq_tb.wait_for_ready();
    read_round("after a core reset in a quiet block", counts);
    crq_tb.wait_cell_idle(crq_tb.idle_setting() + 40);
    if (sb.model.entries_completed != 0) sb.error("cells came after a core reset with no update");
    for (int i = 0; i < 6; i++) begin
      if (counts[i] != 0) sb.error($sformatf("%s read %0d after a core reset with no cell since", counter_name(counter_address(i)), counts[i]));
    end

    crq_tb.u_upd.random_stream = 1;
    crq_tb.cycles(3000);
    read_round("in mid-traffic", counts);
    crq_tb.u_upd.random_stream = 0;
    crq_tb.drain();
  endtask

  // The b0_overdue run: OVERDUE_COUNT over the sweep's visits of overdue queues

  // Words visited after the word with a set on edge first, up to the one with a set on edge last, hold a
  // filler when one of them lies at or above the fillers' first word
  function automatic bit fillers_between(int word, longint first, longint last);
    int filler_word;
    filler_word = (queue_count() - 2048) / 8;
    for (longint step = 1; step < (last - first) / 8; step++) begin
      if ((word + step) % state_words() >= filler_word) return 1;
    end
    return 0;
  endfunction

  // After a core reset and two ticks two passes apart, with the scanner stalled, one queue in each of eight
  // words 112 apart below the fillers is pending and two epochs old. Each visit of its word must add exactly
  // one to the count, and the visits between two such words none. The reads are placed round the edge A + 4
  // of each visit, which the bench takes from the slots that upd_ready refuses, or from the probes.
  task automatic overdue_visits();
    int words [$];
    longint sets [$];
    int order [$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] last_after;
    logic [31:0] value;
    longint started;
    longint duration;
    longint set_edge;
    longint last_set;
    int last_word;
    int q;

    crq_tb.core_reset(20, 0.3);
    crq_tb.wait_for_ready();
    crq_tb.stall_scanner();
    for (int word = rng.range(0, OVERDUE_STRIDE - 1); word < (queue_count() - 2048) / 8 - 64 && words.size() < OVERDUE_WORDS;
         word += OVERDUE_STRIDE) begin
      words.push_back(word);
      q = word * 8 + rng.range(0, 7);
      crq_tb.plan(q, 2'd1);
    end
    crq_tb.wait_driver_idle();
    crq_tb.cycles(20);
    crq_tb.tick();
    crq_tb.cycles(crq_tb.tick_two_passes());
    crq_tb.tick();

    started = sb.now;
    read_register(REG_OVERDUE_COUNT, last_after);
    duration = sb.now - started;
    foreach (words[i]) begin
      set_edge = crq_tb.slot_ahead(words[i]) + 4;
      while (set_edge < sb.now + 2 * duration + 100) set_edge += crq_tb.pass_cycles();
      sets.push_back(set_edge);
      order.push_back(i);
    end
    order.sort with (sets[item]);

    last_set = -1;
    last_word = 0;
    foreach (order[j]) begin
      set_edge = sets[order[j]];
      crq_tb.wait_edge(set_edge - duration - 60);
      read_register(REG_OVERDUE_COUNT, count_before);
      if (sb.now > set_edge) begin
        sb.error($sformatf("the read of OVERDUE_COUNT before the set of word %0d on edge %0d ended on edge %0d",
                           words[order[j]], set_edge, sb.now));
        continue;
      end
      crq_tb.wait_edge(set_edge + 1);
      read_register(REG_OVERDUE_COUNT, count_after);
      if (count_after - count_before != 1) begin
        sb.error($sformatf("OVERDUE_COUNT went from %0d to %0d over the sweep's visit of word %0d, set on edge %0d, expected one more",
                           count_before, count_after, words[order[j]], set_edge));
      end
      if (last_set >= 0 && !fillers_between(last_word, last_set, set_edge) && count_before != last_after) begin
        sb.error($sformatf("OVERDUE_COUNT went from %0d to %0d between the visits of words %0d and %0d, where no overdue queue lies",
                           last_after, count_before, last_word, words[order[j]]));
      end
      last_after = count_after;
      last_set = set_edge;
      last_word = words[order[j]];
    end
    sb.note($sformatf("overdue visits: OVERDUE_COUNT %0d after %0d words with a pending queue two epochs old", last_after, words.size()));

    crq_tb.u_sink.pattern = READY_ALWAYS;
    crq_tb.wait_marks_listed(40000);
    crq_tb.wait_cell_idle(crq_tb.idle_setting() + 40);
    sb.keep_cells = 0;
    sb.cell_log.delete();
    read_register(REG_STATUS, value);
    if (value[1] !== 1'b1) sb.error("STATUS.overdue read 0 after the overdue visits");
    crq_tb.drain();
  endtask

  initial begin
    crq_tb.extension_count++;
    final_reads_done = 0;
    wait (crq_tb.extensions_due);
    if (sb.model.revision_c0 && sb.errors == 0) begin
      rng = new(longint'(crq_tb.seed) * 7 + 5);
      if (crq_tb.test == "core_reset") mid_traffic();
      if (crq_tb.test == "b0_overdue") overdue_visits();
      final_reads();
      if (final_reads_done == 0) sb.error("the level counters were not read at the end of the run");
      $display("SUMMARY test %s with the level counters: %0d updates, %0d cells, %0d entries, %0d ring accesses, %0d cycles, %0d errors",
               crq_tb.test, crq_tb.u_monitor.transfers, sb.cells, sb.entries, crq_tb.u_ring.accesses, sb.now, sb.errors);
    end
    crq_tb.extensions_done++;
  end

endmodule

