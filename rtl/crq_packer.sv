// Packer of peeled queues into request cells. The first stage codes each entry's
// delta and decides in one cycle whether it extends the open cell or closes it,
// tracking the bit offset. The next two stages place the code in the 480-bit field
// of the filling buffer, and a closed cell is handed to the cell output stage.
module crq_packer (
  input  logic         clk,
  input  logic         reset_core,
  input  logic         entry_valid,
  input  logic [13:0]  entry_queue,
  input  logic [1:0]   entry_level,
  output logic         entry_ready,
  input  logic [2:0]   epoch,
  input  logic [7:0]   idle_cycles,
  output logic         entry_packed,
  output logic         packed_valid,
  output logic [511:0] packed_cell,
  input  logic         packed_ready
);

  localparam int CODE_BITS = 480;

  // Open cell
  logic        cell_open;
  logic [1:0]  cell_level;
  logic [6:0]  cell_count;
  logic [13:0] cell_first;
  logic [2:0]  cell_epoch;
  logic [13:0] last_queue;
  logic [8:0]  offset;
  logic        short_fits;
  logic        long_fits;
  logic        count_at_89;
  logic [7:0]  idle_count;

  // Placement stage
  logic        place_append;
  logic [14:0] place_code;
  logic [8:0]  place_offset;
  logic        place_close;
  logic        place_open;
  logic [25:0] place_header;

  // Buffer stage
  logic         fill_append;
  logic [29:0]  fill_window;
  logic [29:0]  fill_block;
  logic         fill_close;
  logic         fill_open;
  logic [25:0]  fill_header;
  logic [479:0] fill_codes;
  logic [479:0] fill_placed;
  logic [479:0] fill_result;
  logic [5:0]   sequence_number;

  logic        stall;
  logic        take;
  logic        ascending;
  logic [13:0] delta_minus_one;
  logic        short_code;
  logic        append;
  logic        start;
  logic        idle_close;
  logic        close;
  logic [7:0]  idle_last;
  logic [14:0] code;
  logic [6:0]  header_count;

  // A closed cell waits in the buffer stage until the output stage takes it.
  assign stall = fill_close && !packed_ready;

  // Delta, code length and close decision
  assign take = entry_valid && entry_ready;
  assign {ascending, delta_minus_one} = {1'b0, entry_queue} + {1'b0, ~last_queue};
  assign short_code = delta_minus_one[13:4] == 10'd0;
  assign append = take && cell_open && entry_level == cell_level && ascending
                  && (short_code ? short_fits : long_fits);
  assign start = take && !append;
  assign idle_last = idle_cycles == 8'd0 ? 8'd0 : idle_cycles - 8'd1;
  assign idle_close = !take && cell_open && idle_count >= idle_last;
  assign close = (start && cell_open) || (append && count_at_89) || idle_close;
  assign code = short_code ? {1'b0, delta_minus_one[3:0], 10'd0} : {1'b1, delta_minus_one};
  assign header_count = append ? cell_count + 7'd1 : cell_count;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      cell_open <= 1'b0;
      idle_count <= '0;
    end else if (!stall) begin
      if (start) begin
        cell_open <= 1'b1;
        idle_count <= '0;
      end else if (append) begin
        cell_open <= !count_at_89;
        idle_count <= '0;
      end else if (idle_close) begin
        cell_open <= 1'b0;
      end else if (cell_open && idle_count != 8'hff) begin
        idle_count <= idle_count + 8'd1;
      end
    end
  end

  // The fit flags look one code ahead, so the loop needs no compare after the add.
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (start) begin
        cell_level <= entry_level;
        cell_count <= 7'd1;
        cell_first <= entry_queue;
        cell_epoch <= epoch;
        last_queue <= entry_queue;
        offset <= '0;
        short_fits <= 1'b1;
        long_fits <= 1'b1;
        count_at_89 <= 1'b0;
      end else if (append) begin
        cell_count <= cell_count + 7'd1;
        last_queue <= entry_queue;
        offset <= offset + (short_code ? 9'd5 : 9'd15);
        short_fits <= short_code ? (offset <= 9'(CODE_BITS - 10)) : (offset <= 9'(CODE_BITS - 20));
        long_fits <= short_code ? (offset <= 9'(CODE_BITS - 20)) : (offset <= 9'(CODE_BITS - 30));
        count_at_89 <= cell_count == 7'd88;
      end
    end
  end

  // Fine shift and block decode
  always_ff @(posedge clk) begin
    if (reset_core) begin
      place_append <= 1'b0;
      place_close <= 1'b0;
      place_open <= 1'b0;
    end else if (!stall) begin
      place_append <= append;
      place_close <= close;
      place_open <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      place_code <= code;
      place_offset <= offset;
      place_header <= {cell_level, header_count, cell_first, cell_epoch};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      fill_append <= 1'b0;
      fill_close <= 1'b0;
      fill_open <= 1'b0;
    end else if (!stall) begin
      fill_append <= place_append;
      fill_close <= place_close;
      fill_open <= place_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      fill_window <= {place_code, 15'd0} >> place_offset[3:0];
      fill_block <= 30'd1 << place_offset[8:4];
      fill_header <= place_header;
    end
  end

  // The window's upper 16 bits fall in the decoded block and the rest in the next one.
  always_comb begin
    for (int position = 0; position < CODE_BITS; position++) begin
      fill_placed[CODE_BITS - 1 - position] = fill_block[position / 16] && fill_window[29 - position % 16];
      if (position >= 16 && position % 16 < 14) begin
        fill_placed[CODE_BITS - 1 - position] = fill_placed[CODE_BITS - 1 - position]
          || (fill_block[position / 16 - 1] && fill_window[13 - position % 16]);
      end
    end
  end

  assign fill_result = fill_append ? fill_codes | fill_placed : fill_codes;

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (fill_open) begin
        fill_codes <= '0;
      end else begin
        fill_codes <= fill_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      sequence_number <= '0;
    end else if (fill_close && packed_ready) begin
      sequence_number <= sequence_number + 6'd1;
    end
  end

  assign packed_valid = fill_close;
  assign packed_cell = {fill_header, sequence_number, fill_result};

  // We raise ready only when the buffer stage cannot stall in the next cycle, so the scanner
  // sees it from a flop and never loses an entry.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      entry_ready <= 1'b0;
      entry_packed <= 1'b0;
    end else begin
      entry_ready <= !(stall ? fill_close : place_close) || (packed_ready && !fill_close);
      entry_packed <= take;
    end
  end

  assert property (@(posedge clk) disable iff (reset_core !== 1'b0) entry_ready |-> !stall);

endmodule
