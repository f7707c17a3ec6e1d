module sge_map_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        map_wr_en,
  input  logic        map_wr_slot,
  input  logic [5:0]  map_wr_addr,
  input  logic [63:0] map_wr_data,
  input  logic        map_rd_en,
  input  logic        map_rd_slot,
  input  logic [5:0]  map_rd_addr,
  output logic        map_rd_valid,
  output logic [63:0] map_rd_data
);

  logic [1:0]  macro_write;
  logic [1:0]  macro_read;
  logic [1:0]  macro_access;
  logic [1:0]  ce_q;
  logic [1:0]  we_q;
  logic [63:0] rd_out [2];

  logic read_valid_1;
  logic read_slot_1;
  logic read_valid_2;
  logic read_slot_2;
  logic output_clk;

  // a write wins if both ports ever meet on one macro
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_write[m] = map_wr_en && (map_wr_slot == m[0]);
      macro_read[m] = map_rd_en && (map_rd_slot == m[0]) && !macro_write[m];
      macro_access[m] = macro_write[m] || macro_read[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q <= macro_access;
      we_q <= macro_write;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic addr_clk;
    logic data_clk;
    logic macro_clk;
    logic [5:0]  addr_q;
    logic [63:0] wd_q;

    sge_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (macro_access[m] || rst),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    sge_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (macro_write[m] || rst),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    // the macro sees an edge only in cycles where its enable register is set
    sge_clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (ce_q[m] || rst),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= macro_write[m] ? map_wr_addr : map_rd_addr;
    end

    always_ff @(posedge data_clk) begin
      wd_q <= map_wr_data;
    end

    fakeram7_128x64 u_macro (
      .clk     (macro_clk),
      .ce_in   (ce_q[m]),
      .we_in   (we_q[m]),
      .addr_in ({1'b0, addr_q}),
      .wd_in   (wd_q),
      .rd_out  (rd_out[m])
    );
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      map_rd_valid <= 1'b0;
    end else begin
      read_valid_1 <= |macro_read;
      read_valid_2 <= read_valid_1;
      map_rd_valid <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_1 <= map_rd_slot;
    read_slot_2 <= read_slot_1;
  end

  sge_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_valid_2 || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    map_rd_data <= read_slot_2 ? rd_out[1] : rd_out[0];
  end

endmodule
