// Scan shift of the gate netlist, with a flush and a random pattern through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 16;
  localparam realtime HALF_PERIOD = 5.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  wire          upd_ready;
  wire          cell_valid;
  wire  [127:0] cell_data;
  wire          cell_last;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  crq dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .upd_valid      (1'b0),
    .upd_queue      (14'd0),
    .upd_depth      (20'd0),
    .upd_ready      (upd_ready),
    .epoch_tick     (1'b0),
    .cell_valid     (cell_valid),
    .cell_data      (cell_data),
    .cell_last      (cell_last),
    .cell_ready     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks in shift run at 10 ns
  always #(HALF_PERIOD) clk = !clk;
  always #(HALF_PERIOD) ring_clk = !ring_clk;

  int chains;
  int margin;
  int seed;
  int length [MAX_CHAINS];
  bit invert [MAX_CHAINS];
  bit active [MAX_CHAINS];
  bit stimulus [MAX_CHAINS][$];
  logic response [MAX_CHAINS][$];

  // Pattern of one chain
  // Zeros, then ones, each for the length plus a margin, then a random word of the chain's
  // length, then zeros that push it out.
  function automatic void build_pattern(int chain);
    int flush = length[chain] + margin;
    for (int i = 0; i < flush; i++) stimulus[chain].push_back(1'b0);
    for (int i = 0; i < flush; i++) stimulus[chain].push_back(1'b1);
    for (int i = 0; i < length[chain]; i++) stimulus[chain].push_back($urandom() % 2);
    for (int i = 0; i < length[chain]; i++) stimulus[chain].push_back(1'b0);
  endfunction

  // Compare one chain
  // The bit driven before edge k shows at scan_out before edge k + length, inverted once for
  // each inverting stage on the way.
  function automatic bit check_chain(int chain);
    int flush = length[chain] + margin;
    int flush_errors = 0;
    int random_errors = 0;
    int unknown = 0;
    int delay = -1;
    logic expected;
    for (int k = length[chain]; k < stimulus[chain].size(); k++) begin
      expected = stimulus[chain][k - length[chain]] ^ invert[chain];
      if ($isunknown(response[chain][k])) unknown++;
      if (response[chain][k] !== expected) begin
        if (k - length[chain] < 2 * flush) flush_errors++;
        else random_errors++;
      end
    end
    for (int k = flush; k < stimulus[chain].size(); k++) begin
      if (response[chain][k] === (1'b1 ^ invert[chain])) begin
        delay = k - flush;
        break;
      end
    end
    $display("SCAN chain %0d length %0d flush delay %0d, flush errors %0d, random errors %0d, unknown %0d %s",
             chain, length[chain], delay, flush_errors, random_errors, unknown,
             (flush_errors == 0 && random_errors == 0 && delay == length[chain]) ? "PASS" : "FAIL");
    return flush_errors == 0 && random_errors == 0 && delay == length[chain];
  endfunction

  initial begin
    static int cycles = 0;
    static bit passed = 1'b1;

    if (!$value$plusargs("chains=%d", chains) || chains > MAX_CHAINS || chains > $bits(scan_in)) begin
      $display("SCAN FAIL");
      $fatal(1, "no usable +chains");
    end
    if (!$value$plusargs("margin=%d", margin)) margin = 16;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int chain = 0; chain < chains; chain++) begin
      active[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), length[chain]);
      if (active[chain]) begin
        if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
          $display("SCAN FAIL");
          $fatal(1, "chain %0d has a length but no +invert%0d", chain, chain);
        end
        build_pattern(chain);
        if (stimulus[chain].size() > cycles) cycles = stimulus[chain].size();
      end
    end

    // Inputs change and outputs are sampled at the falling edge, mid-way between rising edges
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        if (active[chain] && k < stimulus[chain].size()) begin
          response[chain].push_back(scan_out[chain]);
          scan_in[chain] = stimulus[chain][k];
        end
      end
    end

    for (int chain = 0; chain < chains; chain++) begin
      if (active[chain]) begin
        passed &= check_chain(chain);
      end else begin
        $display("SCAN chain %0d not shifted SKIPPED", chain);
        passed = 1'b0;
      end
    end
    $display("SCAN %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
