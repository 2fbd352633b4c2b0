// Configuration ring node on ring_clk.
// Every word passes through one output register, with the hop count of request headers lowered by one. A
// request frame with hop count zero is taken instead, handed to the core by a four-phase request and
// acknowledge, and answered with a three-word response frame sent in place of the passing words.
module crq_ring (
  input  logic        ring_clk,
  input  logic        ring_reset_early,
  input  logic        ring_reset,
  input  logic        core_reset_in_ring,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_request,
  output logic [2:0]  ring_command,
  output logic [15:0] ring_address,
  output logic [31:0] ring_write_data,
  input  logic        core_ack,
  input  logic [1:0]  core_status,
  input  logic [31:0] core_read_data
);

  localparam logic [1:0] STATUS_NOT_READY = 2'd1;

  typedef enum logic [1:0] {
    FRAME_PASS,
    FRAME_TAKE,
    FRAME_DROP
  } frame_mode_t;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_PENDING,
    NODE_REQUEST,
    NODE_SEND
  } node_state_t;

  // Acknowledge synchronizer
  logic ack_sync;

  crq_sync #(.ASYNC_CLEAR(1'b0)) u_ack_sync (
    .clk      (ring_clk),
    .clear_n  (1'b1),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  // Frame tracking
  node_state_t node_state;
  logic [1:0]  send_count;
  logic        send_allowed;
  logic        sending;
  logic [1:0]  frame_position;
  logic        frame_request;
  frame_mode_t frame_mode;
  logic        header;
  logic        word_request;
  frame_mode_t word_mode;
  logic        last_word;

  assign header = ring_in_valid && frame_position == 2'd0;
  assign word_request = header ? !ring_in_data[15] : frame_request;
  assign last_word = frame_position == (word_request ? 2'd3 : 2'd2);

  // A response starts only between passing frames, and any frame that begins while it goes out is lost
  assign send_allowed = frame_position == 2'd0 || frame_mode != FRAME_PASS;
  assign sending = node_state == NODE_SEND && (send_count != 2'd0 || send_allowed);

  always_comb begin
    word_mode = frame_mode;
    if (header) begin
      if (sending) begin
        word_mode = FRAME_DROP;
      end else if (!ring_in_data[15] && ring_in_data[7:0] == 8'd0) begin
        word_mode = node_state == NODE_IDLE && !ring_reset ? FRAME_TAKE : FRAME_DROP;
      end else begin
        word_mode = FRAME_PASS;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_position <= 2'd0;
      frame_request <= 1'b0;
      frame_mode <= FRAME_PASS;
    end else if (!ring_in_valid || last_word) begin
      frame_position <= 2'd0;
    end else begin
      frame_position <= frame_position + 2'd1;
      frame_request <= word_request;
      frame_mode <= word_mode;
    end
  end

  // Request registers
  // They are left out of the ring reset, and no frame is taken during it, so they stay unchanged while the
  // core may still be sampling them after the request falls.
  logic take_word;
  logic frame_complete;

  assign take_word = ring_in_valid && word_mode == FRAME_TAKE;
  assign frame_complete = take_word && frame_position == 2'd3;

  always_ff @(posedge ring_clk) begin
    if (take_word) begin
      case (frame_position)
        2'd0: ring_command <= ring_in_data[14:12];
        2'd1: ring_address <= ring_in_data;
        2'd2: ring_write_data[31:16] <= ring_in_data;
        default: ring_write_data[15:0] <= ring_in_data;
      endcase
    end
  end

  // Access sequence
  // A stale acknowledge left over from an abandoned access must fall before the next request is raised.
  logic [1:0]  response_status;
  logic [31:0] response_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      node_state <= NODE_IDLE;
      ring_request <= 1'b0;
      send_count <= 2'd0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (frame_complete) begin
            node_state <= core_reset_in_ring ? NODE_SEND : NODE_PENDING;
          end
        end
        NODE_PENDING: begin
          if (core_reset_in_ring) begin
            node_state <= NODE_SEND;
          end else if (!ack_sync) begin
            node_state <= NODE_REQUEST;
            ring_request <= 1'b1;
          end
        end
        NODE_REQUEST: begin
          if (ack_sync) begin
            node_state <= NODE_SEND;
            ring_request <= 1'b0;
          end
        end
        default: begin
          if (sending) begin
            send_count <= send_count == 2'd2 ? 2'd0 : send_count + 2'd1;
            if (send_count == 2'd2) begin
              node_state <= NODE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Response capture, local answers while the core is in reset
  always_ff @(posedge ring_clk) begin
    if (node_state == NODE_REQUEST && ack_sync) begin
      response_status <= core_status;
      response_data <= core_read_data;
    end else if ((node_state == NODE_IDLE && frame_complete) || node_state == NODE_PENDING) begin
      response_status <= STATUS_NOT_READY;
      response_data <= 32'd0;
    end
  end

  // Output register
  logic [15:0] response_word;
  logic [15:0] pass_data;

  always_comb begin
    case (send_count)
      2'd0: response_word = {1'b1, ring_command, response_status, 10'd0};
      2'd1: response_word = response_data[31:16];
      default: response_word = response_data[15:0];
    endcase
  end

  assign pass_data = header && !ring_in_data[15] ? {ring_in_data[15:8], ring_in_data[7:0] - 8'd1} : ring_in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset_early || ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= sending || (ring_in_valid && word_mode == FRAME_PASS);
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= sending ? response_word : pass_data;
  end

  // Assertions
  a_request_after_ack_low: assert property (
    @(posedge ring_clk) disable iff (ring_reset !== 1'b0) $rose(ring_request) |-> !$past(ack_sync));

  a_request_held: assert property (
    @(posedge ring_clk) disable iff (ring_reset !== 1'b0)
    ring_request |=> $stable(ring_command) && $stable(ring_address) && $stable(ring_write_data));

  a_request_kept: assert property (
    @(posedge ring_clk)
    !ring_request && !$past(ring_request) && ($past(ring_request, 2) || $past(ring_request, 3))
    |-> $stable({ring_command, ring_address, ring_write_data}));

  a_take_when_idle: assert property (
    @(posedge ring_clk) disable iff (ring_reset !== 1'b0) take_word |-> node_state == NODE_IDLE);

endmodule
