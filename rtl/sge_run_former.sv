module sge_run_former #(
  parameter int RUN_WIDTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ent_valid,
  output logic         ent_ready,
  input  logic [183:0] ent_data,
  input  logic         ent_slot,
  input  logic         ent_last,

  output logic         write_valid,
  input  logic         write_ready,
  output logic         write_slot,
  output logic [5:0]   write_word,
  output logic [183:0] write_data,

  output logic         formed_valid,
  output logic         formed_slot,

  output logic         busy
);

  localparam int QUEUE_DEPTH = 4;

  // ascending compare-exchange on {pad, key}
  function automatic logic [91:0] order(input logic [45:0] first, input logic [45:0] second);
    if (first[45:11] > second[45:11]) begin
      return {first, second};
    end
    return {second, first};
  endfunction

  logic        advance;
  logic [5:0]  beat;

  logic        valid_0;
  logic [45:0] stage_0 [4];
  logic        slot_0;
  logic [5:0]  word_0;

  logic        valid_1;
  logic [45:0] stage_1 [4];
  logic        slot_1;
  logic [5:0]  word_1;

  logic        valid_2;
  logic [45:0] stage_2 [4];
  logic        slot_2;
  logic [5:0]  word_2;

  logic [45:0] sorted_2 [4];

  logic [45:0] queue_data [QUEUE_DEPTH][4];
  logic        queue_slot [QUEUE_DEPTH];
  logic [5:0]  queue_word [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  push_count;
  logic        pop;
  logic [45:0] push_entry [2][4];
  logic        push_slot;
  logic [5:0]  push_word [2];

  logic        pipeline_busy;
  logic        busy_next;

  // the queue count alone throttles the pipeline, so no stall reaches back
  // from the run buffers in the same cycle
  assign advance = queue_count <= 3'(QUEUE_DEPTH - 2);
  assign ent_ready = advance;

  // beat counter
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (ent_valid && ent_ready) begin
      beat <= ent_last ? 6'd0 : beat + 6'd1;
    end
  end

  // input register
  logic gated_0;

  sge_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      ((advance && ent_valid) || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_0)
  );

  always_ff @(posedge gated_0) begin
    for (int i = 0; i < 4; i++) begin
      stage_0[i] <= ent_data[46*i +: 46];
    end
    slot_0 <= ent_slot;
    word_0 <= beat;
  end

  // four-input sort, first level
  logic gated_1;

  sge_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      ((advance && valid_0) || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_1)
  );

  always_ff @(posedge gated_1) begin
    {stage_1[1], stage_1[0]} <= order(stage_0[0], stage_0[1]);
    {stage_1[3], stage_1[2]} <= order(stage_0[2], stage_0[3]);
    slot_1 <= slot_0;
    word_1 <= word_0;
  end

  // four-input sort, second level
  logic gated_2;

  sge_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      ((advance && valid_1) || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_2)
  );

  always_ff @(posedge gated_2) begin
    {stage_2[2], stage_2[0]} <= order(stage_1[0], stage_1[2]);
    {stage_2[3], stage_2[1]} <= order(stage_1[1], stage_1[3]);
    slot_2 <= slot_1;
    word_2 <= word_1;
  end

  // four-input sort, last level
  always_comb begin
    sorted_2[0] = stage_2[0];
    {sorted_2[2], sorted_2[1]} = order(stage_2[1], stage_2[2]);
    sorted_2[3] = stage_2[3];
  end

  generate
    if (RUN_WIDTH == 4) begin : g_run4

      assign push_count = (advance && valid_2) ? 2'd1 : 2'd0;
      assign push_slot = slot_2;
      assign push_word[0] = word_2;
      assign push_word[1] = word_2;

      always_comb begin
        for (int i = 0; i < 4; i++) begin
          push_entry[0][i] = sorted_2[i];
          push_entry[1][i] = sorted_2[i];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_0 <= 1'b0;
          valid_1 <= 1'b0;
          valid_2 <= 1'b0;
        end else if (advance) begin
          valid_0 <= ent_valid;
          valid_1 <= valid_0;
          valid_2 <= valid_1;
        end
      end

      assign pipeline_busy = valid_0 || valid_1 || valid_2;

    end else begin : g_run8

      logic        valid_3;
      logic [45:0] stage_3 [4];
      logic        slot_3;
      logic [5:0]  word_3;

      logic [45:0] held [4];

      logic        valid_4;
      logic [45:0] stage_4 [8];
      logic        slot_4;
      logic [5:0]  word_4;

      logic        valid_5;
      logic [45:0] stage_5 [8];
      logic        slot_5;
      logic [5:0]  word_5;

      logic [45:0] merged_5 [8];

      // four-input sort, output register
      logic gated_3;

      sge_clock_gate u_gate_3 (
        .clk         (clk),
        .enable      ((advance && valid_2) || rst),
        .test_enable (scan_en),
        .gated_clk   (gated_3)
      );

      always_ff @(posedge gated_3) begin
        stage_3 <= sorted_2;
        slot_3 <= slot_2;
        word_3 <= word_2;
      end

      // even beat waits for its partner
      logic gated_held;

      sge_clock_gate u_gate_held (
        .clk         (clk),
        .enable      ((advance && valid_3 && !word_3[0]) || rst),
        .test_enable (scan_en),
        .gated_clk   (gated_held)
      );

      always_ff @(posedge gated_held) begin
        held <= stage_3;
      end

      // odd-even merge of two sorted fours, first level
      logic gated_4;

      sge_clock_gate u_gate_4 (
        .clk         (clk),
        .enable      ((advance && valid_3 && word_3[0]) || rst),
        .test_enable (scan_en),
        .gated_clk   (gated_4)
      );

      always_ff @(posedge gated_4) begin
        for (int i = 0; i < 4; i++) begin
          {stage_4[i + 4], stage_4[i]} <= order(held[i], stage_3[i]);
        end
        slot_4 <= slot_3;
        word_4 <= word_3;
      end

      // second level
      logic gated_5;

      sge_clock_gate u_gate_5 (
        .clk         (clk),
        .enable      ((advance && valid_4) || rst),
        .test_enable (scan_en),
        .gated_clk   (gated_5)
      );

      always_ff @(posedge gated_5) begin
        stage_5[0] <= stage_4[0];
        stage_5[1] <= stage_4[1];
        {stage_5[4], stage_5[2]} <= order(stage_4[2], stage_4[4]);
        {stage_5[5], stage_5[3]} <= order(stage_4[3], stage_4[5]);
        stage_5[6] <= stage_4[6];
        stage_5[7] <= stage_4[7];
        slot_5 <= slot_4;
        word_5 <= word_4;
      end

      // last level, written straight into the queue
      always_comb begin
        merged_5[0] = stage_5[0];
        {merged_5[2], merged_5[1]} = order(stage_5[1], stage_5[2]);
        {merged_5[4], merged_5[3]} = order(stage_5[3], stage_5[4]);
        {merged_5[6], merged_5[5]} = order(stage_5[5], stage_5[6]);
        merged_5[7] = stage_5[7];
      end

      assign push_count = (advance && valid_5) ? 2'd2 : 2'd0;
      assign push_slot = slot_5;
      assign push_word[0] = {word_5[5:1], 1'b0};
      assign push_word[1] = word_5;

      always_comb begin
        for (int i = 0; i < 4; i++) begin
          push_entry[0][i] = merged_5[i];
          push_entry[1][i] = merged_5[i + 4];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_0 <= 1'b0;
          valid_1 <= 1'b0;
          valid_2 <= 1'b0;
          valid_3 <= 1'b0;
          valid_4 <= 1'b0;
          valid_5 <= 1'b0;
        end else if (advance) begin
          valid_0 <= ent_valid;
          valid_1 <= valid_0;
          valid_2 <= valid_1;
          valid_3 <= valid_2;
          valid_4 <= valid_3 && word_3[0];
          valid_5 <= valid_4;
        end
      end

      assign pipeline_busy = valid_0 || valid_1 || valid_2 || valid_3 || valid_4 || valid_5;

    end
  endgenerate

  // write queue
  assign pop = write_valid && write_ready;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic first_push;
    logic second_push;
    logic gated_queue;

    assign first_push = (push_count != 2'd0) && (queue_write == 2'(q));
    assign second_push = (push_count == 2'd2) && (queue_write + 2'd1 == 2'(q));

    sge_clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (first_push || second_push || rst),
      .test_enable (scan_en),
      .gated_clk   (gated_queue)
    );

    logic [45:0] data_q [4];
    logic [5:0]  word_q;
    logic        slot_q;

    always_ff @(posedge gated_queue) begin
      data_q <= second_push ? push_entry[1] : push_entry[0];
      word_q <= second_push ? push_word[1] : push_word[0];
      slot_q <= push_slot;
    end

    assign queue_data[q] = data_q;
    assign queue_word[q] = word_q;
    assign queue_slot[q] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + 3'(push_count) - 3'(pop);
      queue_write <= queue_write + push_count;
      queue_read <= queue_read + 2'(pop);
    end
  end

  assign write_valid = queue_count != 3'd0;
  assign write_slot = queue_slot[queue_read];
  assign write_word = queue_word[queue_read];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_data[46*i +: 46] = queue_data[queue_read][i];
    end
  end

  // block written
  always_ff @(posedge clk) begin
    if (rst) begin
      formed_valid <= 1'b0;
      formed_slot <= 1'b0;
    end else begin
      formed_valid <= pop && (write_word == 6'd63);
      if (pop && (write_word == 6'd63)) begin
        formed_slot <= write_slot;
      end
    end
  end

  // busy holds the unit gate open for the cycle after every accepted beat
  assign busy_next = (ent_valid && ent_ready) || pipeline_busy || (push_count != 2'd0)
                   || (queue_count > 3'(pop)) || (pop && (write_word == 6'd63));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

endmodule
