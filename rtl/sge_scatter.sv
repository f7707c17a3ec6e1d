module sge_scatter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         scat_valid,
  output logic         scat_ready,
  input  logic         scat_slot,
  input  logic [8:0]   scat_entries,
  input  logic [8:0]   scat_lines,
  input  logic [6:0]   scat_beats,
  input  logic [6:0]   scat_real_beats,
  input  logic         scat_frame_error,
  input  logic         scat_lost,
  input  logic         lines_lost,

  output logic         scat_done_valid,
  output logic         scat_done_slot,
  output logic [6:0]   scat_done_beats,
  output logic [6:0]   scat_done_real_beats,
  output logic [1:0]   scat_done_status,
  input  logic         pack_done_valid,
  input  logic         pack_done_slot,
  output logic         scat_busy,

  output logic         map_rd_en,
  output logic         map_rd_slot,
  output logic [5:0]   map_rd_addr,
  input  logic         map_rd_valid,
  input  logic [63:0]  map_rd_data,

  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [255:0] ret_data,
  input  logic         ret_error,

  output logic [3:0]   perm_wr_en,
  output logic [27:0]  perm_wr_addr,
  output logic [255:0] perm_wr_data
);

  localparam int LINE_REGS = 6;
  localparam int LW = 3;
  localparam int QUEUE_DEPTH = 64;
  localparam int QW = 6;
  localparam int LANE_DEPTH = 4;

  // queue item: {slot, line register, offset, position bits 7:2}
  localparam int IW = 1 + LW + 3 + 6;

  // block table, indexed by slot
  logic [1:0] block_valid;
  logic [1:0] slot_busy;
  logic [1:0] block_lost;
  logic [1:0] block_read_error;
  logic [1:0] block_walked;
  logic [8:0] block_pending [2];
  logic [8:0] block_lines [2];
  logic [5:0] block_last_word [2];
  logic [6:0] block_beats [2];
  logic [6:0] block_real_beats [2];
  logic       block_frame_error [2];

  // acceptance order and each stage's turn in it
  logic [1:0] order_slot;
  logic [1:0] order_write;
  logic [1:0] map_turn;
  logic [1:0] fetch_turn;
  logic [1:0] done_turn;

  logic       accept;
  logic [8:0] entry_words;

  assign entry_words = (scat_entries + 9'd3) >> 2;
  assign scat_ready = !slot_busy[scat_slot];
  assign accept = scat_valid & scat_ready;

  for (genvar s = 0; s < 2; s++) begin : g_block
    logic       block_clk;
    logic [8:0] lines;
    logic [5:0] last_word;
    logic [6:0] beats;
    logic [6:0] real_beats;
    logic       frame_error;

    sge_clock_gate u_block_gate (
      .clk         (clk),
      .enable      ((accept & (scat_slot == s)) | rst),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      lines       <= scat_lines;
      last_word   <= 6'(entry_words - 9'd1);
      beats       <= scat_beats;
      real_beats  <= scat_real_beats;
      frame_error <= scat_frame_error;
    end

    assign block_lines[s] = lines;
    assign block_last_word[s] = last_word;
    assign block_beats[s] = beats;
    assign block_real_beats[s] = real_beats;
    assign block_frame_error[s] = frame_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_slot  <= '0;
      order_write <= '0;
    end else if (accept) begin
      order_slot[order_write[0]] <= scat_slot;
      order_write                <= order_write + 2'd1;
    end
  end

  // map reader
  logic       map_active;
  logic       map_slot;
  logic [5:0] map_word;
  logic [5:0] map_last_word;
  logic [3:0] map_issue_ptr;
  logic [3:0] map_data_ptr;
  logic [3:0] map_read_ptr;
  logic [3:0] map_used;
  logic       map_issue;
  logic       map_start;
  logic       map_next_slot;

  assign map_used = map_issue_ptr - map_read_ptr;
  assign map_issue = map_active & (map_used < 4'd8);
  assign map_next_slot = order_slot[map_turn[0]];
  assign map_start = !map_active & (map_turn != order_write);

  assign map_rd_en = map_issue;
  assign map_rd_slot = map_slot;
  assign map_rd_addr = map_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_active    <= 1'b0;
      map_slot      <= 1'b0;
      map_word      <= '0;
      map_last_word <= '0;
      map_turn      <= '0;
    end else if (map_start) begin
      map_active    <= 1'b1;
      map_slot      <= map_next_slot;
      map_word      <= '0;
      map_last_word <= block_last_word[map_next_slot];
    end else if (map_issue) begin
      map_word <= map_word + 6'd1;
      if (map_word == map_last_word) begin
        map_active <= 1'b0;
        map_turn   <= map_turn + 2'd1;
      end
    end
  end

  // map word queue, tag written at issue and data at return
  logic [63:0] map_queue_data [8];
  logic [7:0]  map_queue_last;
  logic [7:0]  map_queue_slot;

  for (genvar i = 0; i < 8; i++) begin : g_map_queue
    logic        map_entry_clk;
    logic [63:0] word;

    sge_clock_gate u_map_entry_gate (
      .clk         (clk),
      .enable      ((map_rd_valid & (map_data_ptr[2:0] == i)) | rst),
      .test_enable (scan_en),
      .gated_clk   (map_entry_clk)
    );

    always_ff @(posedge map_entry_clk) begin
      word <= map_rd_data;
    end

    assign map_queue_data[i] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_queue_last <= '0;
      map_queue_slot <= '0;
      map_issue_ptr  <= '0;
      map_data_ptr   <= '0;
    end else begin
      if (map_issue) begin
        map_queue_last[map_issue_ptr[2:0]] <= (map_word == map_last_word);
        map_queue_slot[map_issue_ptr[2:0]] <= map_slot;
        map_issue_ptr                      <= map_issue_ptr + 4'd1;
      end
      if (map_rd_valid) begin
        map_data_ptr <= map_data_ptr + 4'd1;
      end
    end
  end

  // line registers
  logic [255:0]         line_low [LINE_REGS];
  logic [255:0]         line_high [LINE_REGS];
  logic [LINE_REGS-1:0] line_busy;
  logic [LINE_REGS-1:0] line_walked;
  logic [8:0]           line_count [LINE_REGS];
  logic [LINE_REGS-1:0] line_release;
  logic [LINE_REGS-1:0] line_allocate;
  logic [LINE_REGS-1:0] line_write_low;
  logic [LINE_REGS-1:0] line_write_high;
  logic [255:0]         fill_data;

  // line fetch from the return fifo
  logic          fetch_active;
  logic          fetch_slot;
  logic [8:0]    fetch_left;
  logic          fetch_half;
  logic [LW-1:0] fetch_reg;
  logic          fetch_lost;
  logic          fetch_room;
  logic          fetch_start;
  logic          fetch_finish;
  logic          take;
  logic          zero_fill;
  logic          line_complete;
  logic          allocate;
  logic [LW-1:0] alloc_reg;
  logic [LW-1:0] complete_reg;
  logic          any_free;

  assign any_free = !(&line_busy);

  always_comb begin
    alloc_reg = '0;
    for (int r = LINE_REGS - 1; r >= 0; r--) begin
      if (!line_busy[r]) begin
        alloc_reg = LW'(r);
      end
    end
  end

  assign fetch_lost = block_lost[fetch_slot];
  assign fetch_room = fetch_half | ((fetch_left != '0) & any_free);
  assign ret_ready = fetch_active & !fetch_lost & fetch_room & !lines_lost;
  assign take = ret_valid & ret_ready;

  // lines lost to a memory-side reset are made up as zero lines
  assign zero_fill = fetch_active & fetch_lost & fetch_room;

  assign allocate = !fetch_half & (take | zero_fill);
  assign line_complete = (take & fetch_half) | zero_fill;
  assign complete_reg = fetch_half ? fetch_reg : alloc_reg;
  assign fill_data = zero_fill ? '0 : ret_data;
  assign fetch_finish = fetch_active & (fetch_left == '0) & !fetch_half;
  assign fetch_start = !fetch_active & (fetch_turn != order_write);

  // a line cut short by a loss is zero in both halves
  always_comb begin
    for (int r = 0; r < LINE_REGS; r++) begin
      line_allocate[r]   = allocate & (alloc_reg == LW'(r));
      line_write_low[r]  = line_allocate[r] | (zero_fill & fetch_half & (fetch_reg == LW'(r)));
      line_write_high[r] = line_complete & (complete_reg == LW'(r));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_slot   <= 1'b0;
      fetch_left   <= '0;
      fetch_half   <= 1'b0;
      fetch_reg    <= '0;
      fetch_turn   <= '0;
    end else if (fetch_start) begin
      fetch_active <= 1'b1;
      fetch_slot   <= order_slot[fetch_turn[0]];
      fetch_left   <= block_lines[order_slot[fetch_turn[0]]];
    end else if (fetch_finish) begin
      fetch_active <= 1'b0;
      fetch_turn   <= fetch_turn + 2'd1;
    end else begin
      if (allocate) begin
        fetch_reg <= alloc_reg;
      end
      if (line_complete) begin
        fetch_half <= 1'b0;
        fetch_left <= fetch_left - 9'd1;
      end else if (allocate) begin
        fetch_half <= 1'b1;
      end
    end
  end

  for (genvar r = 0; r < LINE_REGS; r++) begin : g_line
    logic         low_clk;
    logic         high_clk;
    logic [255:0] low_half;
    logic [255:0] high_half;

    sge_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (line_write_low[r] | rst),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    sge_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (line_write_high[r] | rst),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= fill_data;
    end

    always_ff @(posedge high_clk) begin
      high_half <= fill_data;
    end

    assign line_low[r] = low_half;
    assign line_high[r] = high_half;
  end

  // loaded lines in return order
  logic [LW-1:0] loaded_reg [8];
  logic [3:0]    loaded_write;
  logic [3:0]    loaded_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_write <= '0;
    end else if (line_complete) begin
      loaded_reg[loaded_write[2:0]] <= complete_reg;
      loaded_write                  <= loaded_write + 4'd1;
    end
  end

  // walker: one line per cycle, at most one map word
  logic [63:0]   head_word;
  logic          head_last;
  logic          head_slot;
  logic          word_ready;
  logic          line_ready;
  logic [LW-1:0] walk_reg;
  logic [1:0]    walk_start;
  logic [3:0]    end_mark;
  logic [3:0]    walk_mask;
  logic          walk_line_end;
  logic          walk_word_end;
  logic [1:0]    walk_next;
  logic          walk_go;
  logic          credit_ok;
  logic [6:0]    credit [4];
  logic [2:0]    lane_credit [4];

  assign head_word = map_queue_data[map_read_ptr[2:0]];
  assign head_last = map_queue_last[map_read_ptr[2:0]];
  assign head_slot = map_queue_slot[map_read_ptr[2:0]];
  assign word_ready = map_data_ptr != map_read_ptr;
  assign line_ready = loaded_write != loaded_read;
  assign walk_reg = loaded_reg[loaded_read[2:0]];

  // a group in the compaction stage is not yet charged, so keep room for two
  always_comb begin
    credit_ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      credit_ok = credit_ok & (credit[b] >= 7'd8) & (lane_credit[b] >= 3'd2);
    end
  end

  always_comb begin
    logic open;
    logic ended;
    open = 1'b0;
    ended = 1'b0;
    walk_next = '0;
    for (int e = 0; e < 4; e++) begin
      end_mark[e] = head_word[16*e+11] | ((e == 3) & head_last);
      open = (open | (walk_start == 2'(e))) & !ended;
      walk_mask[e] = open;
      if (open & end_mark[e]) begin
        ended = 1'b1;
        walk_next = 2'(e + 1);
      end
    end
  end

  assign walk_line_end = |(walk_mask & end_mark);
  assign walk_word_end = walk_mask[3];
  assign walk_go = word_ready & line_ready & credit_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_start   <= '0;
      map_read_ptr <= '0;
      loaded_read  <= '0;
    end else if (walk_go) begin
      walk_start <= walk_next;
      if (walk_word_end) begin
        map_read_ptr <= map_read_ptr + 4'd1;
      end
      if (walk_line_end) begin
        loaded_read <= loaded_read + 4'd1;
      end
    end
  end

  // walk stage register
  logic          group_valid;
  logic          group_slot;
  logic [LW-1:0] group_reg;
  logic [3:0]    group_mask;
  logic [10:0]   group_entry [4];
  logic          group_line_end;
  logic          group_block_end;
  logic          group_clk;

  sge_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (walk_go | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= walk_go;
    end
  end

  always_ff @(posedge group_clk) begin
    group_slot      <= head_slot;
    group_reg       <= walk_reg;
    group_mask      <= walk_mask;
    group_line_end  <= walk_line_end;
    group_block_end <= walk_word_end & head_last;
    for (int e = 0; e < 4; e++) begin
      group_entry[e] <= head_word[16*e +: 11];
    end
  end

  // compaction into per-bank lists
  logic [3:0] bank_match [4];
  logic [2:0] bank_count [4];
  logic [8:0] bank_item [4][4];
  logic [2:0] group_size;

  always_comb begin
    group_size = '0;
    for (int e = 0; e < 4; e++) begin
      group_size = group_size + 3'(group_valid & group_mask[e]);
    end
    for (int b = 0; b < 4; b++) begin
      logic [2:0] rank;
      rank = '0;
      for (int k = 0; k < 4; k++) begin
        bank_item[b][k] = '0;
      end
      for (int e = 0; e < 4; e++) begin
        bank_match[b][e] = group_valid & group_mask[e] & (group_entry[e][1:0] == 2'(b));
        if (bank_match[b][e]) begin
          bank_item[b][rank[1:0]] = {group_entry[e][10:8], group_entry[e][7:2]};
        end
        rank = rank + 3'(bank_match[b][e]);
      end
      bank_count[b] = rank;
    end
  end

  // push stage register, a bank that gets one element of the group takes the short lane
  logic [2:0]    push_count [4];
  logic [3:0]    push_single;
  logic [8:0]    push_item [4][4];
  logic          push_slot;
  logic [LW-1:0] push_reg;
  logic          push_clk;
  logic [3:0]    group_single;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      group_single[b] = bank_count[b] == 3'd1;
    end
  end

  sge_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (group_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      push_single <= '0;
      for (int b = 0; b < 4; b++) begin
        push_count[b] <= '0;
      end
    end else begin
      push_single <= group_single;
      for (int b = 0; b < 4; b++) begin
        push_count[b] <= group_single[b] ? 3'd0 : bank_count[b];
      end
    end
  end

  always_ff @(posedge push_clk) begin
    push_slot <= group_slot;
    push_reg  <= group_reg;
    push_item <= bank_item;
  end

  // bank queues, element writers and element mux
  logic          pick_valid [4];
  logic [IW-1:0] pick_item [4];
  logic          write_valid [4];
  logic [6:0]    write_address [4];
  logic [63:0]   write_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [IW-1:0] queue_item [QUEUE_DEPTH];
    logic [QW:0]   queue_head;
    logic [QW:0]   queue_tail;
    logic          queue_valid;
    logic [IW-1:0] column_item [4];
    logic [IW-1:0] lane_item [LANE_DEPTH];
    logic [2:0]    lane_head;
    logic [2:0]    lane_tail;
    logic          lane_valid;
    logic          pop;
    logic          pick_clk;
    logic          write_clk;
    logic [IW-1:0] picked;
    logic [LW-1:0] pick_reg;
    logic [2:0]    pick_offset;
    logic [511:0]  pick_line;
    logic [6:0]    address;
    logic [63:0]   element;

    // item k of a push lands in column (tail + k) mod 4
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic [1:0] rank;

      assign rank = 2'(c) - queue_tail[1:0];
      assign column_item[c] = {push_slot, push_reg, push_item[b][rank]};
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic [QW-1:0] distance;
      logic          entry_write;
      logic          entry_clk;
      logic [IW-1:0] item;

      assign distance = QW'(i) - queue_tail[QW-1:0];
      assign entry_write = distance < QW'(push_count[b]);

      sge_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        item <= column_item[i % 4];
      end

      assign queue_item[i] = item;
    end

    for (genvar i = 0; i < LANE_DEPTH; i++) begin : g_lane
      logic          lane_clk;
      logic [IW-1:0] item;

      sge_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      ((push_single[b] & (lane_tail[1:0] == i)) | rst),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        item <= {push_slot, push_reg, push_item[b][0]};
      end

      assign lane_item[i] = item;
    end

    // addresses within a bank never repeat in a block, so the lanes may pass each other
    assign queue_valid = queue_head != queue_tail;
    assign lane_valid = lane_head != lane_tail;
    assign pop = queue_valid | lane_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_head     <= '0;
        queue_tail     <= '0;
        lane_head      <= '0;
        lane_tail      <= '0;
        credit[b]      <= 7'(QUEUE_DEPTH);
        lane_credit[b] <= 3'(LANE_DEPTH);
      end else begin
        queue_tail <= queue_tail + (QW+1)'(push_count[b]);
        lane_tail  <= lane_tail + 3'(push_single[b]);
        if (lane_valid) begin
          lane_head <= lane_head + 3'd1;
        end else if (queue_valid) begin
          queue_head <= queue_head + 1'b1;
        end
        credit[b]      <= credit[b] - (group_single[b] ? 7'd0 : 7'(bank_count[b])) + 7'(queue_valid & !lane_valid);
        lane_credit[b] <= lane_credit[b] - 3'(group_single[b]) + 3'(lane_valid);
      end
    end

    sge_clock_gate u_pick_gate (
      .clk         (clk),
      .enable      (pop | rst),
      .test_enable (scan_en),
      .gated_clk   (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      if (lane_valid) begin
        picked <= lane_item[lane_head[1:0]];
      end else begin
        picked <= queue_item[queue_head[QW-1:0]];
      end
    end

    assign pick_item[b] = picked;

    // element mux from the line registers

    assign pick_reg = pick_item[b][IW-2 -: LW];
    assign pick_offset = pick_item[b][8:6];

    always_comb begin
      pick_line = '0;
      for (int r = 0; r < LINE_REGS; r++) begin
        if (pick_reg == LW'(r)) begin
          pick_line = {line_high[r], line_low[r]};
        end
      end
    end

    sge_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (pick_valid[b] | rst),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        pick_valid[b]  <= 1'b0;
        write_valid[b] <= 1'b0;
      end else begin
        pick_valid[b]  <= pop;
        write_valid[b] <= pick_valid[b];
      end
    end

    always_ff @(posedge write_clk) begin
      address <= {pick_item[b][IW-1], pick_item[b][5:0]};
      element <= pick_line[64*pick_offset +: 64];
    end

    assign write_address[b] = address;
    assign write_data[b] = element;

    assign perm_wr_en[b] = write_valid[b];
    assign perm_wr_addr[7*b +: 7] = write_address[b];
    assign perm_wr_data[64*b +: 64] = write_data[b];
  end

  // line register use counts
  for (genvar r = 0; r < LINE_REGS; r++) begin : g_line_count
    logic [2:0] used;
    logic [2:0] added;

    always_comb begin
      used = '0;
      for (int b = 0; b < 4; b++) begin
        used = used + 3'(pick_valid[b] & (pick_item[b][IW-2 -: LW] == LW'(r)));
      end
      added = (group_reg == LW'(r)) ? group_size : 3'd0;
    end

    assign line_release[r] = line_busy[r] & line_walked[r] & (line_count[r] == '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        line_busy[r]   <= 1'b0;
        line_walked[r] <= 1'b0;
        line_count[r]  <= '0;
      end else begin
        line_count[r] <= line_count[r] + 9'(added) - 9'(used);
        if (line_release[r]) begin
          line_busy[r]   <= 1'b0;
          line_walked[r] <= 1'b0;
        end else begin
          if (line_allocate[r]) begin
            line_busy[r] <= 1'b1;
          end
          if (group_valid & group_line_end & (group_reg == LW'(r))) begin
            line_walked[r] <= 1'b1;
          end
        end
      end
    end
  end

  // block completion in acceptance order
  logic done_slot;
  logic block_done;

  assign done_slot = order_slot[done_turn[0]];
  assign block_done = (done_turn != order_write) & block_walked[done_slot] & (block_pending[done_slot] == '0);

  for (genvar s = 0; s < 2; s++) begin : g_block_state
    logic [2:0] written;
    logic [2:0] added;

    always_comb begin
      written = '0;
      for (int b = 0; b < 4; b++) begin
        written = written + 3'(write_valid[b] & (write_address[b][6] == s));
      end
      added = (group_slot == s) ? group_size : 3'd0;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        block_valid[s]      <= 1'b0;
        slot_busy[s]        <= 1'b0;
        block_lost[s]       <= 1'b0;
        block_read_error[s] <= 1'b0;
        block_walked[s]     <= 1'b0;
        block_pending[s]    <= '0;
      end else begin
        block_pending[s] <= block_pending[s] + 9'(added) - 9'(written);
        if (accept & (scat_slot == s)) begin
          block_valid[s]      <= 1'b1;
          slot_busy[s]        <= 1'b1;
          block_lost[s]       <= scat_lost | lines_lost;
          block_read_error[s] <= 1'b0;
          block_walked[s]     <= 1'b0;
        end else begin
          if (block_done & (done_slot == s)) begin
            block_valid[s] <= 1'b0;
          end
          if (pack_done_valid & (pack_done_slot == s)) begin
            slot_busy[s] <= 1'b0;
          end
          if (lines_lost & block_valid[s]) begin
            block_lost[s] <= 1'b1;
          end
          if ((take & ret_error | zero_fill) & (fetch_slot == s)) begin
            block_read_error[s] <= 1'b1;
          end
          if (group_valid & group_block_end & (group_slot == s)) begin
            block_walked[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_turn            <= '0;
      scat_done_valid      <= 1'b0;
      scat_done_slot       <= 1'b0;
      scat_done_beats      <= '0;
      scat_done_real_beats <= '0;
      scat_done_status     <= '0;
      scat_busy            <= 1'b0;
    end else begin
      scat_done_valid <= block_done;
      scat_busy       <= accept | (|block_valid) | (|slot_busy);
      if (block_done) begin
        done_turn            <= done_turn + 2'd1;
        scat_done_slot       <= done_slot;
        scat_done_beats      <= block_beats[done_slot];
        scat_done_real_beats <= block_real_beats[done_slot];
        scat_done_status     <= {block_frame_error[done_slot], block_read_error[done_slot]};
      end
    end
  end

endmodule
