module sge_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         scat_done_valid,
  input  logic         scat_done_slot,
  input  logic [6:0]   scat_done_beats,
  input  logic [6:0]   scat_done_real_beats,
  input  logic [1:0]   scat_done_status,

  output logic         perm_rd_en,
  output logic [6:0]   perm_rd_addr,
  input  logic         perm_rd_valid,
  input  logic [255:0] perm_rd_data,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  output logic         pack_done_valid,
  output logic         pack_done_slot,
  output logic         pack_busy
);

  // scattered blocks waiting, in order
  logic [1:0] block_valid;
  logic [1:0] block_slot;
  logic [6:0] block_beats [2];
  logic [6:0] block_real_beats [2];
  logic [1:0] block_status [2];
  logic       block_write;
  logic       block_read;

  for (genvar i = 0; i < 2; i++) begin : g_block
    logic block_clk;

    sge_clock_gate u_block_gate (
      .clk         (clk),
      .enable      ((scat_done_valid & (block_write == i)) | rst),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    logic       slot;
    logic [6:0] beats;
    logic [6:0] real_beats;
    logic [1:0] status;

    always_ff @(posedge block_clk) begin
      slot       <= scat_done_slot;
      beats      <= scat_done_beats;
      real_beats <= scat_done_real_beats;
      status     <= scat_done_status;
    end

    assign block_slot[i] = slot;
    assign block_beats[i] = beats;
    assign block_real_beats[i] = real_beats;
    assign block_status[i] = status;
  end

  // output and skid registers
  logic         out_valid;
  logic         out_last;
  logic         out_slot;
  logic [1:0]   out_user;
  logic [255:0] out_data;
  logic         skid_valid;
  logic         skid_last;
  logic         skid_slot;
  logic [1:0]   skid_user;
  logic [255:0] skid_data;

  // read issue, beats are read again after a drop
  logic       head_valid;
  logic       head_slot;
  logic [6:0] head_beats;
  logic [6:0] head_real_beats;
  logic [1:0] head_status;
  logic       block_tag;
  logic [6:0] issue_beat;
  logic [6:0] expect_beat;
  logic       issue;
  logic       rewind;

  assign head_valid = block_valid[block_read];
  assign head_slot = block_slot[block_read];
  assign head_beats = block_beats[block_read];
  assign head_real_beats = block_real_beats[block_read];
  assign head_status = block_status[block_read];

  assign issue = head_valid & (issue_beat <= head_beats) & !skid_valid & !rewind;
  assign perm_rd_en = issue;
  assign perm_rd_addr = {head_slot, issue_beat[5:0]};

  // beat tags, aligned with the three-cycle read
  logic [6:0] tag_beat [3];
  logic [2:0] tag_zero;
  logic [2:0] tag_last;
  logic [2:0] tag_block;

  always_ff @(posedge clk) begin
    tag_beat[0]  <= issue_beat;
    tag_zero[0]  <= issue_beat > head_real_beats;
    tag_last[0]  <= issue_beat == head_beats;
    tag_block[0] <= block_tag;
    for (int i = 1; i < 3; i++) begin
      tag_beat[i]  <= tag_beat[i-1];
      tag_zero[i]  <= tag_zero[i-1];
      tag_last[i]  <= tag_last[i-1];
      tag_block[i] <= tag_block[i-1];
    end
  end

  // port hold, the beat stays in the output register and is sent afterwards
  logic held;
  logic ready;
  logic port_valid;

  always_ff @(posedge clk) begin
    held <= hold;
  end

  assign ready = m_axis_tready & !held;

  // arrival
  logic         arrive;
  logic [255:0] arrive_data;
  logic [1:0]   arrive_user;
  logic         advance;
  logic         out_valid_next;
  logic         accept;
  logic         drop;
  logic         out_load;
  logic         skid_load;
  logic         block_end;

  assign arrive = perm_rd_valid & (tag_block[2] == block_tag) & (tag_beat[2] == expect_beat);
  assign arrive_data = tag_zero[2] ? '0 : perm_rd_data;
  assign arrive_user = tag_last[2] ? head_status : 2'b00;

  // m_axis_tready reaches only these load terms
  assign advance = !out_valid | ready;
  assign out_valid_next = advance ? (skid_valid | arrive) : out_valid;
  assign accept = arrive & (!skid_valid | ready);
  assign drop = arrive & !accept;
  assign out_load = advance & (skid_valid | arrive);
  assign skid_load = arrive & (skid_valid ? ready : !advance);
  assign block_end = accept & tag_last[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= '0;
      block_write <= 1'b0;
      block_read  <= 1'b0;
      block_tag   <= 1'b0;
      issue_beat  <= '0;
      expect_beat <= '0;
      rewind      <= 1'b0;
    end else begin
      if (scat_done_valid) begin
        block_valid[block_write] <= 1'b1;
        block_write              <= !block_write;
      end
      rewind <= drop;
      if (block_end) begin
        block_valid[block_read] <= 1'b0;
        block_read              <= !block_read;
        block_tag               <= !block_tag;
        issue_beat              <= '0;
        expect_beat             <= '0;
      end else begin
        if (accept) begin
          expect_beat <= expect_beat + 7'd1;
        end
        if (rewind) begin
          issue_beat <= expect_beat;
        end else if (issue) begin
          issue_beat <= issue_beat + 7'd1;
        end
      end
    end
  end

  logic out_clk;
  logic skid_clk;

  sge_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  sge_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // tlast and tuser are reset so that no control output is unknown after reset
  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_slot <= skid_slot;
    end else begin
      out_data <= arrive_data;
      out_slot <= head_slot;
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_last <= 1'b0;
      out_user <= 2'b00;
    end else if (skid_valid) begin
      out_last <= skid_last;
      out_user <= skid_user;
    end else begin
      out_last <= tag_last[2];
      out_user <= arrive_user;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= arrive_data;
    skid_last <= tag_last[2];
    skid_user <= arrive_user;
    skid_slot <= head_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid       <= 1'b0;
      port_valid      <= 1'b0;
      skid_valid      <= 1'b0;
      pack_done_valid <= 1'b0;
      pack_done_slot  <= 1'b0;
      pack_busy       <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      port_valid <= out_valid_next & !hold;
      if (skid_valid) begin
        skid_valid <= !ready | arrive;
      end else begin
        skid_valid <= arrive & !advance;
      end
      pack_done_valid <= out_valid & ready & out_last;
      if (out_valid & ready & out_last) begin
        pack_done_slot <= out_slot;
      end
      pack_busy <= scat_done_valid | (|block_valid) | out_valid | skid_valid | pack_done_valid | hold;
    end
  end

  assign m_axis_tdata = out_data;
  assign m_axis_tvalid = port_valid;
  assign m_axis_tlast = out_last;
  assign m_axis_tuser = out_user;

endmodule
