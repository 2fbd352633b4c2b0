// Cell output stage. A closed cell from the packer goes to the sending buffer and
// leaves as four 128-bit beats, most significant first. cell_ready acts on the
// output register and the beat pointer directly, while the packer sees a ready
// taken from a flop. A core reset waits until a cell already offered has gone out.
module crq_cell_out (
  input  logic         clk,
  input  logic         reset_early,
  input  logic         power_up_clear,
  input  logic         packed_valid,
  input  logic [511:0] packed_cell,
  output logic         packed_ready,
  output logic         cell_valid,
  output logic [127:0] cell_data,
  output logic         cell_last,
  input  logic         cell_ready,
  output logic         cell_sent
);

  logic [511:0] sending_cell;
  logic         sending_valid;
  logic [1:0]   next_beat;
  logic [127:0] sending_beat;
  logic         restart;
  logic         take_cell;
  logic         advance;
  logic         from_sending;

  // A cell that has offered its first beat finishes before the reset takes effect. We take the
  // early reset, so no cell starts on the edge where the update port closes.
  assign restart = power_up_clear || (reset_early && !cell_valid);

  assign packed_ready = !sending_valid;
  assign take_cell = packed_valid && !sending_valid && !reset_early;
  assign advance = !cell_valid || cell_ready;
  assign from_sending = sending_valid && (next_beat != 2'd0 || !reset_early);
  assign sending_beat = sending_cell[511 - 128 * next_beat -: 128];

  // Output register and beat pointer
  always_ff @(posedge clk) begin
    if (restart) begin
      cell_valid <= 1'b0;
      cell_data <= '0;
      cell_last <= 1'b0;
      sending_valid <= 1'b0;
      next_beat <= 2'd0;
    end else begin
      if (advance) begin
        if (from_sending) begin
          cell_valid <= 1'b1;
          cell_data <= sending_beat;
          cell_last <= next_beat == 2'd3;
        end else if (take_cell) begin
          cell_valid <= 1'b1;
          cell_data <= packed_cell[511:384];
          cell_last <= 1'b0;
        end else begin
          cell_valid <= 1'b0;
          cell_last <= 1'b0;
        end
      end

      if (advance && from_sending) begin
        next_beat <= next_beat + 2'd1;
        sending_valid <= next_beat != 2'd3;
      end else if (take_cell) begin
        next_beat <= advance ? 2'd1 : 2'd0;
        sending_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_cell) begin
      sending_cell <= packed_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      cell_sent <= 1'b0;
    end else begin
      cell_sent <= cell_valid && cell_last && cell_ready;
    end
  end

  // First beat on the edge of the hand-over
  assert property (@(posedge clk) disable iff (restart !== 1'b0)
    take_cell && advance |=> cell_valid && !cell_last);

  // A cell once offered keeps its beat until taken
  assert property (@(posedge clk) disable iff (restart !== 1'b0)
    cell_valid && !cell_ready |=> cell_valid && $stable(cell_data) && $stable(cell_last));

endmodule
