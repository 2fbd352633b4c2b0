// Cell output stage around core and ring resets: random cells, stalls and resets, checked beat by beat
module cell_out_check;
  logic clk = 0;
  logic reset_early = 0, reset_core = 0, ring_in_core = 0, power_up_clear;
  logic packed_valid = 0, packed_ready;
  logic [511:0] packed_cell;
  logic cell_valid, cell_last, cell_ready = 0, cell_sent;
  logic [127:0] cell_data;

  crq_cell_out dut (.*);
  assign power_up_clear = reset_early && ring_in_core;

  always #0.5 clk = ~clk;

  int seed, cycles, errors = 0;
  int next_id = 1, source_id = 0;
  longint edge_count = 0;
  // per cell: edge handed over by the packer's view, whether a reset edge came after it
  longint handed_at [int];
  bit reset_since [int];
  bit offered_first [int];
  bit finished [int];
  int port_id = 0, port_beat = 0;
  bit held = 0; logic [127:0] held_data; logic held_last;
  int resets = 0, drops = 0, cut_by_powerup = 0, finished_cells = 0, after_reset_finish = 0;
  int reset_left = 0, gap = 0, ring_left = 0, gap_edges = 0, stall_left = 0;

  function automatic logic [511:0] make_cell(int id);
    logic [511:0] c;
    for (int b = 0; b < 4; b++) c[511 - 128 * b -: 128] = {32'(id), 32'(b), 64'hC0FFEE};
    return c;
  endfunction
  assign packed_cell = make_cell(source_id);

  task automatic err(string s);
    errors++;
    if (errors < 20) $display("ERROR edge %0d: %s", edge_count, s);
  endtask

  always @(posedge clk) begin
    // values before this edge
    bit re, pu;
    re = reset_early; pu = power_up_clear;
    edge_count++;

    // port: hold rule
    if (held && !pu && !(cell_valid && cell_data === held_data && cell_last === held_last))
      err($sformatf("beat of cell %0d changed or dropped while held", port_id));
    if (pu) begin
      held = 0;
      if (port_beat != 0) cut_by_powerup++;
      port_beat = 0;
    end else if (cell_valid) begin
      int id, b;
      id = int'(cell_data[127:96]); b = int'(cell_data[95:64]);
      if (held) begin
        ;
      end else if (port_beat == 0) begin
        if (b != 0) err($sformatf("cell %0d starts with beat %0d", id, b));
        if (!handed_at.exists(id)) err($sformatf("cell %0d offered but never handed over", id));
        else if (reset_since[id]) err($sformatf("cell %0d offered after a reset edge though handed at %0d", id, handed_at[id]));
        if (offered_first.exists(id)) err($sformatf("cell %0d offered twice", id));
        offered_first[id] = 1;
        port_id = id;
      end else if (id != port_id || b != port_beat) err($sformatf("beat %0d of cell %0d where beat %0d of %0d due", b, id, port_beat, port_id));
      if (cell_last !== (port_beat == 3)) err("cell_last wrong");
      if (cell_ready) begin
        held = 0;
        port_beat++;
        if (port_beat == 4) begin
          port_beat = 0;
          finished[port_id] = 1;
          finished_cells++;
          handed_at.delete(port_id);
          reset_since.delete(port_id);
        end
      end else begin
        held = 1; held_data = cell_data; held_last = cell_last;
      end
    end else if (port_beat != 0) begin
      gap_edges++;
      if (gap_edges == 64) err($sformatf("cell %0d stopped after beat %0d", port_id, port_beat - 1));
    end
    if (cell_valid || pu) gap_edges = 0;

    // every pending cell sees a reset edge, then the packer's view of hand-over on this edge
    if (re) foreach (reset_since[i]) reset_since[i] = 1;
    if (packed_valid && packed_ready) begin
      handed_at[source_id] = edge_count;
      reset_since[source_id] = re;
    end

    // cells the packer handed over that the port dropped without any reset
    if (edge_count % 1000 == 0) foreach (handed_at[i]) begin
      if (!offered_first.exists(i) && !reset_since[i] && edge_count - handed_at[i] > 2000)
        err($sformatf("cell %0d handed at %0d never offered, no reset", i, handed_at[i]));
    end
  end

  // stimulus
  always @(posedge clk) begin
    // packer: holds its closed cell until ready, cleared by the core reset
    if (reset_core) packed_valid <= 0;
    else if (packed_valid && packed_ready) begin
      packed_valid <= ($urandom % 3) == 0;
      source_id <= next_id; next_id <= next_id + 1;
    end else if (!packed_valid && ($urandom % 4) == 0) begin
      packed_valid <= 1; source_id <= next_id; next_id <= next_id + 1;
    end

    // receiver with long stalls
    if (stall_left > 0) begin
      stall_left--;
      cell_ready <= stall_left == 0;
    end else begin
      case ($urandom % 8)
        0, 1, 2: cell_ready <= 1;
        3: cell_ready <= 0;
        default: ;
      endcase
      if (($urandom % 32) == 0) begin cell_ready <= 0; stall_left = 1 + $urandom % 40; end
    end

    // core reset pulses, some back to back, reset_core one edge behind
    reset_core <= reset_early;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin reset_early <= 0; gap = ($urandom % 2) ? 1 + $urandom % 3 : 20 + $urandom % 200; end
    end else if (gap > 0) gap--;
    else if (($urandom % 40) == 0) begin
      reset_early <= 1; resets++; reset_left = 2 + $urandom % 20;
    end

    // ring reset seen in the core, rare
    if (ring_left > 0) begin ring_left--; if (ring_left == 0) ring_in_core <= 0; end
    else if (($urandom % 500) == 0) begin ring_in_core <= 1; ring_left = 2 + $urandom % 10; end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    void'($urandom(seed));
    // power-up
    reset_early = 1; ring_in_core = 1;
    repeat (4) @(posedge clk);
    ring_in_core <= 0; reset_early <= 0;
    repeat (cycles) @(posedge clk);
    $display("resets %0d finished cells %0d cut by power-up %0d errors %0d", resets, finished_cells, cut_by_powerup, errors);
    if (errors == 0) $display("UNIT PASS"); else $display("UNIT FAIL");
    $finish;
  end
endmodule
