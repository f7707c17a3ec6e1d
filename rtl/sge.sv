module sge #(
  parameter int RUN_WIDTH = 4
) (
  input  logic         core_clk,
  input  logic         mc_clk,
  input  logic         core_rst_n,
  input  logic         mc_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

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

  // chains are stitched after placement
  assign scan_out = '0;

  // resets and crossing control
  logic core_rst;
  logic core_xing_rst;
  logic core_pointer_clear;
  logic lines_lost;
  logic mem_drained;
  logic mc_rst;
  logic mc_xing_rst;
  logic mc_pointer_clear;
  logic core_ar_peer_zero;
  logic core_return_peer_zero;
  logic mc_ar_peer_zero;
  logic mc_return_peer_zero;
  logic mc_idle;

  sge_reset_ctrl u_reset_ctrl (
    .core_clk              (core_clk),
    .mc_clk                (mc_clk),
    .core_rst_n            (core_rst_n),
    .mc_rst_n              (mc_rst_n),
    .core_ar_peer_zero     (core_ar_peer_zero),
    .core_return_peer_zero (core_return_peer_zero),
    .core_rst              (core_rst),
    .core_xing_rst         (core_xing_rst),
    .core_pointer_clear    (core_pointer_clear),
    .lines_lost            (lines_lost),
    .mem_drained           (mem_drained),
    .mc_ar_peer_zero       (mc_ar_peer_zero),
    .mc_return_peer_zero   (mc_return_peer_zero),
    .mc_idle               (mc_idle),
    .mc_rst                (mc_rst),
    .mc_xing_rst           (mc_xing_rst),
    .mc_pointer_clear      (mc_pointer_clear)
  );

  // unit gate enables
  logic ingress_enable;
  logic addr_enable;
  logic former_enable;
  logic merger_enable;
  logic issue_enable;
  logic scatter_enable;
  logic packer_enable;
  logic former_clk;
  logic merger_clk;
  logic scatter_clk;
  logic packer_clk;

  sge_clock_gate u_former_gate (
    .clk         (core_clk),
    .enable      (former_enable),
    .test_enable (scan_en),
    .gated_clk   (former_clk)
  );

  sge_clock_gate u_merger_gate (
    .clk         (core_clk),
    .enable      (merger_enable),
    .test_enable (scan_en),
    .gated_clk   (merger_clk)
  );

  sge_clock_gate u_scatter_gate (
    .clk         (core_clk),
    .enable      (scatter_enable),
    .test_enable (scan_en),
    .gated_clk   (scatter_clk)
  );

  sge_clock_gate u_packer_gate (
    .clk         (core_clk),
    .enable      (packer_enable),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  // ingress and address unit
  logic         claim_ready;
  logic         claim_slot;
  logic         claim_valid;
  logic [5:0]   claim_last_beat;
  logic [203:0] claim_inverse;
  logic         ingest_done;
  logic [5:0]   ingest_real_last_beat;
  logic         ingest_frame_error;
  logic         ingress_busy;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_index;
  logic         beat_pad;
  logic [5:0]   beat_number;
  logic         beat_slot;
  logic         beat_last;
  logic [39:3]  table_base;
  logic [203:0] key_select;
  logic         addr_busy;

  sge_ingress u_ingress (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .crossing_rst          (core_xing_rst),
    .scan_en               (scan_en),
    .unit_enable           (ingress_enable),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tuser          (s_axis_tuser),
    .mem_drained           (mem_drained),
    .claim_ready           (claim_ready),
    .claim_slot            (claim_slot),
    .claim_valid           (claim_valid),
    .claim_last_beat       (claim_last_beat),
    .claim_inverse         (claim_inverse),
    .ingest_done           (ingest_done),
    .ingest_real_last_beat (ingest_real_last_beat),
    .ingest_frame_error    (ingest_frame_error),
    .beat_valid            (beat_valid),
    .beat_ready            (beat_ready),
    .beat_index            (beat_index),
    .beat_pad              (beat_pad),
    .beat_number           (beat_number),
    .beat_slot             (beat_slot),
    .beat_last             (beat_last),
    .table_base            (table_base),
    .key_select            (key_select),
    .addr_busy             (addr_busy),
    .busy                  (ingress_busy)
  );

  logic         ent_valid;
  logic         ent_ready;
  logic [183:0] ent_data;
  logic         ent_slot;
  logic         ent_last;

  sge_addr_unit u_addr_unit (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .unit_enable (addr_enable),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_index  (beat_index),
    .beat_pad    (beat_pad),
    .beat_number (beat_number),
    .beat_slot   (beat_slot),
    .beat_last   (beat_last),
    .table_base  (table_base),
    .key_select  (key_select),
    .ent_valid   (ent_valid),
    .ent_ready   (ent_ready),
    .ent_data    (ent_data),
    .ent_slot    (ent_slot),
    .ent_last    (ent_last),
    .busy        (addr_busy)
  );

  // sorter and run buffers
  logic         form_write_valid;
  logic         form_write_ready;
  logic         form_write_slot;
  logic [5:0]   form_write_word;
  logic [183:0] form_write_data;
  logic         formed_valid;
  logic         formed_slot;
  logic         former_busy;

  sge_run_former #(
    .RUN_WIDTH (RUN_WIDTH)
  ) u_run_former (
    .clk          (former_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .ent_valid    (ent_valid),
    .ent_ready    (ent_ready),
    .ent_data     (ent_data),
    .ent_slot     (ent_slot),
    .ent_last     (ent_last),
    .write_valid  (form_write_valid),
    .write_ready  (form_write_ready),
    .write_slot   (form_write_slot),
    .write_word   (form_write_word),
    .write_data   (form_write_data),
    .formed_valid (formed_valid),
    .formed_slot  (formed_slot),
    .busy         (former_busy)
  );

  logic         sort_start_valid;
  logic         sort_start_ready;
  logic         sort_start_slot;
  logic [1:0]   map_free;
  logic         read_a_valid;
  logic [1:0]   read_a_region;
  logic [5:0]   read_a_word;
  logic         read_b_valid;
  logic [1:0]   read_b_region;
  logic [5:0]   read_b_word;
  logic         response_a_valid;
  logic [183:0] response_a_data;
  logic         response_b_valid;
  logic [183:0] response_b_data;
  logic         hold_valid;
  logic [1:0]   hold_macro;
  logic         merge_write_valid;
  logic [1:0]   merge_write_region;
  logic [5:0]   merge_write_word;
  logic [183:0] merge_write_data;
  logic         map_wr_en;
  logic         map_wr_slot;
  logic [5:0]   map_wr_addr;
  logic [63:0]  map_wr_data;
  logic         sort_done_valid;
  logic         sort_done_slot;
  logic [8:0]   sort_done_lines;
  logic [1:0]   sort_done_region;
  logic         merger_busy;

  sge_merger #(
    .RUN_WIDTH (RUN_WIDTH)
  ) u_merger (
    .clk              (merger_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .sort_start_valid (sort_start_valid),
    .sort_start_ready (sort_start_ready),
    .sort_start_slot  (sort_start_slot),
    .map_free         (map_free),
    .read_a_valid     (read_a_valid),
    .read_a_region    (read_a_region),
    .read_a_word      (read_a_word),
    .read_b_valid     (read_b_valid),
    .read_b_region    (read_b_region),
    .read_b_word      (read_b_word),
    .response_a_valid (response_a_valid),
    .response_a_data  (response_a_data),
    .response_b_valid (response_b_valid),
    .response_b_data  (response_b_data),
    .hold_valid       (hold_valid),
    .hold_macro       (hold_macro),
    .write_valid      (merge_write_valid),
    .write_region     (merge_write_region),
    .write_word       (merge_write_word),
    .write_data       (merge_write_data),
    .map_wr_en        (map_wr_en),
    .map_wr_slot      (map_wr_slot),
    .map_wr_addr      (map_wr_addr),
    .map_wr_data      (map_wr_data),
    .sort_done_valid  (sort_done_valid),
    .sort_done_slot   (sort_done_slot),
    .sort_done_lines  (sort_done_lines),
    .sort_done_region (sort_done_region),
    .busy             (merger_busy)
  );

  logic         list_rd_valid;
  logic         list_rd_ready;
  logic [1:0]   list_rd_region;
  logic [5:0]   list_rd_word;
  logic         list_rsp_valid;
  logic [183:0] list_rsp_data;

  // the run buffers serve three units, so they stay on the free-running clock
  sge_run_ram u_run_ram (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .merge_read_a_valid     (read_a_valid),
    .merge_read_a_region    (read_a_region),
    .merge_read_a_word      (read_a_word),
    .merge_read_b_valid     (read_b_valid),
    .merge_read_b_region    (read_b_region),
    .merge_read_b_word      (read_b_word),
    .merge_response_a_valid (response_a_valid),
    .merge_response_a_data  (response_a_data),
    .merge_response_b_valid (response_b_valid),
    .merge_response_b_data  (response_b_data),
    .merge_hold_valid       (hold_valid),
    .merge_hold_macro       (hold_macro),
    .merge_write_valid      (merge_write_valid),
    .merge_write_region     (merge_write_region),
    .merge_write_word       (merge_write_word),
    .merge_write_data       (merge_write_data),
    .form_write_valid       (form_write_valid),
    .form_write_ready       (form_write_ready),
    .form_write_slot        (form_write_slot),
    .form_write_word        (form_write_word),
    .form_write_data        (form_write_data),
    .list_rd_valid          (list_rd_valid),
    .list_rd_ready          (list_rd_ready),
    .list_rd_region         (list_rd_region),
    .list_rd_word           (list_rd_word),
    .list_rsp_valid         (list_rsp_valid),
    .list_rsp_data          (list_rsp_data)
  );

  // map
  logic        map_rd_en;
  logic        map_rd_slot;
  logic [5:0]  map_rd_addr;
  logic        map_rd_valid;
  logic [63:0] map_rd_data;

  sge_map_ram u_map_ram (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .map_wr_en    (map_wr_en),
    .map_wr_slot  (map_wr_slot),
    .map_wr_addr  (map_wr_addr),
    .map_wr_data  (map_wr_data),
    .map_rd_en    (map_rd_en),
    .map_rd_slot  (map_rd_slot),
    .map_rd_addr  (map_rd_addr),
    .map_rd_valid (map_rd_valid),
    .map_rd_data  (map_rd_data)
  );

  // block control
  logic         issue_valid;
  logic         issue_ready;
  logic         issue_slot;
  logic [8:0]   issue_lines;
  logic [1:0]   issue_region;
  logic         issue_lost;
  logic [203:0] issue_inverse;
  logic         list_free_valid;
  logic         list_free_slot;
  logic         issue_busy;
  logic         scat_valid;
  logic         scat_ready;
  logic         scat_slot;
  logic [8:0]   scat_entries;
  logic [8:0]   scat_lines;
  logic [6:0]   scat_beats;
  logic [6:0]   scat_real_beats;
  logic         scat_frame_error;
  logic         scat_lost;
  logic         scat_done_valid;
  logic         scat_done_slot;
  logic [6:0]   scat_done_beats;
  logic [6:0]   scat_done_real_beats;
  logic [1:0]   scat_done_status;
  logic         scat_busy;
  logic         pack_done_valid;
  logic         pack_done_slot;
  logic         pack_busy;

  sge_block_ctrl u_block_ctrl (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .crossing_rst          (core_xing_rst),
    .scan_en               (scan_en),
    .lines_lost            (lines_lost),
    .claim_ready           (claim_ready),
    .claim_slot            (claim_slot),
    .claim_valid           (claim_valid),
    .claim_last_beat       (claim_last_beat),
    .claim_inverse         (claim_inverse),
    .ingest_done           (ingest_done),
    .ingest_real_last_beat (ingest_real_last_beat),
    .ingest_frame_error    (ingest_frame_error),
    .ingress_busy          (ingress_busy),
    .addr_busy             (addr_busy),
    .formed_valid          (formed_valid),
    .formed_slot           (formed_slot),
    .sort_start_valid      (sort_start_valid),
    .sort_start_ready      (sort_start_ready),
    .sort_start_slot       (sort_start_slot),
    .map_free              (map_free),
    .sort_done_valid       (sort_done_valid),
    .sort_done_slot        (sort_done_slot),
    .sort_done_lines       (sort_done_lines),
    .sort_done_region      (sort_done_region),
    .former_busy           (former_busy),
    .merger_busy           (merger_busy),
    .issue_valid           (issue_valid),
    .issue_ready           (issue_ready),
    .issue_slot            (issue_slot),
    .issue_lines           (issue_lines),
    .issue_region          (issue_region),
    .issue_lost            (issue_lost),
    .issue_inverse         (issue_inverse),
    .list_free_valid       (list_free_valid),
    .list_free_slot        (list_free_slot),
    .issue_busy            (issue_busy),
    .scat_valid            (scat_valid),
    .scat_ready            (scat_ready),
    .scat_slot             (scat_slot),
    .scat_entries          (scat_entries),
    .scat_lines            (scat_lines),
    .scat_beats            (scat_beats),
    .scat_real_beats       (scat_real_beats),
    .scat_frame_error      (scat_frame_error),
    .scat_lost             (scat_lost),
    .scat_done_valid       (scat_done_valid),
    .scat_done_slot        (scat_done_slot),
    .scat_busy             (scat_busy),
    .pack_done_valid       (pack_done_valid),
    .pack_done_slot        (pack_done_slot),
    .pack_busy             (pack_busy),
    .ingress_enable        (ingress_enable),
    .addr_enable           (addr_enable),
    .former_enable         (former_enable),
    .merger_enable         (merger_enable),
    .issue_enable          (issue_enable),
    .scatter_enable        (scatter_enable),
    .packer_enable         (packer_enable)
  );

  // read issue and address fifo
  logic        ar_push_valid;
  logic        ar_push_ready;
  logic [33:0] ar_push_line;

  sge_read_issue u_read_issue (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .unit_enable     (issue_enable),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_slot      (issue_slot),
    .issue_lines     (issue_lines),
    .issue_region    (issue_region),
    .issue_lost      (issue_lost),
    .issue_inverse   (issue_inverse),
    .list_rd_valid   (list_rd_valid),
    .list_rd_ready   (list_rd_ready),
    .list_rd_region  (list_rd_region),
    .list_rd_word    (list_rd_word),
    .list_rsp_valid  (list_rsp_valid),
    .list_rsp_data   (list_rsp_data),
    .list_free_valid (list_free_valid),
    .list_free_slot  (list_free_slot),
    .ar_push_valid   (ar_push_valid),
    .ar_push_ready   (ar_push_ready),
    .ar_push_line    (ar_push_line),
    .lines_lost      (lines_lost),
    .busy            (issue_busy)
  );

  logic        mc_unit_clk;
  logic        line_valid;
  logic        line_ready;
  logic [33:0] line_address;

  sge_ar_fifo u_ar_fifo (
    .core_clk           (core_clk),
    .mc_clk             (mc_clk),
    .mc_unit_clk        (mc_unit_clk),
    .scan_en            (scan_en),
    .core_xing_rst      (core_xing_rst),
    .core_pointer_clear (core_pointer_clear),
    .push_valid         (ar_push_valid),
    .push_ready         (ar_push_ready),
    .push_line          (ar_push_line),
    .core_peer_zero     (core_ar_peer_zero),
    .mc_xing_rst        (mc_xing_rst),
    .mc_pointer_clear   (mc_pointer_clear),
    .pop_valid          (line_valid),
    .pop_ready          (line_ready),
    .pop_line           (line_address),
    .mc_peer_zero       (mc_ar_peer_zero)
  );

  // memory side
  logic         return_write_valid;
  logic [255:0] return_write_data;
  logic         return_write_error;
  logic         return_write_full;
  logic         return_write_busy;

  sge_mc_read u_mc_read (
    .clk           (mc_clk),
    .scan_en       (scan_en),
    .rst           (mc_rst),
    .xing_rst      (mc_xing_rst),
    .idle          (mc_idle),
    .unit_clk      (mc_unit_clk),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_address  (line_address),
    .beat_valid    (return_write_valid),
    .beat_data     (return_write_data),
    .beat_error    (return_write_error),
    .beat_full     (return_write_full),
    .beat_busy     (return_write_busy),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  logic         ret_valid;
  logic         ret_ready;
  logic [255:0] ret_data;
  logic         ret_error;

  sge_return_fifo u_return_fifo (
    .core_clk           (core_clk),
    .mc_clk             (mc_clk),
    .mc_unit_clk        (mc_unit_clk),
    .scan_en            (scan_en),
    .mc_xing_rst        (mc_xing_rst),
    .mc_pointer_clear   (mc_pointer_clear),
    .write_valid        (return_write_valid),
    .write_data         (return_write_data),
    .write_error        (return_write_error),
    .write_full         (return_write_full),
    .write_busy         (return_write_busy),
    .mc_peer_zero       (mc_return_peer_zero),
    .core_xing_rst      (core_xing_rst),
    .core_pointer_clear (core_pointer_clear),
    .core_peer_zero     (core_return_peer_zero),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_data           (ret_data),
    .ret_error          (ret_error)
  );

  // return path
  logic [3:0]   perm_wr_en;
  logic [27:0]  perm_wr_addr;
  logic [255:0] perm_wr_data;
  logic         perm_rd_en;
  logic [6:0]   perm_rd_addr;
  logic         perm_rd_valid;
  logic [255:0] perm_rd_data;

  sge_scatter u_scatter (
    .clk                  (scatter_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .scat_valid           (scat_valid),
    .scat_ready           (scat_ready),
    .scat_slot            (scat_slot),
    .scat_entries         (scat_entries),
    .scat_lines           (scat_lines),
    .scat_beats           (scat_beats),
    .scat_real_beats      (scat_real_beats),
    .scat_frame_error     (scat_frame_error),
    .scat_lost            (scat_lost),
    .lines_lost           (lines_lost),
    .scat_done_valid      (scat_done_valid),
    .scat_done_slot       (scat_done_slot),
    .scat_done_beats      (scat_done_beats),
    .scat_done_real_beats (scat_done_real_beats),
    .scat_done_status     (scat_done_status),
    .pack_done_valid      (pack_done_valid),
    .pack_done_slot       (pack_done_slot),
    .scat_busy            (scat_busy),
    .map_rd_en            (map_rd_en),
    .map_rd_slot          (map_rd_slot),
    .map_rd_addr          (map_rd_addr),
    .map_rd_valid         (map_rd_valid),
    .map_rd_data          (map_rd_data),
    .ret_valid            (ret_valid),
    .ret_ready            (ret_ready),
    .ret_data             (ret_data),
    .ret_error            (ret_error),
    .perm_wr_en           (perm_wr_en),
    .perm_wr_addr         (perm_wr_addr),
    .perm_wr_data         (perm_wr_data)
  );

  sge_perm_ram u_perm_ram (
    .wr_clk   (scatter_clk),
    .rd_clk   (packer_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .wr_en    (perm_wr_en),
    .wr_addr  (perm_wr_addr),
    .wr_data  (perm_wr_data),
    .rd_en    (perm_rd_en),
    .rd_addr  (perm_rd_addr),
    .rd_valid (perm_rd_valid),
    .rd_data  (perm_rd_data)
  );

  // a memory-side reset alone must also stop the gathered stream
  sge_packer u_packer (
    .clk                  (packer_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .hold                 (core_xing_rst),
    .scat_done_valid      (scat_done_valid),
    .scat_done_slot       (scat_done_slot),
    .scat_done_beats      (scat_done_beats),
    .scat_done_real_beats (scat_done_real_beats),
    .scat_done_status     (scat_done_status),
    .perm_rd_en           (perm_rd_en),
    .perm_rd_addr         (perm_rd_addr),
    .perm_rd_valid        (perm_rd_valid),
    .perm_rd_data         (perm_rd_data),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tuser         (m_axis_tuser),
    .pack_done_valid      (pack_done_valid),
    .pack_done_slot       (pack_done_slot),
    .pack_busy            (pack_busy)
  );

endmodule
