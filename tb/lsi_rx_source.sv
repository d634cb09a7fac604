module lsi_rx_source (
  input logic fclk,
  input int lane,
  input logic restart,
  input lsi_model::stream_cfg_t cfg,
  input int lead_chars,
  input logic error_request,
  input int error_chars,
  input logic marker_request,
  input logic marker_skip,
  output logic [19:0] data
);

  timeunit 1ns;
  timeprecision 1ps;

  import lsi_model::*;

  char_t blk [0:MAX_CHARS-1];
  int block;
  int position;
  int fill_left;
  int lead_left;
  int errors_left;
  bit corrupt_marker;
  logic error_seen;
  logic marker_seen;
  bit disparity;
  logic [15:0] scrambler;
  logic [63:0] bits;
  int count;

  initial begin
    data = '0;
    error_seen = 0;
    marker_seen = 0;
    begin_stream();
  end

  function automatic void begin_stream();
    block = 0;
    position = 0;
    fill_left = 0;
    lead_left = lead_chars;
    errors_left = 0;
    corrupt_marker = 0;
    disparity = 0;
    scrambler = SCRAMBLER_RESET;
    bits = '0;
    count = 0;
    rx_block(cfg, 0, blk);
    lsi_checker::rx_block_now[lane] = 0;
    lsi_checker::rx_chars[lane] = 0;
    lsi_checker::rx_words[lane] = 0;
  endfunction

  function automatic void push(logic [63:0] value, int width);
    bits = bits | (value << count);
    count = count + width;
  endfunction

  // the character is plain; line errors act after the scrambler
  function automatic void send(char_t c, bit invalid, bit marker_error);
    logic [10:0] encoded;
    char_t plain;
    plain = c;
    c = scramble(cfg.frl, scrambler, plain);
    scrambler = scrambler_next(cfg.frl, scrambler, plain);
    if (marker_error) begin
      if (cfg.frl)
        c[15:0] = c[15:0] ^ 16'h0100;
      else
        c[7:0] = DP_CB;
    end
    if (cfg.frl) begin
      if (invalid)
        c[17:16] = 2'b00;
      push(64'({c[15:0], c[17:16]}), 18);
    end else if (invalid) begin
      push(64'(10'b1111111000), 10);
    end else begin
      encoded = encode_8b10b(c[7:0], c[8], disparity);
      disparity = encoded[10];
      push(64'(encoded[9:0]), 10);
    end
  endfunction

  // A DP symbol whose 4b sub-block is a .7 form that its 6b sub-block may
  // not take at this running disparity, or with seven_legal the legal one.
  // The 6b sub-blocks are D.9 at negative, D.11 or D.26 at positive and a
  // K28's own, because no comma can form across them and their neighbours.
  function automatic void send_seven(char_t c);
    logic [5:0] six;
    logic [3:0] four;
    bit middle;
    bit alternate;
    scrambler = scrambler_next(cfg.frl, scrambler, c);
    if (c[8]) begin
      six = disparity ? 6'b110000 : 6'b001111;
      alternate = lsi_checker::seven_legal;
    end else if (!disparity) begin
      six = 6'b100101;
      alternate = !lsi_checker::seven_legal;
    end else if (lsi_checker::seven_sent[lane] % 2 == 0) begin
      six = 6'b110100;
      alternate = lsi_checker::seven_legal;
    end else begin
      six = 6'b010110;
      alternate = !lsi_checker::seven_legal;
    end
    middle = c[8] ? !disparity : disparity;
    if (alternate)
      four = middle ? 4'b1000 : 4'b0111;
    else
      four = middle ? 4'b0001 : 4'b1110;
    disparity = $countones(four) > 2;
    push(64'({four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]}), 10);
    lsi_checker::seven_left[lane]--;
    lsi_checker::seven_sent[lane]++;
  endfunction

  // data character 9 of a block, and a K28 control at character 3, well
  // away from the marker and the block number
  function automatic bit seven_place(char_t c, int kind);
    if (cfg.frl || lsi_checker::seven_left[lane] <= 0)
      return 0;
    if (position == 9)
      return kind == KIND_DATA;
    return position == 3 && c[8] && c[4:0] == 5'd28 && !lsi_checker::seven_legal;
  endfunction

  function automatic void next_char();
    char_t c;
    int kind;
    bit marker_error;
    bit seven;
    lsi_checker::rx_chars[lane]++;
    if (lead_left > 0) begin
      lead_left--;
      send(fill_char(cfg.frl), 0, 0);
      return;
    end
    if (fill_left > 0) begin
      fill_left--;
      send(fill_char(cfg.frl), 0, 0);
      return;
    end
    c = blk[position];
    kind = char_kind(cfg.frl, c);
    marker_error = 0;
    if (corrupt_marker && position == 0 && (kind == KIND_SB || kind == KIND_SR)) begin
      corrupt_marker = 0;
      marker_error = 1;
    end
    if (marker_skip && position == 0 && block % 2 == 1 && is_marker_kind(kind))
      c = cfg.frl ? {HDR_DATA, 16'h5A5A} : {9'd0, 1'b0, 8'h4A};
    if (lsi_checker::marker_period[lane] > 1 && position == 0 && block % lsi_checker::marker_period[lane] != 0
        && is_marker_kind(kind))
      c = cfg.frl ? {HDR_DATA, 16'h5A5A} : {9'd0, 1'b0, 8'h4A};
    seven = seven_place(c, kind);
    position++;
    if (position == block_chars(cfg)) begin
      block++;
      position = 0;
      fill_left = fill_before(cfg, block) * (cfg.frl ? 1 : 2);
      rx_block(cfg, block, blk);
      lsi_checker::rx_block_now[lane] = block;
    end
    if (seven) begin
      send_seven(c);
    end else if (errors_left > 0 && kind == KIND_DATA) begin
      errors_left--;
      send(c, 1, marker_error);
    end else begin
      send(c, 0, marker_error);
    end
  endfunction

  // a restart must reach a source whose clock is stopped
  always @(restart)
    begin_stream();

  // center-aligned: change data on the falling edge
  always @(negedge fclk) begin
    if (restart) begin
      data <= '0;
    end else begin
      if (error_request != error_seen) begin
        error_seen = error_request;
        errors_left = error_chars;
      end
      if (marker_request != marker_seen) begin
        marker_seen = marker_request;
        corrupt_marker = 1;
      end
      while (count < 20)
        next_char();
      data <= bits[19:0];
      lsi_checker::rx_words[lane]++;
      bits = bits >> 20;
      count = count - 20;
    end
  end

endmodule
