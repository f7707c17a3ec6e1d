module sge_merger #(
  parameter int RUN_WIDTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         sort_start_valid,
  output logic         sort_start_ready,
  input  logic         sort_start_slot,
  input  logic [1:0]   map_free,

  output logic         read_a_valid,
  output logic [1:0]   read_a_region,
  output logic [5:0]   read_a_word,
  output logic         read_b_valid,
  output logic [1:0]   read_b_region,
  output logic [5:0]   read_b_word,
  input  logic         response_a_valid,
  input  logic [183:0] response_a_data,
  input  logic         response_b_valid,
  input  logic [183:0] response_b_data,
  input  logic         hold_valid,
  input  logic [1:0]   hold_macro,

  output logic         write_valid,
  output logic [1:0]   write_region,
  output logic [5:0]   write_word,
  output logic [183:0] write_data,

  output logic         map_wr_en,
  output logic         map_wr_slot,
  output logic [5:0]   map_wr_addr,
  output logic [63:0]  map_wr_data,

  output logic         sort_done_valid,
  output logic         sort_done_slot,
  output logic [8:0]   sort_done_lines,
  output logic [1:0]   sort_done_region,

  output logic         busy
);

  localparam int PASSES = (RUN_WIDTH == 4) ? 6 : 5;
  localparam int FIRST_SHIFT = (RUN_WIDTH == 4) ? 0 : 1;
  localparam int PAIR_BITS = 5 - FIRST_SHIFT;
  localparam int DEPTH = 7;
  localparam int INDEX_BITS = 3;
  localparam int HEAD_BITS = 1 + PAIR_BITS + 46;
  localparam int COMPARE_LOW = 11;
  localparam logic [2:0] FINAL_PASS = 3'(PASSES - 1);
  localparam logic [HEAD_BITS-1:0] SENTINEL = {1'b1, {(HEAD_BITS - 1){1'b0}}};

  // word q of run stream s in a pass with runs of 2^shift words
  function automatic logic [5:0] word_of(input logic [4:0] q, input logic stream, input logic [2:0] pass);
    logic [5:0] low_mask;
    logic [5:0] full;
    low_mask = (6'd1 << (3'(FIRST_SHIFT) + pass)) - 6'd1;
    full = {1'b0, q};
    return ((full & ~low_mask) << 1) | ({5'd0, stream} << (3'(FIRST_SHIFT) + pass)) | (full & low_mask);
  endfunction

  // queue pointers carry a wrap bit above the slot index
  function automatic logic [INDEX_BITS:0] step(input logic [INDEX_BITS:0] pointer);
    if (pointer[INDEX_BITS-1:0] == INDEX_BITS'(DEPTH - 1)) begin
      return {!pointer[INDEX_BITS], {INDEX_BITS{1'b0}}};
    end
    return pointer + 1'b1;
  endfunction

  function automatic logic [PAIR_BITS-1:0] pair_of(input logic [4:0] q, input logic [2:0] pass);
    return PAIR_BITS'(q >> (3'(FIRST_SHIFT) + pass));
  endfunction

  function automatic logic [91:0] order(input logic [45:0] first, input logic [45:0] second);
    if (first[45:11] > second[45:11]) begin
      return {first, second};
    end
    return {second, first};
  endfunction

  // output pipeline
  logic         stage_1_valid;
  logic [2:0]   stage_1_pass;
  logic [5:0]   stage_1_index;
  logic [45:0]  stage_1 [4];
  logic         stage_2_valid;
  logic [2:0]   stage_2_pass;
  logic [5:0]   stage_2_index;
  logic [45:0]  stage_2 [4];
  logic         stage_3_valid;
  logic [2:0]   stage_3_pass;
  logic [5:0]   stage_3_index;
  logic [45:0]  stage_3 [4];
  logic [183:0] stage_3_word;

  // block state
  logic       active;
  logic       slot;
  logic       start;
  logic       finish;
  logic [2:0] loop_pass;
  logic [5:0] loop_count;
  logic       pass_change;
  logic       go;
  logic       final_held;
  logic [2:0] written_pass;
  logic [5:0] written_count;

  assign sort_start_ready = !active;
  assign start = sort_start_valid && sort_start_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      slot <= sort_start_slot;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= start || (active && !finish);
    end
  end

  // streams, index 0 for a and 1 for b
  logic                 issue_grant [2];
  logic [2:0]           issue_pass [2];
  logic [4:0]           issue_word [2];
  logic [5:0]           issue_address [2];
  logic [1:0]           issue_region [2];
  logic [1:0]           issue_macro [2];
  logic                 issue_want [2];
  logic                 issue_blocked [2];
  logic [INDEX_BITS:0]  occupancy [2];
  logic                 freed [2];
  logic                 response_valid [2];
  logic [183:0]         response_data [2];
  logic [2:0]           response_pass [2];
  logic [4:0]           response_word [2];
  logic [INDEX_BITS:0]  write_pointer [2];
  logic [183:0]         buffer_data [2][DEPTH];
  logic [PAIR_BITS-1:0] buffer_pair [2][DEPTH];
  logic [183:0]         view_data [2][2**INDEX_BITS];
  logic [PAIR_BITS-1:0] view_pair [2][2**INDEX_BITS];
  logic [INDEX_BITS:0]  read_pointer [2][4];
  logic [5:0]           lane_count [2][4];
  logic [HEAD_BITS-1:0] head [2][4];
  logic [HEAD_BITS-1:0] head_next [2][4];
  logic                 head_load [2][4];
  logic                 head_valid [2][4];
  logic                 take [2][4];
  logic                 smaller_a [4];
  logic                 smaller_copy [4];

  logic        read_valid_q [2];
  logic [1:0]  read_region_q [2];
  logic [5:0]  read_word_q [2];

  assign response_valid[0] = response_a_valid;
  assign response_valid[1] = response_b_valid;
  assign response_data[0] = response_a_data;
  assign response_data[1] = response_b_data;
  assign read_a_valid = read_valid_q[0];
  assign read_a_region = read_region_q[0];
  assign read_a_word = read_word_q[0];
  assign read_b_valid = read_valid_q[1];
  assign read_b_region = read_region_q[1];
  assign read_b_word = read_word_q[1];

  // select loop: lane a of run a always meets lane 3-a of run b
  logic all_heads_valid;

  always_comb begin
    all_heads_valid = 1'b1;
    for (int a = 0; a < 4; a++) begin
      all_heads_valid = all_heads_valid && head_valid[0][a] && head_valid[1][a];
    end
  end

  assign go = active && (loop_pass != 3'(PASSES)) && !pass_change && all_heads_valid && !final_held;

  // each pair is compared a cycle ahead for every way that it can load, and
  // the lane loads pick the result, so no comparator is in the loop. the flops
  // need no reset because every lane loads in reset. the copy drives the
  // stage 1 selects to keep their load off the loop.
  for (genvar a = 0; a < 4; a++) begin : g_select
    logic [HEAD_BITS-1:COMPARE_LOW] first;
    logic [HEAD_BITS-1:COMPARE_LOW] first_next;
    logic [HEAD_BITS-1:COMPARE_LOW] second;
    logic [HEAD_BITS-1:COMPARE_LOW] second_next;
    logic                           smaller_next;
    logic                           smaller_q;
    logic                           copy_q;

    assign first = head[0][a][HEAD_BITS-1:COMPARE_LOW];
    assign first_next = head_next[0][a][HEAD_BITS-1:COMPARE_LOW];
    assign second = head[1][3-a][HEAD_BITS-1:COMPARE_LOW];
    assign second_next = head_next[1][3-a][HEAD_BITS-1:COMPARE_LOW];

    always_comb begin
      if (head_load[0][a] && head_load[1][3-a]) begin
        smaller_next = first_next <= second_next;
      end else if (head_load[0][a]) begin
        smaller_next = first_next <= second;
      end else if (head_load[1][3-a]) begin
        smaller_next = first <= second_next;
      end else begin
        smaller_next = smaller_q;
      end
    end

    always_ff @(posedge clk) begin
      smaller_q <= smaller_next;
      copy_q <= smaller_next;
    end

    assign smaller_a[a] = smaller_q;
    assign smaller_copy[a] = copy_q;
    assign take[0][a] = go && smaller_a[a];
    assign take[1][3-a] = go && !smaller_a[a];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_pass <= 3'(PASSES);
      loop_count <= '0;
      pass_change <= 1'b0;
    end else if (start) begin
      loop_pass <= '0;
      loop_count <= '0;
      pass_change <= 1'b0;
    end else begin
      pass_change <= go && (loop_count == 6'd63);
      if (go) begin
        loop_count <= loop_count + 6'd1;
        if (loop_count == 6'd63) begin
          loop_pass <= loop_pass + 3'd1;
        end
      end
    end
  end

  // the final pass writes the map, so it waits with full queues until the
  // slot's map macro is free. the flag is registered to keep it off the compare
  // path, which costs nothing because go is low in the pass-change cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      final_held <= 1'b0;
    end else begin
      final_held <= (loop_pass == FINAL_PASS) && !map_free[slot];
    end
  end

  // lanes and prefetch queues
  for (genvar s = 0; s < 2; s++) begin : g_stream

    for (genvar a = 0; a < 4; a++) begin : g_lane
      logic                  exhausted;
      logic                  available;
      logic                  use_sentinel;
      logic                  consume;
      logic                  load;
      logic [INDEX_BITS-1:0] index;
      logic [HEAD_BITS-1:0]  next_head;
      logic                  gated_lane;
      logic                  valid_q;
      logic [INDEX_BITS:0]   pointer_q;
      logic [5:0]            count_q;
      logic [HEAD_BITS-1:0]  head_q;

      assign index = read_pointer[s][a][INDEX_BITS-1:0];
      assign exhausted = lane_count[s][a] == 6'd32;
      assign available = read_pointer[s][a] != write_pointer[s];
      assign use_sentinel = exhausted && !pass_change;
      assign consume = available && !use_sentinel;
      assign next_head = use_sentinel ? SENTINEL : {1'b0, view_pair[s][index], view_data[s][index][46*a +: 46]};

      // the lane gate takes the load, so the loop ends at one enable pin
      // instead of fanning out to every head mux
      assign load = take[s][a] || (active && !head_valid[s][a]) || pass_change;
      assign head_load[s][a] = load || start || rst;
      assign head_next[s][a] = next_head;

      sge_clock_gate u_gate_lane (
        .clk         (clk),
        .enable      (head_load[s][a]),
        .test_enable (scan_en),
        .gated_clk   (gated_lane)
      );

      always_ff @(posedge gated_lane) begin
        if (rst) begin
          valid_q <= 1'b0;
          pointer_q <= '0;
          count_q <= '0;
        end else if (start) begin
          valid_q <= 1'b0;
          pointer_q <= write_pointer[s];
          count_q <= '0;
        end else begin
          valid_q <= use_sentinel || available;
          pointer_q <= consume ? step(pointer_q) : pointer_q;
          count_q <= (pass_change ? 6'd0 : count_q) + 6'(consume);
        end
      end

      always_ff @(posedge gated_lane) begin
        head_q <= next_head;
      end

      assign head_valid[s][a] = valid_q;
      assign read_pointer[s][a] = pointer_q;
      assign lane_count[s][a] = count_q;
      assign head[s][a] = head_q;

      if (a == 3) begin : g_free
        assign freed[s] = load && consume;
      end
    end

    // queue words arrive in issue order
    for (genvar d = 0; d < DEPTH; d++) begin : g_slot
      logic                 gated_slot;
      logic [183:0]         data_q;
      logic [PAIR_BITS-1:0] pair_q;

      sge_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      ((response_valid[s] && (write_pointer[s][INDEX_BITS-1:0] == INDEX_BITS'(d))) || rst),
        .test_enable (scan_en),
        .gated_clk   (gated_slot)
      );

      always_ff @(posedge gated_slot) begin
        data_q <= response_data[s];
        pair_q <= pair_of(response_word[s], response_pass[s]);
      end

      assign buffer_data[s][d] = data_q;
      assign buffer_pair[s][d] = pair_q;
    end

    // the pointer never takes the unused index; it reads as word 0
    for (genvar d = 0; d < 2**INDEX_BITS; d++) begin : g_view
      assign view_data[s][d] = buffer_data[s][d < DEPTH ? d : 0];
      assign view_pair[s][d] = buffer_pair[s][d < DEPTH ? d : 0];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[s] <= '0;
        response_pass[s] <= '0;
        response_word[s] <= '0;
      end else if (start) begin
        response_pass[s] <= '0;
        response_word[s] <= '0;
      end else if (response_valid[s]) begin
        write_pointer[s] <= step(write_pointer[s]);
        response_word[s] <= response_word[s] + 5'd1;
        if (response_word[s] == 5'd31) begin
          response_pass[s] <= response_pass[s] + 3'd1;
        end
      end
    end

    // read issue
    logic       raw_clear;
    logic [1:0] next_write_macro;

    assign issue_address[s] = word_of(issue_word[s], s[0], issue_pass[s]);
    assign issue_region[s] = {issue_pass[s][0], slot};
    assign raw_clear = (issue_pass[s] <= written_pass)
                    || ((issue_pass[s] == written_pass + 3'd1) && (issue_address[s] < written_count));
    assign issue_want[s] = active && (issue_pass[s] != 3'(PASSES)) && (occupancy[s] != (INDEX_BITS+1)'(DEPTH)) && raw_clear;
    assign next_write_macro = {!stage_2_pass[0], stage_2_index[0]};
    assign issue_macro[s] = {issue_region[s][1], issue_address[s][0]};
    assign issue_blocked[s] = (stage_2_valid && (stage_2_pass != FINAL_PASS) && (next_write_macro == issue_macro[s]))
                           || (hold_valid && (hold_macro == issue_macro[s]));

    always_ff @(posedge clk) begin
      if (rst) begin
        issue_pass[s] <= 3'(PASSES);
        issue_word[s] <= '0;
        occupancy[s] <= '0;
        read_valid_q[s] <= 1'b0;
      end else begin
        read_valid_q[s] <= issue_grant[s];
        if (start) begin
          issue_pass[s] <= '0;
          issue_word[s] <= '0;
          occupancy[s] <= '0;
        end else begin
          occupancy[s] <= occupancy[s] + (INDEX_BITS+1)'(issue_grant[s]) - (INDEX_BITS+1)'(freed[s]);
          if (issue_grant[s]) begin
            issue_word[s] <= issue_word[s] + 5'd1;
            if (issue_word[s] == 5'd31) begin
              issue_pass[s] <= issue_pass[s] + 3'd1;
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue_grant[s]) begin
        read_region_q[s] <= issue_region[s];
        read_word_q[s] <= issue_address[s];
      end
    end
  end

  // one read a macro a cycle, the emptier queue first
  logic same_macro;
  logic prefer_b;

  assign same_macro = issue_macro[0] == issue_macro[1];
  assign prefer_b = occupancy[1] < occupancy[0];
  assign issue_grant[0] = issue_want[0] && !issue_blocked[0] && !(same_macro && prefer_b && issue_want[1] && !issue_blocked[1]);
  assign issue_grant[1] = issue_want[1] && !issue_blocked[1] && !(same_macro && issue_grant[0]);

  // chosen entries, a rotated bitonic sequence
  logic        gated_1;

  sge_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (go || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_1)
  );

  always_ff @(posedge gated_1) begin
    for (int a = 0; a < 4; a++) begin
      stage_1[a] <= smaller_copy[a] ? head[0][a][45:0] : head[1][3-a][45:0];
    end
    stage_1_pass <= loop_pass;
    stage_1_index <= loop_count;
  end

  // bitonic sort, first level
  logic        gated_2;

  sge_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (stage_1_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_2)
  );

  always_ff @(posedge gated_2) begin
    {stage_2[2], stage_2[0]} <= order(stage_1[0], stage_1[2]);
    {stage_2[3], stage_2[1]} <= order(stage_1[1], stage_1[3]);
    stage_2_pass <= stage_1_pass;
    stage_2_index <= stage_1_index;
  end

  // bitonic sort, second level
  logic         gated_3;

  sge_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (stage_2_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_3)
  );

  always_ff @(posedge gated_3) begin
    {stage_3[1], stage_3[0]} <= order(stage_2[0], stage_2[1]);
    {stage_3[3], stage_3[2]} <= order(stage_2[2], stage_2[3]);
    stage_3_pass <= stage_2_pass;
    stage_3_index <= stage_2_index;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stage_3_word[46*i +: 46] = stage_3[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
      stage_3_valid <= 1'b0;
    end else begin
      stage_1_valid <= go;
      stage_2_valid <= stage_1_valid;
      stage_3_valid <= stage_2_valid;
    end
  end

  // words written so far, for reads of the following pass
  logic merge_write;

  assign merge_write = stage_3_valid && (stage_3_pass != FINAL_PASS);

  always_ff @(posedge clk) begin
    if (rst) begin
      written_pass <= '0;
      written_count <= '0;
    end else if (start) begin
      written_pass <= '0;
      written_count <= '0;
    end else if (merge_write) begin
      written_count <= written_count + 6'd1;
      if (written_count == 6'd63) begin
        written_pass <= written_pass + 3'd1;
      end
    end
  end

  // final pass
  logic         list_write_valid;
  logic [5:0]   list_write_word;
  logic [183:0] list_write_data;
  logic [1:0]   final_region;

  assign final_region = {!FINAL_PASS[0], slot};

  sge_dedup u_dedup (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (start),
    .in_valid        (stage_3_valid && (stage_3_pass == FINAL_PASS)),
    .in_index        (stage_3_index),
    .in_data         (stage_3_word),
    .map_wr_en       (map_wr_en),
    .map_wr_addr     (map_wr_addr),
    .map_wr_data     (map_wr_data),
    .list_wr_valid   (list_write_valid),
    .list_wr_word    (list_write_word),
    .list_wr_data    (list_write_data),
    .done_valid      (finish),
    .lines           (sort_done_lines)
  );

  assign map_wr_slot = slot;
  assign sort_done_valid = finish;
  assign sort_done_slot = slot;
  assign sort_done_region = final_region;

  // merge and line-list writes never meet, because the first list word comes
  // at least six cycles after the last merge write
  assign write_valid = merge_write || list_write_valid;
  assign write_region = list_write_valid ? final_region : {!stage_3_pass[0], slot};
  assign write_word = list_write_valid ? list_write_word : stage_3_index;
  assign write_data = list_write_valid ? list_write_data : stage_3_word;

endmodule
