// Testbench reference of the address map and check code

package iecc_ref_pkg;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CFG_WRITE = 2'd2;
  localparam logic [1:0] OP_CFG_READ = 2'd3;

  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_CMD = 6'd2;
  localparam logic [5:0] REG_STATUS = 6'd3;

  localparam logic [31:0] ID_VALUE = 32'h1ECC0100;
  localparam logic [31:0] FULL_MASK = 32'hFFFF_FFFF;
  localparam logic [7:0] LOST_FLAGS = 8'hAA;
  localparam int unsigned GROUP_LIMIT = 32'd1 << 26;

  typedef struct packed {
    logic [23:0] row;
    logic [5:0] data_col;
    logic [5:0] parity_col;
    logic [2:0] slot;
  } on_place_t;

  typedef struct packed {
    logic [23:0] row;
    logic [5:0] col;
  } off_place_t;

  // What the fabric driver knows of one request
  typedef struct packed {
    logic accepted;
    logic answered;
    logic [63:0] accept_cycle;
    logic [63:0] answer_cycle;
    logic [255:0] data;
    logic [7:0] err;
  } fabric_record_t;

  // What a channel stores for one sector with ECC on, as the scoreboard models it
  typedef struct packed {
    logic [255:0] data;
    logic [31:0] check;
    logic known;
    logic [3:0] loose;
    logic [3:0] check_flip;
  } ecc_entry_t;

  typedef struct packed {
    logic [63:0] data;
    logic corrected;
    logic uncorrectable;
  } word_result_t;

  typedef struct packed {
    logic [255:0] data;
    logic [7:0] flags;
  } sector_result_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] check;
    logic [7:0] flags;
  } merge_result_t;

  // check matrix columns
  function automatic logic [511:0] build_columns();
    logic [511:0] table_bits;
    int count;
    table_bits = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        table_bits[8 * count +: 8] = 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256 && count < 64; value++) begin
      if ($countones(value) == 5) begin
        table_bits[8 * count +: 8] = 8'(value);
        count++;
      end
    end
    return table_bits;
  endfunction

  // Gather, for each check bit, the data bits that feed it
  function automatic logic [511:0] build_check_masks(logic [511:0] columns);
    logic [511:0] masks;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (columns[8 * i + j]) masks[64 * j + i] = 1'b1;
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] COLUMNS = build_columns();
  localparam logic [511:0] CHECK_MASKS = build_check_masks(COLUMNS);

  function automatic logic [7:0] column(int i);
    return COLUMNS[8 * i +: 8];
  endfunction

  // codec
  function automatic logic [7:0] encode_word(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) check[j] = ^(data & CHECK_MASKS[64 * j +: 64]);
    return check;
  endfunction

  function automatic word_result_t decode_word(logic [63:0] data, logic [7:0] check);
    word_result_t result;
    logic [7:0] syndrome;
    syndrome = check ^ encode_word(data);
    result.data = data;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (syndrome == 8'd0) return result;
    for (int i = 0; i < 64; i++) begin
      if (column(i) == syndrome) begin
        result.data[i] = ~data[i];
        result.corrected = 1'b1;
        return result;
      end
    end
    if ($countones(syndrome) == 1) begin
      result.corrected = 1'b1;
      return result;
    end
    result.uncorrectable = 1'b1;
    return result;
  endfunction

  // Return the data bit a syndrome points at, or -1
  function automatic int syndrome_bit(logic [63:0] data, logic [7:0] check);
    logic [7:0] syndrome;
    syndrome = check ^ encode_word(data);
    for (int i = 0; i < 64; i++) begin
      if (syndrome != 8'd0 && column(i) == syndrome) return i;
    end
    return -1;
  endfunction

  function automatic logic [31:0] encode_sector(logic [255:0] data);
    logic [31:0] check;
    for (int k = 0; k < 4; k++) check[8 * k +: 8] = encode_word(data[64 * k +: 64]);
    return check;
  endfunction

  function automatic sector_result_t decode_sector(logic [255:0] data, logic [31:0] check);
    sector_result_t result;
    word_result_t one;
    for (int k = 0; k < 4; k++) begin
      one = decode_word(data[64 * k +: 64], check[8 * k +: 8]);
      result.data[64 * k +: 64] = one.data;
      result.flags[2 * k] = one.corrected;
      result.flags[2 * k + 1] = one.uncorrectable;
    end
    return result;
  endfunction

  function automatic logic [255:0] mask_bits(logic [31:0] mask);
    logic [255:0] bits;
    for (int b = 0; b < 32; b++) bits[8 * b +: 8] = {8{mask[b]}};
    return bits;
  endfunction

  // Merge a partial write into a stored sector
  function automatic merge_result_t merge(logic [255:0] old_data, logic [31:0] old_check, logic [255:0] new_data,
                                          logic [31:0] mask);
    merge_result_t result;
    sector_result_t old;
    logic [255:0] bits;
    logic whole;
    old = decode_sector(old_data, old_check);
    bits = mask_bits(mask);
    result.data = (old.data & ~bits) | (new_data & bits);
    result.flags = '0;
    for (int k = 0; k < 4; k++) begin
      whole = &mask[8 * k +: 8];
      result.check[8 * k +: 8] = encode_word(result.data[64 * k +: 64]);
      if (old.flags[2 * k + 1] && !whole) begin
        result.check[8 * k +: 8] = ~result.check[8 * k +: 8];
        result.flags[2 * k + 1] = 1'b1;
      end else if (old.flags[2 * k] && !whole) begin
        result.flags[2 * k] = 1'b1;
      end
    end
    return result;
  endfunction

  // address map
  function automatic on_place_t on_place(logic [28:0] sector);
    on_place_t place;
    int unsigned group;
    int unsigned base;
    group = 32'(sector[28:3]);
    base = 9 * (group % 7);
    place.row = 24'(group / 7);
    place.data_col = 6'(base + 32'(sector[2:0]));
    place.parity_col = 6'(base + 8);
    place.slot = sector[2:0];
    return place;
  endfunction

  function automatic off_place_t off_place(logic [28:0] sector);
    off_place_t place;
    place.row = {1'b0, sector[28:6]};
    place.col = sector[5:0];
    return place;
  endfunction

  function automatic int unsigned place_group(logic [23:0] row, logic [5:0] col);
    return 7 * 32'(row) + 32'(col) / 9;
  endfunction

  function automatic logic [33:0] sector_addr(logic [28:0] sector);
    return {sector, 5'd0};
  endfunction

  function automatic logic [33:0] register_addr(logic [5:0] number);
    return {26'd0, number, 2'd0};
  endfunction

  // Advance a xorshift64* generator and return its next value
  function automatic logic [63:0] random_next(ref logic [63:0] state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic logic [63:0] random_seed(logic [63:0] seed, logic [63:0] stream);
    logic [63:0] state;
    state = (seed ^ (stream * 64'h9E3779B97F4A7C15)) | 64'd1;
    void'(random_next(state));
    void'(random_next(state));
    return state;
  endfunction

endpackage
