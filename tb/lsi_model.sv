package lsi_model;

  timeunit 1ns;
  timeprecision 1ps;

  // a character: FRL {header[1:0], payload[15:0]}, DP {9'b0, k, data[7:0]}
  typedef logic [17:0] char_t;

  localparam int LANES = 8;
  localparam int MAX_CHARS = 512;

  localparam logic [1:0] HDR_DATA = 2'b01;
  localparam logic [1:0] HDR_CTRL = 2'b10;

  localparam logic [15:0] FRL_CB = 16'h01FE;
  localparam logic [15:0] FRL_SB = 16'h02FD;
  localparam logic [15:0] FRL_SR = 16'h03FC;
  localparam logic [15:0] FRL_FILL = 16'h04FB;

  localparam logic [7:0] DP_CB = 8'hBC;
  localparam logic [7:0] DP_SB = 8'h3C;
  localparam logic [7:0] DP_SR = 8'h1C;
  localparam logic [7:0] DP_FILL = 8'hF7;

  localparam int KIND_DATA = 0;
  localparam int KIND_CB = 1;
  localparam int KIND_SB = 2;
  localparam int KIND_SR = 3;
  localparam int KIND_FILL = 4;
  localparam int KIND_CTRL = 5;

  localparam int PARITY_PASS = 0;
  localparam int PARITY_RECOMPUTE = 1;
  localparam int PARITY_CORRUPT = 2;
  localparam int PARITY_AS_RECOMPUTE = 3;

  // rates
  localparam int RATES = 9;
  localparam int RATE_FRL12 = 0;
  localparam int RATE_FRL10 = 1;
  localparam int RATE_FRL8 = 2;
  localparam int RATE_FRL6 = 3;
  localparam int RATE_FRL3 = 4;
  localparam int RATE_DP810 = 5;
  localparam int RATE_DP540 = 6;
  localparam int RATE_DP270 = 7;
  localparam int RATE_DP162 = 8;

  function automatic real rate_gbps(int rate);
    case (rate)
      RATE_FRL12: return 12.0;
      RATE_FRL10: return 10.0;
      RATE_FRL8: return 8.0;
      RATE_FRL6: return 6.0;
      RATE_FRL3: return 3.0;
      RATE_DP810: return 8.1;
      RATE_DP540: return 5.4;
      RATE_DP270: return 2.7;
      default: return 1.62;
    endcase
  endfunction

  function automatic bit rate_is_frl(int rate);
    return rate <= RATE_FRL3;
  endfunction

  function automatic string rate_name(int rate);
    case (rate)
      RATE_FRL12: return "FRL 12G";
      RATE_FRL10: return "FRL 10G";
      RATE_FRL8: return "FRL 8G";
      RATE_FRL6: return "FRL 6G";
      RATE_FRL3: return "FRL 3G";
      RATE_DP810: return "DP 8.1G";
      RATE_DP540: return "DP 5.4G";
      RATE_DP270: return "DP 2.7G";
      default: return "DP 1.62G";
    endcase
  endfunction

  // lane clock period in ns, 20 bits per cycle
  function automatic real word_period_ns(int rate);
    return 20.0 / rate_gbps(rate);
  endfunction

  function automatic int char_bits(bit frl);
    return frl ? 18 : 10;
  endfunction

  function automatic real char_time_ns(int rate);
    return real'(char_bits(rate_is_frl(rate))) / rate_gbps(rate);
  endfunction

  // stream shape of one lane, as programmed and as sent
  typedef struct packed {
    logic frl;
    logic [7:0] block_len;
    logic [3:0] sb_blocks;
    logic [7:0] sr_period;
    logic [7:0] sr_offset;
    logic [7:0] fill_slots;
    logic [3:0] fill_extra;
    logic bad_parity;
    logic [2:0] lane;
  } stream_cfg_t;

  function automatic int block_chars(stream_cfg_t cfg);
    if (cfg.block_len < 8'd4)
      return cfg.frl ? 4 : 8;
    return cfg.frl ? int'(cfg.block_len) : 2 * int'(cfg.block_len);
  endfunction

  function automatic bit has_parity(stream_cfg_t cfg);
    return cfg.frl && cfg.block_len == 8'd99;
  endfunction

  // fill slots that the source puts ahead of block b
  function automatic int fill_before(stream_cfg_t cfg, int b);
    int n;
    if (b == 0)
      return 0;
    n = int'(cfg.fill_slots);
    if (b % 4 == 1)
      n = n + int'(cfg.fill_extra);
    return n;
  endfunction

  function automatic int sb_length(stream_cfg_t cfg);
    return cfg.sb_blocks == 0 ? 1 : int'(cfg.sb_blocks);
  endfunction

  function automatic int block_kind(stream_cfg_t cfg, int b);
    int sb;
    int period;
    if (b % sb_length(cfg) != 0)
      return KIND_CB;
    sb = b / sb_length(cfg);
    period = int'(cfg.sr_period);
    if (period != 0 && (sb + int'(cfg.sr_offset)) % period == 0)
      return KIND_SR;
    return KIND_SB;
  endfunction

  function automatic bit is_sb_start(stream_cfg_t cfg, int b);
    return b % sb_length(cfg) == 0;
  endfunction

  function automatic char_t marker_char(bit frl, int kind);
    if (frl) begin
      case (kind)
        KIND_CB: return {HDR_CTRL, FRL_CB};
        KIND_SB: return {HDR_CTRL, FRL_SB};
        KIND_SR: return {HDR_CTRL, FRL_SR};
        default: return {HDR_CTRL, FRL_FILL};
      endcase
    end
    case (kind)
      KIND_CB: return {9'd0, 1'b1, DP_CB};
      KIND_SB: return {9'd0, 1'b1, DP_SB};
      KIND_SR: return {9'd0, 1'b1, DP_SR};
      default: return {9'd0, 1'b1, DP_FILL};
    endcase
  endfunction

  function automatic char_t fill_char(bit frl);
    return marker_char(frl, KIND_FILL);
  endfunction

  function automatic int char_kind(bit frl, char_t c);
    if (frl) begin
      if (c[17:16] == HDR_DATA)
        return KIND_DATA;
      if (c[17:16] != HDR_CTRL)
        return KIND_CTRL;
      case (c[15:0])
        FRL_CB: return KIND_CB;
        FRL_SB: return KIND_SB;
        FRL_SR: return KIND_SR;
        FRL_FILL: return KIND_FILL;
        default: return KIND_CTRL;
      endcase
    end
    if (!c[8])
      return KIND_DATA;
    case (c[7:0])
      DP_CB: return KIND_CB;
      DP_SB: return KIND_SB;
      DP_SR: return KIND_SR;
      DP_FILL: return KIND_FILL;
      default: return KIND_CTRL;
    endcase
  endfunction

  function automatic bit is_marker_kind(int kind);
    return kind == KIND_CB || kind == KIND_SB || kind == KIND_SR;
  endfunction

  // sequence numbers in data characters
  // An FRL data payload is {block[7:0], position[7:0]} through a keyed
  // Feistel permutation, so any data character tells its place and the line
  // looks scrambled. A plain counter would let the aligner hold a false lock.
  function automatic logic [7:0] mix_round(logic [7:0] half, int round, int lane);
    return 8'(half * 8'd167 + 8'(round * 59 + lane * 23 + 13)) ^ (half >> 3) ^ (half << 5);
  endfunction

  function automatic logic [15:0] data_payload(int lane, int b, int p);
    logic [7:0] left;
    logic [7:0] right;
    logic [7:0] swap;
    left = b[7:0];
    right = p[7:0];
    for (int round = 0; round < 4; round++) begin
      swap = right;
      right = left ^ mix_round(right, round, lane);
      left = swap;
    end
    return {left, right};
  endfunction

  // {block[7:0], position[7:0]} of a data payload
  function automatic logic [15:0] data_place(int lane, logic [15:0] payload);
    logic [7:0] left;
    logic [7:0] right;
    logic [7:0] swap;
    left = payload[15:8];
    right = payload[7:0];
    for (int round = 3; round >= 0; round--) begin
      swap = left;
      left = right ^ mix_round(left, round, lane);
      right = swap;
    end
    return {left, right};
  endfunction

  localparam logic [7:0] DP_CONTROLS [0:6] = '{8'h5C, 8'h7C, 8'h9C, 8'hDC, 8'hFB, 8'hFD, 8'hFE};

  function automatic char_t data_char(stream_cfg_t cfg, int b, int p);
    logic [15:0] payload;
    logic [7:0] value;
    if (cfg.frl) begin
      payload = data_payload(int'(cfg.lane), b, p);
      return {HDR_DATA, payload};
    end
    if (p == 1)
      return {9'd0, 1'b0, b[7:0]};
    if (p == 2)
      return {9'd0, 1'b0, b[15:8]};

    // control characters that are neither marker, fill nor comma, in both
    // characters of a slot
    if (p == 3 || p == 4)
      return {9'd0, 1'b1, DP_CONTROLS[(b + p) % 7]};
    value = 8'(b * 61 + p * 7 + int'(cfg.lane) * 37);
    return {9'd0, 1'b0, value};
  endfunction

  // GF(2^8) and RS(198,188)
  logic [7:0] gf_exp [0:511];
  int gf_log [0:255];
  logic [7:0] rs_generator [0:10];

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0)
      return 8'd0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void rs_init();
    logic [8:0] x;
    x = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_exp[i + 255] = x[7:0];
      gf_log[x[7:0]] = i;
      x = x << 1;
      if (x[8])
        x = x ^ 9'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = 0;

    // generator (x - a^0)(x - a^1) ... (x - a^9), coefficient i of x^i
    for (int i = 0; i <= 10; i++)
      rs_generator[i] = 8'd0;
    rs_generator[0] = 8'd1;
    for (int r = 0; r < 10; r++) begin
      for (int i = r + 1; i > 0; i--)
        rs_generator[i] = rs_generator[i - 1] ^ gf_mul(rs_generator[i], gf_exp[r]);
      rs_generator[0] = gf_mul(rs_generator[0], gf_exp[r]);
    end
  endfunction

  // The parity stage keeps the header of each character that it replaces.
  // +parity_header_data expects a data header there instead.
  bit parity_header_data = 0;

  function automatic logic [1:0] parity_header(logic [1:0] header);
    return parity_header_data ? HDR_DATA : header;
  endfunction

  // parity over the payloads of characters 0 to 93, written into 94 to 98
  function automatic void rs_fill_parity(inout char_t block [0:MAX_CHARS-1]);
    logic [7:0] remainder [0:9];
    logic [7:0] message;
    logic [7:0] feedback;
    for (int i = 0; i < 10; i++)
      remainder[i] = 8'd0;
    for (int k = 0; k < 188; k++) begin
      message = k[0] ? block[k / 2][7:0] : block[k / 2][15:8];
      feedback = message ^ remainder[9];
      for (int i = 9; i > 0; i--)
        remainder[i] = remainder[i - 1] ^ gf_mul(feedback, rs_generator[i]);
      remainder[0] = gf_mul(feedback, rs_generator[0]);
    end
    for (int j = 0; j < 5; j++)
      block[94 + j] = {parity_header(block[94 + j][17:16]), remainder[9 - 2 * j], remainder[8 - 2 * j]};
  endfunction

  // a sink's check of a received codeword: the parity in characters 94 to 98
  // is the remainder of the payloads of characters 0 to 93
  function automatic bit rs_parity_ok(char_t block [0:MAX_CHARS-1]);
    char_t recomputed [0:MAX_CHARS-1];
    recomputed = block;
    rs_fill_parity(recomputed);
    for (int j = 94; j < 99; j++)
      if (recomputed[j] != block[j])
        return 0;
    return 1;
  endfunction

  // Control characters in place of the parity character 94 of a lane's
  // codewords from block control_from on, where that is 0 or more. Two
  // blocks in three carry one, the payload of control_payload or one
  // taken from the block number, and the third keeps its data character.
  int control_from [0:LANES-1];
  logic [15:0] control_payload [0:LANES-1];

  function automatic bit is_marker_payload(logic [15:0] payload);
    return payload == FRL_CB || payload == FRL_SB || payload == FRL_SR || payload == FRL_FILL;
  endfunction

  function automatic char_t control_94(stream_cfg_t cfg, int b);
    logic [15:0] payload;
    payload = control_payload[cfg.lane];
    if (b % 3 == 1)
      payload = data_payload(int'(cfg.lane), b, 94) ^ 16'h3C5A;
    if (is_marker_payload(payload))
      payload = 16'h5A3C;
    return {HDR_CTRL, payload};
  endfunction

  function automatic bit has_control_94(stream_cfg_t cfg, int b);
    return has_parity(cfg) && control_from[cfg.lane] >= 0 && b >= control_from[cfg.lane] && b % 3 != 2;
  endfunction

  // received block b of a lane
  function automatic void rx_block(stream_cfg_t cfg, int b, output char_t block [0:MAX_CHARS-1]);
    int n;
    n = block_chars(cfg);
    for (int p = 0; p < MAX_CHARS; p++)
      block[p] = '0;
    block[0] = marker_char(cfg.frl, block_kind(cfg, b));
    for (int p = 1; p < n; p++)
      block[p] = data_char(cfg, b, p);
    if (has_parity(cfg)) begin
      rs_fill_parity(block);
      if (cfg.bad_parity && b % 5 == 3)
        block[96][15:8] = block[96][15:8] ^ 8'h5A;
      if (has_control_94(cfg, b))
        block[94] = control_94(cfg, b);
    end
  endfunction

  // IMPAIR_CFG fields
  function automatic int impair_parity(logic [31:0] impair);
    return int'(impair[1:0]);
  endfunction

  function automatic int impair_move(logic [31:0] impair);
    return int'(impair[15:8]);
  endfunction

  // block b as it must leave the Tx pins under IMPAIR_CFG value impair
  function automatic void tx_block(stream_cfg_t cfg, logic [31:0] impair, int b,
                                   output char_t block [0:MAX_CHARS-1]);
    int n;
    int kind;
    int move;
    bit moved;
    char_t marker;
    rx_block(cfg, b, block);
    n = block_chars(cfg);
    kind = block_kind(cfg, b);
    move = impair_move(impair);
    moved = (kind == KIND_SR && impair[2]) || (kind == KIND_SB && impair[3]);
    if (moved && move > 0) begin
      if (cfg.frl && move > n - 6)
        move = n - 6;
      if (move > n - 1)
        move = n - 1;
      marker = block[0];
      for (int p = 0; p < move; p++)
        block[p] = block[p + 1];
      block[move] = marker;
    end
    // one call of rs_fill_parity, since Verilator copies a function into
    // every place that calls it
    if (has_parity(cfg) && impair_parity(impair) != PARITY_PASS) begin
      rs_fill_parity(block);
      if (impair_parity(impair) == PARITY_CORRUPT)
        block[94][15:0] = block[94][15:0] ^ impair[31:16];
    end
  endfunction

  // scrambler: x^16 + x^5 + x^4 + x^3 + 1, the same on every lane
  localparam logic [15:0] SCRAMBLER_RESET = 16'hFFFF;

  // +plain turns the scrambler off on both sides of the bench, for debugging
  bit scrambling = 1;

  // the state after a number of steps
  function automatic logic [15:0] scrambler_step(logic [15:0] state, int steps);
    logic [15:0] next;
    next = state;
    for (int i = 0; i < steps; i++)
      next = {next[14:0], next[15] ^ next[4] ^ next[3] ^ next[2]};
    return next;
  endfunction

  // keystream of one character, bit 0 first
  function automatic logic [15:0] keystream(logic [15:0] state);
    logic [15:0] key;
    logic [15:0] walk;
    walk = state;
    for (int i = 0; i < 16; i++) begin
      key[i] = walk[15];
      walk = {walk[14:0], walk[15] ^ walk[4] ^ walk[3] ^ walk[2]};
    end
    return key;
  endfunction

  function automatic bit is_scrambler_reset(bit frl, char_t c);
    if (frl)
      return c[17:16] == HDR_CTRL && c[15:0] == FRL_SR;
    return c[8] && c[7:0] == DP_SR;
  endfunction

  // Scrambles or descrambles one character with the state ahead of it.
  // Only data characters are changed.
  function automatic char_t scramble(bit frl, logic [15:0] state, char_t c);
    logic [15:0] key;
    char_t result;
    key = scrambling ? keystream(state) : 16'd0;
    result = c;
    if (is_scrambler_reset(frl, c))
      result = c;
    else if (frl && c[17:16] == HDR_DATA)
      result[15:0] = c[15:0] ^ key;
    else if (!frl && !c[8])
      result[7:0] = c[7:0] ^ key[7:0];
    return result;
  endfunction

  // The state after a character: SR sets it without a step, every other
  // character steps 16 (FRL) or 8 (DP) times.
  function automatic logic [15:0] scrambler_next(bit frl, logic [15:0] state, char_t c);
    if (is_scrambler_reset(frl, c))
      return SCRAMBLER_RESET;
    return scrambler_step(state, frl ? 16 : 8);
  endfunction

  // expected lane-to-lane skew at the Tx pins, in characters
  function automatic int expected_skew(int delay_lane, int delay_reference);
    return delay_lane - delay_reference;
  endfunction

  // 8b/10b, symbol bit 0 is a
  function automatic logic [5:0] code6_minus(logic [4:0] x, bit k);
    if (k && x == 5'd28)
      return 6'b001111;
    case (x)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code4_minus(logic [2:0] y, bit k, bit alternate);
    if (k) begin
      case (y)
        3'd0: return 4'b1011;
        3'd1: return 4'b0110;
        3'd2: return 4'b1010;
        3'd3: return 4'b1100;
        3'd4: return 4'b1101;
        3'd5: return 4'b0101;
        3'd6: return 4'b1001;
        default: return 4'b0111;
      endcase
    end
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // returns {running disparity after, symbol}; rd 1 is positive
  function automatic logic [10:0] encode_8b10b(logic [7:0] d, bit k, bit rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] symbol;
    int ones;
    bit alternate;
    six = code6_minus(d[4:0], k);
    ones = $countones(six);
    if (rd && (ones != 3 || six == 6'b111000))
      six = ~six;
    ones = $countones(six);
    if (ones > 3)
      rd = 1'b1;
    else if (ones < 3)
      rd = 1'b0;
    alternate = (!rd && (d[4:0] == 5'd17 || d[4:0] == 5'd18 || d[4:0] == 5'd20))
              || (rd && (d[4:0] == 5'd11 || d[4:0] == 5'd13 || d[4:0] == 5'd14));
    four = code4_minus(d[7:5], k, alternate);
    ones = $countones(four);
    if (rd && (k || ones != 2 || four == 4'b1100))
      four = ~four;
    ones = $countones(four);
    if (ones > 2)
      rd = 1'b1;
    else if (ones < 2)
      rd = 1'b0;
    for (int i = 0; i < 6; i++)
      symbol[i] = six[5 - i];
    for (int i = 0; i < 4; i++)
      symbol[6 + i] = four[3 - i];
    return {rd, symbol};
  endfunction

  // decode tables: [rd][symbol] = {valid, rd after, k, data}
  logic [10:0] decode_table [0:1][0:1023];

  function automatic void decode_init();
    logic [10:0] encoded;
    logic [7:0] k_codes [0:11];
    k_codes = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                8'hF7, 8'hFB, 8'hFD, 8'hFE};
    for (int r = 0; r < 2; r++)
      for (int s = 0; s < 1024; s++)
        decode_table[r][s] = '0;
    for (int r = 0; r < 2; r++) begin
      for (int d = 0; d < 256; d++) begin
        encoded = encode_8b10b(8'(d), 1'b0, r[0]);
        decode_table[r][encoded[9:0]] = {1'b1, encoded[10], 1'b0, 8'(d)};
      end
      for (int j = 0; j < 12; j++) begin
        encoded = encode_8b10b(k_codes[j], 1'b1, r[0]);
        decode_table[r][encoded[9:0]] = {1'b1, encoded[10], 1'b1, k_codes[j]};
      end
    end
  endfunction

  function automatic bit is_comma(logic [9:0] symbol);
    return symbol[6:0] == 7'b1111100 || symbol[6:0] == 7'b0000011;
  endfunction

  function automatic void init();
    rs_init();
    decode_init();
    for (int lane = 0; lane < LANES; lane++) begin
      control_from[lane] = -1;
      control_payload[lane] = 16'h5A3C;
    end
  endfunction

endpackage
