// Deliberately faulty stand-in for crq: it drops cell_valid after two beats of every cell.
// The testbench must fail on it.
module crq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upd_valid,
  input  logic [13:0]  upd_queue,
  input  logic [19:0]  upd_depth,
  output logic         upd_ready,
  input  logic         epoch_tick,
  output logic         cell_valid,
  output logic [127:0] cell_data,
  output logic         cell_last,
  input  logic         cell_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  int init_count;
  int delay;
  int beat;

  assign cell_last = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 0;
      upd_ready <= 1'b0;
      cell_valid <= 1'b0;
      cell_data <= '0;
      delay <= 0;
      beat <= 0;
    end else begin
      if (init_count < 130) init_count <= init_count + 1;
      upd_ready <= init_count >= 129;
      if (upd_valid && upd_ready && delay == 0 && !cell_valid) delay <= 20;
      if (delay > 1) delay <= delay - 1;
      if (delay == 1) begin
        delay <= 0;
        cell_valid <= 1'b1;
        cell_data <= {2'd1, 7'd1, upd_queue, 107'd0};
        beat <= 0;
      end
      if (cell_valid && cell_ready) begin
        beat <= beat + 1;
        cell_data <= '0;
        if (beat == 1) cell_valid <= 1'b0;
      end
    end
  end

endmodule
