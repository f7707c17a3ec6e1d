`timescale 1ns/1ps

package sge_ref_model;

  typedef struct {
    logic [39:0] table_base;
    int          bank_pos;
    int          bank_width;
    int          row_pos;
    int          row_width;
    int          col_pos;
    int          col_width;
    int          block_len;
  } config_t;

  typedef struct {
    bit resp_error;
    bit early_last;
    bit missing_last;
  } read_result_t;

  typedef enum int {
    PACKET_START,
    IN_BLOCK,
    DROPPING
  } parse_state_t;

  function automatic config_t reset_config();
    config_t c;
    c.table_base = '0;
    c.bank_pos = 0;
    c.bank_width = 0;
    c.row_pos = 0;
    c.row_width = 0;
    c.col_pos = 0;
    c.col_width = 0;
    c.block_len = 256;
    return c;
  endfunction

  function automatic config_t decode_config(logic [127:0] beat);
    config_t c;
    c.table_base = beat[39:0];
    c.bank_pos = int'(beat[45:40]);
    c.bank_width = int'(beat[51:46]);
    c.row_pos = int'(beat[57:52]);
    c.row_width = int'(beat[63:58]);
    c.col_pos = int'(beat[69:64]);
    c.col_width = int'(beat[75:70]);
    c.block_len = int'(beat[84:76]);
    return c;
  endfunction

  // fields wider than their bit ranges are cut, as the port would cut them
  function automatic logic [127:0] encode_config(config_t c, logic [42:0] filler = '0);
    logic [127:0] beat;
    beat = '0;
    beat[39:0] = c.table_base;
    beat[45:40] = 6'(c.bank_pos);
    beat[51:46] = 6'(c.bank_width);
    beat[57:52] = 6'(c.row_pos);
    beat[63:58] = 6'(c.row_width);
    beat[69:64] = 6'(c.col_pos);
    beat[75:70] = 6'(c.col_width);
    beat[84:76] = 9'(c.block_len);
    beat[127:85] = filler;
    return beat;
  endfunction

  function automatic bit config_valid(config_t c);
    logic [33:0] used;
    logic [33:0] mask;
    int pos[3];
    int width[3];
    pos = '{c.bank_pos, c.row_pos, c.col_pos};
    width = '{c.bank_width, c.row_width, c.col_width};
    used = '0;
    for (int f = 0; f < 3; f++) begin
      if (width[f] != 0) begin
        if (pos[f] + width[f] > 34)
          return 0;
        mask = '0;
        for (int b = pos[f]; b < pos[f] + width[f]; b++)
          mask[b] = 1'b1;
        if ((used & mask) != '0)
          return 0;
        used |= mask;
      end
    end
    if (c.block_len % 4 != 0 || c.block_len < 4 || c.block_len > 256)
      return 0;
    return 1;
  endfunction

  function automatic logic [33:0] sort_key(config_t c, logic [33:0] line);
    logic [33:0] key;
    bit taken[34];
    int k;
    int pos[3];
    int width[3];
    pos = '{c.bank_pos, c.row_pos, c.col_pos};
    width = '{c.bank_width, c.row_width, c.col_width};
    key = '0;
    k = 33;
    foreach (taken[b])
      taken[b] = 0;
    for (int f = 0; f < 3; f++) begin
      for (int b = pos[f] + width[f] - 1; b >= pos[f]; b--) begin
        key[k] = line[b];
        taken[b] = 1;
        k--;
      end
    end
    for (int b = 33; b >= 0; b--) begin
      if (!taken[b]) begin
        key[k] = line[b];
        k--;
      end
    end
    return key;
  endfunction

  function automatic logic [39:0] element_address(config_t c, logic [31:0] index);
    logic [39:0] base;
    base = {c.table_base[39:3], 3'b000};
    return base + {5'd0, index, 3'b000};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  class memory;
    logic [63:0] salt;

    function new(logic [63:0] salt = 64'd0);
      this.salt = salt;
    endfunction

    virtual function logic [63:0] element(logic [39:0] byte_address);
      return mix64({24'd0, byte_address[39:3], 3'b000} ^ salt);
    endfunction

    function logic [255:0] beat(logic [33:0] line, int half);
      logic [255:0] data;
      for (int e = 0; e < 4; e++)
        data[64*e +: 64] = element({line, 6'd0} + 40'(32 * half + 8 * e));
      return data;
    endfunction
  endclass

  class block;
    int           id;
    config_t      cfg;
    int           length;
    int           beats_taken;
    bit           framing_error;
    bit           present[];
    logic [31:0]  index[];
    logic [33:0]  line_of[];
    int           offset_of[];
    int           read_of[];
    logic [33:0]  lines[$];
    logic [33:0]  keys[$];
    read_result_t results[];
    memory        mem;

    function new(int id, config_t cfg, memory mem);
      this.id = id;
      this.cfg = cfg;
      this.mem = mem;
      length = cfg.block_len;
      beats_taken = 0;
      framing_error = 0;
      present = new[length];
      index = new[length];
      line_of = new[length];
      offset_of = new[length];
      read_of = new[length];
      foreach (present[p]) begin
        present[p] = 0;
        index[p] = '0;
        line_of[p] = '0;
        offset_of[p] = 0;
        read_of[p] = -1;
      end
    endfunction

    function void add_beat(logic [127:0] data);
      logic [39:0] address;
      int p;
      for (int l = 0; l < 4; l++) begin
        p = 4 * beats_taken + l;
        address = element_address(cfg, data[32*l +: 32]);
        present[p] = 1;
        index[p] = data[32*l +: 32];
        line_of[p] = address[39:6];
        offset_of[p] = int'(address[5:3]);
      end
      beats_taken++;
    endfunction

    // distinct lines in ascending key order, each read once
    function void close();
      logic [33:0] by_key[logic [33:0]];
      int number_of[logic [33:0]];
      logic [33:0] key;
      lines.delete();
      keys.delete();
      foreach (present[p])
        if (present[p])
          by_key[sort_key(cfg, line_of[p])] = line_of[p];
      if (by_key.first(key) != 0) begin
        do begin
          number_of[by_key[key]] = lines.size();
          keys.push_back(key);
          lines.push_back(by_key[key]);
        end while (by_key.next(key) != 0);
      end
      foreach (present[p])
        if (present[p])
          read_of[p] = number_of[line_of[p]];
      results = new[lines.size()];
      foreach (results[r])
        results[r] = '{0, 0, 0};
    endfunction

    function int beat_count();
      return length / 4;
    endfunction

    function logic [63:0] element(int p);
      read_result_t r;
      if (!present[p])
        return '0;
      r = results[read_of[p]];
      if (r.early_last && offset_of[p] >= 4)
        return '0;
      return mem.element({line_of[p], 3'(offset_of[p]), 3'b000});
    endfunction

    function logic [255:0] beat(int j);
      logic [255:0] data;
      for (int l = 0; l < 4; l++)
        data[64*l +: 64] = element(4 * j + l);
      return data;
    endfunction

    function bit read_error();
      foreach (results[r])
        if (results[r].resp_error || results[r].early_last || results[r].missing_last)
          return 1;
      return 0;
    endfunction

    function logic [1:0] status();
      return {framing_error, read_error()};
    endfunction
  endclass

  class model;
    config_t      active;
    bit           invalid_pending;
    parse_state_t state;
    block         current;
    int           blocks_started;
    memory        mem;

    function new(memory mem);
      this.mem = mem;
      blocks_started = 0;
      reset();
    endfunction

    function void reset();
      active = reset_config();
      invalid_pending = 0;
      state = PACKET_START;
      current = null;
    endfunction

    // returns the block that this beat closes, if any
    function block accept(logic [127:0] data, bit last, bit user);
      config_t c;
      case (state)
        PACKET_START: begin
          if (user) begin
            if (!last) begin
              invalid_pending = 1;
              state = DROPPING;
            end else begin
              c = decode_config(data);
              if (config_valid(c))
                active = c;
              else
                invalid_pending = 1;
            end
            return null;
          end
          current = new(blocks_started, active, mem);
          blocks_started++;
          current.framing_error = invalid_pending;
          invalid_pending = 0;
          return block_beat(data, last, 0);
        end
        IN_BLOCK: begin
          return block_beat(data, last, user);
        end
        default: begin
          if (last)
            state = PACKET_START;
          return null;
        end
      endcase
    endfunction

    function block block_beat(logic [127:0] data, bit last, bit user);
      block done;
      int b;
      b = current.beats_taken;
      current.add_beat(data);
      if (user)
        current.framing_error = 1;
      if (b == current.beat_count() - 1) begin
        if (!last) begin
          current.framing_error = 1;
          state = DROPPING;
        end else begin
          state = PACKET_START;
        end
      end else if (last) begin
        current.framing_error = 1;
        state = PACKET_START;
      end else begin
        state = IN_BLOCK;
        return null;
      end
      current.close();
      done = current;
      current = null;
      return done;
    endfunction
  endclass

endpackage
