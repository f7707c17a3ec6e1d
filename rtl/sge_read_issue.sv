module sge_read_issue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         unit_enable,
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic         issue_slot,
  input  logic [8:0]   issue_lines,
  input  logic [1:0]   issue_region,
  input  logic         issue_lost,
  input  logic [203:0] issue_inverse,
  output logic         list_rd_valid,
  input  logic         list_rd_ready,
  output logic [1:0]   list_rd_region,
  output logic [5:0]   list_rd_word,
  input  logic         list_rsp_valid,
  input  logic [183:0] list_rsp_data,
  output logic         list_free_valid,
  output logic         list_free_slot,
  output logic         ar_push_valid,
  input  logic         ar_push_ready,
  output logic [33:0]  ar_push_line,
  input  logic         lines_lost,
  output logic         busy
);

  logic unit_clk;

  sge_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // block state
  logic         active;
  logic         aborting;
  logic         freed;
  logic [1:0]   region;
  logic [8:0]   lines;
  logic [6:0]   words_total;
  logic [6:0]   requested;
  logic [6:0]   received;
  logic [8:0]   taken;
  logic [8:0]   pushed;
  logic [1:0]   key_index;
  logic         accept;
  logic         request;
  logic         last_word_in;
  logic         drained;
  logic         abort;

  // list word buffer, keys only
  logic [135:0] word_buffer [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   buffered;
  logic         store;
  logic         pop;

  // key and push stages
  logic         advance;
  logic         take_key;
  logic         last_key;
  logic         key_valid;
  logic [33:0]  key;
  logic [33:0]  head_key;
  logic [203:0] inverse;
  logic [33:0]  line;

  assign issue_ready = !active;
  assign accept = issue_valid && !active;
  assign abort = lines_lost && active;
  assign list_rd_region = region;
  assign list_rd_word = requested[5:0];

  assign request = active && !aborting && !abort && !list_rd_valid && (requested != words_total)
                   && ((7'(buffered) + requested - received) < 7'd2);
  assign last_word_in = list_rsp_valid && (received == words_total - 7'd1);
  assign store = list_rsp_valid && !aborting && !abort;
  assign drained = !list_rd_valid && (requested == received);

  assign advance = !ar_push_valid || ar_push_ready;
  assign head_key = word_buffer[read_pointer][34*key_index +: 34];
  assign last_key = taken == lines - 9'd1;
  assign take_key = active && !aborting && !abort && advance && (buffered != 2'd0) && (taken != lines);
  assign pop = take_key && ((key_index == 2'd3) || last_key);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      active <= 1'b0;
      aborting <= 1'b0;
      freed <= 1'b0;
      region <= '0;
      lines <= '0;
      words_total <= '0;
      requested <= '0;
      received <= '0;
      taken <= '0;
      pushed <= '0;
      key_index <= '0;
      list_rd_valid <= 1'b0;
      list_free_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffered <= '0;
    end else begin
      list_free_valid <= 1'b0;

      if (accept) begin
        active <= 1'b1;
        aborting <= issue_lost || lines_lost;
        freed <= 1'b0;
        region <= issue_region;
        lines <= issue_lines;
        words_total <= 7'((10'(issue_lines) + 10'd3) >> 2);
        requested <= '0;
        received <= '0;
        taken <= '0;
        pushed <= '0;
        key_index <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        buffered <= '0;
      end

      if (abort) begin
        aborting <= 1'b1;
      end

      // list reads
      if (request) begin
        list_rd_valid <= 1'b1;
      end else if (list_rd_ready) begin
        list_rd_valid <= 1'b0;
      end
      if (list_rd_valid && list_rd_ready) begin
        requested <= requested + 7'd1;
      end

      if (list_rsp_valid) begin
        received <= received + 7'd1;
      end
      if (active && last_word_in && !freed) begin
        list_free_valid <= 1'b1;
        freed <= 1'b1;
      end

      // buffer pointers
      if (store) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (aborting || abort) begin
        buffered <= '0;
      end else begin
        buffered <= buffered + {1'b0, store} - {1'b0, pop};
      end

      if (take_key) begin
        taken <= taken + 9'd1;
        key_index <= pop ? 2'd0 : key_index + 2'd1;
      end
      if (ar_push_valid && ar_push_ready) begin
        pushed <= pushed + 9'd1;
      end

      // block end
      if (active && !aborting && ar_push_valid && ar_push_ready && (pushed == lines - 9'd1)) begin
        active <= 1'b0;
      end
      if (active && aborting && drained) begin
        if (!freed) begin
          list_free_valid <= 1'b1;
        end
        freed <= 1'b1;
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      list_free_slot <= 1'b0;
    end else if (accept) begin
      list_free_slot <= issue_slot;
    end
  end

  // buffer entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;
    logic [135:0] keys;

    sge_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      ((store && (write_pointer == e[0])) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int k = 0; k < 4; k++) begin
        keys[34*k +: 34] <= list_rsp_data[46*k + 11 +: 34];
      end
    end

    assign word_buffer[e] = keys;
  end

  // inverse table of the block
  logic inverse_clk;

  sge_clock_gate u_inverse_gate (
    .clk         (unit_clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gated_clk   (inverse_clk)
  );

  always_ff @(posedge inverse_clk) begin
    inverse <= issue_inverse;
  end

  // key then line address
  logic key_clk;
  logic line_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      ar_push_valid <= 1'b0;
    end else if (aborting || abort) begin
      key_valid <= 1'b0;
      ar_push_valid <= 1'b0;
    end else if (advance) begin
      key_valid <= take_key;
      ar_push_valid <= key_valid;
    end
  end

  sge_clock_gate u_key_gate (
    .clk         (unit_clk),
    .enable      (take_key || rst),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  sge_clock_gate u_line_gate (
    .clk         (unit_clk),
    .enable      ((advance && key_valid) || rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= head_key;
  end

  always_comb begin
    for (int i = 0; i < 34; i++) begin
      line[i] = 1'(64'(key) >> inverse[6*i +: 6]);
    end
  end

  always_ff @(posedge line_clk) begin
    ar_push_line <= line;
  end

  assign busy = active || list_free_valid || ar_push_valid;

endmodule
