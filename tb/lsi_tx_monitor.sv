module lsi_tx_monitor (
  input logic fclk,
  input logic [19:0] data,
  input int lane
);

  timeunit 1ns;
  timeprecision 1ps;

  import lsi_model::*;

  logic [63:0] bits;
  int count;
  real time_now;
  real time_before;
  real unit;
  bit aligned;
  int bad_run;
  int good_run;
  bit disparity;
  bit frl;
  int rate_seen;

  // the sink's descrambler: it restarts at every SR that it sees
  logic [15:0] scrambler;
  bit scrambler_known;

  // Fill at every bit position, as 40 bits of the line: 18 phases of the FRL
  // fill character, and 20 phases of two DP fill symbols from each running
  // disparity. A word is fill when it and the word before it form one of
  // these, whatever the sink's alignment.
  logic [39:0] recent;
  logic [39:0] fill_frl [0:17];
  logic [39:0] fill_dp [0:39];

  initial begin
    logic [17:0] frl_line;
    logic [19:0] dp_line [0:1];
    logic [10:0] first;
    logic [10:0] second;
    frl_line = {FRL_FILL, HDR_CTRL};
    for (int rd = 0; rd < 2; rd++) begin
      first = encode_8b10b(DP_FILL, 1'b1, rd[0]);
      second = encode_8b10b(DP_FILL, 1'b1, first[10]);
      dp_line[rd] = {second[9:0], first[9:0]};
    end
    for (int phase = 0; phase < 18; phase++)
      for (int j = 0; j < 40; j++)
        fill_frl[phase][j] = frl_line[(j + phase) % 18];
    for (int rd = 0; rd < 2; rd++)
      for (int phase = 0; phase < 20; phase++)
        for (int j = 0; j < 40; j++)
          fill_dp[20 * rd + phase][j] = dp_line[rd][(j + phase) % 20];
    recent = '0;
  end

  function automatic bit fill_word();
    if (frl) begin
      foreach (fill_frl[phase])
        if (recent == fill_frl[phase])
          return 1;
    end else begin
      foreach (fill_dp[phase])
        if (recent == fill_dp[phase])
          return 1;
    end
    return 0;
  endfunction

  initial begin
    bits = '0;
    count = 0;
    aligned = 0;
    time_now = 0.0;
    time_before = 0.0;
    rate_seen = -1;
    scrambler = SCRAMBLER_RESET;
    scrambler_known = 0;
  end

  // time of the bit at offset q from the oldest bit held
  function automatic real bit_time(int q);
    int from_end;
    from_end = count - q;
    if (from_end <= 20)
      return time_now + real'(20 - from_end) * unit;
    return time_before + real'(40 - from_end) * unit;
  endfunction

  function automatic void drop(int n);
    bits = bits >> n;
    count = count - n;
  endfunction

  function automatic void unalign();
    if (aligned)
      lsi_checker::lost_alignment(lane);
    aligned = 0;
    bad_run = 0;
    scrambler_known = 0;
  endfunction

  function automatic char_t descramble(char_t c);
    char_t plain;
    plain = scramble(frl, scrambler, c);
    scrambler = scrambler_next(frl, scrambler, c);
    if (is_scrambler_reset(frl, c))
      scrambler_known = 1;
    return plain;
  endfunction

  function automatic bit frl_start_pattern(logic [17:0] v);
    return v[1:0] == HDR_CTRL
        && (v[17:2] == FRL_CB || v[17:2] == FRL_SB || v[17:2] == FRL_SR || v[17:2] == FRL_FILL);
  endfunction

  function automatic void search();
    int found;
    found = -1;
    if (frl) begin
      for (int q = 0; q + 18 <= count && found < 0; q++)
        if (frl_start_pattern(18'(bits >> q)))
          found = q;
    end else begin
      for (int q = 0; q + 10 <= count && found < 0; q++)
        if (is_comma(10'(bits >> q)))
          found = q;
    end
    if (found < 0) begin
      if (count > 19)
        drop(count - 19);
      return;
    end
    drop(found);
    aligned = 1;
    bad_run = 0;
    good_run = 0;
    if (!frl)
      disparity = bits[6:0] == 7'b1111100 ? 1'b0 : 1'b1;
  endfunction

  // take_frl and take_dp return 1 with a character for the checker, which
  // is called at one place, since Verilator copies it into every caller
  function automatic bit take_frl(output char_t plain, output real t, output bit bad);
    logic [17:0] v;
    v = 18'(bits);
    t = bit_time(0);
    drop(18);
    bad = v[1:0] != HDR_DATA && v[1:0] != HDR_CTRL;
    if (bad) begin
      bad_run++;
      if (bad_run >= 4) begin
        unalign();
        return 0;
      end
    end else begin
      bad_run = 0;
    end
    plain = descramble({v[1:0], v[17:2]});
    return 1;
  endfunction

  function automatic bit take_dp(output char_t plain, output real t, output bit bad);
    logic [9:0] symbol;
    logic [10:0] entry;
    symbol = 10'(bits);
    t = bit_time(0);
    drop(10);
    entry = decode_table[disparity][symbol];
    bad = 0;
    if (!entry[10]) begin
      bad = 1;
      entry = decode_table[!disparity][symbol];
    end
    if (entry[10]) begin
      disparity = entry[9];
    end
    if (bad) begin
      bad_run++;
      if (bad_run >= 4) begin
        unalign();
        return 0;
      end
    end else begin
      bad_run = 0;
    end
    plain = descramble({9'd0, entry[8:0]});
    return 1;
  endfunction

  always @(posedge fclk) begin
    time_before = time_now;
    time_now = $realtime;
  end

  // the last character taken from the line
  char_t taken;
  real taken_time;
  bit taken_bad;
  bit taken_now;

  // edge-aligned: the word launched at the rising edge is read at the falling one
  always @(negedge fclk) begin
    if (rate_seen != lsi_checker::rate[lane] || frl != lsi_checker::cfg[lane].frl) begin
      rate_seen = lsi_checker::rate[lane];
      frl = lsi_checker::cfg[lane].frl;
      bits = '0;
      count = 0;
      unalign();
    end
    unit = word_period_ns(rate_seen) / 20.0;
    if (time_now - time_before > 1.5 * 20.0 * unit) begin
      bits = '0;
      count = 0;
      unalign();
    end
    recent = {data, recent[39:20]};
    if (!fill_word())
      lsi_checker::stream_words[lane]++;
    bits = bits | (64'(data) << count);
    count = count + 20;
    if (!aligned)
      search();
    while (aligned && count >= (frl ? 18 : 10)) begin
      if (frl)
        taken_now = take_frl(taken, taken_time, taken_bad);
      else
        taken_now = take_dp(taken, taken_time, taken_bad);
      if (taken_now)
        lsi_checker::take_char(lane, taken, taken_time, taken_bad, scrambler_known);
    end
  end

endmodule
