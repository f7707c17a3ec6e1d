module sge_perm_ram (
  input  logic         wr_clk,
  input  logic         rd_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   wr_en,
  input  logic [27:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic         rd_valid,
  output logic [255:0] rd_data
);

  logic [3:0]  write_enable;
  logic [6:0]  write_address [4];
  logic [63:0] write_data [4];
  logic        read_enable;
  logic [6:0]  read_address;
  logic        read_done;
  logic [63:0] read_word [4];

  // write port registers, one gate per bank
  always_ff @(posedge wr_clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      write_enable <= wr_en;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write_clk;

    sge_clock_gate u_write_gate (
      .clk         (wr_clk),
      .enable      (wr_en[b] | rst),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    logic [6:0]  address;
    logic [63:0] data;

    always_ff @(posedge write_clk) begin
      address <= wr_addr[7*b +: 7];
      data    <= wr_data[64*b +: 64];
    end

    assign write_address[b] = address;
    assign write_data[b] = data;

    fakeregfile_128x64 u_macro (
      .wclk      (wr_clk),
      .wen_in    (write_enable[b]),
      .waddr_in  (write_address[b]),
      .wdata_in  (write_data[b]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (rd_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_word[b])
    );
  end

  // read port registers
  logic read_address_clk;
  logic read_data_clk;

  sge_clock_gate u_read_address_gate (
    .clk         (rd_clk),
    .enable      (rd_en | rst),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  sge_clock_gate u_read_data_gate (
    .clk         (rd_clk),
    .enable      (read_done | rst),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge rd_clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_done   <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      read_enable <= rd_en;
      read_done   <= read_enable;
      rd_valid    <= read_done;
    end
  end

  always_ff @(posedge read_address_clk) begin
    read_address <= rd_addr;
  end

  always_ff @(posedge read_data_clk) begin
    rd_data <= {read_word[3], read_word[2], read_word[1], read_word[0]};
  end

endmodule
