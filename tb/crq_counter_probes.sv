// Exact FORCED_COUNT and OVERDUE_COUNT of revision C0, followed inside the design (probe build only)
module crq_counter_probes
  import crq_model_pkg::*;
  import crq_scoreboard_pkg::*;
(
  input logic clk
);

  // Nets inside the design
  logic        reset_core;
  logic        overdue_found;
  logic        sweep_grant;
  logic        run_override;
  logic [3:0]  pending;
  logic        peel_any;
  logic [1:0]  level_select;
  logic        read_taken;
  logic [15:0] access_address;
  logic [31:0] response_data;
  logic [31:0] forced_register;
  logic [31:0] overdue_register;

  assign reset_core = crq_tb.dut.reset_core;
  assign overdue_found = crq_tb.dut.u_state_pipe.overdue_found;
  assign sweep_grant = crq_tb.dut.u_ingress.sweep_grant;
  assign run_override = crq_tb.dut.u_scanner.run_override;
  assign pending = crq_tb.dut.u_scanner.pending;
  assign peel_any = crq_tb.dut.u_scanner.peel_any;
  assign level_select = crq_tb.dut.u_scanner.level_select;
  assign read_taken = crq_tb.dut.u_regs.access_live && crq_tb.dut.u_regs.register_read;
  assign access_address = crq_tb.dut.u_regs.access_address;
  assign response_data = crq_tb.dut.u_regs.core_read_data;
  assign forced_register = crq_tb.dut.u_regs.u_level_counters.forced_count;
  assign overdue_register = crq_tb.dut.u_regs.u_level_counters.overdue_count;

  // Mid-cycle samples, each for the coming edge
  typedef struct {
    logic       reset;
    logic       override;
    logic [3:0] pending;
    logic       peel;
    logic [1:0] select;
    logic       found;
  } sample_t;

  sample_t this_cycle;
  sample_t last_cycle;

  // Reads of the two counters as the core takes them
  typedef struct {
    logic [15:0] address;
    logic [31:0] value;
    longint      taken_at;
  } take_t;

  take_t takes [$];
  bit response_due;
  take_t response_take;
  int model_reads_seen;

  // B0's run counter and overdue find sit in spare flops, which are instances of the kit's flop model. On an
  // edge the RTL's registers see such a flop's old value in the four-state simulator, and in Verilator's RTL
  // runs they may see its new one. The scanner's select shows which for the run counter, and OVERDUE_COUNT is
  // followed under both orders until its first find settles the order, which must then hold for the run.
  bit known;
  longint last_sweep_edge;
  longint forced_due;
  logic [31:0] forced_expected;
  logic [31:0] overdue_old;
  logic [31:0] overdue_new;
  logic [31:0] overdue_expected;
  bit overdue_order_known;
  bit overdue_order_new;
  longint select_old_edges;
  longint select_new_edges;
  bit select_mixed;

  longint forced_events;
  longint overdue_events;
  longint events_dropped;
  longint edges_compared;
  longint takes_checked;
  longint forced_reads_tied;
  longint overdue_reads_tied;
  int faults;

  initial begin
    known = 0;
    last_sweep_edge = -1;
    forced_due = -1;
    forced_expected = 0;
    overdue_old = 0;
    overdue_new = 0;
    overdue_expected = 0;
    overdue_order_known = 0;
    overdue_order_new = 0;
    select_old_edges = 0;
    select_new_edges = 0;
    select_mixed = 0;
    forced_events = 0;
    overdue_events = 0;
    events_dropped = 0;
    edges_compared = 0;
    takes_checked = 0;
    forced_reads_tied = 0;
    overdue_reads_tied = 0;
    response_due = 0;
    model_reads_seen = 0;
    faults = 0;
    last_cycle = '{reset: 1'bx, override: 1'bx, pending: 4'bx, peel: 1'bx, select: 2'bx, found: 1'bx};
  end

  function automatic void fault(string text);
    faults++;
    sb.error(text);
  endfunction

  function automatic logic [1:0] highest_pending(logic [3:0] levels);
    logic [1:0] highest;
    highest = 2'd0;
    for (int l = 0; l < LEVELS; l++) if (levels[l]) highest = 2'(l);
    return highest;
  endfunction

  // Ring port reads against the takes
  // The model keeps every counter read answered with status 0 since the last core reset, with the data
  // that the ring master took from ring_out. Each must match the take of its address between its request
  // and its response.
  function automatic void tie_ring_reads();
    int count;
    int found;
    count = sb.model.read_address.size();
    if (count < model_reads_seen) model_reads_seen = 0;
    for (int i = model_reads_seen; i < count; i++) begin
      if (sb.model.read_address[i] != REG_FORCED_COUNT && sb.model.read_address[i] != REG_OVERDUE_COUNT) continue;
      found = -1;
      foreach (takes[k]) begin
        if (takes[k].address == sb.model.read_address[i] && takes[k].taken_at >= sb.model.read_request[i]
            && takes[k].taken_at <= sb.model.read_response[i]) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fault($sformatf("%s read %0d at the ring port between edges %0d and %0d, but the core took no read of it then",
                        counter_name(sb.model.read_address[i]), sb.model.read_value[i], sb.model.read_request[i],
                        sb.model.read_response[i]));
        continue;
      end
      if (sb.model.read_value[i] !== takes[found].value) begin
        fault($sformatf("%s read %0d at the ring port, but the core took it on edge %0d with the count at %0d",
                        counter_name(sb.model.read_address[i]), sb.model.read_value[i], takes[found].taken_at,
                        takes[found].value));
      end
      if (sb.model.read_address[i] == REG_FORCED_COUNT) forced_reads_tied++;
      else overdue_reads_tied++;
      for (int k = 0; k <= found; k++) void'(takes.pop_front());
    end
    model_reads_seen = count;
  endfunction

  // Every net is read in mid-cycle, where it holds what the next rising edge takes, so the registers show
  // edge sb.now and the edge in question is sb.now + 1.
  always @(negedge clk) begin
    longint next_edge;
    logic [1:0] select_old;
    logic [1:0] select_new;
    bit forced_select;

    next_edge = sb.now + 1;
    this_cycle.reset = reset_core;
    this_cycle.override = run_override;
    this_cycle.pending = pending;
    this_cycle.peel = peel_any;
    this_cycle.select = level_select;
    this_cycle.found = overdue_found;

    // counts after the edge just gone
    if (known) begin
      edges_compared++;
      if (forced_register !== forced_expected) begin
        fault($sformatf("FORCED_COUNT holds %0d after edge %0d, where the probes count %0d forced entries since the core reset",
                        forced_register, sb.now, forced_expected));
        forced_expected = forced_register;
      end
      if (!overdue_order_known && overdue_old != overdue_new) begin
        if (overdue_register === overdue_old || overdue_register === overdue_new) begin
          overdue_order_known = 1;
          overdue_order_new = overdue_register === overdue_new;
        end
      end
      overdue_expected = overdue_order_known && overdue_order_new ? overdue_new : overdue_old;
      if (overdue_register !== overdue_expected) begin
        fault($sformatf("OVERDUE_COUNT holds %0d after edge %0d, where the probes count %0d overdue finds of the sweep since the core reset",
                        overdue_register, sb.now, overdue_expected));
        overdue_old = overdue_register;
        overdue_new = overdue_register;
        overdue_expected = overdue_register;
      end
    end

    // the response register after a take on the edge just gone
    if (response_due) begin
      takes_checked++;
      if (response_data !== response_take.value) begin
        fault($sformatf("the response register took %0d on edge %0d for a read of %s, but the count stood at %0d",
                        response_data, sb.now, counter_name(response_take.address), response_take.value));
      end
      response_due = 0;
    end

    // a read of either counter taken on the coming edge returns the count after the edge just gone
    if (known && read_taken === 1'b1 && (access_address == REG_FORCED_COUNT || access_address == REG_OVERDUE_COUNT)) begin
      response_take.address = access_address;
      response_take.value = access_address == REG_FORCED_COUNT ? forced_expected : overdue_expected;
      response_take.taken_at = next_edge;
      takes.push_back(response_take);
      if (takes.size() > 64) void'(takes.pop_front());
      response_due = 1;
    end
    tie_ring_reads();

    // Forced selects
    // With a level from 1 to 3 pending, the select loaded on the edge just gone holds level 0 only under the
    // run counter's override, which is the scanner's forced select. The override that the select took is that
    // of the cycle before the edge if the scanner sees the spare flops old, or of this cycle if it sees them new.
    forced_select = 0;
    if (known && last_cycle.reset === 1'b0) begin
      select_old = last_cycle.override === 1'b1 ? 2'd0 : highest_pending(last_cycle.pending);
      select_new = this_cycle.override === 1'b1 ? 2'd0 : highest_pending(last_cycle.pending);
      if (this_cycle.select !== select_old && this_cycle.select !== select_new) begin
        fault($sformatf("the scanner's select holds level %0d after edge %0d, where the override and the pending levels %b give level %0d",
                        this_cycle.select, sb.now, last_cycle.pending, select_old));
      end else if (select_old != select_new) begin
        if (this_cycle.select === select_new) select_new_edges++;
        else select_old_edges++;
        if (select_new_edges > 0 && select_old_edges > 0 && !select_mixed) begin
          select_mixed = 1;
          fault($sformatf("the scanner's select saw the run counter's spare flops old and new, the second time on edge %0d",
                          sb.now));
        end
      end
      forced_select = last_cycle.pending[3:1] != 3'd0 && this_cycle.select === 2'd0;
    end

    // Overdue finds of the sweep
    // A find on the coming edge loads B0's spare flop. The count takes it one edge later where the RTL's
    // registers see the flop old (overdue_old), on the same edge where they see it new (overdue_new).
    if (sweep_grant === 1'b1) last_sweep_edge = next_edge;
    if (known && this_cycle.found === 1'b1 && last_sweep_edge != next_edge - 3) begin
      fault($sformatf("an overdue find loads the spare flop on edge %0d, not 3 edges after a sweep slot (last slot on edge %0d)",
                      next_edge, last_sweep_edge));
    end

    // counts on the coming edge
    if (this_cycle.reset === 1'b1) begin
      if (known) events_dropped += (forced_due == next_edge) + (last_cycle.found === 1'b1);
      known = 1;
      forced_expected = 0;
      overdue_old = 0;
      overdue_new = 0;
      takes.delete();
      response_due = 0;
    end else if (known) begin
      if (forced_due == next_edge) begin
        forced_expected++;
        forced_events++;
      end
      if (last_cycle.found === 1'b1) begin
        overdue_old++;
        overdue_events++;
      end
      if (this_cycle.found === 1'b1) overdue_new++;
    end

    // a forced select followed by a peel on the coming edge hands a forced entry over, counted one edge later
    if (forced_select && this_cycle.peel === 1'b1 && this_cycle.reset === 1'b0) forced_due = next_edge + 1;

    last_cycle = this_cycle;
  end

  function automatic string order_seen(bit seen, bit seen_new);
    if (!seen) return "not shown";
    return seen_new ? "new" : "old";
  endfunction

  // After every other check of the run, with the last ring reads tied
  initial begin
    crq_tb.extension_count++;
    wait (crq_tb.extensions_due);
    wait (crq_tb.extensions_done == crq_tb.extension_count - 1);
    tie_ring_reads();
    if (edges_compared == 0) fault("the counter probes compared no edge, so no core reset ended");
    sb.note($sformatf("counter probes: %0d forced entries and %0d overdue finds counted exactly on %0d edges, %0d dropped by a core reset, %0d response register takes, %0d FORCED_COUNT and %0d OVERDUE_COUNT reads tied to the ring port, spare flops seen %s by the scanner's select (%0d edges old, %0d new) and %s by OVERDUE_COUNT, %0d faults",
                      forced_events, overdue_events, edges_compared, events_dropped, takes_checked, forced_reads_tied,
                      overdue_reads_tied, order_seen(select_old_edges + select_new_edges > 0, select_new_edges > 0),
                      select_old_edges, select_new_edges, order_seen(overdue_order_known, overdue_order_new), faults));
    crq_tb.extensions_done++;
  end

endmodule

bind crq_tb crq_counter_probes u_counter_probes (.clk(clk));
