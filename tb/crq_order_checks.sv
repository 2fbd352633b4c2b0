// Sweep and listing order from word 0 after a core reset, seen at the ports
module crq_order_checks;

  import crq_model_pkg::*;
  import crq_tb_pkg::*;
  import crq_scoreboard_pkg::*;

  localparam int SWEEP_ENTRIES = 512;

  crq_random rng;

  // Level entries of the kept cells, in the order they came
  function automatic void level_entries(logic [1:0] level, ref int entries [$], ref int cells);
    entries.delete();
    cells = 0;
    foreach (sb.cell_log[i]) begin
      if (sb.cell_log[i].level == level) begin
        cells++;
        foreach (sb.cell_log[i].queues[k]) entries.push_back(sb.cell_log[i].queues[k]);
      end
    end
  endfunction

  // The sweep after a core reset

  // After a core reset every queue is at level 0 and current, so the sweep marks nothing until a tick,
  // and from then on it marks every word it visits. Level 0 lists these marks as fast as they come. While
  // no ring access and no clear waits, every slot that upd_ready refuses is the sweep's, so the refused
  // slots up to the edge after the tick give the word that takes the new epoch first.
  task automatic sweep_from_reset();
    int first_word;
    int entries [$];
    int cells;
    int accesses;
    int waited;

    crq_tb.wait_quiet();
    crq_tb.core_reset(20, 0.3);
    crq_tb.wait_for_ready();
    crq_tb.cycles(8 * rng.range(20, 300));
    accesses = crq_tb.u_ring.accesses;
    sb.cell_log.delete();
    sb.keep_cells = 1;
    crq_tb.tick();
    first_word = int'(crq_tb.refused_slots);
    sb.note($sformatf("sweep order: tick after %0d sweep slots from the core reset", first_word));

    waited = 0;
    level_entries(2'd0, entries, cells);
    while (entries.size() < SWEEP_ENTRIES && waited < 4 * SWEEP_ENTRIES + 1000) begin
      @(posedge crq_tb.clk);
      waited++;
      level_entries(2'd0, entries, cells);
    end
    sb.keep_cells = 0;

    if (crq_tb.u_ring.accesses != accesses) sb.error("a ring access took a sweep slot, so the sweep order was not checked");
    if (entries.size() < SWEEP_ENTRIES) begin
      sb.error($sformatf("only %0d level 0 entries within %0d cycles of the tick after a core reset", entries.size(), waited));
    end
    for (int i = 0; i < SWEEP_ENTRIES && i < entries.size(); i++) begin
      if (entries[i] != 8 * first_word + i) begin
        sb.error($sformatf("sweep marks after a core reset: level 0 entry %0d is queue %0d, expected %0d after %0d sweep slots",
                           i, entries[i], 8 * first_word + i, first_word));
        break;
      end
    end

    // The rest of the pass is stale, and the final listing would wait for the sweep to list it, so a
    // second core reset makes every queue current again.
    crq_tb.core_reset(20, 0.3);
    crq_tb.wait_for_ready();
  endtask

  // A level's pointer after a core reset

  // Before the reset each level lists a queue far up, which leaves its pointer above that word. After
  // the reset a mark in word 0, one above every old pointer and a second one in word 0 are accepted on
  // consecutive edges. The write of the third delays the level's first read by a cycle, so that read
  // chooses between both words, and only a pointer at word 0 takes word 0 first.
  task automatic levels_from_reset();
    int old_word [LEVELS];
    int first [LEVELS];
    int second [LEVELS];
    int high [LEVELS];
    int top;
    int q;
    int entries [$];
    int cells;
    longint spacing [2];
    string listed;

    crq_tb.wait_quiet();
    crq_tb.sync_plan();
    top = 0;
    for (int l = 0; l < LEVELS; l++) begin
      old_word[l] = crq_tb.free_region(rng.range(crq_tb.scaled(100), crq_tb.scaled(140)) * 64, 64) / 64;
      q = old_word[l] * 64 + rng.range(0, 63);
      if (l == 0) crq_tb.plan(q, 2'd1);
      crq_tb.plan(q, 2'(l), 20);
      if (old_word[l] > top) top = old_word[l];
    end
    crq_tb.wait_quiet();
    if (top > crq_tb.scaled(180)) begin
      sb.error($sformatf("no free word for the pointers below word %0d, the highest at %0d", crq_tb.scaled(180), top));
    end

    crq_tb.core_reset(20, 0.3);
    crq_tb.wait_for_ready();
    crq_tb.sync_plan();
    for (int l = 0; l < LEVELS; l++) begin
      first[l] = 16 * l + rng.range(0, 7);
      second[l] = first[l] + 8;
      high[l] = (top + 1 + 10 * l + rng.range(0, 9)) * 64 + rng.range(0, 63);
    end

    for (int l = LEVELS - 1; l >= 0; l--) begin
      // level 0 marks come from level 1
      if (l == 0) begin
        crq_tb.plan(first[0], 2'd1);
        crq_tb.plan(second[0], 2'd1);
        crq_tb.plan(high[0], 2'd1);
      end
      crq_tb.wait_quiet();
      sb.cell_log.delete();
      sb.keep_cells = 1;

      // upd_ready refuses one slot in eight, and the seven after it take updates on every edge
      do @(posedge crq_tb.clk); while (crq_tb.upd_ready !== 1'b0);
      crq_tb.plan(first[l], 2'(l));
      crq_tb.plan(high[l], 2'(l));
      crq_tb.plan(second[l], 2'(l));
      crq_tb.wait_quiet();
      sb.keep_cells = 0;

      spacing[0] = crq_tb.u_upd.accepted_at[$ - 1] - crq_tb.u_upd.accepted_at[$ - 2];
      spacing[1] = crq_tb.u_upd.accepted_at[$] - crq_tb.u_upd.accepted_at[$ - 1];
      if (spacing[0] != 1 || spacing[1] != 1) begin
        sb.error($sformatf("level %0d marks after a core reset were accepted %0d and %0d cycles apart, so the first read was not tested",
                           l, spacing[0], spacing[1]));
      end
      level_entries(2'(l), entries, cells);
      if (cells != 1 || entries.size() != 3 || entries[0] != first[l] || entries[1] != second[l] || entries[2] != high[l]) begin
        listed = "";
        foreach (entries[i]) listed = {listed, $sformatf(" %0d", entries[i])};
        sb.error($sformatf("level %0d listed queues%s in %0d cells after a core reset, expected %0d, %0d and %0d in one cell",
                           l, listed, cells, first[l], second[l], high[l]));
      end
    end
  endtask

  // Called at the end of the run's own tests, before the final listing
  task automatic run(string test);
    rng = new(longint'(crq_tb.seed) * 11 + 7);
    case (test)
      "epochs": sweep_from_reset();
      "cells": levels_from_reset();
      default: ;
    endcase
  endtask

endmodule
