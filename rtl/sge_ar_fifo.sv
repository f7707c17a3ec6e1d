module sge_ar_fifo (
  input  logic        core_clk,
  input  logic        mc_clk,
  input  logic        mc_unit_clk,
  input  logic        scan_en,

  input  logic        core_xing_rst,
  input  logic        core_pointer_clear,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [33:0] push_line,
  output logic        core_peer_zero,

  input  logic        mc_xing_rst,
  input  logic        mc_pointer_clear,
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [33:0] pop_line,
  output logic        mc_peer_zero
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    for (int i = 0; i < 5; i++) begin
      from_gray[i] = ^(value >> i);
    end
  endfunction

  logic [33:0] storage [16];

  logic       core_pointer_clk;
  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] read_seen_binary;
  logic       full;
  logic       push;

  logic       mc_pointer_clk;
  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] write_gray_seen;
  logic       pop;

  // core side
  sge_sync #(.WIDTH(5)) u_read_sync (
    .clk      (core_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  assign read_seen_binary = from_gray(read_gray_seen);
  assign full = (write_binary[4] != read_seen_binary[4]) && (write_binary[3:0] == read_seen_binary[3:0]);
  assign push_ready = !core_xing_rst && !full;
  assign push = push_valid && push_ready;
  assign core_peer_zero = (read_gray_seen == 5'd0);

  sge_clock_gate u_core_pointer_gate (
    .clk         (core_clk),
    .enable      (push || core_xing_rst),
    .test_enable (scan_en),
    .gated_clk   (core_pointer_clk)
  );

  always_ff @(posedge core_pointer_clk) begin
    if (core_pointer_clear) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (push) begin
      write_binary <= write_binary + 5'd1;
      write_gray <= to_gray(write_binary + 5'd1);
    end
  end

  // storage
  // These gates are not forced open by the resets. The entries have no reset,
  // and a forced load during a core reset could change an entry that the
  // memory side reads before the reset reaches it.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        entry_clk;
    logic [33:0] entry;

    sge_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (push && (write_binary[3:0] == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_line;
    end

    assign storage[e] = entry;
  end

  // mc side
  sge_sync #(.WIDTH(5)) u_write_sync (
    .clk      (mc_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  assign pop_valid = (write_gray_seen != read_gray) && !mc_xing_rst;
  assign pop = pop_valid && pop_ready;
  assign pop_line = storage[read_binary[3:0]];
  assign mc_peer_zero = (write_gray_seen == 5'd0);

  sge_clock_gate u_mc_pointer_gate (
    .clk         (mc_unit_clk),
    .enable      (pop || mc_xing_rst),
    .test_enable (scan_en),
    .gated_clk   (mc_pointer_clk)
  );

  always_ff @(posedge mc_pointer_clk) begin
    if (mc_pointer_clear) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else if (pop) begin
      read_binary <= read_binary + 5'd1;
      read_gray <= to_gray(read_binary + 5'd1);
    end
  end

endmodule
