module sge_mc_read (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         xing_rst,
  output logic         idle,
  output logic         unit_clk,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [33:0]  line_address,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_error,
  input  logic         beat_full,
  input  logic         beat_busy,

  output logic [39:0]  m_axi_araddr,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  // a read latency of 40 cycles needs 22 lines in flight to keep R busy
  localparam int LINES_IN_FLIGHT = 32;
  localparam int SKID_DEPTH = 4;

  logic         unit_enable;

  logic         address_valid;
  logic [33:0]  address_q;
  logic         address_skid_valid;
  logic [33:0]  address_skid;
  logic         port_free;
  logic         pop;
  logic         skid_move;
  logic         skid_discard;
  logic [5:0]   in_flight;
  logic [5:0]   in_flight_next;
  logic         dropping;

  logic         ready_q;
  logic         ready_next;
  logic         capture_valid;
  logic [255:0] capture_data;
  logic         capture_last;
  logic [1:0]   capture_resp;
  logic [258:0] skid [SKID_DEPTH];
  logic [2:0]   skid_count;
  logic [2:0]   skid_count_next;
  logic [1:0]   skid_write_index;
  logic [1:0]   skid_read_index;
  logic         skid_push;
  logic         skid_pop;
  logic         from_skid;
  logic         source_valid;
  logic [255:0] source_data;
  logic         source_last;
  logic [1:0]   source_resp;
  logic         second;
  logic         fill_pending;
  logic         drop;
  logic         can_write;
  logic         emit_fill;
  logic         take;
  logic         line_done;

  // unit gate, from wake terms on the free-running clock
  assign unit_enable = xing_rst || (in_flight != 6'd0) || dropping || line_valid || capture_valid
                    || (skid_count != 3'd0) || fill_pending || beat_busy;

  sge_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // address issue
  assign line_ready = !address_skid_valid && !xing_rst && (in_flight != 6'(LINES_IN_FLIGHT));
  assign pop = line_valid && line_ready;
  assign port_free = !address_valid || m_axi_arready;
  assign skid_move = port_free && address_skid_valid && !xing_rst;
  assign skid_discard = address_skid_valid && xing_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
    end else if (port_free) begin
      address_valid <= skid_move || pop;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (port_free && (skid_move || pop)) begin
      address_q <= address_skid_valid ? address_skid : line_address;
    end
    if (!port_free && pop) begin
      address_skid <= line_address;
    end
  end

  // An address that is not yet presented is dropped when a reset reaches the
  // crossing logic. One that is presented stays until ARREADY.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      address_skid_valid <= 1'b0;
    end else begin
      address_skid_valid <= (address_skid_valid && !port_free && !xing_rst) || (!port_free && pop);
    end
  end

  assign m_axi_arvalid = address_valid;
  assign m_axi_araddr = {address_q, 6'd0};
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // reads in flight
  assign in_flight_next = in_flight + {5'd0, pop} - {5'd0, line_done} - {5'd0, skid_discard};
  assign idle = (in_flight == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 6'd0;
      dropping <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      dropping <= (dropping || xing_rst) && (in_flight_next != 6'd0);
    end
  end

  // read data port
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      capture_valid <= m_axi_rvalid && ready_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    capture_data <= m_axi_rdata;
    capture_last <= m_axi_rlast;
    capture_resp <= m_axi_rresp;
  end

  assign m_axi_rready = ready_q;

  // Ready is registered, so room is kept for the beat that may be taken on
  // this edge and for one more on the next edge.
  assign ready_next = !xing_rst && ({1'b0, skid_count_next} + {3'd0, ready_q} < 4'(SKID_DEPTH));

  // skid buffer
  assign from_skid = (skid_count != 3'd0);
  assign source_valid = from_skid || capture_valid;
  assign {source_resp, source_last, source_data} = from_skid ? skid[skid_read_index] : {capture_resp, capture_last, capture_data};
  assign skid_push = capture_valid && (from_skid || !take);
  assign skid_pop = take && from_skid;
  assign skid_count_next = skid_count + {2'd0, skid_push} - {2'd0, skid_pop};

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      skid_count <= 3'd0;
      skid_write_index <= 2'd0;
      skid_read_index <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_index <= skid_write_index + {1'b0, skid_push};
      skid_read_index <= skid_read_index + {1'b0, skid_pop};
    end
  end

  // Beats taken before a core reset are still counted and dropped while the
  // crossing logic is in reset, so these gates are not forced open then.
  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic         entry_clk;
    logic [258:0] entry;

    sge_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (skid_push && (skid_write_index == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {capture_resp, capture_last, capture_data};
    end

    assign skid[e] = entry;
  end

  // two beats a line
  assign drop = dropping || xing_rst;
  assign can_write = drop || !beat_full;
  assign emit_fill = fill_pending && can_write;
  assign take = !fill_pending && source_valid && can_write;
  assign line_done = emit_fill || (take && second);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      second <= 1'b0;
      fill_pending <= 1'b0;
    end else begin
      second <= take ? (!second && !source_last) : second;
      fill_pending <= (fill_pending && !emit_fill) || (take && !second && source_last);
    end
  end

  assign beat_valid = (emit_fill || take) && !drop;
  assign beat_data = fill_pending ? 256'd0 : source_data;
  assign beat_error = fill_pending || (source_resp != 2'b00) || (second && !source_last);

endmodule
