// Shared types and random numbers of the CRQ testbench, the same in every simulator
package crq_tb_pkg;

  // cell_ready patterns of the cell sink
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_ALTERNATE, READY_HOLD_LOW, READY_BURSTS, READY_COUNT} pattern_t;

  // one ring access as the master saw it, with the port counters around it
  typedef struct {
    bit answered;
    bit abandoned;
    logic [1:0] status;
    logic [31:0] data;
    longint request_time;
    longint response_time;
    longint updates_at_request;
    longint updates_at_response;
    longint cells_at_request;
    longint cells_at_response;
    longint entries_at_request;
    longint entries_at_response;
  } access_t;

  class crq_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    // xorshift64*
    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

endpackage
