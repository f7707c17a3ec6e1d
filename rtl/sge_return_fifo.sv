module sge_return_fifo (
  input  logic         core_clk,
  input  logic         mc_clk,
  input  logic         mc_unit_clk,
  input  logic         scan_en,

  input  logic         mc_xing_rst,
  input  logic         mc_pointer_clear,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_error,
  output logic         write_full,
  output logic         write_busy,
  output logic         mc_peer_zero,

  input  logic         core_xing_rst,
  input  logic         core_pointer_clear,
  output logic         core_peer_zero,
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [255:0] ret_data,
  output logic         ret_error
);

  localparam int READS_AHEAD = 5;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      from_gray[i] = ^(value >> i);
    end
  endfunction

  logic         write_pointer_clk;
  logic         error_clk;
  logic [6:0]   write_binary;
  logic [6:0]   write_gray;
  logic         write_publish;
  logic [6:0]   read_gray_seen;
  logic [6:0]   read_seen_binary;
  logic         ram_write_busy;
  logic [63:0]  error_store;

  logic         return_clk;
  logic         head_clk;
  logic [6:0]   read_binary;
  logic [6:0]   read_gray;
  logic         read_publish;
  logic [6:0]   write_gray_seen;
  logic [6:0]   write_seen_binary;
  logic         not_empty;
  logic [2:0]   outstanding;
  logic         issue;
  logic         pop;
  logic         error_first;
  logic         error_second;
  logic         error_third;
  logic         incoming_valid;
  logic [255:0] incoming_data;
  logic [256:0] ring [4];
  logic [1:0]   ring_write_index;
  logic [1:0]   ring_read_index;
  logic [2:0]   ring_count;
  logic         ring_has;
  logic         ring_write;
  logic         ring_read;
  logic         head_valid;
  logic         head_free;
  logic         head_load;

  // write pointer and full, mc side
  sge_sync #(.WIDTH(7)) u_read_sync (
    .clk      (mc_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  assign read_seen_binary = from_gray(read_gray_seen);
  assign write_full = (write_binary[6] != read_seen_binary[6]) && (write_binary[5:0] == read_seen_binary[5:0]);
  assign mc_peer_zero = (read_gray_seen == 7'd0);
  assign write_busy = ram_write_busy || write_publish;

  sge_clock_gate u_write_pointer_gate (
    .clk         (mc_unit_clk),
    .enable      (write_valid || write_publish || mc_xing_rst),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  // The pointer is published one edge after the slot is taken, on the edge
  // that writes the macros, so the core never sees a beat before it is stored.
  always_ff @(posedge write_pointer_clk) begin
    if (mc_pointer_clear) begin
      write_binary <= 7'd0;
      write_gray <= 7'd0;
      write_publish <= 1'b0;
    end else begin
      write_binary <= write_binary + {6'd0, write_valid};
      write_publish <= write_valid;
      if (write_publish && !mc_xing_rst) begin
        write_gray <= to_gray(write_binary);
      end
    end
  end

  // error side bits
  sge_clock_gate u_error_gate (
    .clk         (mc_unit_clk),
    .enable      (write_valid || mc_xing_rst),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (write_valid) begin
      error_store[write_binary[5:0]] <= write_error;
    end
  end

  // beat store
  sge_return_ram u_ram (
    .wr_clk       (mc_unit_clk),
    .wr_rst       (mc_xing_rst),
    .wr_gate_open (mc_xing_rst),
    .wr_enable    (write_valid),
    .wr_address   (write_binary[5:0]),
    .wr_data      (write_data),
    .wr_busy      (ram_write_busy),
    .rd_clk       (return_clk),
    .rd_rst       (core_xing_rst),
    .rd_gate_open (core_xing_rst),
    .rd_enable    (issue),
    .rd_address   (read_binary[5:0]),
    .rd_valid     (incoming_valid),
    .rd_data      (incoming_data),
    .scan_en      (scan_en)
  );

  // read issue, core side
  sge_sync #(.WIDTH(7)) u_write_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  assign write_seen_binary = from_gray(write_gray_seen);
  assign not_empty = (write_seen_binary != read_binary);
  assign core_peer_zero = (write_gray_seen == 7'd0);
  assign issue = not_empty && (outstanding != 3'(READS_AHEAD)) && !core_xing_rst;

  sge_clock_gate u_return_gate (
    .clk         (core_clk),
    .enable      (not_empty || (outstanding != 3'd0) || read_publish || core_xing_rst),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  // the slot is released on the edge that reads the macros
  always_ff @(posedge return_clk) begin
    if (core_pointer_clear) begin
      read_binary <= 7'd0;
      read_gray <= 7'd0;
      read_publish <= 1'b0;
    end else begin
      read_binary <= read_binary + {6'd0, issue};
      read_publish <= issue;
      if (read_publish && !core_xing_rst) begin
        read_gray <= to_gray(read_binary);
      end
    end
  end

  always_ff @(posedge return_clk) begin
    if (core_xing_rst) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, issue} - {2'd0, pop};
    end
  end

  // error bit alongside the macro read
  always_ff @(posedge return_clk) begin
    if (issue) begin
      error_first <= error_store[read_binary[5:0]];
    end
    error_second <= error_first;
    error_third <= error_second;
  end

  // first-word-fall-through output
  assign ret_valid = head_valid && !core_xing_rst;
  assign pop = ret_valid && ret_ready;
  assign ring_has = (ring_count != 3'd0);
  assign head_free = !head_valid || pop;
  assign head_load = head_free && (ring_has || incoming_valid);
  assign ring_read = head_free && ring_has;
  assign ring_write = incoming_valid && !(head_free && !ring_has);

  always_ff @(posedge return_clk) begin
    if (core_xing_rst) begin
      head_valid <= 1'b0;
      ring_count <= 3'd0;
      ring_write_index <= 2'd0;
      ring_read_index <= 2'd0;
    end else begin
      head_valid <= head_load || (head_valid && !pop);
      ring_count <= ring_count + {2'd0, ring_write} - {2'd0, ring_read};
      ring_write_index <= ring_write_index + {1'b0, ring_write};
      ring_read_index <= ring_read_index + {1'b0, ring_read};
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_ring
    logic         entry_clk;
    logic [256:0] entry;

    sge_clock_gate u_entry_gate (
      .clk         (return_clk),
      .enable      ((ring_write && (ring_write_index == 2'(e))) || core_xing_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {error_third, incoming_data};
    end

    assign ring[e] = entry;
  end

  sge_clock_gate u_head_gate (
    .clk         (return_clk),
    .enable      (head_load || core_xing_rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (ring_has) begin
      {ret_error, ret_data} <= ring[ring_read_index];
    end else begin
      {ret_error, ret_data} <= {error_third, incoming_data};
    end
  end

endmodule
