// Ring master of the CRQ testbench
module crq_ring_master
  import crq_model_pkg::*;
  import crq_tb_pkg::*;
  import crq_scoreboard_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);


  localparam int RESPONSE_LIMIT = 40;

  // Inputs change a little after the edge, so that no simulator can see them on the edge itself
  localparam real DRIVE_DELAY_NS = 1.0;

  longint edges;
  int ring_low_edges;
  int release_edges;
  bit started;

  // what the node should pass on at the next edge
  bit predicted_valid;
  logic [15:0] predicted_data;
  bit input_previous;
  int input_index;
  int input_length;
  bit input_taken;
  bit input_response;
  bit input_lost;
  bit predicted_header;
  longint taken_edge;
  longint forwarded_words;
  int lost_frames;

  // response of the access in progress
  bit expect_response;
  bit response_ready;
  bit abandoned;
  logic [15:0] response_words [$];
  logic [15:0] response_frame [3];
  longint response_edge;
  int accesses;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
    edges = 0;
    ring_low_edges = 0;
    release_edges = 8;
    started = 0;
    predicted_valid = 0;
    input_previous = 0;
    input_index = 0;
    input_length = 4;
    input_taken = 0;
    input_response = 0;
    input_lost = 0;
    predicted_header = 0;
    forwarded_words = 0;
    lost_frames = 0;
    expect_response = 0;
    response_ready = 0;
    abandoned = 0;
    accesses = 0;
  end

  always @(posedge ring_clk) begin
    edges++;

    if (ring_rst_n !== 1'b1) begin
      // words are lost while the node is in reset; ring_out_valid is low from the second edge
      ring_low_edges++;
      if (ring_low_edges == 1 && expect_response) begin
        abandoned = 1;
        expect_response = 0;
      end
      if (ring_low_edges >= 3) begin
        started = 1;
        if (ring_out_valid !== 1'b0) sb.error("ring_out_valid high during ring reset");
      end
      response_words.delete();
      predicted_valid = 0;
      input_previous = 0;
      release_edges = 0;
    end else begin
      if (ring_low_edges > 0) release_edges = 1;
      else if (release_edges < 8) release_edges++;
      ring_low_edges = 0;
    end

    if (started && ring_rst_n === 1'b1) begin
      if ($isunknown(ring_out_valid)) sb.error("ring_out_valid is unknown");
      if (release_edges <= 2 && ring_out_valid !== 1'b0) sb.error("ring_out_valid high as the ring reset ends");

      // A passing frame whose header meets the first word of the response is lost
      if (predicted_valid && predicted_header && expect_response && response_words.size() == 0
          && ring_out_valid === 1'b1 && ring_out_data !== predicted_data) begin
        predicted_valid = 0;
        input_lost = 1;
        lost_frames++;
      end

      // output against the word passed on and the response expected
      if (predicted_valid) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== predicted_data) begin
          sb.error($sformatf("ring passed on %b/%h, expected %h", ring_out_valid, ring_out_data, predicted_data));
        end else begin
          forwarded_words++;
        end
      end else if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) sb.error("ring_out_data unknown while valid");
        if (!expect_response) begin
          sb.error($sformatf("unexpected word %h on ring_out", ring_out_data));
        end else begin
          if (response_words.size() == 0) response_edge = edges;
          response_words.push_back(ring_out_data);
          if (response_words.size() == 3) begin
            foreach (response_frame[i]) response_frame[i] = response_words[i];
            response_words.delete();
            expect_response = 0;
            response_ready = 1;
          end
        end
      end else if (response_words.size() != 0) begin
        sb.error($sformatf("response frame ended after %0d words", response_words.size()));
        response_words.delete();
      end

      // the node takes a request with hop count zero and passes on anything else
      predicted_valid = 0;
      predicted_header = 0;
      if (ring_in_valid === 1'b1) begin
        if (!input_previous || input_index == input_length - 1) begin
          input_index = 0;
          input_response = ring_in_data[15];
          input_length = ring_in_data[15] ? 3 : 4;
          input_taken = !ring_in_data[15] && ring_in_data[7:0] == 8'd0;
          // a frame that reaches the node while it sends the response is lost
          input_lost = expect_response && response_words.size() != 0;
          if (input_lost && !input_taken) lost_frames++;
        end else begin
          input_index++;
        end
        if (input_taken) begin
          if (input_index == 3) taken_edge = edges;
        end else if (!input_lost) begin
          predicted_valid = 1;
          predicted_header = input_index == 0;
          predicted_data = ring_in_data;
          if (input_index == 0 && !input_response) predicted_data[7:0] = ring_in_data[7:0] - 8'd1;
        end
      end
      input_previous = ring_in_valid === 1'b1;
    end
  end

  function automatic bit ready_to_send();
    return ring_rst_n === 1'b1 && release_edges >= 3 && !expect_response;
  endfunction

  function automatic void snapshot_request(inout access_t result);
    result.request_time = sb.now;
    result.updates_at_request = sb.model.updates_accepted;
    result.cells_at_request = sb.model.cells_completed;
    result.entries_at_request = sb.model.entries_completed;
  endfunction

  // Words back to back from the next edge, with an optional pause before word gap_at;
  // returns 0 if a ring reset cut them off
  task automatic send_words(input logic [15:0] words [$], output bit sent, input int gap_at = -1, input int gap = 0);
    sent = 1;
    foreach (words[i]) begin
      if (i == gap_at) begin
        repeat (gap) begin
          @(posedge ring_clk);
          #(DRIVE_DELAY_NS) ring_in_valid = 0;
        end
      end
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      if (ring_rst_n !== 1'b1 || abandoned) begin
        ring_in_valid = 0;
        sent = 0;
        return;
      end
      ring_in_valid = 1;
      ring_in_data = words[i];
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS) ring_in_valid = 0;
  endtask

  task automatic begin_access(input bit answer);
    while (!ready_to_send()) @(posedge ring_clk);
    response_words.delete();
    response_ready = 0;
    abandoned = 0;
    expect_response = answer;
    accesses++;
  endtask

  task automatic wait_response(input logic [2:0] command, inout access_t result);
    int waited;
    waited = 0;
    while (!response_ready && !abandoned && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    result.response_time = sb.now;
    result.updates_at_response = sb.model.updates_accepted;
    result.cells_at_response = sb.model.cells_completed;
    result.entries_at_response = sb.model.entries_completed;
    if (abandoned) begin
      result.abandoned = 1;
      return;
    end
    if (!response_ready) begin
      sb.error($sformatf("no response to ring command %0d", command));
      expect_response = 0;
      return;
    end
    response_ready = 0;
    result.answered = 1;
    result.status = response_frame[0][11:10];
    result.data = {response_frame[1], response_frame[2]};
    if (response_frame[0][15] !== 1'b1 || response_frame[0][14:12] !== command || response_frame[0][9:0] !== 0) begin
      sb.error($sformatf("response word 0 is %h for command %0d", response_frame[0], command));
    end
    if (response_edge - taken_edge > RESPONSE_LIMIT + 1 && sb.model.registers_up(result.request_time)
        && !sb.model.in_reset) begin
      sb.error($sformatf("response came %0d ring cycles after the request", response_edge - taken_edge));
    end
  endtask

  function automatic void request_words(input logic [2:0] command, input logic [15:0] address,
                                        input logic [31:0] value, input logic [7:0] hop,
                                        inout logic [15:0] words [$]);
    words.push_back({1'b0, command, 4'b0, hop});
    words.push_back(address);
    words.push_back(value[31:16]);
    words.push_back(value[15:0]);
  endfunction

  // One access with hop count zero, or a frame for a further node when hop is not zero
  task automatic access(input logic [2:0] command, input logic [15:0] address, input logic [31:0] value,
                        input logic [7:0] hop, output access_t result);
    logic [15:0] words [$];
    bit sent;
    result = '{default: 0};
    request_words(command, address, value, hop, words);
    begin_access(hop == 0);
    send_words(words, sent);
    if (!sent) begin
      result.abandoned = 1;
      return;
    end
    snapshot_request(result);
    if (hop != 0) begin
      repeat (6) @(posedge ring_clk);
      return;
    end
    wait_response(command, result);
  endtask

  // Frames back to back, of which only the one for this node is answered
  task automatic frames(input logic [15:0] words [$], input bit answer, input logic [2:0] command,
                        output access_t result, input int gap_at = -1, input int gap = 0);
    bit sent;
    result = '{default: 0};
    begin_access(answer);
    send_words(words, sent, gap_at, gap);
    snapshot_request(result);
    if (answer) wait_response(command, result);
    repeat (8) @(posedge ring_clk);
  endtask

  // register and state accesses with their checks

  function automatic void count_check(string name, logic [31:0] value, longint low, longint high);
    if (longint'(value) < low || longint'(value) > high) begin
      sb.error($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
    end
  endfunction

  task automatic run_reg_read(input logic [15:0] address, output logic [31:0] value);
    access_t r;
    logic [31:0] expected;
    logic [31:0] either;
    byte epochs;
    string fault;
    access(CMD_REG_READ, address, 0, 0, r);
    value = r.data;
    if (!r.answered) return;
    if (sb.model.registers_down(r.request_time, r.response_time)) begin
      if (r.status != STATUS_NOT_READY) sb.error($sformatf("register %h read in reset gave status %0d", address, r.status));
      return;
    end
    if (!sb.model.registers_up(r.request_time) && r.status == STATUS_NOT_READY) return;
    if (r.status != sb.model.register_status(address)) begin
      sb.error($sformatf("register %h read gave status %0d", address, r.status));
      return;
    end
    if (r.status == STATUS_BAD) begin
      if (r.data != 0) sb.error($sformatf("bad address %h read as %h", address, r.data));
      return;
    end
    // a core reset during the access may come before or after the read
    if (sb.model.reset_time >= r.request_time) return;
    if (sb.model.revision_c0) begin
      fault = sb.model.counter_read(address, r.data, r.request_time, r.response_time);
      if (fault != "") sb.error(fault);
      if (is_counter_address(address)) return;
    end
    case (address)
      REG_EPOCH: begin
        epochs = sb.model.epochs_between(r.request_time, r.response_time);
        if (r.data[31:3] != 0 || !epochs[r.data[2:0]]) begin
          sb.error($sformatf("EPOCH read %h, epochs in force %b", r.data, epochs));
        end
      end
      REG_UPDATE_COUNT: count_check("UPDATE_COUNT", r.data, r.updates_at_request, r.updates_at_response);
      REG_CELL_COUNT: count_check("CELL_COUNT", r.data, r.cells_at_request, r.cells_at_response + sb.cells_in_reset);
      REG_ENTRY_COUNT: count_check("ENTRY_COUNT", r.data, r.entries_at_request, r.entries_at_response + 3 * CELL_ENTRIES);
      default: begin
        sb.model.register_value(address, expected, either);
        if (address == REG_STATUS && sb.model.last_tick_time >= r.request_time - 4) either[2] = 1;
        if (address == REG_STATUS && sb.model.queue_range_due >= r.request_time) either[3] = 1;
        if (address == REG_STATUS) begin
          if (sb.model.state_up(r.request_time)) expected[0] = 0;
          else if (sb.model.in_reset && sb.model.released && sb.model.release_time + 4 < r.request_time) expected[0] = 1;
          else either[0] = 1;
        end
        if ((r.data & ~either) !== (expected & ~either)) begin
          sb.error($sformatf("register %h read %h, expected %h (open bits %h)", address, r.data, expected, either));
        end
        if (!(address == REG_STATUS && sb.model.last_tick_time >= r.request_time - 4)) begin
          sb.model.register_observed(address, r.data, r.response_time, r.request_time);
        end
      end
    endcase
  endtask

  task automatic run_reg_write(input logic [15:0] address, input logic [31:0] value);
    access_t r;
    longint when;
    access(CMD_REG_WRITE, address, value, 0, r);
    if (r.abandoned) begin
      sb.model.register_write(address, value, sb.now, 1);
      return;
    end
    if (!r.answered) return;
    if (r.data != 0) sb.error($sformatf("write response carries data %h", r.data));
    if (sb.model.registers_down(r.request_time, r.response_time)) begin
      if (r.status != STATUS_NOT_READY) sb.error($sformatf("register %h written in reset gave status %0d", address, r.status));
      return;
    end
    if (!sb.model.registers_up(r.request_time) && r.status == STATUS_NOT_READY) return;
    if (r.status != sb.model.register_status(address)) begin
      sb.error($sformatf("register %h write gave status %0d", address, r.status));
      return;
    end
    // The sweep switch takes effect somewhere in the access: we count it on as early and off as late as it can be.
    when = (address == REG_CONTROL && !value[0]) ? r.response_time : r.request_time;
    if (r.status == STATUS_DONE) sb.model.register_write(address, value, when);
  endtask

  task automatic run_state_read(input int queue, output logic [31:0] value);
    access_t r;
    string fault;
    access(CMD_STATE_READ, 16'(queue), 0, 0, r);
    value = r.data;
    if (!r.answered) return;
    fault = sb.model.check_state_read(queue, r.status, r.data, r.request_time, r.response_time);
    if (fault != "") sb.error(fault);
  endtask

  task automatic run_profile_write(input int queue, input logic [31:0] value);
    access_t r;
    string fault;
    access(CMD_PROFILE_WRITE, 16'(queue), value, 0, r);
    if (r.abandoned) begin
      sb.model.profile_write(queue, value[2:0], 1);
      return;
    end
    if (!r.answered) return;
    if (!queue_in_range(queue)) begin
      fault = sb.model.range_access("profile write", queue, r.status, r.data, r.request_time, r.response_time);
      if (fault != "") sb.error(fault);
      return;
    end
    if (r.data != 0) sb.error($sformatf("write response carries data %h", r.data));
    if (sb.model.state_down(r.request_time, r.response_time)) begin
      if (r.status != STATUS_NOT_READY) sb.error($sformatf("profile write in reset gave status %0d", r.status));
      return;
    end
    if (!sb.model.state_up(r.request_time) && r.status == STATUS_NOT_READY) return;
    if (r.status != STATUS_DONE) begin
      sb.error($sformatf("profile write of queue %0d gave status %0d", queue, r.status));
      return;
    end
    sb.model.profile_write(queue, value[2:0], 0);
  endtask

  // An unused command must come back with status 2
  task automatic run_bad_command(input logic [2:0] command);
    access_t r;
    access(command, 16'h0001, 32'h0000_00ff, 0, r);
    if (r.answered && r.status != STATUS_BAD) sb.error($sformatf("command %0d gave status %0d", command, r.status));
  endtask

  // Calls from the runs
  // One process makes every register and state access, so that each kind is built once in Verilator however
  // many calls the runs make. A call hands its access to that process and waits for it to end.
  typedef enum int {JOB_REG_READ, JOB_REG_WRITE, JOB_STATE_READ, JOB_PROFILE_WRITE, JOB_BAD_COMMAND} job_t;

  job_t job_kind;
  logic [15:0] job_address;
  logic [31:0] job_value;
  bit job_owned;
  bit job_given;

  initial begin
    job_owned = 0;
    job_given = 0;
    forever begin
      wait (job_given);
      case (job_kind)
        JOB_REG_READ: run_reg_read(job_address, job_value);
        JOB_REG_WRITE: run_reg_write(job_address, job_value);
        JOB_STATE_READ: run_state_read(int'(job_address), job_value);
        JOB_PROFILE_WRITE: run_profile_write(int'(job_address), job_value);
        default: run_bad_command(job_value[2:0]);
      endcase
      job_given = 0;
    end
  end

  task automatic job(input job_t kind, input logic [15:0] address, inout logic [31:0] value);
    while (job_owned) wait (!job_owned);
    job_owned = 1;
    job_kind = kind;
    job_address = address;
    job_value = value;
    job_given = 1;
    wait (!job_given);
    value = job_value;
    job_owned = 0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    value = 0;
    job(JOB_REG_READ, address, value);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    data = value;
    job(JOB_REG_WRITE, address, data);
  endtask

  task automatic state_read(input int queue, output logic [31:0] value);
    value = 0;
    job(JOB_STATE_READ, 16'(queue), value);
  endtask

  task automatic profile_write(input int queue, input logic [31:0] value);
    logic [31:0] data;
    data = value;
    job(JOB_PROFILE_WRITE, 16'(queue), data);
  endtask

  task automatic bad_command(input logic [2:0] command);
    logic [31:0] data;
    data = 32'(command);
    job(JOB_BAD_COMMAND, 16'h0001, data);
  endtask

endmodule
