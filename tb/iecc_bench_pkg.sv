package iecc_bench_pkg;

  localparam int PORTS = 4;
  localparam int CHANNELS = 4;
  localparam int REQUEST_CREDITS = 5;
  localparam int RESPONSE_CREDITS = 8;
  localparam int CACHE_SETS = 64;
  localparam int LINK_IN_FLIGHT = 40;
  localparam int LINK_IN_FLIGHT_NO_FILL = 38;
  localparam int FULL_RATE_LATENCY = 36;

  typedef logic [255:0] beat_t;
  typedef logic [28:0] address_t;
  typedef logic [26:0] link_address_t;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [7:0] REG_ECC_ENABLE = 8'h00;
  localparam logic [7:0] REG_FLUSH = 8'h01;
  localparam logic [7:0] REG_LINK_CONTROL = 8'h02;
  localparam logic [7:0] REG_CORRECTED = 8'h08;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h0C;
  localparam logic [7:0] REG_POISON_ENABLE = 8'h10;

  // ECO revision: the poison enable register (ECO 2) and the refusal bound of the response arbiters (ECO 1)
  localparam bit POISON_REGISTER = 0;
  localparam bit REFUSAL_CHECK = 0;
  localparam int REFUSAL_LIMIT = 7;

  typedef struct {
    logic [1:0] op;
    address_t addr;
    beat_t wdata;
    logic [31:0] be;
    logic [7:0] tag;
    bit fixed_tag;
    bit allow_conflict;
  } request_t;

  // run bookkeeping

  longint unsigned cycle = 0;
  int unsigned error_count = 0;
  int unsigned error_limit = 10;
  bit stop_requested = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= error_limit)
      stop_requested = 1;
  endfunction

  // random numbers

  class iecc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // initial memory content, a pure function of seed and location
  function automatic beat_t initial_beat(longint unsigned seed, int channel, bit check, link_address_t addr);
    beat_t value;
    longint unsigned base = seed ^ (longint'(channel) << 56) ^ (longint'(check) << 55) ^ (longint'(addr) << 8);
    for (int w = 0; w < 4; w++)
      value[64*w +: 64] = mix64(base + longint'(w));
    return value;
  endfunction

  // the code

  logic [7:0] code_column [64];

  function automatic void build_code();
    int j = 0;
    for (int v = 0; v < 256; v++)
      if ($countones(v) == 3) begin
        code_column[j] = v[7:0];
        j++;
      end
    for (int v = 0; v < 256 && j < 64; v++)
      if ($countones(v) == 5) begin
        code_column[j] = v[7:0];
        j++;
      end
  endfunction

  function automatic logic [7:0] encode_word(logic [63:0] data);
    logic [7:0] check = 8'h00;
    for (int j = 0; j < 64; j++)
      if (data[j])
        check ^= code_column[j];
    return check;
  endfunction

  function automatic logic [31:0] encode_beat(beat_t data);
    logic [31:0] check;
    for (int w = 0; w < 4; w++)
      check[8*w +: 8] = encode_word(data[64*w +: 64]);
    return check;
  endfunction

  // outcome 0 clean, 1 corrected, 2 uncorrectable
  function automatic void decode_word(input logic [63:0] data, input logic [7:0] check,
                                      output logic [63:0] corrected, output int outcome);
    logic [7:0] syndrome = encode_word(data) ^ check;
    corrected = data;
    outcome = 2;
    if (syndrome == 8'h00) begin
      outcome = 0;
      return;
    end
    if ($countones(syndrome) == 1) begin
      outcome = 1;
      return;
    end
    for (int j = 0; j < 64; j++)
      if (code_column[j] == syndrome) begin
        corrected[j] = ~corrected[j];
        outcome = 1;
        return;
      end
  endfunction

  function automatic beat_t merge_bytes(beat_t old_data, beat_t new_data, logic [31:0] be);
    beat_t merged = old_data;
    for (int n = 0; n < 32; n++)
      if (be[n])
        merged[8*n +: 8] = new_data[8*n +: 8];
    return merged;
  endfunction

  // address fields

  function automatic int channel_of(address_t addr);
    return int'(addr[2:1]);
  endfunction

  function automatic link_address_t link_address_of(address_t addr);
    return {addr[28:3], addr[0]};
  endfunction

  function automatic address_t address_from_link(int channel, link_address_t link_addr);
    logic [1:0] c = channel[1:0];
    return {link_addr[26:1], c, link_addr[0]};
  endfunction

  function automatic logic [22:0] check_line_of(address_t addr);
    return addr[28:6];
  endfunction

  function automatic int set_of(address_t addr);
    return int'(addr[11:6]);
  endfunction

  // check beat {K, L[2]} and the byte offset of the beat's four check bytes in it
  function automatic link_address_t check_address_of(address_t addr);
    return {3'b000, addr[28:6], addr[5]};
  endfunction

  function automatic int check_byte_offset(address_t addr);
    return 8 * int'(addr[4:3]) + 4 * int'(addr[0]);
  endfunction

  function automatic address_t global_line_address(longint unsigned line, bit beat);
    return {line[27:0], beat};
  endfunction

  function automatic string hex_beat(beat_t value);
    return $sformatf("%064h", value);
  endfunction

  // code self-test against the table and known answers

  function automatic int code_self_test();
    int errors = 0;
    logic [7:0] weight_five [8] = '{8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57};
    logic [63:0] row_mask [8];
    logic [63:0] known_data [5] = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0123_4567_89AB_CDEF,
                                    64'hDEAD_BEEF_CAFE_F00D, 64'h8000_0000_0000_0001,
                                    64'h5555_5555_5555_5555};
    logic [7:0] known_check [5] = '{8'hD8, 8'h42, 8'hD2, 8'h50, 8'h0F};
    iecc_random random = new(64'h1234);

    if (code_column[0] != 8'h07 || code_column[55] != 8'hE0)
      errors++;
    for (int j = 0; j < 64; j++) begin
      if (j < 56 && $countones(code_column[j]) != 3)
        errors++;
      if (j >= 56 && code_column[j] != weight_five[j-56])
        errors++;
      if (j > 0 && j != 56 && code_column[j] <= code_column[j-1])
        errors++;
    end
    for (int n = 0; n < 5; n++)
      if (encode_word(known_data[n]) != known_check[n])
        errors++;

    // row masks as a second encoder
    for (int i = 0; i < 8; i++) begin
      row_mask[i] = '0;
      for (int j = 0; j < 64; j++)
        row_mask[i][j] = code_column[j][i];
    end

    for (int trial = 0; trial < 200; trial++) begin
      logic [63:0] data = random.next();
      logic [7:0] check = encode_word(data);
      logic [63:0] corrected;
      int outcome;
      int first = int'(random.below(72));
      int second = int'(random.below(71));
      logic [71:0] codeword;
      logic [71:0] damaged;

      for (int i = 0; i < 8; i++)
        if (check[i] != ^(data & row_mask[i]))
          errors++;

      decode_word(data, check, corrected, outcome);
      if (outcome != 0 || corrected != data)
        errors++;

      codeword = {check, data};
      damaged = codeword;
      damaged[first] = ~damaged[first];
      decode_word(damaged[63:0], damaged[71:64], corrected, outcome);
      if (outcome != 1 || corrected != data)
        errors++;

      if (second >= first)
        second++;
      damaged[second] = ~damaged[second];
      decode_word(damaged[63:0], damaged[71:64], corrected, outcome);
      if (outcome != 2 || corrected != damaged[63:0])
        errors++;

      decode_word(data, check ^ 8'h03, corrected, outcome);
      if (outcome != 2)
        errors++;
    end
    return errors;
  endfunction

endpackage
