module sge_return_ram (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_gate_open,
  input  logic         wr_enable,
  input  logic [5:0]   wr_address,
  input  logic [255:0] wr_data,
  output logic         wr_busy,

  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_gate_open,
  input  logic         rd_enable,
  input  logic [5:0]   rd_address,
  output logic         rd_valid,
  output logic [255:0] rd_data,

  input  logic         scan_en
);

  logic [3:0] write_pending;
  logic [3:0] read_pending;
  logic       read_launched;

  // read launch and result valid
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_launched <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_launched <= read_pending[0];
      rd_valid <= read_launched;
    end
  end

  assign wr_busy = |write_pending;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        write_reg_clk;
    logic        write_macro_clk;
    logic        read_reg_clk;
    logic        read_macro_clk;
    logic        result_clk;
    logic [5:0]  write_address_q;
    logic [63:0] write_data_q;
    logic [5:0]  read_address_q;
    logic [63:0] macro_data;
    logic [63:0] result_q;

    // write side
    sge_clock_gate u_write_reg_gate (
      .clk         (wr_clk),
      .enable      (wr_enable || wr_gate_open),
      .test_enable (scan_en),
      .gated_clk   (write_reg_clk)
    );

    always_ff @(posedge write_reg_clk) begin
      write_address_q <= wr_address;
      write_data_q <= wr_data[64*s +: 64];
    end

    always_ff @(posedge wr_clk) begin
      if (wr_rst) begin
        write_pending[s] <= 1'b0;
      end else begin
        write_pending[s] <= wr_enable;
      end
    end

    sge_clock_gate u_write_macro_gate (
      .clk         (wr_clk),
      .enable      (write_pending[s] || wr_gate_open),
      .test_enable (scan_en),
      .gated_clk   (write_macro_clk)
    );

    // read side
    sge_clock_gate u_read_reg_gate (
      .clk         (rd_clk),
      .enable      (rd_enable || rd_gate_open),
      .test_enable (scan_en),
      .gated_clk   (read_reg_clk)
    );

    always_ff @(posedge read_reg_clk) begin
      read_address_q <= rd_address;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_rst) begin
        read_pending[s] <= 1'b0;
      end else begin
        read_pending[s] <= rd_enable;
      end
    end

    sge_clock_gate u_read_macro_gate (
      .clk         (rd_clk),
      .enable      (read_pending[s] || rd_gate_open),
      .test_enable (scan_en),
      .gated_clk   (read_macro_clk)
    );

    fakeregfile_64x64 u_macro (
      .wclk      (write_macro_clk),
      .wen_in    (write_pending[s]),
      .waddr_in  (write_address_q),
      .wdata_in  (write_data_q),
      .wmask_in  ({64{1'b1}}),
      .rclk      (read_macro_clk),
      .ren_in    (read_pending[s]),
      .raddr_in  (read_address_q),
      .rdata_out (macro_data)
    );

    // output register
    sge_clock_gate u_result_gate (
      .clk         (rd_clk),
      .enable      (read_launched || rd_gate_open),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= macro_data;
    end

    assign rd_data[64*s +: 64] = result_q;
  end

endmodule
