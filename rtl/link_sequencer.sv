module link_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic [3:0]  lane_frl,
  input  logic [3:0]  lane_locked,
  input  logic [3:0]  lane_tx_ready,
  input  logic [3:0]  lane_released,
  input  logic [27:0] lane_level,
  input  logic [63:0] lane_sb_count,
  input  logic [3:0]  lane_sb_start,
  input  logic [3:0]  lane_marker,
  input  logic [19:0] lane_position,
  input  logic [3:0]  lane_flag,
  input  logic [3:0]  lane_cmd_drop,
  output logic [3:0]  cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [15:0] cmd_sb,
  output logic [15:0] cmd_arg,
  output logic [51:0] bank_delay,
  output logic [3:0]  bank_flush
);

  localparam logic [2:0] OP_LAUNCH  = 3'd0;
  localparam logic [2:0] OP_RELEASE = 3'd1;
  localparam logic [2:0] OP_HOLD    = 3'd2;
  localparam logic [2:0] OP_INSERT  = 3'd3;
  localparam logic [2:0] OP_DELETE  = 3'd4;
  localparam logic [2:0] OP_IMPAIR  = 3'd5;
  localparam logic [2:0] OP_LOAD    = 3'd6;
  localparam logic [2:0] OP_HALF    = 3'd7;

  localparam logic [1:0] LAUNCH_MARK = 2'd0;
  localparam logic [1:0] LAUNCH_BITS = 2'd1;
  localparam logic [1:0] LAUNCH_GO   = 2'd2;

  // Timed commands apply this many super-blocks after the reference lane's
  // count, which leaves at least two whole super-blocks for the path.
  localparam logic [15:0] COMMAND_LEAD = 16'd3;

  // cycles from LOAD_COUNT until a super-block start is known to follow it
  localparam logic [5:0] LOAD_GUARD = 6'd40;

  localparam logic [2:0] COMPENSATE_HOLDOFF = 3'd6;

  // A fill command is taken as applied on every lane this many super-blocks
  // after its count, the same allowance that the compensation holdoff gives.
  localparam logic [15:0] FILL_SETTLE = 16'd4;

  // Compensation waits for a scheduled INSERT or DELETE due this close, so
  // that its own command has been applied before the scheduled one goes out.
  localparam logic [15:0] SCHEDULE_NEAR = COMMAND_LEAD + FILL_SETTLE + COMMAND_LEAD;

  // launch measurement: flags 7 slots apart, 64 of them, 441 slots from the
  // first to the last; the check window starts 16 reference flags after the
  // last BITS, beyond the path from the elastic read to the toggle
  localparam logic [7:0]  MEASURE_FIRST = 8'd2;
  localparam logic [7:0]  CHECK_GAP     = 8'd16;
  localparam logic [13:0] SPAN_FRL      = 14'd7938;
  localparam logic [13:0] SPAN_DP       = 14'd8820;
  localparam logic [2:0]  TRIM_LIMIT    = 3'd4;
  localparam logic [1:0]  CHECK_TRIES   = 2'd3;
  localparam logic [7:0]  GO_LEAD       = 8'd3;

  typedef enum logic [4:0] {
    S_IDLE,
    S_HOLD,
    S_WAIT,
    S_PHASE,
    S_PLACE,
    S_ALIGN,
    S_LOAD,
    S_GUARD,
    S_COUNT_MARK,
    S_MIDDLE,
    S_COMPARE,
    S_MARK,
    S_MEASURE,
    S_DIVIDE,
    S_MULTIPLY,
    S_LATEST,
    S_TRIM,
    S_VERDICT,
    S_SET,
    S_ARM,
    S_GO,
    S_RUN
  } state_t;

  state_t state;

  // registers
  logic        link_enable;
  logic        trim_enable;
  logic [3:0]  lane_mask;
  logic [15:0] sched_sb;
  logic [2:0]  sched_op;
  logic [7:0]  sched_fill;
  logic [3:0]  sched_mask;
  logic [15:0] sched_target;
  logic        sched_pending;
  logic [7:0]  fill_low;
  logic [7:0]  fill_high;
  logic [13:0] delay_chars [4];
  logic        counts_agree;
  logic        check_passed;
  logic [7:0]  mismatches;
  logic [7:0]  start_failures;

  logic        ctrl_write;
  logic        restart_write;
  logic        restart_request;
  logic        sched_write;
  logic        sched_accept;

  assign ctrl_write      = cfg_req && cfg_write && (cfg_addr == 7'h00);
  assign restart_write   = ctrl_write
                        && (cfg_wdata[2]
                            || (cfg_wdata[0] != link_enable)
                            || (cfg_wdata[7:4] != lane_mask));

  // The restart acts one cycle after its write, with the new enable and mask
  // already in force, which keeps the register compare off the sequence.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_request <= 1'b0;
    end else begin
      restart_request <= restart_write;
    end
  end
  assign sched_write     = cfg_req && cfg_write && (cfg_addr == 7'h0C);
  assign sched_accept    = sched_write && !sched_pending
                        && ((cfg_wdata[2:0] == OP_INSERT)
                            || (cfg_wdata[2:0] == OP_DELETE)
                            || (cfg_wdata[2:0] == OP_IMPAIR));

  // reference lane: the first enabled lane of the link
  logic [3:0]  ref_select;
  logic [1:0]  ref_index;
  logic        ref_sb_start;
  logic [15:0] ref_count;
  logic        ref_frl;
  logic        ref_flag;

  always_comb begin
    ref_select = '0;
    ref_index  = '0;
    for (int k = 3; k >= 0; k--) begin
      if (lane_mask[k]) begin
        ref_select = '0;
        ref_select[k] = 1'b1;
        ref_index  = 2'(k);
      end
    end
  end

  assign ref_sb_start = |(lane_sb_start & ref_select);
  assign ref_count    = lane_sb_count[16*ref_index +: 16];
  assign ref_frl      = lane_frl[ref_index];
  assign ref_flag     = |(lane_flag & ref_select);

  // lane conditions
  logic all_ready;
  logic lock_lost;
  logic all_released;
  logic all_held;
  logic counts_equal;
  logic level_high;
  logic level_low;

  always_comb begin
    counts_equal = 1'b1;
    level_high   = 1'b0;
    level_low    = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (lane_mask[k] && (lane_sb_count[16*k +: 16] != ref_count)) begin
        counts_equal = 1'b0;
      end
      if (lane_mask[k] && ({1'b0, lane_level[7*k +: 7]} > fill_high)) begin
        level_high = 1'b1;
      end
      if (lane_mask[k] && ({1'b0, lane_level[7*k +: 7]} < fill_low)) begin
        level_low = 1'b1;
      end
    end
  end

  assign all_ready    = (lane_mask != '0) && ((lane_mask & ~(lane_locked & lane_tx_ready)) == '0);
  assign lock_lost    = (lane_mask & ~(lane_locked & lane_tx_ready)) != '0;
  assign all_released = (lane_mask & ~lane_released) == '0;
  assign all_held     = (lane_mask & lane_released) == '0;

  // super-block period of the reference lane in core cycles
  logic [15:0] period_count;
  logic [1:0]  periods_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_HOLD)) begin
      period_count <= '0;
      periods_seen <= '0;
    end else if (ref_sb_start) begin
      period_count <= 16'd1;
      if (periods_seen != 2'd3) begin
        periods_seen <= periods_seen + 2'd1;
      end
    end else if (period_count != 16'hFFFF) begin
      period_count <= period_count + 16'd1;
    end
  end

  // Launch flags. Each marker toggle is one flag of the train, numbered from
  // the MARK, and a window takes the same 64 flag numbers on every lane. The
  // timestamps are summed modulo 2^16, since only their lane differences,
  // far inside 2^15 cycles, are used.
  logic [15:0] cycle_count;
  logic [3:0]  marker_last;
  logic [3:0]  marker_toggle;
  logic [7:0]  toggle_number [4];
  logic [7:0]  toggle_next [4];
  logic [3:0]  window_start;
  logic [3:0]  window_end;
  logic [3:0]  window_open;
  logic [7:0]  window_first;
  logic [7:0]  window_last;
  logic [3:0]  window_done;
  logic [15:0] stamp_sum [4];
  logic [7:0]  stamp_high [4];
  logic [8:0]  stamp_low [4];
  logic [3:0]  stamp_high_due;
  logic [7:0]  stamp_high_add;
  logic [10:0] position_sum [4];
  logic [15:0] first_stamp;
  logic [15:0] last_stamp;
  logic [4:0]  first_position;
  logic [4:0]  last_position;
  logic [7:0]  flag_number [4];
  logic [7:0]  ref_flag_number;
  logic        mark_send;
  logic        window_clear;

  assign marker_toggle = lane_marker ^ marker_last;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stamp_sum[k] = {stamp_high[k], stamp_low[k][7:0]};
    end
  end
  assign window_clear  = (state == S_MARK) || (state == S_SET);

  // equality compares keep the window decision short
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      toggle_next[k]  = toggle_number[k] + 8'd1;
      window_start[k] = toggle_number[k] == window_first - 8'd1;
      window_end[k]   = toggle_number[k] == window_last - 8'd1;
    end
  end

  assign ref_flag_number = flag_number[ref_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      marker_last <= '0;
      for (int k = 0; k < 4; k++) begin
        toggle_number[k] <= '0;
        flag_number[k]   <= '0;
      end
    end else begin
      cycle_count <= cycle_count + 16'd1;
      marker_last <= lane_marker;
      for (int k = 0; k < 4; k++) begin
        if (mark_send) begin
          toggle_number[k] <= 8'hFF;
          flag_number[k]   <= 8'hFF;
        end else begin
          if (marker_toggle[k]) begin
            toggle_number[k] <= toggle_next[k];
          end
          if (lane_flag[k]) begin
            flag_number[k] <= flag_number[k] + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      window_done    <= '0;
      window_open    <= '0;
      stamp_high_due <= '0;
      stamp_high_add <= '0;
      first_stamp    <= '0;
      last_stamp     <= '0;
      first_position <= '0;
      last_position  <= '0;
      for (int k = 0; k < 4; k++) begin
        stamp_high[k]   <= '0;
        stamp_low[k]    <= '0;
        position_sum[k] <= '0;
      end
    end else if (state == S_MEASURE) begin
      // The low byte is added with the toggle and the high byte a cycle
      // later with its carry, which halves the adder. Toggles are at least
      // 7 slots apart, and the state leaves only after the last high add.
      stamp_high_due <= '0;
      stamp_high_add <= cycle_count[15:8];
      for (int k = 0; k < 4; k++) begin
        if (stamp_high_due[k]) begin
          stamp_high[k]   <= stamp_high[k] + stamp_high_add + {7'd0, stamp_low[k][8]};
          stamp_low[k][8]    <= 1'b0;
        end
        if (marker_toggle[k] && (window_open[k] || window_start[k])) begin
          stamp_low[k]      <= {1'b0, stamp_low[k][7:0]} + {1'b0, cycle_count[7:0]};
          stamp_high_due[k] <= 1'b1;
          position_sum[k] <= position_sum[k] + {6'd0, lane_position[5*k +: 5]};
          window_open[k]  <= !window_end[k];
          if (window_end[k]) begin
            window_done[k] <= 1'b1;
          end
          if (ref_select[k] && window_start[k]) begin
            first_stamp    <= cycle_count;
            first_position <= lane_position[5*k +: 5];
          end
          if (ref_select[k] && window_end[k]) begin
            last_stamp    <= cycle_count;
            last_position <= lane_position[5*k +: 5];
          end
        end
      end
    end
  end

  // Bits per core cycle of the reference lane, with 12 fraction bits, by
  // restoring division. The toggles time words, so the span in bits between
  // the first and last flag is corrected by their positions in the word.
  logic [4:0]  step;
  logic [25:0] dividend;
  logic [16:0] remainder;
  logic [17:0] remainder_shift;
  logic        remainder_fits;
  logic [17:0] rate;
  logic [15:0] span_cycles;
  logic [13:0] span_bits;

  assign span_bits       = (ref_frl ? SPAN_FRL : SPAN_DP) - {9'd0, last_position} + {9'd0, first_position};
  assign remainder_shift = {remainder, dividend[25]};
  assign remainder_fits  = remainder_shift >= {2'd0, span_cycles};

  // Offset of each lane from the reference lane in 1/64 bit:
  // Q = (stamp sum difference) x rate / 2^12 + (position sum difference).
  logic [1:0]  lane_index;
  logic [1:0]  next_index;
  logic [15:0] stamp_difference;
  logic [15:0] stamp_difference_reg;
  logic        stamp_negative;
  logic [15:0] stamp_magnitude;
  logic [11:0] position_difference;
  logic [11:0] position_difference_reg;
  logic [21:0] scaled_reg;
  logic [21:0] trim_bias;
  logic [33:0] product;
  logic [33:0] multiplicand;
  logic [17:0] multiplier;
  logic [21:0] scaled;
  logic [21:0] offset_q [4];
  logic [21:0] latest_q;

  assign next_index          = lane_index + 2'd1;
  assign stamp_difference    = stamp_sum[lane_index] - stamp_sum[ref_index];
  assign stamp_negative      = stamp_difference_reg[15];
  assign stamp_magnitude     = stamp_negative ? 16'(-stamp_difference_reg) : stamp_difference_reg;
  assign position_difference = {1'b0, position_sum[lane_index]} - {1'b0, position_sum[ref_index]};
  assign scaled              = product[33:12];

  // Trim of each lane from the latest. A measuring round keeps the part
  // within a slot as the new bit offset; a checking round counts whole slots
  // and keeps the remainder, whose spread between lanes is the residual.
  logic        checking;
  logic [1:0]  tries;
  logic [21:0] trim_value;
  logic [3:0]  trim_count;
  logic [1:0]  trim_load;
  logic [10:0] slot_unit;
  logic [10:0] half_unit;
  logic        trim_fits;
  logic [4:0]  bit_offset [4];
  logic [2:0]  whole_slots [4];
  logic [10:0] remainder_max;
  logic [10:0] remainder_min;
  logic        trim_over;
  logic [3:0]  set_pending;
  logic [3:0]  set_pick;
  logic [1:0]  set_goal;
  logic        check_good;

  localparam logic [1:0] GOAL_MEASURE = 2'd0;
  localparam logic [1:0] GOAL_CHECK   = 2'd1;
  localparam logic [1:0] GOAL_ARM     = 2'd2;

  assign slot_unit  = ref_frl ? 11'd1152 : 11'd1280;
  assign trim_bias  = checking ? {12'd0, slot_unit[10:1]} : 22'd32 + {11'd0, bit_offset[lane_index], 6'd0};
  assign half_unit  = ref_frl ? 11'd576 : 11'd320;
  assign trim_fits  = (trim_value >= {11'd0, slot_unit}) && (trim_count != 4'hF);
  assign check_good = !trim_over && ((remainder_max - remainder_min) < half_unit);

  always_comb begin
    set_pick = '0;
    for (int k = 3; k >= 0; k--) begin
      if (set_pending[k]) begin
        set_pick = '0;
        set_pick[k] = 1'b1;
      end
    end
  end

  // effective delay of each lane in characters and its bank delay in slots;
  // the enabled lanes keep delay 0 from a restart until the launch check
  logic        delay_zero;
  logic [14:0] effective [4];
  logic [14:0] effective_reg [4];
  logic [14:0] effective_limit [4];
  logic [12:0] delay_slots [4];
  logic [3:0]  half_target;

  assign delay_zero = (state != S_IDLE) && (state < S_ARM);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (delay_zero && lane_mask[k]) begin
        effective[k] = '0;
      end else begin
        effective[k] = {1'b0, delay_chars[k]};
      end
      if (lane_frl[k] && (effective_reg[k] > 15'd4096)) begin
        effective_limit[k] = 15'd4096;
      end else if (!lane_frl[k] && (effective_reg[k] > 15'd8192)) begin
        effective_limit[k] = 15'd8192;
      end else begin
        effective_limit[k] = effective_reg[k];
      end
      delay_slots[k] = lane_frl[k] ? effective_limit[k][12:0] : effective_limit[k][13:1];
      half_target[k] = !lane_frl[k] && effective_limit[k][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        effective_reg[k] <= '0;
      end
      bank_delay <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        effective_reg[k] <= effective[k];
      end
      bank_delay <= {delay_slots[3], delay_slots[2], delay_slots[1], delay_slots[0]};
    end
  end

  // a restart drops the bank delay at once, not by removing fill, so the
  // flush follows the zeroed delay through the same two registers. Every
  // lane of the link is flushed, in the mask or not, so that a lane that a
  // restart takes out of the mask drains nothing of its old stream.
  logic [3:0] flush_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_reg  <= '0;
      bank_flush <= '0;
    end else begin
      flush_reg  <= {4{delay_zero}};
      bank_flush <= flush_reg;
    end
  end

  // command sources
  logic        running;
  logic        arm_sent;
  logic [15:0] release_count;
  logic [3:0]  half_state;
  logic [3:0]  half_need;
  logic [3:0]  half_pick;
  logic        half_allowed;
  logic        compensate_pending;
  logic        compensate_delete;
  logic [2:0]  compensate_holdoff;
  logic        send_sched;
  logic        send_cancel;
  logic        send_flush;
  logic        send_compensate;
  logic        send_half;
  logic        send_release;
  logic        send_bits;
  logic        send_go;
  logic        flush_pending;
  logic        sched_fill_op;
  logic [15:0] sched_ahead;
  logic        sched_due;
  logic        sched_near;
  logic        user_fill_outstanding;
  logic [15:0] user_fill_target;
  logic [15:0] user_fill_behind;
  logic        user_fill_settled;
  logic        sched_insert;
  logic        sched_waits;
  logic        sched_before;
  logic        compensate_blocked;
  logic        fill_sent;
  logic        fill_insert;
  logic [3:0]  fill_mask;
  logic [15:0] fill_sb;
  logic        fill_empty;
  logic [3:0]  insert_owed;
  logic [15:0] insert_owed_sb;
  logic        insert_owed_compensate;
  logic [3:0]  delete_owed;
  logic [15:0] delete_owed_sb;
  logic        delete_owed_compensate;
  logic [3:0]  delete_reached;
  logic [15:0] insert_after_owed;
  logic [15:0] delete_after_owed;
  logic [15:0] lane_after_delete [4];
  logic [3:0]  insert_started;

  assign running      = state == S_RUN;
  assign half_allowed = ((state == S_ARM) && arm_sent) || (state == S_GO) || running;
  assign half_need    = lane_mask & (half_state ^ half_target);

  always_comb begin
    half_pick = '0;
    for (int k = 3; k >= 0; k--) begin
      if (half_need[k]) begin
        half_pick = '0;
        half_pick[k] = 1'b1;
      end
    end
  end

  // Scheduled commands go out three super-blocks ahead of their count, like
  // the sequencer's own. A lane holds one INSERT and one DELETE, so an INSERT
  // or DELETE also waits until its lanes have applied the last one of its
  // kind. A compensation command for the same or a later count is withdrawn
  // instead, before any lane can have applied it.
  assign sched_fill_op     = (sched_op == OP_INSERT) || (sched_op == OP_DELETE);
  assign sched_insert      = sched_op == OP_INSERT;
  assign sched_waits       = sched_insert ? (insert_owed != '0) : (sched_op == OP_DELETE) && (delete_owed != '0);
  assign sched_before      = sched_insert ? (insert_owed_compensate && !insert_after_owed[15])
                                          : (delete_owed_compensate && !delete_after_owed[15]);
  assign sched_ahead       = sched_target - ref_count;
  assign sched_due         = $signed(sched_ahead) <= $signed(COMMAND_LEAD);
  assign sched_near        = sched_pending && sched_fill_op && ($signed(sched_ahead) < $signed(SCHEDULE_NEAR));
  assign user_fill_behind  = ref_count - user_fill_target;
  assign user_fill_settled = !user_fill_behind[15] && (user_fill_behind >= FILL_SETTLE);
  assign compensate_blocked = sched_near || user_fill_outstanding
                           || (compensate_delete ? (delete_owed != '0) : (insert_owed != '0));

  assign mark_send       = !restart_request && (state == S_MARK);
  assign send_release    = !restart_request && !lock_lost && (state == S_ARM) && !arm_sent;
  assign send_bits       = !restart_request && (state == S_SET) && (set_pending != '0);
  assign send_go         = !restart_request && !lock_lost && (state == S_GO) && all_released && ref_flag;
  assign send_flush      = flush_pending && (state != S_HOLD);
  assign send_cancel     = running && sched_pending && sched_due && sched_waits && sched_before;
  assign send_sched      = running && sched_pending && sched_due && !sched_waits;
  assign send_compensate = running && !send_sched && !send_cancel && compensate_pending && !compensate_blocked;
  assign send_half       = half_allowed && !send_sched && !send_cancel && !send_release && !send_go && !compensate_pending
                        && (half_need != '0);

  // A restart drops the scheduled command. It is sent to its lanes right
  // after the HOLD, where a held lane refuses it and counts it in DROP_CNT.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (state == S_HOLD) begin
      flush_pending <= sched_pending;
    end else if (send_flush) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_HOLD)) begin
      user_fill_outstanding <= 1'b0;
      user_fill_target      <= '0;
    end else if (send_sched && sched_fill_op) begin
      user_fill_outstanding <= 1'b1;
      user_fill_target      <= sched_target;
    end else if (user_fill_settled) begin
      user_fill_outstanding <= 1'b0;
    end
  end

  // INSERT and DELETE still pending in the lanes: the lanes that have yet to
  // apply each, its count and whether it is compensation. A DELETE applies on
  // the write side at its super-block start, which each lane's count shows,
  // and an INSERT on the read side, where the lane pulses its flag.
  assign insert_after_owed = insert_owed_sb - sched_target;
  assign delete_after_owed = delete_owed_sb - sched_target;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_after_delete[k] = lane_sb_count[16*k +: 16] - delete_owed_sb;
      delete_reached[k]    = !lane_after_delete[k][15];
    end
  end

  assign fill_sent   = (send_sched && sched_fill_op) || send_compensate;
  assign fill_insert = send_sched ? sched_insert : !compensate_delete;
  assign fill_mask   = send_sched ? (sched_mask & lane_mask) : lane_mask;
  assign fill_sb     = send_sched ? sched_target : ref_count + COMMAND_LEAD;
  assign fill_empty  = send_sched && (sched_fill == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_HOLD)) begin
      insert_owed            <= '0;
      insert_owed_sb         <= '0;
      insert_owed_compensate <= 1'b0;
      delete_owed            <= '0;
      delete_owed_sb         <= '0;
      delete_owed_compensate <= 1'b0;
    end else begin
      insert_owed <= insert_owed & ~insert_started;
      delete_owed <= delete_owed & ~delete_reached;
      if (send_cancel && sched_insert) begin
        insert_owed <= '0;
      end
      if (send_cancel && !sched_insert) begin
        delete_owed <= '0;
      end
      if (fill_sent && fill_insert) begin
        insert_owed            <= fill_empty ? 4'd0 : fill_mask;
        insert_owed_sb         <= fill_sb;
        insert_owed_compensate <= send_compensate;
      end
      if (fill_sent && !fill_insert) begin
        delete_owed            <= fill_empty ? 4'd0 : fill_mask;
        delete_owed_sb         <= fill_sb;
        delete_owed_compensate <= send_compensate;
      end
    end
  end

  // a compensation that meets an INSERT or DELETE of its kind in the lanes, or
  // a scheduled one near, is withdrawn and decided again later
  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_HOLD)) begin
      compensate_pending <= 1'b0;
      compensate_delete  <= 1'b0;
      compensate_holdoff <= '0;
    end else if (send_compensate) begin
      compensate_pending <= 1'b0;
      compensate_holdoff <= COMPENSATE_HOLDOFF;
    end else if (running && ref_sb_start) begin
      if (compensate_holdoff != '0) begin
        compensate_holdoff <= compensate_holdoff - 3'd1;
      end else if (sched_near || user_fill_outstanding) begin
        compensate_pending <= 1'b0;
      end else if (level_high && !level_low && (delete_owed == '0)) begin
        compensate_pending <= 1'b1;
        compensate_delete  <= 1'b1;
      end else if (level_low && !level_high && (insert_owed == '0)) begin
        compensate_pending <= 1'b1;
        compensate_delete  <= 1'b0;
      end
    end else if (compensate_pending && compensate_blocked) begin
      compensate_pending <= 1'b0;
    end
  end

  // a held lane has its half-slot shift off
  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_HOLD)) begin
      half_state <= '0;
    end else if (send_half) begin
      half_state <= (half_state & ~half_pick) | (half_target & half_pick);
    end
  end

  // Count placement. Over one period of the reference lane, each lane's
  // super-block start is stamped against the reference start, and a stamp
  // past half the period belongs to a lane ahead of the reference. LOAD_COUNT
  // is then sent to reach the lanes halfway between the latest lane's start
  // and the earliest lane's next start, so that every lane loads at the same
  // super-block. A lane start shows here 4 cycles after the lane counts it,
  // and LOAD_COUNT sent from S_LOAD applies at lane starts from 5 cycles on.
  // The counts are compared at the same point of a later period, once every
  // lane is marked, where all lanes hold the count of one super-block
  // whatever the order of their marks.
  localparam logic signed [17:0] PLACE_LEAD   = 18'sd17;
  localparam logic signed [17:0] COMPARE_LEAD = 18'sd2;

  logic               phase_open;
  logic [3:0]         phase_seen;
  logic [15:0]        phase_stamp [4];
  logic [15:0]        phase_period;
  logic signed [16:0] phase_signed [4];
  logic signed [16:0] phase_early;
  logic signed [16:0] phase_late;
  logic [2:0]         place_step;
  logic [1:0]         place_lane;
  logic signed [17:0] window_middle;
  logic signed [17:0] place_wait;
  logic signed [17:0] compare_wait;

  assign place_lane = 2'(place_step - 3'd1);

  assign window_middle = $signed({3'd0, phase_period[15:1]}) + ((phase_early + phase_late) >>> 1);
  assign place_wait    = window_middle - PLACE_LEAD;
  assign compare_wait  = window_middle - COMPARE_LEAD;

  // sequence
  logic [15:0] timer;
  logic [3:0]  loaded;
  logic        middle_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      counts_agree   <= 1'b0;
      check_passed   <= 1'b0;
      mismatches     <= '0;
      start_failures <= '0;
      timer          <= '0;
      loaded         <= '0;
      middle_armed   <= 1'b0;
      phase_open     <= 1'b0;
      phase_seen     <= '0;
      phase_period   <= '0;
      phase_early    <= '0;
      phase_late     <= '0;
      place_step     <= '0;
      for (int k = 0; k < 4; k++) begin
        phase_stamp[k]  <= '0;
        phase_signed[k] <= '0;
      end
      checking       <= 1'b0;
      tries          <= '0;
      window_first   <= '0;
      window_last    <= '0;
      step           <= '0;
      dividend       <= '0;
      remainder      <= '0;
      rate           <= '0;
      lane_index     <= '0;
      product        <= '0;
      multiplicand   <= '0;
      multiplier     <= '0;
      latest_q       <= '0;
      trim_value     <= '0;
      trim_count     <= '0;
      remainder_max  <= '0;
      remainder_min  <= '0;
      trim_over      <= 1'b0;
      trim_load      <= '0;
      span_cycles    <= '0;
      stamp_difference_reg    <= '0;
      position_difference_reg <= '0;
      scaled_reg     <= '0;
      set_pending    <= '0;
      set_goal       <= GOAL_MEASURE;
      arm_sent       <= 1'b0;
      release_count  <= '0;
      for (int k = 0; k < 4; k++) begin
        offset_q[k]    <= '0;
        bit_offset[k]  <= '0;
        whole_slots[k] <= '0;
      end
    end else if (restart_request) begin
      state <= ((state == S_IDLE) && !link_enable) ? S_IDLE : S_HOLD;
    end else if ((state > S_WAIT) && lock_lost) begin
      state <= S_HOLD;
    end else if ((state >= S_MARK) && ((lane_cmd_drop & lane_mask) != '0)) begin
      state <= S_HOLD;
    end else begin
      case (state)
        S_IDLE: begin
          if (link_enable) begin
            state <= S_WAIT;
          end
        end
        S_HOLD: begin
          counts_agree <= 1'b0;
          check_passed <= 1'b0;
          tries        <= '0;
          arm_sent     <= 1'b0;
          for (int k = 0; k < 4; k++) begin
            offset_q[k]    <= '0;
            bit_offset[k]  <= '0;
            whole_slots[k] <= '0;
          end
          state <= link_enable ? S_WAIT : S_IDLE;
        end
        // a lane that was reading holds only at its next block start, and
        // it takes MARK and RELEASE only once held
        S_WAIT: begin
          phase_open <= 1'b0;
          if (all_ready && all_held && (periods_seen >= 2'd2)) begin
            state <= S_PHASE;
          end
        end
        S_PHASE: begin
          if (phase_open || ref_sb_start) begin
            phase_open <= 1'b1;
            phase_seen <= (phase_open ? phase_seen : 4'd0) | (lane_sb_start & lane_mask);
          end else begin
            phase_seen <= '0;
          end
          for (int k = 0; k < 4; k++) begin
            if (!phase_open) begin
              phase_stamp[k] <= '0;
            end else if (lane_sb_start[k] && !phase_seen[k]) begin
              phase_stamp[k] <= period_count;
            end
          end
          if (phase_open && ref_sb_start) begin
            phase_period <= period_count;
            place_step   <= '0;
            state        <= S_PLACE;
          end
        end
        // signed stamps, then the earliest and latest lane one at a time
        // (the reference, at 0, is one of them), then the wait
        S_PLACE: begin
          place_step <= place_step + 3'd1;
          if (place_step == 3'd0) begin
            phase_early <= '0;
            phase_late  <= '0;
            for (int k = 0; k < 4; k++) begin
              if (phase_stamp[k] > {1'b0, phase_period[15:1]}) begin
                phase_signed[k] <= $signed({1'b0, phase_stamp[k]}) - $signed({1'b0, phase_period});
              end else begin
                phase_signed[k] <= $signed({1'b0, phase_stamp[k]});
              end
            end
          end else if (place_step <= 3'd4) begin
            if (lane_mask[place_lane]) begin
              if (phase_signed[place_lane] < phase_early) begin
                phase_early <= phase_signed[place_lane];
              end
              if (phase_signed[place_lane] > phase_late) begin
                phase_late <= phase_signed[place_lane];
              end
            end
          end else begin
            timer <= place_wait[17] ? 16'(place_wait + $signed({2'b00, phase_period})) : place_wait[15:0];
            state <= S_ALIGN;
          end
        end
        S_ALIGN: begin
          timer <= timer - 16'd1;
          if (timer == 16'd0) begin
            state <= S_LOAD;
          end
        end
        S_LOAD: begin
          timer <= {10'd0, LOAD_GUARD};
          state <= S_GUARD;
        end
        S_GUARD: begin
          loaded <= '0;
          timer  <= timer - 16'd1;
          if (timer == 16'd0) begin
            state <= S_COUNT_MARK;
          end
        end
        S_COUNT_MARK: begin
          loaded <= loaded | (lane_sb_start & lane_mask);
          middle_armed <= ref_sb_start;
          timer <= compare_wait[15:0];
          if (((loaded | lane_sb_start) & lane_mask) == lane_mask) begin
            state <= S_MIDDLE;
          end
        end
        // from the first reference start at or after the last mark
        S_MIDDLE: begin
          if (!middle_armed) begin
            middle_armed <= ref_sb_start;
            timer <= compare_wait[15:0];
          end else begin
            timer <= timer - 16'd1;
            if (timer == 16'd0) begin
              state <= S_COMPARE;
            end
          end
        end
        S_COMPARE: begin
          if (counts_equal) begin
            counts_agree <= 1'b1;
            state        <= S_MARK;
          end else begin
            if (mismatches != 8'hFF) begin
              mismatches <= mismatches + 8'd1;
            end
            phase_open <= 1'b0;
            state      <= S_PHASE;
          end
        end
        S_MARK: begin
          checking     <= 1'b0;
          window_first <= MEASURE_FIRST;
          window_last  <= MEASURE_FIRST + 8'd63;
          state        <= trim_enable ? S_MEASURE : S_ARM;
        end
        S_MEASURE: begin
          if ((lane_mask & ~window_done) == '0) begin
            lane_index <= '0;
            span_cycles <= last_stamp - first_stamp;
            step      <= 5'd26;
            dividend  <= {span_bits, 12'd0};
            remainder <= '0;
            rate      <= '0;
            state     <= S_DIVIDE;
          end
        end
        S_DIVIDE: begin
          if (step == 5'd0) begin
            step  <= 5'd22;
            state <= S_MULTIPLY;
          end else begin
            step      <= step - 5'd1;
            dividend  <= {dividend[24:0], 1'b0};
            remainder <= remainder_fits ? 17'(remainder_shift - {2'd0, span_cycles}) : remainder_shift[16:0];
            rate      <= {rate[16:0], remainder_fits};
          end
        end
        S_MULTIPLY: begin
          // 22 and 21 take the lane's differences and magnitude, 20 to 3
          // multiply, 2 rounds and 1 adds the positions
          step <= step - 5'd1;
          if (step == 5'd22) begin
            stamp_difference_reg    <= stamp_difference;
            position_difference_reg <= position_difference;
          end else if (step == 5'd21) begin
            // the product starts at half of its last dropped bit, for rounding
            product      <= 34'd2048;
            multiplicand <= {18'd0, stamp_magnitude};
            multiplier   <= rate;
          end else if (step > 5'd2) begin
            product      <= multiplier[0] ? (product + multiplicand) : product;
            multiplicand <= {multiplicand[32:0], 1'b0};
            multiplier   <= {1'b0, multiplier[17:1]};
          end else if (step == 5'd2) begin
            scaled_reg <= scaled;
          end else begin
            if (!lane_mask[lane_index]) begin
              offset_q[lane_index] <= '0;
            end else if (stamp_negative) begin
              offset_q[lane_index] <= {{10{position_difference_reg[11]}}, position_difference_reg} - scaled_reg;
            end else begin
              offset_q[lane_index] <= {{10{position_difference_reg[11]}}, position_difference_reg} + scaled_reg;
            end
            lane_index <= next_index;
            step       <= 5'd22;
            if (lane_index == 2'd3) begin
              step     <= 5'd4;
              latest_q <= 22'h20_0000;
              state    <= S_LATEST;
            end
          end
        end
        S_LATEST: begin
          if (step != 5'd0) begin
            if (lane_mask[lane_index] && ($signed(offset_q[lane_index]) > $signed(latest_q))) begin
              latest_q <= offset_q[lane_index];
            end
            lane_index <= next_index;
            step       <= step - 5'd1;
          end else begin
            lane_index    <= '0;
            trim_count    <= '0;
            trim_load     <= 2'd2;
            remainder_max <= '0;
            remainder_min <= 11'h7FF;
            trim_over     <= 1'b0;
            state         <= S_TRIM;
          end
        end
        S_TRIM: begin
          // the lane's distance to the latest, then its rounding bias
          if (trim_load == 2'd2) begin
            trim_value <= latest_q - offset_q[lane_index];
            trim_load  <= 2'd1;
          end else if (trim_load == 2'd1) begin
            trim_value <= trim_value + trim_bias;
            trim_load  <= 2'd0;
          end else if (trim_fits) begin
            trim_value <= trim_value - {11'd0, slot_unit};
            trim_count <= trim_count + 4'd1;
          end else begin
            if (lane_mask[lane_index]) begin
              if (checking) begin
                whole_slots[lane_index] <= trim_count[2:0];
                if (trim_count > {1'b0, TRIM_LIMIT}) begin
                  trim_over <= 1'b1;
                end
                if (trim_value[10:0] > remainder_max) begin
                  remainder_max <= trim_value[10:0];
                end
                if (trim_value[10:0] < remainder_min) begin
                  remainder_min <= trim_value[10:0];
                end
              end else begin
                bit_offset[lane_index]  <= trim_value[10:6];
                whole_slots[lane_index] <= '0;
              end
            end
            lane_index <= next_index;
            trim_count <= '0;
            trim_load  <= 2'd2;
            if (lane_index == 2'd3) begin
              if (checking) begin
                state <= S_VERDICT;
              end else begin
                set_pending <= lane_mask;
                set_goal    <= GOAL_CHECK;
                state       <= S_SET;
              end
            end
          end
        end
        S_VERDICT: begin
          state <= S_SET;
          if (check_good) begin
            check_passed <= 1'b1;
            set_pending  <= lane_mask;
            set_goal     <= GOAL_ARM;
          end else if (tries == CHECK_TRIES - 2'd1) begin
            if (start_failures != 8'hFF) begin
              start_failures <= start_failures + 8'd1;
            end
            state <= S_HOLD;
          end else begin
            tries       <= tries + 2'd1;
            set_pending <= '0;
            set_goal    <= GOAL_MEASURE;
          end
        end
        S_SET: begin
          set_pending <= set_pending & ~set_pick;
          if (set_pending == '0) begin
            case (set_goal)
              GOAL_MEASURE: begin
                checking     <= 1'b0;
                window_first <= toggle_number[ref_index] + MEASURE_FIRST;
                window_last  <= toggle_number[ref_index] + MEASURE_FIRST + 8'd63;
                state        <= S_MEASURE;
              end
              GOAL_CHECK: begin
                checking     <= 1'b1;
                window_first <= toggle_number[ref_index] + CHECK_GAP;
                window_last  <= toggle_number[ref_index] + CHECK_GAP + 8'd63;
                state        <= S_MEASURE;
              end
              default: begin
                state <= S_ARM;
              end
            endcase
          end
        end
        S_ARM: begin
          if (send_release) begin
            arm_sent      <= 1'b1;
            release_count <= ref_count + COMMAND_LEAD;
          end else if (arm_sent && (half_need == '0)) begin
            state <= S_GO;
          end
        end
        S_GO: begin
          if (send_go) begin
            state <= S_RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // command register
  logic [15:0] bits_arg;
  logic [15:0] half_sb;
  logic [7:0]  go_flag;

  always_comb begin
    bits_arg = {LAUNCH_BITS, 14'd0};
    for (int k = 0; k < 4; k++) begin
      if (set_pick[k]) begin
        bits_arg = {LAUNCH_BITS, 3'd0, whole_slots[k], 3'd0, bit_offset[k]};
      end
    end
  end

  assign half_sb = (state == S_ARM) ? release_count : ref_count + COMMAND_LEAD;
  assign go_flag = ref_flag_number + 8'd1 + GO_LEAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_op    <= '0;
      cmd_sb    <= '0;
      cmd_arg   <= '0;
    end else begin
      cmd_valid <= '0;
      cmd_op    <= '0;
      cmd_sb    <= '0;
      cmd_arg   <= '0;
      if (!restart_request && (state == S_HOLD)) begin
        cmd_valid <= 4'hF;
        cmd_op    <= OP_HOLD;
      end else if (send_flush) begin
        cmd_valid <= sched_mask & lane_mask;
        cmd_op    <= sched_op;
        cmd_sb    <= sched_target;
        cmd_arg   <= {8'd0, sched_fill};
      end else if (!restart_request && !lock_lost && (state == S_LOAD)) begin
        cmd_valid <= lane_mask;
        cmd_op    <= OP_LOAD;
      end else if (mark_send) begin
        cmd_valid <= lane_mask;
        cmd_op    <= OP_LAUNCH;
        cmd_arg   <= {LAUNCH_MARK, 14'd0};
      end else if (send_bits) begin
        cmd_valid <= set_pick;
        cmd_op    <= OP_LAUNCH;
        cmd_arg   <= bits_arg;
      end else if (send_release) begin
        cmd_valid <= lane_mask;
        cmd_op    <= OP_RELEASE;
        cmd_sb    <= ref_count + COMMAND_LEAD;
      end else if (send_go) begin
        cmd_valid <= lane_mask;
        cmd_op    <= OP_LAUNCH;
        cmd_arg   <= {LAUNCH_GO, 6'd0, go_flag};
      end else if (send_cancel) begin
        cmd_valid <= lane_mask;
        cmd_op    <= sched_op;
        cmd_sb    <= sched_insert ? insert_owed_sb : delete_owed_sb;
      end else if (send_sched) begin
        cmd_valid <= sched_mask & lane_mask;
        cmd_op    <= sched_op;
        cmd_sb    <= sched_target;
        cmd_arg   <= {8'd0, sched_fill};
      end else if (send_compensate) begin
        cmd_valid <= lane_mask;
        cmd_op    <= compensate_delete ? OP_DELETE : OP_INSERT;
        cmd_sb    <= ref_count + COMMAND_LEAD;
        cmd_arg   <= 16'd1;
      end else if (send_half) begin
        cmd_valid <= half_pick;
        cmd_op    <= OP_HALF;
        cmd_sb    <= half_sb;
        cmd_arg   <= {15'd0, |(half_target & half_pick)};
      end
    end
  end

  // GO names the last launch flag of every lane, so a lane's flag pulses after
  // that one are insertions starting
  logic [7:0] go_number;
  logic [3:0] flags_over;

  assign insert_started = lane_flag & flags_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_number <= '0;
    end else if (send_go) begin
      go_number <= go_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_HOLD) || mark_send) begin
      flags_over <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (lane_flag[k] && running && (flag_number[k] + 8'd1 == go_number)) begin
          flags_over[k] <= 1'b1;
        end
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable   <= 1'b0;
      trim_enable   <= 1'b0;
      lane_mask     <= 4'hF;
      sched_sb      <= '0;
      sched_op      <= '0;
      sched_fill    <= '0;
      sched_mask    <= '0;
      sched_target  <= '0;
      sched_pending <= 1'b0;
      fill_low      <= 8'h18;
      fill_high     <= 8'h28;
      for (int k = 0; k < 4; k++) begin
        delay_chars[k] <= '0;
      end
    end else begin
      if (ctrl_write) begin
        link_enable <= cfg_wdata[0];
        trim_enable <= cfg_wdata[1];
        lane_mask   <= cfg_wdata[7:4];
      end
      if (cfg_req && cfg_write && (cfg_addr == 7'h08)) begin
        sched_sb <= cfg_wdata[15:0];
      end
      if (sched_accept) begin
        sched_op      <= cfg_wdata[2:0];
        sched_fill    <= cfg_wdata[15:8];
        sched_mask    <= cfg_wdata[19:16];
        sched_target  <= sched_sb;
        sched_pending <= 1'b1;
      end else if (send_sched || send_flush) begin
        sched_pending <= 1'b0;
      end
      if (cfg_req && cfg_write && (cfg_addr == 7'h10)) begin
        fill_low  <= cfg_wdata[7:0];
        fill_high <= cfg_wdata[15:8];
      end
      for (int k = 0; k < 4; k++) begin
        if (cfg_req && cfg_write && (cfg_addr == 7'h30 + 7'(4 * k))) begin
          delay_chars[k] <= cfg_wdata[13:0];
        end
      end
    end
  end

  // TRIM_k shows the offset of the last check in bits, rounded
  logic [2:0]  state_code;
  logic [31:0] read_value;
  logic [21:0] offset_round [4];
  logic [15:0] offset_bits [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offset_round[k] = offset_q[k] + 22'd32;
      offset_bits[k]  = offset_round[k][21:6];
    end
  end

  always_comb begin
    case (state)
      S_IDLE:                           state_code = 3'd0;
      S_HOLD, S_WAIT:                   state_code = 3'd1;
      S_PHASE, S_PLACE, S_ALIGN, S_LOAD,
      S_GUARD, S_COUNT_MARK, S_MIDDLE,
      S_COMPARE:                        state_code = 3'd2;
      S_ARM, S_GO:                      state_code = 3'd4;
      S_RUN:                            state_code = 3'd5;
      default:                          state_code = 3'd3;
    endcase
  end

  always_comb begin
    case (cfg_addr)
      7'h00:   read_value = {24'd0, lane_mask, 2'd0, trim_enable, link_enable};
      7'h04:   read_value = {start_failures, mismatches, 6'd0, check_passed, counts_agree, 5'd0, state_code};
      7'h08:   read_value = {16'd0, sched_sb};
      7'h0C:   read_value = {sched_pending, 11'd0, sched_mask, sched_fill, 5'd0, sched_op};
      7'h10:   read_value = {16'd0, fill_high, fill_low};
      7'h20:   read_value = {offset_bits[0], 5'd0, whole_slots[0], 3'd0, bit_offset[0]};
      7'h24:   read_value = {offset_bits[1], 5'd0, whole_slots[1], 3'd0, bit_offset[1]};
      7'h28:   read_value = {offset_bits[2], 5'd0, whole_slots[2], 3'd0, bit_offset[2]};
      7'h2C:   read_value = {offset_bits[3], 5'd0, whole_slots[3], 3'd0, bit_offset[3]};
      7'h30:   read_value = {18'd0, delay_chars[0]};
      7'h34:   read_value = {18'd0, delay_chars[1]};
      7'h38:   read_value = {18'd0, delay_chars[2]};
      7'h3C:   read_value = {18'd0, delay_chars[3]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= cfg_req;
      cfg_rdata <= (cfg_req && !cfg_write) ? read_value : '0;
    end
  end

endmodule
