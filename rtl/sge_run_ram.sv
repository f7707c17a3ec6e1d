module sge_run_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         merge_read_a_valid,
  input  logic [1:0]   merge_read_a_region,
  input  logic [5:0]   merge_read_a_word,
  input  logic         merge_read_b_valid,
  input  logic [1:0]   merge_read_b_region,
  input  logic [5:0]   merge_read_b_word,
  output logic         merge_response_a_valid,
  output logic [183:0] merge_response_a_data,
  output logic         merge_response_b_valid,
  output logic [183:0] merge_response_b_data,
  output logic         merge_hold_valid,
  output logic [1:0]   merge_hold_macro,

  input  logic         merge_write_valid,
  input  logic [1:0]   merge_write_region,
  input  logic [5:0]   merge_write_word,
  input  logic [183:0] merge_write_data,

  input  logic         form_write_valid,
  output logic         form_write_ready,
  input  logic         form_write_slot,
  input  logic [5:0]   form_write_word,
  input  logic [183:0] form_write_data,

  input  logic         list_rd_valid,
  output logic         list_rd_ready,
  input  logic [1:0]   list_rd_region,
  input  logic [5:0]   list_rd_word,
  output logic         list_rsp_valid,
  output logic [183:0] list_rsp_data
);

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_A = 2'd1;
  localparam logic [1:0] OWNER_B = 2'd2;
  localparam logic [1:0] OWNER_LIST = 2'd3;

  logic         list_first;
  logic [3:0]   form_grant;
  logic [3:0]   list_grant;
  logic [1:0]   owner_out [4];
  logic [183:0] data_out [4];

  // a refused line-list read goes ahead of the run former next cycle, and
  // the merger keeps its following read off that macro
  always_ff @(posedge clk) begin
    if (rst) begin
      list_first <= 1'b0;
    end else begin
      list_first <= list_rd_valid && !list_rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    merge_hold_macro <= {list_rd_region[1], list_rd_word[0]};
  end

  assign merge_hold_valid = list_first;

  // region r word w sits in macro {r[1], w[0]} at address {r[0], w[5:1]}
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic         hit_write;
    logic         hit_a;
    logic         hit_b;
    logic         hit_form;
    logic         hit_list;
    logic         merge_busy;
    logic         request;
    logic         write_enable;
    logic [5:0]   address;
    logic [183:0] write_data;
    logic [1:0]   owner;

    logic         chip_enable_q;
    logic         write_enable_q;
    logic [5:0]   address_q;
    logic [183:0] write_data_q;
    logic [1:0]   owner_1;
    logic [1:0]   owner_2;
    logic [183:0] read_data_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         gated_in;
    logic         gated_out;

    assign hit_write = merge_write_valid && ({merge_write_region[1], merge_write_word[0]} == 2'(m));
    assign hit_a = merge_read_a_valid && ({merge_read_a_region[1], merge_read_a_word[0]} == 2'(m));
    assign hit_b = merge_read_b_valid && ({merge_read_b_region[1], merge_read_b_word[0]} == 2'(m));
    assign hit_form = form_write_valid && ({1'b0, form_write_word[0]} == 2'(m));
    assign hit_list = list_rd_valid && ({list_rd_region[1], list_rd_word[0]} == 2'(m));

    // merger first, never refused
    assign merge_busy = hit_write || hit_a || hit_b;
    assign form_grant[m] = hit_form && !merge_busy && !(hit_list && list_first);
    assign list_grant[m] = hit_list && !merge_busy && !form_grant[m];

    assign request = merge_busy || form_grant[m] || list_grant[m];
    assign write_enable = hit_write || form_grant[m];

    always_comb begin
      address = {list_rd_region[0], list_rd_word[5:1]};
      write_data = form_write_data;
      owner = OWNER_NONE;
      if (hit_write) begin
        address = {merge_write_region[0], merge_write_word[5:1]};
        write_data = merge_write_data;
      end else if (hit_a) begin
        address = {merge_read_a_region[0], merge_read_a_word[5:1]};
        owner = OWNER_A;
      end else if (hit_b) begin
        address = {merge_read_b_region[0], merge_read_b_word[5:1]};
        owner = OWNER_B;
      end else if (form_grant[m]) begin
        address = {form_write_slot, form_write_word[5:1]};
      end else if (list_grant[m]) begin
        owner = OWNER_LIST;
      end
    end

    // macro input registers
    always_ff @(posedge clk) begin
      if (rst) begin
        chip_enable_q <= 1'b0;
        write_enable_q <= 1'b0;
        owner_1 <= OWNER_NONE;
        owner_2 <= OWNER_NONE;
        owner_out[m] <= OWNER_NONE;
      end else begin
        chip_enable_q <= request;
        write_enable_q <= write_enable;
        owner_1 <= owner;
        owner_2 <= owner_1;
        owner_out[m] <= owner_2;
      end
    end

    sge_clock_gate u_gate_in (
      .clk         (clk),
      .enable      (request || rst),
      .test_enable (scan_en),
      .gated_clk   (gated_in)
    );

    always_ff @(posedge gated_in) begin
      address_q <= address;
      write_data_q <= write_data;
    end

    fakeram7_64x256 u_ram (
      .clk     (clk),
      .ce_in   (chip_enable_q),
      .we_in   (write_enable_q),
      .addr_in (address_q),
      .wd_in   ({72'd0, write_data_q}),
      .rd_out  (read_data)
    );

    // macro output register
    sge_clock_gate u_gate_out (
      .clk         (clk),
      .enable      ((owner_2 != OWNER_NONE) || rst),
      .test_enable (scan_en),
      .gated_clk   (gated_out)
    );

    always_ff @(posedge gated_out) begin
      read_data_q <= read_data[183:0];
    end

    assign data_out[m] = read_data_q;
  end

  assign form_write_ready = |form_grant;
  assign list_rd_ready = |list_grant;

  // responses
  always_comb begin
    merge_response_a_valid = 1'b0;
    merge_response_b_valid = 1'b0;
    list_rsp_valid = 1'b0;
    merge_response_a_data = '0;
    merge_response_b_data = '0;
    list_rsp_data = '0;
    for (int m = 0; m < 4; m++) begin
      if (owner_out[m] == OWNER_A) begin
        merge_response_a_valid = 1'b1;
        merge_response_a_data = merge_response_a_data | data_out[m];
      end
      if (owner_out[m] == OWNER_B) begin
        merge_response_b_valid = 1'b1;
        merge_response_b_data = merge_response_b_data | data_out[m];
      end
      if (owner_out[m] == OWNER_LIST) begin
        list_rsp_valid = 1'b1;
        list_rsp_data = list_rsp_data | data_out[m];
      end
    end
  end

endmodule
