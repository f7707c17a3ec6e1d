module sge_dedup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic         in_valid,
  input  logic [5:0]   in_index,
  input  logic [183:0] in_data,

  output logic         map_wr_en,
  output logic [5:0]   map_wr_addr,
  output logic [63:0]  map_wr_data,

  output logic         list_wr_valid,
  output logic [5:0]   list_wr_word,
  output logic [183:0] list_wr_data,

  output logic         done_valid,
  output logic [8:0]   lines
);

  // word held until the first entry of the next word is known
  logic         held_valid;
  logic [5:0]   held_index;
  logic [183:0] held_data;
  logic         emit;
  logic [3:0]   last_of_line;
  logic         gated_held;

  assign emit = held_valid && (in_valid || (held_index == 6'd63));

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (in_valid) begin
      held_valid <= 1'b1;
    end else if (emit) begin
      held_valid <= 1'b0;
    end
  end

  sge_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (in_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_held)
  );

  always_ff @(posedge gated_held) begin
    held_data <= in_data;
    held_index <= in_index;
  end

  // line boundaries, pads never end a line
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      last_of_line[i] = !held_data[46*i + 45]
                     && (held_data[46*(i+1) + 45] || (held_data[46*i + 11 +: 34] != held_data[46*(i+1) + 11 +: 34]));
    end
    last_of_line[3] = !held_data[183]
                   && (!in_valid || in_data[45] || (held_data[149 +: 34] != in_data[11 +: 34]));
  end

  // map word
  logic         marked_valid;
  logic [5:0]   marked_index;
  logic [183:0] marked_data;
  logic [3:0]   marked_last;
  logic         gated_marked;

  sge_clock_gate u_gate_marked (
    .clk         (clk),
    .enable      (emit || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_marked)
  );

  always_ff @(posedge gated_marked) begin
    marked_data <= held_data;
    marked_index <= held_index;
    marked_last <= last_of_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marked_valid <= 1'b0;
    end else begin
      marked_valid <= emit;
    end
  end

  assign map_wr_en = marked_valid;
  assign map_wr_addr = marked_index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      map_wr_data[16*i +: 16] = {4'd0, marked_last[i], marked_data[46*i +: 11]};
    end
  end

  // line keys packed to the left
  logic         packed_valid;
  logic         packed_final;
  logic [2:0]   packed_count;
  logic [33:0]  packed_key [4];
  logic [1:0]   rank [4];
  logic [2:0]   count;
  logic [33:0]  compact [4];
  logic         gated_packed;

  always_comb begin
    rank[0] = 2'd0;
    rank[1] = 2'(marked_last[0]);
    rank[2] = 2'(marked_last[0]) + 2'(marked_last[1]);
    rank[3] = 2'(marked_last[0]) + 2'(marked_last[1]) + 2'(marked_last[2]);
    count = 3'(marked_last[0]) + 3'(marked_last[1]) + 3'(marked_last[2]) + 3'(marked_last[3]);
    for (int j = 0; j < 4; j++) begin
      compact[j] = '0;
      for (int i = 0; i < 4; i++) begin
        if (marked_last[i] && (rank[i] == 2'(j))) begin
          compact[j] = compact[j] | marked_data[46*i + 11 +: 34];
        end
      end
    end
  end

  sge_clock_gate u_gate_packed (
    .clk         (clk),
    .enable      (marked_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_packed)
  );

  always_ff @(posedge gated_packed) begin
    packed_key <= compact;
    packed_count <= count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packed_valid <= 1'b0;
      packed_final <= 1'b0;
    end else begin
      packed_valid <= marked_valid;
      packed_final <= marked_valid && (marked_index == 6'd63);
    end
  end

  // four keys a list word
  logic [33:0] left_key [3];
  logic [1:0]  left_count;
  logic [33:0] joined [7];
  logic [2:0]  total;
  logic        full;
  logic        flush;
  logic        gated_left;
  logic        list_write;
  logic [33:0] list_key [4];
  logic        gated_list;

  assign total = 3'(left_count) + packed_count;
  assign full = packed_valid && (total >= 3'd4);

  // keys past a count are zero, so the joined tail and the last word pad themselves
  always_comb begin
    case (left_count)
      2'd0: joined = '{packed_key[0], packed_key[1], packed_key[2], packed_key[3], 34'd0, 34'd0, 34'd0};
      2'd1: joined = '{left_key[0], packed_key[0], packed_key[1], packed_key[2], packed_key[3], 34'd0, 34'd0};
      2'd2: joined = '{left_key[0], left_key[1], packed_key[0], packed_key[1], packed_key[2], packed_key[3], 34'd0};
      default: joined = '{left_key[0], left_key[1], left_key[2], packed_key[0], packed_key[1], packed_key[2], packed_key[3]};
    endcase
  end

  sge_clock_gate u_gate_left (
    .clk         (clk),
    .enable      (packed_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_left)
  );

  always_ff @(posedge gated_left) begin
    for (int i = 0; i < 3; i++) begin
      left_key[i] <= full ? joined[i + 4] : joined[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left_count <= '0;
      flush <= 1'b0;
    end else begin
      flush <= packed_final;
      if (packed_valid) begin
        left_count <= full ? 2'(total - 3'd4) : 2'(total);
      end else if (flush) begin
        left_count <= '0;
      end
    end
  end

  // the last list word carries zeros past the final line
  assign list_write = full || (flush && (left_count != 2'd0));

  sge_clock_gate u_gate_list (
    .clk         (clk),
    .enable      (list_write || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_list)
  );

  always_ff @(posedge gated_list) begin
    for (int i = 0; i < 3; i++) begin
      list_key[i] <= full ? joined[i] : left_key[i];
    end
    list_key[3] <= full ? joined[3] : 34'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_wr_valid <= 1'b0;
      list_wr_word <= '0;
      lines <= '0;
      done_valid <= 1'b0;
    end else begin
      list_wr_valid <= list_write;
      done_valid <= flush;
      if (start) begin
        list_wr_word <= '0;
        lines <= '0;
      end else begin
        if (list_wr_valid) begin
          list_wr_word <= list_wr_word + 6'd1;
        end
        if (packed_valid) begin
          lines <= lines + 9'(packed_count);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      list_wr_data[46*i +: 46] = {1'b0, list_key[i], 11'd0};
    end
  end

endmodule
