`timescale 1ns/1ps

package sge_tb_pkg;

  import sge_ref_model::*;

  typedef enum int {
    FAULT_NONE,
    FAULT_SLVERR_FIRST,
    FAULT_DECERR_SECOND,
    FAULT_EXOKAY_FIRST,
    FAULT_EARLY_LAST,
    FAULT_MISSING_LAST
  } read_fault_t;

  typedef struct {
    logic [39:0] address;
    read_fault_t fault;
    longint      serial;
  } read_log_t;

  typedef struct {
    logic [127:0] data;
    bit           last;
    bit           user;
  } input_beat_t;

  function automatic read_result_t fault_result(read_fault_t fault);
    read_result_t r;
    r.resp_error = fault inside {FAULT_SLVERR_FIRST, FAULT_DECERR_SECOND, FAULT_EXOKAY_FIRST};
    r.early_last = fault == FAULT_EARLY_LAST;
    r.missing_last = fault == FAULT_MISSING_LAST;
    return r;
  endfunction

  // xorshift64*, so that stimulus does not depend on the simulator's $urandom
  class rng;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed);
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [63:0] next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function logic [31:0] next32();
      logic [63:0] r;
      r = next64();
      return r[63:32];
    endfunction

    function int below(int limit);
      return int'(next32() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction
  endclass

  // bench view of one block: the model's block plus what the ports showed
  class record;
    block blk;
    int   beats_seen;
    int   reads_seen;
    longint serials[$];
    bit   issued[];
    int   line_state[];
    bit   uncertain;
    bit   frozen;
    bit   discarded;
    bit   lost;

    function new(block blk);
      this.blk = blk;
      beats_seen = 0;
      reads_seen = 0;
      issued = new[blk.lines.size()];
      foreach (issued[r])
        issued[r] = 0;
      line_state = new[blk.lines.size()];
      foreach (line_state[r])
        line_state[r] = 0;
      uncertain = 0;
      frozen = 0;
      discarded = 0;
      lost = 0;
    endfunction

    function bit exact();
      return !uncertain || (!frozen && reads_seen > 0);
    endfunction
  endclass

endpackage
