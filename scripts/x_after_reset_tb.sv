// Unknown values at the ports after each reset, from an all-unknown start
`timescale 1ns/1ps

module x_after_reset_tb;

  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime RING_PERIOD = 8.0;
  localparam int READY_CYCLES = 140;
  localparam int SETTLE_CYCLES = 200;
  localparam int CASES = 3;
  localparam int PORTS = 7;

  // Ports and their rules
  // Control outputs must be known. Data outputs count only while their valid is high, and
  // scan_out is not checked, since in functional mode it shows the last flop of each chain,
  // which need not have a reset.
  typedef enum int {UPD_READY, CELL_VALID, CELL_LAST, CELL_DATA, RING_OUT_VALID, RING_OUT_DATA, SCAN_OUT} port_t;
  localparam string PORT_NAME [PORTS] = '{"upd_ready", "cell_valid", "cell_last", "cell_data", "ring_out_valid",
                                          "ring_out_data", "scan_out"};
  localparam string RULE [PORTS] = '{"known", "known", "known when cell_valid", "known when cell_valid", "known",
                                     "known when ring_out_valid", "not checked"};
  localparam string CASE_NAME [CASES] = '{"power-up", "core reset", "ring reset"};

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  wire          upd_ready;
  wire          cell_valid;
  wire  [127:0] cell_data;
  wire          cell_last;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [8:0]   scan_out;

  // Inputs idle, functional mode
  crq dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // Check state
  // A port must be known from the second rising edge of its clock after the power-up reset
  // falls, and from then on for good.
  int  current = -1;
  bit  core_checked;
  bit  ring_checked;
  bit  core_held;
  bit  ring_held;
  bit  cell_held;
  int  samples [CASES][PORTS];
  int  unknown [CASES][PORTS];
  int  faults [CASES][PORTS];
  int  ready_cycles [CASES];
  int  unknown_bits [CASES][PORTS];

  // Narrow values arrive zero-extended
  function automatic void sample(port_t port, logic [127:0] value, bit required);
    bit is_unknown = $isunknown(value);
    samples[current][port]++;
    unknown_bits[current][port] = $countbits(value, 1'bx, 1'bz);
    if (is_unknown) unknown[current][port]++;
    if (is_unknown && required) begin
      if (faults[current][port] == 0) begin
        $display("ERROR %0.3f ns %s: %s is unknown", $realtime, CASE_NAME[current], PORT_NAME[port]);
      end
      faults[current][port]++;
    end
  endfunction

  function automatic void expect_low(port_t port, logic value, string reason);
    if (value !== 1'b0) begin
      if (faults[current][port] == 0) begin
        $display("ERROR %0.3f ns %s: %s is %b, %s", $realtime, CASE_NAME[current], PORT_NAME[port], value, reason);
      end
      faults[current][port]++;
    end
  endfunction

  // Core clock ports
  always @(negedge clk) begin
    if (current >= 0) begin
      sample(UPD_READY, upd_ready, core_checked);
      sample(CELL_VALID, cell_valid, core_checked);
      sample(CELL_LAST, cell_last, core_checked && cell_valid !== 1'b0);
      sample(CELL_DATA, cell_data, core_checked && cell_valid !== 1'b0);
      sample(SCAN_OUT, scan_out, 1'b0);
      if (core_held) expect_low(UPD_READY, upd_ready, "but the core is in reset");
      if (cell_held) expect_low(CELL_VALID, cell_valid, "but both resets are on");
    end
  end

  // Ring clock ports
  always @(negedge ring_clk) begin
    if (current >= 0) begin
      sample(RING_OUT_VALID, ring_out_valid, ring_checked);
      sample(RING_OUT_DATA, ring_out_data, ring_checked && ring_out_valid !== 1'b0);
      if (ring_held) expect_low(RING_OUT_VALID, ring_out_valid, "but the ring is in reset");
    end
  end

  // Reset steps
  // The ports go low from the second rising edge of their clock after the reset falls.
  task automatic assert_core();
    rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        core_checked = 1'b1;
        core_held = 1'b1;
      end
    join_none
  endtask

  task automatic assert_ring();
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        ring_checked = 1'b1;
        ring_held = 1'b1;
      end
    join_none
  endtask

  // upd_ready must rise within READY_CYCLES edges of the release
  task automatic release_core();
    int cycles = 0;
    rst_n = 1'b1;
    core_held = 1'b0;
    cell_held = 1'b0;
    while (upd_ready !== 1'b1 && cycles < READY_CYCLES) begin
      @(posedge clk);
      cycles++;
      @(negedge clk);
    end
    ready_cycles[current] = cycles;
    if (upd_ready !== 1'b1) begin
      $display("ERROR %0.3f ns %s: upd_ready is %b %0d cycles after the release", $realtime, CASE_NAME[current],
               upd_ready, cycles);
      faults[current][UPD_READY]++;
    end
  endtask

  task automatic release_ring();
    ring_rst_n = 1'b1;
    ring_held = 1'b0;
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  initial begin
    static bit passed = 1'b1;
    ready_cycles = '{default: -1};

    // Power-up: both resets fall together, away from any clock edge
    // The RTL's own assertions stay off until the reset holds the core, since they would only
    // report the unknown start.
    $assertoff(0, dut);
    #3.3;
    current = 0;
    assert_core();
    assert_ring();
    fork
      begin
        repeat (2) @(posedge clk);
        cell_held = 1'b1;
        @(posedge clk);
        $asserton(0, dut);
      end
    join_none
    #(10 * RING_PERIOD + 0.37);
    release_ring();
    release_core();
    settle();

    // Core reset alone
    current = 1;
    #0.29;
    assert_core();
    #(40 * CLK_PERIOD);
    release_core();
    settle();

    // Ring reset alone
    current = 2;
    #0.41;
    assert_ring();
    #(5 * RING_PERIOD);
    release_ring();
    repeat (20) @(posedge ring_clk);
    settle();

    // Results
    for (int c = 0; c < CASES; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        $display("XRESET %s; %s; %0d; %0d; %0d; %s; %s", CASE_NAME[c], PORT_NAME[p], samples[c][p],
                 unknown[c][p], unknown_bits[c][p], RULE[p], faults[c][p] == 0 ? "pass" : "FAIL");
        if (faults[c][p] != 0) passed = 1'b0;
      end
      if (ready_cycles[c] >= 0) begin
        $display("XRESET %s: upd_ready rose %0d cycles after the release", CASE_NAME[c], ready_cycles[c]);
      end
    end
    $display("XRESET %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
