// Cell stream receiver of the CRQ testbench
module crq_cell_sink
  import crq_tb_pkg::*;
(
  input  logic clk,
  input  logic cell_valid,
  output logic cell_ready
);

  pattern_t pattern;
  int percent;
  int stall_low;
  int stall_high;
  int stall_left;
  int take_count;
  int taken;
  bit phase;
  crq_random rng;

  initial begin
    cell_ready = 1;
    pattern = READY_ALWAYS;
    percent = 90;
    stall_low = 50;
    stall_high = 400;
    stall_left = 0;
    take_count = 0;
    taken = 0;
    phase = 0;
  end

  function automatic void seed(longint value);
    rng = new(value);
  endfunction

  // READY_COUNT takes take_count beats from the time it is set, then holds the next one
  function automatic void count_beats(int count);
    take_count = count;
    taken = 0;
    pattern = READY_COUNT;
  endfunction

  always @(posedge clk) begin
    phase = !phase;
    if (cell_valid === 1'b1 && cell_ready === 1'b1) taken++;
    case (pattern)
      READY_ALWAYS: cell_ready <= 1;
      READY_RANDOM: cell_ready <= rng.chance(percent);
      READY_ALTERNATE: cell_ready <= phase;
      READY_HOLD_LOW: cell_ready <= 0;
      READY_BURSTS: begin
        if (stall_left > 0) begin
          stall_left--;
          cell_ready <= 0;
        end else if (cell_valid && rng.chance(2)) begin
          stall_left = rng.range(stall_low, stall_high);
          cell_ready <= 0;
        end else begin
          cell_ready <= 1;
        end
      end
      READY_COUNT: cell_ready <= taken < take_count;
      default: cell_ready <= 1;
    endcase
  end

endmodule
