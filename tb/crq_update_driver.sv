// Update stream source of the CRQ testbench
module crq_update_driver
  import crq_model_pkg::*;
  import crq_tb_pkg::*;
  import crq_scoreboard_pkg::*;
(
  input  logic        clk,
  input  logic        upd_ready,
  output logic        upd_valid,
  output logic [13:0] upd_queue,
  output logic [19:0] upd_depth
);

  typedef struct {
    int queue;
    logic [19:0] depth;
    int gap;
  } item_t;

  // stream settings, changed by the tests
  bit random_stream;
  int rate_percent;
  int queue_low;
  int queue_high;
  int near_percent;
  int profiled_percent;
  int profiled [$];
  bit zero_depth;
  bit locked [QUEUES];
  bit profile_locked [PROFILES];

  item_t directed [$];
  longint accepted_at [$];
  longint cycle;
  longint accepted;

  crq_random rng;
  bit holding;
  bit holding_directed;
  int gap_count;
  int recent_queue;

  initial begin
    upd_valid = 0;
    upd_queue = 0;
    upd_depth = 0;
    random_stream = 0;
    rate_percent = 100;
    queue_low = 0;
    queue_high = queue_count() - 1;
    near_percent = 10;
    profiled_percent = 15;
    zero_depth = 0;
    holding = 0;
    holding_directed = 0;
    gap_count = 0;
    cycle = 0;
    accepted = 0;
    recent_queue = 0;
    for (int q = 0; q < QUEUES; q++) locked[q] = 0;
    for (int p = 0; p < PROFILES; p++) profile_locked[p] = 0;
  end

  function automatic void seed(longint value);
    rng = new(value);
  endfunction

  function automatic void push(int queue, logic [19:0] depth, int gap = 0);
    item_t item;
    item.queue = queue;
    item.depth = depth;
    item.gap = gap;
    directed.push_back(item);
  endfunction

  function automatic bit busy();
    return directed.size() != 0 || (holding && holding_directed);
  endfunction

  // A held item must still be taken before the tests change what it depends on
  function automatic bit holds_locked();
    return holding && !usable(int'(upd_queue));
  endfunction

  function automatic bit usable(int q);
    return !locked[q] && !profile_locked[sb.model.profile[q]] && !sb.model.profile_uncertain[q];
  endfunction

  // Depths around the queue's own thresholds, so that most updates cross a boundary
  function automatic logic [19:0] pick_depth(int q);
    int b;
    logic [19:0] edge_value;
    if (zero_depth) return 0;
    b = rng.range(1, 3);
    case (rng.range(0, 7))
      0: return 0;
      1: return 20'(rng.next());
      2, 3: edge_value = sb.model.threshold(sb.model.profile[q], b, 0);
      default: edge_value = sb.model.threshold(sb.model.profile[q], b, 1);
    endcase
    if (rng.chance(50)) return edge_value;
    if (edge_value != 0 && rng.chance(50)) return edge_value - 1;
    return edge_value + 20'(rng.range(0, 3));
  endfunction

  function automatic int pick_queue();
    int q;
    // neighbours in one state word, queues with a profile of their own, or any queue
    if (rng.chance(near_percent)) q = (recent_queue & ~7) | rng.range(0, 7);
    else if (profiled.size() != 0 && rng.chance(profiled_percent)) q = profiled[rng.range(0, profiled.size() - 1)];
    else q = rng.range(queue_low, queue_high);
    if (q < queue_low || q > queue_high) q = queue_low;
    for (int tries = 0; tries < 64 && !usable(q); tries++) q = rng.range(queue_low, queue_high);
    return q;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (upd_valid && upd_ready) begin
      if (holding_directed) accepted_at.push_back(cycle);
      accepted++;
      holding = 0;
      holding_directed = 0;
    end

    if (!holding) begin
      if (directed.size() != 0) begin
        if (gap_count < directed[0].gap) begin
          gap_count++;
        end else begin
          upd_queue <= 14'(directed[0].queue);
          upd_depth <= directed[0].depth;
          void'(directed.pop_front());
          holding = 1;
          holding_directed = 1;
          gap_count = 0;
        end
      end else if (random_stream && rng.chance(rate_percent)) begin
        int q;
        q = pick_queue();
        if (usable(q)) begin
          upd_queue <= 14'(q);
          upd_depth <= pick_depth(q);
          recent_queue = q;
          holding = 1;
        end
      end
    end
    upd_valid <= holding;
  end

endmodule
