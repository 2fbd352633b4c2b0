// Checks at the core-clock ports of the CRQ testbench
module crq_port_monitor
  import crq_model_pkg::*;
  import crq_scoreboard_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         ring_rst_n,
  input logic         upd_valid,
  input logic [13:0]  upd_queue,
  input logic [19:0]  upd_depth,
  input logic         upd_ready,
  input logic         epoch_tick,
  input logic         cell_valid,
  input logic [127:0] cell_data,
  input logic         cell_last,
  input logic         cell_ready
);

  // reset state
  int core_low_edges;
  int both_low_edges;
  bit started;
  bit running;
  bit waiting_ready;
  longint release_edge;

  // update port
  logic [7:0] ready_history;
  int ready_window;
  longint transfers;

  // cell port
  int beat;
  bit offered;
  logic [127:0] held_data;
  logic held_last;
  logic [511:0] cell_bits;
  longint first_beat;
  longint stall_at_first;
  longint slots_at_first;
  bit cell_open;
  bit cell_before_reset;
  int beat_gap;

  initial begin
    core_low_edges = 0;
    both_low_edges = 0;
    started = 0;
    running = 0;
    waiting_ready = 0;
    ready_history = '1;
    ready_window = 0;
    transfers = 0;
    beat = 0;
    offered = 0;
    cell_open = 0;
    cell_before_reset = 0;
    beat_gap = 0;
  end

  function automatic void drop_cell();
    beat = 0;
    offered = 0;
    cell_open = 0;
  endfunction

  always @(posedge clk) begin
    sb.now++;
    if (sb.now % 4096 == 0) sb.model.expire(sb.now, sb.stall_total);

    // core reset and power-up
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      if (ring_rst_n !== 1'b1) both_low_edges++;
      else both_low_edges = 0;
      if (core_low_edges == 1) begin
        sb.core_reset(sb.now);
        running = 0;
        waiting_ready = 0;
        cell_before_reset = cell_open;
      end
      if (both_low_edges >= 3) begin
        started = 1;
        if (cell_open) drop_cell();
      end
      if (core_low_edges >= 3) started = 1;
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      both_low_edges = 0;
      release_edge = sb.now;
      waiting_ready = 1;
      sb.model.release_reset(sb.now);
    end

    if (started) begin
      // known outputs
      if ($isunknown(upd_ready)) sb.error("upd_ready is unknown");
      if ($isunknown(cell_valid)) sb.error("cell_valid is unknown");

      // upd_ready falls by the second edge and stays low through reset and initialisation
      if (core_low_edges >= 3 && upd_ready !== 1'b0) sb.error("upd_ready high during core reset");
      if (both_low_edges >= 3 && cell_valid !== 1'b0) sb.error("cell_valid high during power-up reset");

      if (waiting_ready && upd_ready === 1'b1) begin
        if (sb.now - release_edge < INIT_CYCLES || sb.now - release_edge > READY_AFTER_RELEASE + 1) begin
          sb.error($sformatf("upd_ready rose %0d cycles after reset release", sb.now - release_edge));
        end
        waiting_ready = 0;
        running = 1;
        ready_history = '1;
        ready_window = 0;
        sb.model.core_ready(sb.now);
      end

      // at most one cycle in eight without upd_ready while running
      if (running) begin
        ready_history = {ready_history[6:0], upd_ready === 1'b1};
        if (ready_window < 8) ready_window++;
        if (ready_window == 8 && $countones(ready_history) < 7) begin
          sb.error($sformatf("upd_ready low in %0d of the last 8 cycles", 8 - $countones(ready_history)));
        end
      end

      if (core_low_edges == 0 && !(upd_valid === 1'b1 && upd_ready === 1'b1)) sb.free_slots++;

      // update transfers
      if (upd_valid === 1'b1 && upd_ready === 1'b1) begin
        if (running) begin
          if ($isunknown({upd_queue, upd_depth})) sb.error("unknown update taken");
          sb.accept(int'(upd_queue), upd_depth);
          transfers++;
        end else if (core_low_edges == 0 || core_low_edges > 2) begin
          sb.error("update taken while the core is in reset or initialising");
        end
      end

      if (epoch_tick === 1'b1 && running) sb.tick();

      // cell beats
      if (offered && cell_valid !== 1'b1) begin
        sb.error($sformatf("cell_valid fell while beat %0d was offered", beat));
        drop_cell();
      end
      // The whole cell is in a buffer once it starts, so a long pause between its beats is a cut cell.
      if (cell_valid !== 1'b1 && beat > 0) begin
        beat_gap++;
        if (beat_gap == 64) sb.error($sformatf("cell stopped after beat %0d", beat - 1));
      end else begin
        beat_gap = 0;
      end
      if (cell_valid === 1'b1) begin
        if ($isunknown({cell_data, cell_last})) sb.error($sformatf("cell beat %0d has unknown bits", beat));
        if (offered && (cell_data !== held_data || cell_last !== held_last)) begin
          sb.error($sformatf("cell beat %0d changed while cell_ready was low", beat));
        end
        if (beat == 0 && !offered) begin
          first_beat = sb.now - 1;
          stall_at_first = sb.stall_total;
          slots_at_first = sb.free_slots;
          cell_open = 1;
          // Its entries were packed before the reset, whether or not it may start now
          cell_before_reset = core_low_edges > 0 || waiting_ready;
          if (core_low_edges >= 3 || waiting_ready) sb.error("a cell started during core reset or initialisation");
        end
        if (cell_last !== (beat == 3)) sb.error($sformatf("cell_last is %b on beat %0d", cell_last, beat));
        if (cell_ready === 1'b1) begin
          cell_bits[511 - 128 * beat -: 128] = cell_data;
          offered = 0;
          beat++;
          if (beat == 4) begin
            sb.take_cell(cell_bits, first_beat, stall_at_first, slots_at_first, cell_before_reset);
            beat = 0;
            cell_open = 0;
            cell_before_reset = 0;
          end
        end else begin
          offered = 1;
          held_data = cell_data;
          held_last = cell_last;
          sb.stall_total++;
        end
      end
    end
  end

endmodule
