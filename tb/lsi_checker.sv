package lsi_checker;

  timeunit 1ns;
  timeprecision 1ps;

  import lsi_model::*;

  localparam int RING = 512;
  localparam int MESSAGE_LIMIT = 40;

  int errors;
  int messages;
  int warnings;

  // stamp windows of the bound sequencer check, by instance
  int stamp_windows [string];
  int stamp_windows_first [string];
  logic [31:0] random_state = 32'h2545F491;

  function automatic void seed(int value);
    random_state = 32'(value) * 32'h9E3779B1 + 32'h2545F491;
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  // xorshift, the same in every simulator
  function automatic int random(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (range <= 1)
      return 0;
    return int'(random_state % 32'(range));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (messages < MESSAGE_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    else if (messages == MESSAGE_LIMIT)
      $display("ERROR further messages suppressed");
    messages++;
  endfunction

  // a test's closing verdict, shown past the message limit
  function automatic void fail_shown(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // expectations, set by the test
  stream_cfg_t cfg [0:LANES-1];
  int rate [0:LANES-1];
  bit enabled [0:LANES-1];
  int delay_chars [0:LANES-1];
  logic [31:0] impair_now [0:LANES-1];
  logic [31:0] impair_next [0:LANES-1];
  bit impair_pending [0:LANES-1];
  int impair_first [0:LANES-1];
  int impair_last [0:LANES-1];
  int impair_applied [0:LANES-1];

  // impairments that take over in turn once the pending one has applied
  typedef struct packed {
    logic [31:0] value;
    int first;
    int last;
  } queued_impair_t;
  queued_impair_t impair_queue [0:LANES-1][$];
  bit strict [0:1];
  bit check_skew [0:1];
  int compensations [0:1];
  int insertions [0:1];
  int deletions [0:1];
  int rx_block_now [0:LANES-1];
  bit settling [0:1];
  bit tolerant [0:LANES-1];

  // Delay changes that move only fill. A lane's pairs are checked on the
  // block starts that leave its pins from settle_until on, and fill_owed
  // holds the characters of its delay changes not yet seen as fill.
  real settle_until [0:LANES-1];
  int fill_owed [0:LANES-1];

  // The half-slot part of an odd DP change is one character of fill, owed
  // apart from the bank's whole slots, and in force only from settle_block.
  int half_owed [0:LANES-1];
  int settle_block [0:LANES-1];

  // the sink checks the RS(198,188) parity of every whole FRL codeword
  bit parity_check [0:LANES-1];
  int codewords_checked [0:LANES-1];

  // whole codewords that fit the model with a control character at 94
  int controls_checked [0:LANES-1];

  // the Rx source sends a marker only on every n-th block when n > 1
  int marker_period [0:LANES-1];

  // DP symbols that the Rx source still has to send with a .7 form that
  // their 6b sub-block may not take, and those sent; seven_legal sends the
  // legal form instead
  int seven_left [0:LANES-1];
  int seven_sent [0:LANES-1];
  bit seven_legal;

  // lane stream state
  bit synced [0:LANES-1];
  bit confirmed [0:LANES-1];
  int block [0:LANES-1];
  int position [0:LANES-1];
  int gap [0:LANES-1];
  bit gap_known [0:LANES-1];
  bit match_now [0:LANES-1];
  bit match_next [0:LANES-1];
  char_t expect_now [0:LANES-1][0:MAX_CHARS-1];
  char_t expect_next [0:LANES-1][0:MAX_CHARS-1];
  int dp_pending [0:LANES-1];
  char_t dp_held [0:LANES-1][0:1];
  real dp_time [0:LANES-1];
  int code_errors [0:LANES-1];
  int chars_seen [0:LANES-1];
  int blocks_seen [0:LANES-1];
  int fills_seen [0:LANES-1];
  int others_seen [0:LANES-1];
  int fill_inside [0:LANES-1];
  int skipped [0:LANES-1];
  char_t got [0:LANES-1][0:MAX_CHARS-1];
  bit whole [0:LANES-1];

  // words at the Tx pins that are not fill at any bit position
  int stream_words [0:LANES-1];

  // block starts at the Tx pins
  int ring_block [0:LANES-1][0:RING-1];
  real ring_time [0:LANES-1][0:RING-1];
  int ring_gap [0:LANES-1][0:RING-1];
  bit ring_gap_known [0:LANES-1][0:RING-1];

  // link results; the skew of every pair of lanes is checked
  int skew_checks [0:1];
  int lane_skew_checks [0:LANES-1];
  int gap_checks [0:1];
  real skew_worst [0:1];
  real skew_reported [0:LANES-1][0:LANES-1];
  int last_checked [0:1];

  // delivered rate
  bit rate_window;
  real rate_first [0:LANES-1];
  real rate_last [0:LANES-1];
  longint rate_chars [0:LANES-1];
  int rate_prev_block [0:LANES-1];
  int rate_first_block [0:LANES-1];
  int rate_fill [0:LANES-1];

  function automatic void reset_lane(int lane);
    synced[lane] = 0;
    confirmed[lane] = 0;
    gap_known[lane] = 0;
    gap[lane] = 0;
    dp_pending[lane] = 0;
    whole[lane] = 0;
  endfunction

  function automatic void init();
    errors = 0;
    messages = 0;
    warnings = 0;
    rate_window = 0;
    for (int l = 0; l < LANES; l++) begin
      cfg[l] = '0;
      rate[l] = RATE_FRL12;
      enabled[l] = 0;
      delay_chars[l] = 0;
      impair_now[l] = '0;
      impair_next[l] = '0;
      impair_pending[l] = 0;
      impair_applied[l] = -1;
      impair_queue[l].delete();
      rx_block_now[l] = 0;
      lane_skew_checks[l] = 0;
      code_errors[l] = 0;
      for (int m = 0; m < LANES; m++)
        skew_reported[l][m] = 1.0e6;
      tolerant[l] = 0;
      settle_until[l] = 0.0;
      fill_owed[l] = 0;
      half_owed[l] = 0;
      settle_block[l] = 0;
      parity_check[l] = 0;
      codewords_checked[l] = 0;
      controls_checked[l] = 0;
      marker_period[l] = 0;
      seven_left[l] = 0;
      seven_sent[l] = 0;
      fill_inside[l] = 0;
      skipped[l] = 0;
      chars_seen[l] = 0;
      blocks_seen[l] = 0;
      fills_seen[l] = 0;
      others_seen[l] = 0;
      stream_words[l] = 0;
      rate_chars[l] = 0;
      rate_prev_block[l] = -1;
      for (int r = 0; r < RING; r++)
        ring_block[l][r] = -1;
      reset_lane(l);
    end
    seven_legal = 0;
    for (int k = 0; k < 2; k++) begin
      strict[k] = 0;
      check_skew[k] = 1;
      compensations[k] = 0;
      insertions[k] = 0;
      deletions[k] = 0;
      skew_checks[k] = 0;
      gap_checks[k] = 0;
      skew_worst[k] = 0.0;
      settling[k] = 0;
      last_checked[k] = -1;
    end
  endfunction

  function automatic int link_of(int lane);
    return lane / 4;
  endfunction

  function automatic void set_strict(int link, bit value);
    strict[link] = value;
    last_checked[link] = -1;
  endfunction

  // forget what was seen, for a lane whose stream restarts
  function automatic void restart_lane(int lane);
    reset_lane(lane);
    for (int r = 0; r < RING; r++)
      ring_block[lane][r] = -1;
    rate_prev_block[lane] = -1;
  endfunction

  // an impairment command whose super-block lies within blocks first..last
  function automatic void expect_impair(int lane, logic [31:0] value, int first, int last);
    impair_next[lane] = value;
    impair_pending[lane] = 1;
    impair_first[lane] = first;
    impair_last[lane] = last;
    impair_applied[lane] = -1;
  endfunction

  // An IMPAIR scheduled while earlier ones have still to reach the pins.
  // Each must apply from its own super-block, so a later one is judged only
  // from the block after the one before it took effect.
  function automatic void expect_impair_after(int lane, logic [31:0] value, int first, int last);
    if (!impair_pending[lane])
      expect_impair(lane, value, first, last);
    else
      impair_queue[lane].push_back('{value: value, first: first, last: last});
  endfunction

  function automatic int impairs_waiting(int lane);
    return impair_queue[lane].size();
  endfunction

  // A function is copied by Verilator into every place that calls it, so
  // the model's block is made at one place here, and the checker's heavy
  // functions below are each called from one place
  function automatic void build_expect(int lane);
    char_t made [0:MAX_CHARS-1];
    int count;
    count = impair_pending[lane] ? 2 : 1;
    for (int k = 0; k < count; k++) begin
      tx_block(cfg[lane], k == 0 ? impair_now[lane] : impair_next[lane], block[lane], made);
      if (k == 0)
        expect_now[lane] = made;
      else
        expect_next[lane] = made;
    end
    match_now[lane] = 1;
    match_next[lane] = impair_pending[lane];
  endfunction

  function automatic int resolve_block(int lane, int low8);
    int reference;
    int candidate;
    reference = rx_block_now[lane] + 2;
    candidate = (reference & ~255) | low8;
    if (candidate > reference)
      candidate = candidate - 256;
    return candidate;
  endfunction

  // The last refusal of each lane after at least 16 characters that
  // matched, kept also where it is not reported. A sync on a character whose
  // payload only looks like a place fails sooner.
  string last_refusal [0:LANES-1];
  int run_start [0:LANES-1];

  // the fill ahead of the block, against the source's, helps place a fault
  function automatic void lane_error(int lane, string text);
    if (position[lane] - run_start[lane] >= 16)
      last_refusal[lane] = $sformatf("block %0d position %0d: %s", block[lane], position[lane], text);
    if (strict[link_of(lane)] && confirmed[lane])
      fail($sformatf("lane %0d block %0d position %0d: %s (fill ahead %0d, source %0d; source at block %0d)", lane,
                     block[lane], position[lane], text, gap_known[lane] ? gap[lane] : -1,
                     rx_gap_chars(lane, block[lane]), rx_block_now[lane]));
    reset_lane(lane);
  endfunction

  function automatic void start_sync(int lane, int b, int p);
    synced[lane] = 1;
    confirmed[lane] = 0;
    block[lane] = b;
    position[lane] = p;
    run_start[lane] = p;
    gap_known[lane] = 0;
    whole[lane] = p == 0;
    build_expect(lane);
  endfunction

  function automatic void record_block_start(int lane, real t);
    int slot;
    int link;
    slot = block[lane] % RING;
    if (slot < 0)
      slot = slot + RING;
    ring_block[lane][slot] = block[lane];
    ring_time[lane][slot] = t;
    ring_gap[lane][slot] = gap[lane];
    ring_gap_known[lane][slot] = gap_known[lane] && confirmed[lane];
    blocks_seen[lane]++;

    // delivered characters
    if (rate_window && confirmed[lane]) begin
      if (rate_prev_block[lane] == block[lane] - 1) begin
        rate_chars[lane] += block_chars(cfg[lane]);
        if (gap_known[lane])
          rate_chars[lane] += (gap[lane] < rx_gap_chars(lane, block[lane])) ? gap[lane] : rx_gap_chars(lane, block[lane]);
        rate_last[lane] = t;
      end else begin
        rate_first[lane] = t;
        rate_last[lane] = t;
        rate_chars[lane] = 0;
        rate_first_block[lane] = block[lane];
        rate_fill[lane] = 0;
      end
      rate_prev_block[lane] = block[lane];
    end
    link = link_of(lane);
    link_check(link, block[lane]);
  endfunction

  function automatic int rx_gap_chars(int lane, int b);
    return fill_before(cfg[lane], b) * (cfg[lane].frl ? 1 : 2);
  endfunction

  // One fill slot inserted ahead of block b on every enabled lane is the
  // link's compensation, which carries no received character but is no gap
  // of the lane either. Its time is taken out of each lane's rate window.
  // Fill that one lane alone inserts, or a longer insertion, stays a gap.
  function automatic void compensation_fill(int link, int b, int slot, int chars);
    int lane;
    for (int k = 0; k < 4; k++) begin
      lane = 4 * link + k;
      if (enabled[lane] && (!ring_gap_known[lane][slot] || ring_gap[lane][slot] - rx_gap_chars(lane, b) != chars))
        return;
    end
    for (int k = 0; k < 4; k++) begin
      lane = 4 * link + k;
      if (enabled[lane] && rate_window && rate_first_block[lane] < b && rate_prev_block[lane] >= b)
        rate_fill[lane] += chars;
    end
  endfunction

  // same block on every enabled lane of a link: the skew of every pair of
  // lanes, and fill changes against the link's lowest enabled lane
  function automatic void link_check(int link, int b);
    int slot;
    int reference;
    int delta_reference;
    real measured;
    real residual;
    int expected;
    int delta;
    int lane;
    int other;
    int gap_reference;
    int extra;
    int half;
    int part;
    if (!strict[link] || settling[link])
      return;
    slot = b % RING;
    if (slot < 0)
      slot = slot + RING;
    reference = -1;
    for (int k = 0; k < 4; k++) begin
      lane = 4 * link + k;
      if (enabled[lane]) begin
        if (ring_block[lane][slot] != b || !confirmed[lane])
          return;
        if (reference < 0)
          reference = lane;
      end
    end
    if (reference < 0 || b <= last_checked[link])
      return;
    last_checked[link] = b;

    // fill is compared against the lowest lane without a delay change under way
    gap_reference = -1;
    for (int k = 0; k < 4 && gap_reference < 0; k++)
      if (enabled[4 * link + k] && fill_owed[4 * link + k] == 0 && half_owed[4 * link + k] == 0)
        gap_reference = 4 * link + k;
    delta_reference = 0;
    if (gap_reference >= 0)
      delta_reference = ring_gap[gap_reference][slot] - rx_gap_chars(gap_reference, b);
    if (gap_reference >= 0 && ring_gap_known[gap_reference][slot] && delta_reference != 0) begin
      compensations[link]++;
      if (delta_reference > 0)
        insertions[link]++;
      else
        deletions[link]++;
    end
    if (gap_reference >= 0 && ring_gap_known[gap_reference][slot] && delta_reference == (cfg[gap_reference].frl ? 1 : 2))
      compensation_fill(link, b, slot, delta_reference);
    for (int k = 0; k < 4; k++) begin
      lane = 4 * link + k;
      if (!enabled[lane])
        continue;
      if (check_skew[link]) begin
        for (int m = k + 1; m < 4; m++) begin
          other = 4 * link + m;
          if (!enabled[other])
            continue;
          if (ring_time[lane][slot] < settle_until[lane] || ring_time[other][slot] < settle_until[other])
            continue;
          if (b < settle_block[lane] || b < settle_block[other])
            continue;
          measured = (ring_time[other][slot] - ring_time[lane][slot]) / char_time_ns(rate[lane]);
          expected = expected_skew(delay_chars[other], delay_chars[lane]);
          residual = measured - real'(expected);
          if (residual < 0.0)
            residual = -residual;
          if (residual > skew_worst[link])
            skew_worst[link] = residual;
          skew_checks[link]++;
          lane_skew_checks[lane]++;
          lane_skew_checks[other]++;
          if (residual >= 0.5) begin
            if (measured - skew_reported[lane][other] > 0.05 || skew_reported[lane][other] - measured > 0.05)
              fail($sformatf("link %0d block %0d: lane %0d leaves %0.2f characters after lane %0d, programmed %0d",
                             link, b, other, measured, lane, expected));
            else
              errors++;
            skew_reported[lane][other] = measured;
          end
        end
      end
      if (gap_reference >= 0 && lane != gap_reference && ring_gap_known[lane][slot]
          && ring_gap_known[gap_reference][slot]) begin
        delta = ring_gap[lane][slot] - rx_gap_chars(lane, b);
        extra = delta - delta_reference;
        gap_checks[link]++;

        // an odd change holds the half-slot character, alone or with bank fill
        half = (extra % 2 != 0) ? half_owed[lane] : 0;
        part = extra - half;
        if (extra != 0 && (part == 0 || (fill_owed[lane] != 0 && (part > 0) == (fill_owed[lane] > 0)
            && (part > 0 ? part <= fill_owed[lane] : part >= fill_owed[lane])))) begin
          fill_owed[lane] -= part;
          half_owed[lane] -= half;
        end else if (extra != 0)
          fail($sformatf("link %0d block %0d: fill ahead of the block changed by %0d on lane %0d and by %0d on lane %0d",
                         link, b, delta, lane, delta_reference, gap_reference));
      end
    end
  endfunction

  // the block just finished: judge pending impairments
  function automatic void close_block(int lane);
    int b;
    int sb_first;
    b = block[lane];
    if (impair_pending[lane]) begin
      sb_first = b - (b % sb_length(cfg[lane]));
      if (match_next[lane] && !match_now[lane]) begin
        if (sb_first < impair_first[lane] || sb_first > impair_last[lane])
          lane_error(lane, $sformatf("impairment applied from block %0d, expected blocks %0d to %0d",
                                     sb_first, impair_first[lane], impair_last[lane]));
        impair_now[lane] = impair_next[lane];
        impair_pending[lane] = 0;
        impair_applied[lane] = sb_first;
      end else if (!match_now[lane] && !match_next[lane]) begin
        lane_error(lane, "block matches neither the old nor the new impairment");
      end else if (match_now[lane] && !match_next[lane] && b >= impair_last[lane] + sb_length(cfg[lane]) - 1) begin
        lane_error(lane, $sformatf("impairment not applied by block %0d", b));
      end else if (match_now[lane] && match_next[lane] && b >= impair_last[lane]) begin
        impair_now[lane] = impair_next[lane];
        impair_pending[lane] = 0;
      end
    end else if (!match_now[lane]) begin
      lane_error(lane, "block differs from the model");
      return;
    end
    if (parity_check[lane] && has_parity(cfg[lane]) && whole[lane] && !impair_pending[lane]) begin
      codewords_checked[lane]++;
      if (!rs_parity_ok(got[lane])) begin
        lane_error(lane, "RS(198,188) parity does not fit the codeword");
        return;
      end
    end
    if (!impair_pending[lane] && impair_queue[lane].size() > 0) begin
      queued_impair_t queued;
      queued = impair_queue[lane].pop_front();
      impair_next[lane] = queued.value;
      impair_pending[lane] = 1;
      impair_first[lane] = queued.first;
      impair_last[lane] = queued.last;
    end
    if (synced[lane] && whole[lane] && has_parity(cfg[lane]) && got[lane][94][17:16] == HDR_CTRL)
      controls_checked[lane]++;
    whole[lane] = 1;
    confirmed[lane] = synced[lane];
    block[lane] = b + 1;
    position[lane] = 0;
    run_start[lane] = 0;
    gap[lane] = 0;
    gap_known[lane] = 1;
    build_expect(lane);
  endfunction

  // Slots skipped by a delay cut: the character is looked for in the rest
  // of its block and in the next block. The block flag goes with the first
  // character, so a skipped block start leaves that block unrecorded.
  function automatic void skip_to(int lane, char_t c);
    int n;
    int p;
    n = block_chars(cfg[lane]);
    p = position[lane];
    for (int q = p + 1; q < n; q++) begin
      if (expect_now[lane][q] == c) begin
        skipped[lane] += q - p;
        whole[lane] = 0;
        position[lane] = q;
        return;
      end
    end
    tx_block(cfg[lane], impair_now[lane], block[lane] + 1, expect_next[lane]);
    for (int q = 0; q < n; q++) begin
      if (expect_next[lane][q] == c) begin
        skipped[lane] += n - p + q;
        whole[lane] = 0;
        block[lane] = block[lane] + 1;
        position[lane] = q;
        gap[lane] = 0;
        gap_known[lane] = 0;
        build_expect(lane);
        return;
      end
    end
  endfunction

  function automatic void check_char(int lane, char_t c, real t);
    int kind;
    int p;
    kind = char_kind(cfg[lane].frl, c);
    p = position[lane];
    if (kind == KIND_FILL) begin
      fills_seen[lane]++;
      if (p != 0 && tolerant[lane])
        fill_inside[lane]++;
      else if (p != 0)
        lane_error(lane, "fill inside a block");
      else
        gap[lane]++;
      return;
    end
    if (tolerant[lane] && !impair_pending[lane] && c != expect_now[lane][p])
      skip_to(lane, c);
    p = position[lane];
    if (p == 0)
      record_block_start(lane, t);
    if (c != expect_now[lane][p]) begin
      if (match_now[lane] && !impair_pending[lane]) begin
        lane_error(lane, $sformatf("character %05h, model %05h", c, expect_now[lane][p]));
        return;
      end
      match_now[lane] = 0;
    end
    if (impair_pending[lane] && c != expect_next[lane][p])
      match_next[lane] = 0;
    if (impair_pending[lane] && !match_now[lane] && !match_next[lane]) begin
      lane_error(lane, $sformatf("character %05h, model %05h or %05h", c, expect_now[lane][p], expect_next[lane][p]));
      return;
    end
    got[lane][p] = c;
    position[lane] = p + 1;
    if (position[lane] == block_chars(cfg[lane]))
      close_block(lane);
  endfunction

  // a character from the Tx pins
  // known is 0 until the sink's descrambler has seen an SR
  function automatic void take_char(int lane, char_t c, real t, bit code_error, bit known);
    int kind;
    logic [15:0] place;
    int low8;
    int p;
    char_t held [0:2];
    real held_time [0:2];
    int held_count;
    held_count = 0;
    chars_seen[lane]++;
    if (code_error || char_kind(cfg[lane].frl, c) != KIND_FILL)
      others_seen[lane]++;
    if (code_error) begin
      code_errors[lane]++;
      lane_error(lane, "code error at the Tx pins");
      return;
    end
    // the characters to check, in order: check_char is called at one place
    if (synced[lane]) begin
      held[0] = c;
      held_time[0] = t;
      held_count = 1;
    end else begin
      if (!known)
        return;
      kind = char_kind(cfg[lane].frl, c);

      // FRL: a late data character names its block and place
      if (cfg[lane].frl) begin
        if (kind != KIND_DATA)
          return;
        place = data_place(int'(cfg[lane].lane), c[15:0]);
        low8 = int'(place[15:8]);
        p = int'(place[7:0]);
        // a block of 16 characters or fewer has no place 16 to sync on
        if (p < (block_chars(cfg[lane]) > 16 ? 16 : 1) || p >= (has_parity(cfg[lane]) ? 94 : block_chars(cfg[lane])))
          return;
        start_sync(lane, resolve_block(lane, low8), p);
        held[0] = c;
        held_time[0] = t;
        held_count = 1;

      // DP: a marker followed by the block number
      end else if (dp_pending[lane] == 0) begin
        if (is_marker_kind(kind)) begin
          dp_held[lane][0] = c;
          dp_time[lane] = t;
          dp_pending[lane] = 1;
        end
      end else if (kind != KIND_DATA) begin
        dp_pending[lane] = is_marker_kind(kind) ? 1 : 0;
        dp_held[lane][0] = c;
        dp_time[lane] = t;
      end else if (dp_pending[lane] == 1) begin
        dp_held[lane][1] = c;
        dp_pending[lane] = 2;
      end else begin
        dp_pending[lane] = 0;
        start_sync(lane, int'({c[7:0], dp_held[lane][1][7:0]}), 0);
        position[lane] = 0;
        held[0] = dp_held[lane][0];
        held_time[0] = dp_time[lane];
        held[1] = dp_held[lane][1];
        held_time[1] = dp_time[lane];
        held[2] = c;
        held_time[2] = t;
        held_count = 3;
      end
    end

    // after the first, each only while the lane stays in sync
    for (int i = 0; i < held_count; i++)
      if (i == 0 || synced[lane])
        check_char(lane, held[i], held_time[i]);
  endfunction

  function automatic void lost_alignment(int lane);
    if (synced[lane] && confirmed[lane] && strict[link_of(lane)])
      fail($sformatf("lane %0d: character alignment lost at the Tx pins", lane));
    reset_lane(lane);
  endfunction

  function automatic void rate_start();
    rate_window = 1;
    for (int l = 0; l < LANES; l++) begin
      rate_chars[l] = 0;
      rate_prev_block[l] = -1;
      rate_first[l] = 0.0;
      rate_last[l] = 0.0;
      rate_first_block[l] = 0;
      rate_fill[l] = 0;
    end
  endfunction

  function automatic real lane_gbps(int lane);
    real span;
    span = rate_last[lane] - rate_first[lane] - real'(rate_fill[lane]) * char_time_ns(rate[lane]);
    if (span <= 0.0)
      return 0.0;
    return real'(rate_chars[lane]) * real'(char_bits(cfg[lane].frl)) / span;
  endfunction

  // characters made and words sent by each Rx source since its stream began
  int rx_chars [0:LANES-1];
  int rx_words [0:LANES-1];

  function automatic void stamp_summary();
    foreach (stamp_windows[name])
      if (stamp_windows_first[name] == 0)
        fail($sformatf("%s: %0d stamp windows, none opened in the first cycle of S_PHASE", name, stamp_windows[name]));
      else
        note($sformatf("%s: %0d stamp windows checked, %0d opened in the first cycle of S_PHASE", name,
                       stamp_windows[name], stamp_windows_first[name]));
  endfunction

endpackage
