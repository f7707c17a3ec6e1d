module sge_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         crossing_rst,
  input  logic         scan_en,
  input  logic         unit_enable,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         mem_drained,
  input  logic         claim_ready,
  input  logic         claim_slot,
  output logic         claim_valid,
  output logic [5:0]   claim_last_beat,
  output logic [203:0] claim_inverse,
  output logic         ingest_done,
  output logic [5:0]   ingest_real_last_beat,
  output logic         ingest_frame_error,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_index,
  output logic         beat_pad,
  output logic [5:0]   beat_number,
  output logic         beat_slot,
  output logic         beat_last,
  output logic [39:3]  table_base,
  output logic [203:0] key_select,
  input  logic         addr_busy,
  output logic         busy
);

  localparam logic [5:0] LINE_BITS = 6'd34;

  // port registers and skid buffer
  logic         tready_q;
  logic         port_accept;
  logic         drain_wait;
  logic         cap_valid;
  logic [129:0] cap_beat;
  logic         skid_valid;
  logic [129:0] skid_beat;
  logic         cap_clk;
  logic         skid_clk;

  logic         take;
  logic         take_skid;
  logic         take_cap;
  logic         cap_to_skid;
  logic         cap_valid_next;
  logic         skid_valid_next;
  logic         hold_port;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_user;

  assign s_axis_tready = tready_q;
  assign port_accept = s_axis_tvalid && tready_q;

  assign head_valid = skid_valid || cap_valid;
  assign {head_user, head_last, head_data} = skid_valid ? skid_beat : cap_beat;

  assign take_skid = take && skid_valid;
  assign take_cap = take && !skid_valid && cap_valid;
  assign cap_to_skid = cap_valid && !take_cap && (!skid_valid || take_skid);
  assign cap_valid_next = port_accept || (cap_valid && !take_cap && !cap_to_skid);
  assign skid_valid_next = (skid_valid && !take_skid) || cap_to_skid;

  sge_clock_gate u_cap_gate (
    .clk         (clk),
    .enable      (port_accept || rst),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  sge_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (cap_to_skid || rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_beat <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= cap_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
      drain_wait <= 1'b1;
      cap_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tready_q <= !hold_port && !(cap_valid_next && skid_valid_next);
      drain_wait <= drain_wait && !mem_drained;
      cap_valid <= cap_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // parser state
  logic        unit_clk;
  logic        in_block;
  logic        padding;
  logic        dropping;
  logic        checking;
  logic        waiting;
  logic        computing;
  logic [5:0]  count;
  logic [5:0]  last_beat;
  logic        slot;
  logic        frame_error;
  logic        config_error;
  logic        done_pulse;
  logic        config_busy;
  logic        boundary;

  assign config_busy = checking || waiting || computing;
  assign boundary = !in_block && !padding && !dropping && !config_busy;
  assign hold_port = drain_wait || crossing_rst || config_busy || (boundary && !claim_ready);

  sge_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // configuration in force
  logic [84:3] config_raw;
  logic [39:3] base;
  logic [5:0]  config_last_beat;
  logic [5:0]  bank_pos;
  logic [5:0]  bank_width;
  logic [5:0]  row_pos;
  logic [5:0]  row_width;
  logic [5:0]  col_pos;
  logic [5:0]  col_width;
  logic [8:0]  block_len;
  logic        config_valid;

  assign bank_pos = config_raw[45:40];
  assign bank_width = config_raw[51:46];
  assign row_pos = config_raw[57:52];
  assign row_width = config_raw[63:58];
  assign col_pos = config_raw[69:64];
  assign col_width = config_raw[75:70];
  assign block_len = config_raw[84:76];

  // field checks
  logic [6:0] bank_end;
  logic [6:0] row_end;
  logic [6:0] col_end;
  logic       bank_fits;
  logic       row_fits;
  logic       col_fits;
  logic       bank_row_overlap;
  logic       bank_col_overlap;
  logic       row_col_overlap;
  logic       length_ok;

  assign bank_end = {1'b0, bank_pos} + {1'b0, bank_width};
  assign row_end = {1'b0, row_pos} + {1'b0, row_width};
  assign col_end = {1'b0, col_pos} + {1'b0, col_width};
  assign bank_fits = (bank_width == 6'd0) || (bank_end <= 7'd34);
  assign row_fits = (row_width == 6'd0) || (row_end <= 7'd34);
  assign col_fits = (col_width == 6'd0) || (col_end <= 7'd34);
  assign bank_row_overlap = (bank_width != 6'd0) && (row_width != 6'd0)
                            && ({1'b0, bank_pos} < row_end) && ({1'b0, row_pos} < bank_end);
  assign bank_col_overlap = (bank_width != 6'd0) && (col_width != 6'd0)
                            && ({1'b0, bank_pos} < col_end) && ({1'b0, col_pos} < bank_end);
  assign row_col_overlap = (row_width != 6'd0) && (col_width != 6'd0)
                           && ({1'b0, row_pos} < col_end) && ({1'b0, col_pos} < row_end);
  assign length_ok = (block_len[1:0] == 2'b00) && (block_len != 9'd0) && (block_len <= 9'd256);
  assign config_valid = bank_fits && row_fits && col_fits && length_ok
                        && !bank_row_overlap && !bank_col_overlap && !row_col_overlap;

  // beat parsing
  logic        out_free;
  logic        start_block;
  logic        take_config;
  logic        block_beat;
  logic        emit_pad;
  logic        emit;
  logic [5:0]  beat_at;
  logic [5:0]  block_last_beat;
  logic        at_end;
  logic        start_compute;
  logic [5:0]  emit_number;

  assign out_free = !beat_valid || beat_ready;
  assign start_block = boundary && head_valid && !head_user && claim_ready && out_free;
  assign take_config = boundary && head_valid && head_user;
  assign block_beat = start_block || (in_block && head_valid && out_free);
  assign emit_pad = padding && out_free;
  assign emit = block_beat || emit_pad;
  assign take = block_beat || take_config || (dropping && head_valid);
  assign beat_at = in_block ? count : 6'd0;
  assign block_last_beat = in_block ? last_beat : config_last_beat;
  assign at_end = beat_at == block_last_beat;
  assign emit_number = padding ? count : beat_at;
  assign start_compute = waiting && !beat_valid && !addr_busy;

  assign claim_valid = start_block;
  assign claim_last_beat = config_last_beat;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      in_block <= 1'b0;
      padding <= 1'b0;
      dropping <= 1'b0;
      checking <= 1'b0;
      waiting <= 1'b0;
      count <= '0;
      last_beat <= '0;
      slot <= 1'b0;
      frame_error <= 1'b0;
      config_error <= 1'b0;
      ingest_real_last_beat <= '0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= emit && (emit_number == 6'd63);

      if (start_block) begin
        slot <= claim_slot;
        last_beat <= config_last_beat;
        frame_error <= config_error;
        config_error <= 1'b0;
      end

      if (block_beat) begin
        if (at_end) begin
          in_block <= 1'b0;
          padding <= beat_at != 6'd63;
          dropping <= !head_last;
          ingest_real_last_beat <= beat_at;
          if (!head_last || (in_block && head_user)) begin
            frame_error <= 1'b1;
          end
        end else if (head_last) begin
          in_block <= 1'b0;
          padding <= 1'b1;
          ingest_real_last_beat <= beat_at;
          frame_error <= 1'b1;
        end else begin
          in_block <= 1'b1;
          if (in_block && head_user) begin
            frame_error <= 1'b1;
          end
        end
        count <= beat_at + 6'd1;
      end else if (emit_pad) begin
        count <= count + 6'd1;
        if (count == 6'd63) begin
          padding <= 1'b0;
        end
      end

      if (dropping && head_valid && head_last) begin
        dropping <= 1'b0;
      end

      if (take_config) begin
        checking <= head_last;
        dropping <= !head_last;
        config_error <= config_error || !head_last;
      end

      if (checking) begin
        checking <= 1'b0;
        waiting <= config_valid;
        config_error <= config_error || !config_valid;
      end

      if (start_compute) begin
        waiting <= 1'b0;
      end
    end
  end

  // beat to the address unit
  logic out_clk;

  sge_clock_gate u_out_gate (
    .clk         (unit_clk),
    .enable      (emit || rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (out_free) begin
      beat_valid <= emit;
    end
  end

  always_ff @(posedge out_clk) begin
    beat_index <= emit_pad ? '0 : head_data;
    beat_pad <= emit_pad;
    beat_number <= emit_number;
    beat_slot <= start_block ? claim_slot : slot;
    beat_last <= emit_number == 6'd63;
  end

  assign ingest_done = done_pulse;
  assign ingest_frame_error = frame_error;

  // configuration registers
  logic config_clk;

  sge_clock_gate u_config_gate (
    .clk         (unit_clk),
    .enable      ((take_config && head_last) || start_compute || rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      config_raw <= '0;
      base <= '0;
      config_last_beat <= 6'd63;
    end else if (start_compute) begin
      base <= config_raw[39:3];
      config_last_beat <= block_len[7:2] - 6'd1;
    end else begin
      config_raw <= head_data[84:3];
    end
  end

  assign table_base = base;

  // permutation tables, two line bits a cycle
  logic         table_clk;
  logic [4:0]   step;
  logic [5:0]   remainder;
  logic         write_active;
  logic [4:0]   write_step;
  logic [5:0]   bank_offset;
  logic [5:0]   row_offset;
  logic [5:0]   col_offset;
  logic [6:0]   bank_stop;
  logic [6:0]   row_stop;
  logic [6:0]   col_stop;
  logic [5:0]   remainder_one;
  logic [5:0]   remainder_two;
  logic [203:0] inverse_table;
  logic [5:0]   select_table [34];
  logic [5:0]   line_bit [2];
  logic         in_field [2];
  logic [5:0]   inverse_entry [2];
  logic [5:0]   written_bit [2];
  logic [5:0]   written_key [2];

  sge_clock_gate u_table_gate (
    .clk         (unit_clk),
    .enable      (start_compute || computing || rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  for (genvar j = 0; j < 2; j++) begin : g_walk
    logic in_bank;
    logic in_row;
    logic in_col;
    logic [5:0] remainder_entry;

    assign line_bit[j] = {step, j[0]};
    assign in_bank = (line_bit[j] >= bank_pos) && ({1'b0, line_bit[j]} < bank_stop);
    assign in_row = (line_bit[j] >= row_pos) && ({1'b0, line_bit[j]} < row_stop);
    assign in_col = (line_bit[j] >= col_pos) && ({1'b0, line_bit[j]} < col_stop);
    assign in_field[j] = in_bank || in_row || in_col;

    if (j == 0) begin : g_first
      assign remainder_entry = remainder;
    end else begin : g_second
      assign remainder_entry = in_field[0] ? remainder : remainder_one;
    end

    always_comb begin
      if (in_bank) begin
        inverse_entry[j] = line_bit[j] + bank_offset;
      end else if (in_row) begin
        inverse_entry[j] = line_bit[j] + row_offset;
      end else if (in_col) begin
        inverse_entry[j] = line_bit[j] + col_offset;
      end else begin
        inverse_entry[j] = remainder_entry;
      end
    end
  end

  assign remainder_one = remainder + 6'd1;
  assign remainder_two = remainder + 6'd2;

  assign written_key[0] = inverse_table[197:192];
  assign written_key[1] = inverse_table[203:198];
  assign written_bit[0] = {write_step, 1'b0};
  assign written_bit[1] = {write_step, 1'b1};

  always_ff @(posedge table_clk) begin
    if (rst) begin
      computing <= 1'b0;
      step <= '0;
      remainder <= '0;
      write_active <= 1'b0;
      write_step <= '0;
      bank_offset <= '0;
      row_offset <= '0;
      col_offset <= '0;
      bank_stop <= '0;
      row_stop <= '0;
      col_stop <= '0;
      for (int i = 0; i < 34; i++) begin
        inverse_table[6*i +: 6] <= 6'(i);
        select_table[i] <= 6'(i);
      end
    end else if (start_compute) begin
      computing <= 1'b1;
      step <= '0;
      remainder <= '0;
      write_active <= 1'b0;
      bank_offset <= LINE_BITS - bank_width - bank_pos;
      row_offset <= LINE_BITS - bank_width - row_width - row_pos;
      col_offset <= LINE_BITS - bank_width - row_width - col_width - col_pos;
      bank_stop <= bank_end;
      row_stop <= row_end;
      col_stop <= col_end;
    end else if (computing) begin
      write_active <= step != 5'd17;
      write_step <= step;
      if (step != 5'd17) begin
        step <= step + 5'd1;
        case ({in_field[1], in_field[0]})
          2'b11: remainder <= remainder;
          2'b00: remainder <= remainder_two;
          default: remainder <= remainder_one;
        endcase
        inverse_table <= {inverse_entry[1], inverse_entry[0], inverse_table[203:12]};
      end else if (!write_active) begin
        computing <= 1'b0;
      end
      if (write_active) begin
        for (int k = 0; k < 34; k++) begin
          if (written_key[0] == 6'(k)) begin
            select_table[k] <= written_bit[0];
          end
          if (written_key[1] == 6'(k)) begin
            select_table[k] <= written_bit[1];
          end
        end
      end
    end
  end

  assign claim_inverse = inverse_table;

  for (genvar k = 0; k < 34; k++) begin : g_select
    assign key_select[6*k +: 6] = select_table[k];
  end

  assign busy = cap_valid || skid_valid || in_block || padding || config_busy
                || beat_valid || done_pulse;

endmodule
