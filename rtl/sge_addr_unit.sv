module sge_addr_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         unit_enable,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_index,
  input  logic         beat_pad,
  input  logic [5:0]   beat_number,
  input  logic         beat_slot,
  input  logic         beat_last,
  input  logic [39:3]  table_base,
  input  logic [203:0] key_select,
  output logic         ent_valid,
  input  logic         ent_ready,
  output logic [183:0] ent_data,
  output logic         ent_slot,
  output logic         ent_last,
  output logic         busy
);

  logic unit_clk;
  logic advance;
  logic low_valid;
  logic high_valid;
  logic low_clk;
  logic high_clk;
  logic key_clk;

  assign advance = !ent_valid || ent_ready;
  assign beat_ready = advance;
  assign busy = low_valid || high_valid || ent_valid;

  sge_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      ent_valid <= 1'b0;
    end else if (advance) begin
      low_valid <= beat_valid;
      high_valid <= low_valid;
      ent_valid <= high_valid;
    end
  end

  sge_clock_gate u_low_gate (
    .clk         (unit_clk),
    .enable      ((advance && beat_valid) || rst),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  sge_clock_gate u_high_gate (
    .clk         (unit_clk),
    .enable      ((advance && low_valid) || rst),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  sge_clock_gate u_key_gate (
    .clk         (unit_clk),
    .enable      ((advance && high_valid) || rst),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  // element address in two stages, in units of 8 bytes
  logic [16:0] low_sum [4];
  logic [15:0] low_index_high [4];
  logic        low_pad;
  logic [5:0]  low_number;
  logic        low_slot;
  logic        low_last;

  always_ff @(posedge low_clk) begin
    for (int l = 0; l < 4; l++) begin
      low_sum[l] <= {1'b0, table_base[18:3]} + {1'b0, beat_index[32*l +: 16]};
      low_index_high[l] <= beat_index[32*l+16 +: 16];
    end
    low_pad <= beat_pad;
    low_number <= beat_number;
    low_slot <= beat_slot;
    low_last <= beat_last;
  end

  logic [33:0] high_line [4];
  logic [2:0]  high_offset [4];
  logic        high_pad;
  logic [5:0]  high_number;
  logic        high_slot;
  logic        high_last;

  always_ff @(posedge high_clk) begin
    for (int l = 0; l < 4; l++) begin
      high_line[l] <= {table_base[39:19] + {5'd0, low_index_high[l]} + {20'd0, low_sum[l][16]},
                       low_sum[l][15:3]};
      high_offset[l] <= low_sum[l][2:0];
    end
    high_pad <= low_pad;
    high_number <= low_number;
    high_slot <= low_slot;
    high_last <= low_last;
  end

  // sort key: key bit k is line bit key_select[k]
  always_ff @(posedge key_clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 34; k++) begin
        ent_data[46*l + 11 + k] <= 1'(64'(high_line[l]) >> key_select[6*k +: 6]);
      end
      ent_data[46*l + 45] <= high_pad;
      ent_data[46*l + 8 +: 3] <= high_offset[l];
      ent_data[46*l +: 8] <= {high_number, 2'(l)};
    end
    ent_slot <= high_slot;
    ent_last <= high_last;
  end

endmodule
