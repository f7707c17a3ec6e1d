module sge_block_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         crossing_rst,
  input  logic         scan_en,
  input  logic         lines_lost,

  output logic         claim_ready,
  output logic         claim_slot,
  input  logic         claim_valid,
  input  logic [5:0]   claim_last_beat,
  input  logic [203:0] claim_inverse,
  input  logic         ingest_done,
  input  logic [5:0]   ingest_real_last_beat,
  input  logic         ingest_frame_error,
  input  logic         ingress_busy,
  input  logic         addr_busy,

  input  logic         formed_valid,
  input  logic         formed_slot,
  output logic         sort_start_valid,
  input  logic         sort_start_ready,
  output logic         sort_start_slot,
  output logic [1:0]   map_free,
  input  logic         sort_done_valid,
  input  logic         sort_done_slot,
  input  logic [8:0]   sort_done_lines,
  input  logic [1:0]   sort_done_region,
  input  logic         former_busy,
  input  logic         merger_busy,

  output logic         issue_valid,
  input  logic         issue_ready,
  output logic         issue_slot,
  output logic [8:0]   issue_lines,
  output logic [1:0]   issue_region,
  output logic         issue_lost,
  output logic [203:0] issue_inverse,
  input  logic         list_free_valid,
  input  logic         list_free_slot,
  input  logic         issue_busy,

  output logic         scat_valid,
  input  logic         scat_ready,
  output logic         scat_slot,
  output logic [8:0]   scat_entries,
  output logic [8:0]   scat_lines,
  output logic [6:0]   scat_beats,
  output logic [6:0]   scat_real_beats,
  output logic         scat_frame_error,
  output logic         scat_lost,
  input  logic         scat_done_valid,
  input  logic         scat_done_slot,
  input  logic         scat_busy,
  input  logic         pack_done_valid,
  input  logic         pack_done_slot,
  input  logic         pack_busy,

  output logic         ingress_enable,
  output logic         addr_enable,
  output logic         former_enable,
  output logic         merger_enable,
  output logic         issue_enable,
  output logic         scatter_enable,
  output logic         packer_enable
);

  // slot progress
  logic [1:0] in_use;
  logic [1:0] ingested;
  logic [1:0] formed;
  logic [1:0] sort_started;
  logic [1:0] sorted;
  logic [1:0] issue_taken;
  logic [1:0] freed;
  logic [1:0] scat_taken;
  logic [1:0] lost;
  logic [1:0] map_busy;
  logic [1:0] perm_busy;

  logic claim_pointer;
  logic ingest_pointer;
  logic sort_pointer;
  logic issue_pointer;
  logic scat_pointer;

  logic sort_ready_now;
  logic issue_ready_now;
  logic scat_ready_now;
  logic sort_start;
  logic issue_start;
  logic scat_start;

  logic force_open;

  assign claim_ready = !in_use[claim_pointer];
  assign claim_slot = claim_pointer;

  assign sort_ready_now = in_use[sort_pointer] && ingested[sort_pointer] && formed[sort_pointer]
                          && !sort_started[sort_pointer];
  assign issue_ready_now = in_use[issue_pointer] && sorted[issue_pointer] && !issue_taken[issue_pointer];
  assign scat_ready_now = in_use[scat_pointer] && sorted[scat_pointer] && !scat_taken[scat_pointer]
                          && !perm_busy[scat_pointer];

  assign sort_start_valid = sort_ready_now;
  assign issue_valid = issue_ready_now;
  assign scat_valid = scat_ready_now;

  assign sort_start = sort_start_valid && sort_start_ready;
  assign issue_start = issue_valid && issue_ready;
  assign scat_start = scat_valid && scat_ready;

  assign sort_start_slot = sort_pointer;
  assign map_free = ~map_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
      ingested <= '0;
      formed <= '0;
      sort_started <= '0;
      sorted <= '0;
      issue_taken <= '0;
      freed <= '0;
      scat_taken <= '0;
      lost <= '0;
      map_busy <= '0;
      perm_busy <= '0;
      claim_pointer <= 1'b0;
      ingest_pointer <= 1'b0;
      sort_pointer <= 1'b0;
      issue_pointer <= 1'b0;
      scat_pointer <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (lines_lost && in_use[s] && sorted[s]) begin
          lost[s] <= 1'b1;
        end
        if (in_use[s] && freed[s] && scat_taken[s]) begin
          in_use[s] <= 1'b0;
        end
      end

      if (claim_valid) begin
        in_use[claim_pointer] <= 1'b1;
        ingested[claim_pointer] <= 1'b0;
        formed[claim_pointer] <= 1'b0;
        sort_started[claim_pointer] <= 1'b0;
        sorted[claim_pointer] <= 1'b0;
        issue_taken[claim_pointer] <= 1'b0;
        freed[claim_pointer] <= 1'b0;
        scat_taken[claim_pointer] <= 1'b0;
        lost[claim_pointer] <= 1'b0;
        claim_pointer <= !claim_pointer;
      end

      if (ingest_done) begin
        ingested[ingest_pointer] <= 1'b1;
        ingest_pointer <= !ingest_pointer;
      end

      if (formed_valid) begin
        formed[formed_slot] <= 1'b1;
      end

      if (sort_start) begin
        sort_started[sort_pointer] <= 1'b1;
        sort_pointer <= !sort_pointer;
      end

      if (sort_done_valid) begin
        sorted[sort_done_slot] <= 1'b1;
        map_busy[sort_done_slot] <= 1'b1;
      end

      if (issue_start) begin
        issue_taken[issue_pointer] <= 1'b1;
        issue_pointer <= !issue_pointer;
      end

      if (list_free_valid) begin
        freed[list_free_slot] <= 1'b1;
      end

      if (scat_start) begin
        scat_taken[scat_pointer] <= 1'b1;
        perm_busy[scat_pointer] <= 1'b1;
        scat_pointer <= !scat_pointer;
      end

      if (scat_done_valid) begin
        map_busy[scat_done_slot] <= 1'b0;
      end

      if (pack_done_valid) begin
        perm_busy[pack_done_slot] <= 1'b0;
      end
    end
  end

  // slot descriptors
  logic [5:0]   last_beat [2];
  logic [5:0]   real_last_beat [2];
  logic [1:0]   frame_error;
  logic [8:0]   lines [2];
  logic [1:0]   region [2];
  logic [203:0] inverse [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic claim_here;
    logic ingest_here;
    logic sort_here;
    logic claim_clk;
    logic done_clk;
    logic [5:0]   slot_last_beat;
    logic [203:0] slot_inverse;
    logic [5:0]   slot_real_last_beat;
    logic         slot_frame_error;
    logic [8:0]   slot_lines;
    logic [1:0]   slot_region;

    assign claim_here = claim_valid && (claim_pointer == s[0]);
    assign ingest_here = ingest_done && (ingest_pointer == s[0]);
    assign sort_here = sort_done_valid && (sort_done_slot == s[0]);

    sge_clock_gate u_claim_gate (
      .clk         (clk),
      .enable      (claim_here || rst),
      .test_enable (scan_en),
      .gated_clk   (claim_clk)
    );

    sge_clock_gate u_done_gate (
      .clk         (clk),
      .enable      (ingest_here || sort_here || rst),
      .test_enable (scan_en),
      .gated_clk   (done_clk)
    );

    always_ff @(posedge claim_clk) begin
      if (rst) begin
        slot_last_beat <= '0;
        slot_inverse <= '0;
      end else begin
        slot_last_beat <= claim_last_beat;
        slot_inverse <= claim_inverse;
      end
    end

    always_ff @(posedge done_clk) begin
      if (rst) begin
        slot_real_last_beat <= '0;
        slot_frame_error <= 1'b0;
        slot_lines <= '0;
        slot_region <= '0;
      end else begin
        if (ingest_here) begin
          slot_real_last_beat <= ingest_real_last_beat;
          slot_frame_error <= ingest_frame_error;
        end
        if (sort_here) begin
          slot_lines <= sort_done_lines;
          slot_region <= sort_done_region;
        end
      end
    end

    assign last_beat[s] = slot_last_beat;
    assign inverse[s] = slot_inverse;
    assign real_last_beat[s] = slot_real_last_beat;
    assign frame_error[s] = slot_frame_error;
    assign lines[s] = slot_lines;
    assign region[s] = slot_region;
  end

  assign issue_slot = issue_pointer;
  assign issue_lines = lines[issue_pointer];
  assign issue_region = region[issue_pointer];
  assign issue_lost = lost[issue_pointer];
  assign issue_inverse = inverse[issue_pointer];

  // a loss reported in the cycle of the hand-over still counts for the scatter
  assign scat_slot = scat_pointer;
  assign scat_entries = {7'(real_last_beat[scat_pointer]) + 7'd1, 2'b00};
  assign scat_lines = lines[scat_pointer];
  assign scat_beats = {1'b0, last_beat[scat_pointer]};
  assign scat_real_beats = {1'b0, real_last_beat[scat_pointer]};
  assign scat_frame_error = frame_error[scat_pointer];
  assign scat_lost = lost[scat_pointer] || lines_lost;

  // unit clock gates, each opened by the valid toward it or by the unit itself
  assign force_open = rst || crossing_rst;
  assign ingress_enable = ingress_busy || force_open;
  assign addr_enable = ingress_busy || addr_busy || force_open;
  assign former_enable = addr_busy || former_busy || force_open;
  assign merger_enable = sort_ready_now || merger_busy || force_open;
  assign issue_enable = issue_ready_now || issue_busy || force_open;
  assign scatter_enable = scat_ready_now || scat_busy || force_open;
  assign packer_enable = scat_busy || pack_busy || force_open;

endmodule
