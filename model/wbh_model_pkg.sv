package wbh_model_pkg;

  // constants of the base revision
  localparam int PROBE_CREDIT_THRESHOLD = 4;
  localparam bit RFO_SQUASHES = 1'b0;

  localparam int BANKS = 32;
  localparam int WORDS = 256;
  localparam int WAYS = 4;
  localparam int ENTRIES = 64;
  localparam int COLUMNS = 128;

  localparam logic [1:0] SNOOP_READ_SHARED = 2'd0;
  localparam logic [1:0] SNOOP_READ_FOR_OWNERSHIP = 2'd1;
  localparam logic [1:0] SNOOP_INVALIDATE = 2'd2;
  localparam logic [1:0] SNOOP_RESERVED = 2'd3;

  typedef logic [26:0] line_address_t;
  typedef logic [19:0] row_t;

  // address fields
  function automatic row_t row_of(line_address_t address);
    return address[26:7];
  endfunction

  function automatic logic [6:0] column_of(line_address_t address);
    return address[6:0];
  endfunction

  function automatic logic [4:0] bank_of(line_address_t address);
    return address[6:2];
  endfunction

  function automatic logic [1:0] slice_of_bank(logic [4:0] bank);
    return bank[1:0];
  endfunction

  function automatic logic [7:0] word_of_row(row_t row);
    logic [7:0] fold;
    fold = row[15:8] ^ {4'b0000, row[19:16]};
    return row[7:0] ^ fold;
  endfunction

  function automatic logic [13:0] tag_of(line_address_t address);
    return {address[26:15], address[1:0]};
  endfunction

  function automatic line_address_t line_address(row_t row, logic [4:0] bank, logic [1:0] tag_low);
    return {row, bank, tag_low};
  endfunction

  // set-state word
  function automatic logic [15:0] way_field(logic [63:0] word, int way);
    return word[16*way +: 16];
  endfunction

  function automatic logic [15:0] make_way(logic valid, logic dirty, logic [13:0] tag);
    return {valid, dirty, tag};
  endfunction

  function automatic bit way_hits(logic [63:0] word, int way, row_t row);
    logic [15:0] field;
    field = word[16*way +: 16];
    return field[15] && field[14] && field[13:2] == row[19:8];
  endfunction

  function automatic logic [127:0] row_hits(logic [63:0] words [BANKS], row_t row);
    logic [127:0] hits;
    hits = '0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < WAYS; way++)
        if (way_hits(words[bank], way, row))
          hits[{bank[4:0], words[bank][16*way +: 2]}] = 1'b1;
    return hits;
  endfunction

  // set-state vector as the block has been told it
  logic [63:0] set_state [BANKS][WORDS];

  function automatic void clear_set_state();
    for (int bank = 0; bank < BANKS; bank++)
      for (int word = 0; word < WORDS; word++)
        set_state[bank][word] = '0;
  endfunction

  // (72,64) Hsiao code, H = [D I], columns of D by data bit
  localparam logic [7:0] HSIAO_COLUMN [64] = '{
    8'h07, 8'h0b, 8'h13, 8'h23, 8'h43, 8'h83, 8'h0d, 8'h15,
    8'h25, 8'h45, 8'h85, 8'h19, 8'h29, 8'h49, 8'h89, 8'h31,
    8'h51, 8'h91, 8'h61, 8'ha1, 8'hc1, 8'h0e, 8'h16, 8'h26,
    8'h46, 8'h86, 8'h1a, 8'h2a, 8'h4a, 8'h8a, 8'h32, 8'h52,
    8'h92, 8'h62, 8'ha2, 8'hc2, 8'h1c, 8'h2c, 8'h4c, 8'h8c,
    8'h34, 8'h54, 8'h94, 8'h64, 8'ha4, 8'hc4, 8'h38, 8'h58,
    8'h98, 8'h68, 8'ha8, 8'hc8, 8'h70, 8'hb0, 8'hd0, 8'he0,
    8'h1f, 8'h3e, 8'h7c, 8'hf8, 8'hf1, 8'he3, 8'hc7, 8'h8f
  };

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      count += int'(value[bit_index]);
    return count;
  endfunction

  // the code properties that the interface states; returns the number of faults
  function automatic int hsiao_table_faults();
    int faults;
    int weight3;
    int weight5;
    int row_ones;
    faults = 0;
    weight3 = 0;
    weight5 = 0;
    for (int i = 0; i < 64; i++) begin
      if (popcount8(HSIAO_COLUMN[i]) == 3)
        weight3++;
      else if (popcount8(HSIAO_COLUMN[i]) == 5)
        weight5++;
      for (int j = 0; j < i; j++)
        if (HSIAO_COLUMN[i] == HSIAO_COLUMN[j])
          faults++;
    end
    if (weight3 != 56 || weight5 != 8)
      faults++;
    for (int r = 0; r < 8; r++) begin
      row_ones = 0;
      for (int i = 0; i < 64; i++)
        row_ones += int'(HSIAO_COLUMN[i][r]);
      if (row_ones != 26)
        faults++;
    end
    return faults;
  endfunction

  function automatic logic [7:0] hsiao_check(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (data[bit_index])
        check ^= HSIAO_COLUMN[bit_index];
    return check;
  endfunction

  function automatic logic [63:0] line_check(logic [511:0] data);
    logic [63:0] check;
    for (int word = 0; word < 8; word++)
      check[8*word +: 8] = hsiao_check(data[64*word +: 64]);
    return check;
  endfunction

  // decode: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int hsiao_decode(logic [63:0] data, logic [7:0] check, output logic [63:0] corrected);
    logic [7:0] syndrome;
    corrected = data;
    syndrome = hsiao_check(data) ^ check;
    if (syndrome == 8'h00)
      return 0;
    if (popcount8(syndrome) == 1)
      return 1;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (HSIAO_COLUMN[bit_index] == syndrome) begin
        corrected[bit_index] = ~corrected[bit_index];
        return 1;
      end
    return 2;
  endfunction

  // line contents by version
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] line_data(line_address_t address, int unsigned version);
    logic [511:0] data;
    for (int word = 0; word < 8; word++)
      data[64*word +: 64] = mix64({5'd0, address, version[28:0], 3'(word)});
    return data;
  endfunction

  // LLC line states, four tracked ways per set
  typedef struct {
    bit valid;
    bit dirty;
    logic [13:0] tag;
    int unsigned version;
    bit pending;
    int pending_id;
    bit rewritten;
  } llc_way_t;

  llc_way_t llc [BANKS][WORDS][WAYS];

  function automatic void clear_llc();
    for (int bank = 0; bank < BANKS; bank++)
      for (int word = 0; word < WORDS; word++)
        for (int way = 0; way < WAYS; way++)
          llc[bank][word][way] = '{default: 0};
  endfunction

  function automatic logic [63:0] llc_set_word(int bank, int word);
    logic [63:0] value;
    for (int way = 0; way < WAYS; way++)
      value[16*way +: 16] = make_way(llc[bank][word][way].valid, llc[bank][word][way].dirty,
                                     llc[bank][word][way].tag);
    return value;
  endfunction

  function automatic int llc_find(line_address_t address);
    int bank;
    int word;
    bank = bank_of(address);
    word = word_of_row(row_of(address));
    for (int way = 0; way < WAYS; way++)
      if (llc[bank][word][way].valid && llc[bank][word][way].tag == tag_of(address))
        return way;
    return -1;
  endfunction

  // version of each line's newest write and of the memory image
  int unsigned newest_version [line_address_t];
  int unsigned memory_version [line_address_t];
  int unsigned memory_writes_from_block [line_address_t];

  function automatic int unsigned next_version(line_address_t address);
    if (newest_version.exists(address))
      newest_version[address] = newest_version[address] + 1;
    else
      newest_version[address] = 1;
    return newest_version[address];
  endfunction

  function automatic int unsigned memory_of(line_address_t address);
    return memory_version.exists(address) ? memory_version[address] : 0;
  endfunction

  function automatic int unsigned newest_of(line_address_t address);
    return newest_version.exists(address) ? newest_version[address] : 0;
  endfunction

  function automatic void clear_memory();
    newest_version.delete();
    memory_version.delete();
    memory_writes_from_block.delete();
  endfunction

endpackage
