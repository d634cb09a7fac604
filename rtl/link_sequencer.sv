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
  input  logic [3:0]  lane_cmd_drop,
  input  logic [3:0]  lane_slot_valid,
  output logic [3:0]  cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [15:0] cmd_sb,
  output logic [15:0] cmd_arg,
  output logic [51:0] bank_delay
);

  localparam logic [2:0] OP_RELEASE = 3'd1;
  localparam logic [2:0] OP_HOLD    = 3'd2;
  localparam logic [2:0] OP_INSERT  = 3'd3;
  localparam logic [2:0] OP_DELETE  = 3'd4;
  localparam logic [2:0] OP_IMPAIR  = 3'd5;
  localparam logic [2:0] OP_LOAD    = 3'd6;
  localparam logic [2:0] OP_HALF    = 3'd7;

  // Timed commands apply this many super-blocks after the reference lane's
  // count, which leaves at least two whole super-blocks for the path.
  localparam logic [15:0] COMMAND_LEAD = 16'd3;

  // cycles from LOAD_COUNT until a super-block start is known to follow it
  localparam logic [5:0] LOAD_GUARD = 6'd40;

  localparam logic [2:0] SETTLE_BLOCKS = 3'd4;
  localparam logic [2:0] COMPENSATE_HOLDOFF = 3'd6;

  // A fill command is taken as applied on every lane this many super-blocks
  // after its count, the same allowance that the compensation holdoff gives.
  localparam logic [15:0] FILL_SETTLE = 16'd4;

  // Compensation waits for a scheduled INSERT or DELETE due this close, so
  // that its own command has been applied before the scheduled one goes out.
  localparam logic [15:0] SCHEDULE_NEAR = COMMAND_LEAD + FILL_SETTLE + COMMAND_LEAD;

  typedef enum logic [3:0] {
    S_IDLE,
    S_HOLD,
    S_WAIT,
    S_RELEASE,
    S_RELEASED,
    S_LOAD,
    S_GUARD,
    S_MARK,
    S_MIDDLE,
    S_COMPARE,
    S_SETTLE,
    S_SAMPLE,
    S_DIVIDE,
    S_MULTIPLY,
    S_APPLY,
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
  logic [12:0] trim_chars [4];
  logic [15:0] offset_cycles [4];
  logic        counts_agree;
  logic        trim_done;
  logic [7:0]  mismatches;

  logic        ctrl_write;
  logic        restart_request;
  logic        sched_write;
  logic        sched_accept;

  assign ctrl_write      = cfg_req && cfg_write && (cfg_addr == 7'h00);
  assign restart_request = ctrl_write
                        && (cfg_wdata[2]
                            || (cfg_wdata[0] != link_enable)
                            || (cfg_wdata[7:4] != lane_mask));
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
  logic        ref_slot;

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
  assign ref_slot     = |(lane_slot_valid & ref_select);

  // lane conditions
  logic all_ready;
  logic lock_lost;
  logic all_released;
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

  // super-block period of the reference lane in core cycles
  logic [15:0] period_count;
  logic [14:0] half_period;
  logic [1:0]  periods_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_HOLD)) begin
      period_count <= '0;
      half_period  <= '0;
      periods_seen <= '0;
    end else if (ref_sb_start) begin
      period_count <= 16'd1;
      half_period  <= period_count[15:1];
      if (periods_seen != 2'd3) begin
        periods_seen <= periods_seen + 2'd1;
      end
    end else if (period_count != 16'hFFFF) begin
      period_count <= period_count + 16'd1;
    end
  end

  // cycles since each lane's last launch marker toggle
  logic [3:0]  marker_last;
  logic [3:0]  marker_toggle;
  logic        ref_toggle;
  logic [15:0] since_toggle [4];
  logic [15:0] after_ref;
  logic [3:0]  toggle_seen;

  assign marker_toggle = lane_marker ^ marker_last;
  assign ref_toggle    = |(marker_toggle & ref_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_last <= '0;
    end else begin
      marker_last <= lane_marker;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (marker_toggle[k]) begin
        since_toggle[k] <= 16'd1;
      end else if (since_toggle[k] != 16'hFFFF) begin
        since_toggle[k] <= since_toggle[k] + 16'd1;
      end
    end
    if (ref_toggle) begin
      after_ref <= 16'd1;
    end else if (after_ref != 16'hFFFF) begin
      after_ref <= after_ref + 16'd1;
    end
  end

  // offsets from the reference lane over 64 super-blocks
  logic [6:0]  rounds;
  logic        window_open;
  logic [23:0] window_cycles;
  logic [23:0] window_chars;
  logic [3:0]  offset_pending;
  logic [21:0] offset_sum [4];

  assign window_open = (rounds != 7'd0) && (rounds <= 7'd64);

  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_SETTLE)) begin
      rounds         <= '0;
      window_cycles  <= '0;
      window_chars   <= '0;
      offset_pending <= '0;
      toggle_seen    <= '0;
      for (int k = 0; k < 4; k++) begin
        offset_sum[k] <= '0;
      end
    end else if (state == S_SAMPLE) begin
      toggle_seen <= toggle_seen | marker_toggle;
      if (window_open) begin
        window_cycles <= window_cycles + 24'd1;
        if (ref_slot) begin
          window_chars <= window_chars + (ref_frl ? 24'd1 : 24'd2);
        end
      end
      if (ref_toggle && (rounds <= 7'd64)) begin
        rounds <= rounds + 7'd1;
      end
      // Rounds start at the second reference toggle. A lane that launched
      // just before sampling began would otherwise be taken a period late.
      for (int k = 0; k < 4; k++) begin
        if (ref_toggle && window_open && lane_mask[k] && !ref_select[k]) begin
          // lane k launched within half a period before the reference
          if (marker_toggle[k]) begin
            offset_pending[k] <= 1'b0;
          end else if (toggle_seen[k] && (since_toggle[k] < {1'b0, half_period})) begin
            offset_sum[k]     <= offset_sum[k] - {6'd0, since_toggle[k]};
            offset_pending[k] <= 1'b0;
          end else begin
            offset_pending[k] <= 1'b1;
          end
        end else if (marker_toggle[k] && offset_pending[k]) begin
          offset_sum[k]     <= offset_sum[k] + {6'd0, after_ref};
          offset_pending[k] <= 1'b0;
        end
      end
    end
  end

  // characters per core cycle with 16 fraction bits, by restoring division
  logic [5:0]  step;
  logic [23:0] dividend;
  logic        dividend_bit;
  logic [23:0] remainder;
  logic [24:0] remainder_shift;
  logic [17:0] rate;
  logic        remainder_fits;

  // the window's characters, then 16 zero bits for the fraction
  assign dividend_bit    = (step > 6'd16) && dividend[23];
  assign remainder_shift = {remainder, dividend_bit};
  assign remainder_fits  = remainder_shift >= {1'b0, window_cycles};

  // Each lane's offset from the reference is rounded to characters on its
  // own, and the trims are taken from those rounded offsets. Rounding the
  // distance to the latest lane instead would add two rounding errors, one
  // character in all, between a lane and the reference.
  logic [1:0]  lane_index;
  logic [1:0]  next_index;
  logic [21:0] sum_now;
  logic [21:0] first_sum;
  logic [21:0] next_sum;
  logic [13:0] offset_signed;
  logic [13:0] offset_chars_signed [4];
  logic [13:0] latest_chars;
  logic [14:0] trim_wide [4];
  logic [39:0] product;
  logic [39:0] multiplicand;
  logic [17:0] multiplier;
  logic [17:0] offset_rounded;
  logic [12:0] offset_chars;
  logic [12:0] offset_chars_reg;
  logic [15:0] cycles_rounded;

  assign next_index     = lane_index + 2'd1;
  assign sum_now        = offset_sum[lane_index];
  assign first_sum      = offset_sum[0];
  assign next_sum       = offset_sum[next_index];
  assign offset_signed  = sum_now[21] ? 14'(-{1'b0, offset_chars_reg}) : {1'b0, offset_chars_reg};
  assign offset_rounded = 18'((product + 40'h20_0000) >> 22);
  assign offset_chars   = (offset_rounded > 18'd8191) ? 13'd8191 : offset_rounded[12:0];
  assign cycles_rounded = 16'((sum_now + 22'd32) >> 6);

  // The last multiply step adds nothing, so this register holds the final
  // rounded product when the step count reaches zero.
  always_ff @(posedge clk) begin
    offset_chars_reg <= offset_chars;
  end

  // the latest lane gets no trim and every other lane waits for it
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      trim_wide[k] = 15'($signed(latest_chars) - $signed(offset_chars_signed[k]));
    end
  end

  // effective delay of each lane in characters and its bank delay in slots
  logic        measuring;
  logic [14:0] effective [4];
  logic [14:0] effective_reg [4];
  logic [14:0] effective_limit [4];
  logic [12:0] delay_slots [4];
  logic [3:0]  half_target;

  assign measuring = (state == S_SETTLE) || (state == S_SAMPLE)
                  || (state == S_DIVIDE) || (state == S_MULTIPLY)
                  || (state == S_APPLY);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (measuring && lane_mask[k]) begin
        effective[k] = '0;
      end else begin
        effective[k] = {1'b0, delay_chars[k]} + {2'd0, trim_chars[k]};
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

  // command sources for an aligned link
  logic       aligned;
  logic [3:0] half_known;
  logic [3:0] half_state;
  logic [3:0] half_need;
  logic [3:0] half_pick;
  logic       compensate_pending;
  logic       compensate_delete;
  logic [2:0] compensate_holdoff;
  logic       send_sched;
  logic       send_flush;
  logic       send_compensate;
  logic       send_half;
  logic       flush_pending;
  logic       sched_fill_op;
  logic [15:0] sched_ahead;
  logic       sched_due;
  logic       sched_near;
  logic       user_fill_outstanding;
  logic [15:0] user_fill_target;
  logic [15:0] user_fill_behind;
  logic       user_fill_settled;

  assign aligned   = measuring || (state == S_RUN);
  assign half_need = lane_mask & (~half_known | (half_state ^ half_target));

  always_comb begin
    half_pick = '0;
    for (int k = 3; k >= 0; k--) begin
      if (half_need[k]) begin
        half_pick = '0;
        half_pick[k] = 1'b1;
      end
    end
  end

  // scheduled commands go out three super-blocks ahead of their count, like
  // the sequencer's own, so that they meet no compensation command in a lane
  assign sched_fill_op     = (sched_op == OP_INSERT) || (sched_op == OP_DELETE);
  assign sched_ahead       = sched_target - ref_count;
  assign sched_due         = $signed(sched_ahead) <= $signed(COMMAND_LEAD);
  assign sched_near        = sched_pending && sched_fill_op && ($signed(sched_ahead) < $signed(SCHEDULE_NEAR));
  assign user_fill_behind  = ref_count - user_fill_target;
  assign user_fill_settled = !user_fill_behind[15] && (user_fill_behind >= FILL_SETTLE);

  assign send_flush      = flush_pending && (state != S_HOLD);
  assign send_sched      = (state == S_RUN) && sched_pending && sched_due;
  assign send_compensate = aligned && !send_sched && compensate_pending;
  assign send_half       = aligned && !send_sched && !compensate_pending && (half_need != '0);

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

  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_HOLD)) begin
      compensate_pending <= 1'b0;
      compensate_delete  <= 1'b0;
      compensate_holdoff <= '0;
    end else if (send_compensate) begin
      compensate_pending <= 1'b0;
      compensate_holdoff <= COMPENSATE_HOLDOFF;
    end else if (aligned && ref_sb_start) begin
      if (compensate_holdoff != '0) begin
        compensate_holdoff <= compensate_holdoff - 3'd1;
      end else if (sched_near || user_fill_outstanding) begin
        compensate_pending <= 1'b0;
      end else if (level_high && !level_low) begin
        compensate_pending <= 1'b1;
        compensate_delete  <= 1'b1;
      end else if (level_low && !level_high) begin
        compensate_pending <= 1'b1;
        compensate_delete  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_HOLD)) begin
      half_known <= '0;
      half_state <= '0;
    end else if (send_half) begin
      half_known <= half_known | half_pick;
      half_state <= (half_state & ~half_pick) | (half_target & half_pick);
    end
  end

  // sequence
  logic [15:0] timer;
  logic [3:0]  loaded;
  logic [2:0]  settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      counts_agree <= 1'b0;
      trim_done    <= 1'b0;
      mismatches   <= '0;
      timer        <= '0;
      loaded       <= '0;
      settle_count <= '0;
      step         <= '0;
      dividend     <= '0;
      remainder    <= '0;
      rate         <= '0;
      lane_index   <= '0;
      latest_chars <= '0;
      product      <= '0;
      multiplicand <= '0;
      multiplier   <= '0;
      for (int k = 0; k < 4; k++) begin
        trim_chars[k]          <= '0;
        offset_cycles[k]       <= '0;
        offset_chars_signed[k] <= '0;
      end
    end else if (restart_request) begin
      state <= ((state == S_IDLE) && !cfg_wdata[0]) ? S_IDLE : S_HOLD;
    end else if ((state > S_RELEASE) && lock_lost) begin
      state <= S_HOLD;
    end else if ((state >= S_SETTLE) && ((lane_cmd_drop & lane_mask) != '0)) begin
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
          trim_done    <= 1'b0;
          for (int k = 0; k < 4; k++) begin
            trim_chars[k]    <= '0;
            offset_cycles[k] <= '0;
          end
          state <= link_enable ? S_WAIT : S_IDLE;
        end
        S_WAIT: begin
          if (all_ready) begin
            state <= S_RELEASE;
          end
        end
        S_RELEASE: begin
          state <= S_RELEASED;
        end
        S_RELEASED: begin
          if (all_released && (periods_seen >= 2'd2)) begin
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
            state <= S_MARK;
          end
        end
        S_MARK: begin
          loaded <= loaded | (lane_sb_start & lane_mask);
          if (((loaded | lane_sb_start) & lane_mask) == lane_mask) begin
            timer <= {1'b0, half_period};
            state <= S_MIDDLE;
          end
        end
        S_MIDDLE: begin
          timer <= timer - 16'd1;
          if (timer == 16'd0) begin
            state <= S_COMPARE;
          end
        end
        S_COMPARE: begin
          if (counts_equal) begin
            counts_agree <= 1'b1;
            settle_count <= '0;
            state        <= trim_enable ? S_SETTLE : S_RUN;
          end else begin
            if (mismatches != 8'hFF) begin
              mismatches <= mismatches + 8'd1;
            end
            state <= S_LOAD;
          end
        end
        S_SETTLE: begin
          if (ref_sb_start) begin
            settle_count <= settle_count + 3'd1;
          end
          if (settle_count == SETTLE_BLOCKS) begin
            state <= S_SAMPLE;
          end
        end
        S_SAMPLE: begin
          if ((rounds > 7'd64) && (offset_pending == '0)) begin
            step       <= 6'd40;
            dividend   <= window_chars;
            remainder  <= '0;
            rate       <= '0;
            state      <= S_DIVIDE;
          end
        end
        S_DIVIDE: begin
          if (step == 6'd0) begin
            lane_index   <= '0;
            step         <= 6'd19;
            // the magnitude of a negative sum is its complement plus one, so
            // the product starts at one times the rate instead of a carry chain
            product      <= first_sum[21] ? {22'd0, rate} : '0;
            multiplicand <= {18'd0, first_sum ^ {22{first_sum[21]}}};
            multiplier   <= rate;
            state        <= S_MULTIPLY;
          end else begin
            step      <= step - 6'd1;
            dividend  <= {dividend[22:0], 1'b0};
            remainder <= remainder_fits ? 24'(remainder_shift - {1'b0, window_cycles}) : remainder_shift[23:0];
            rate      <= {rate[16:0], remainder_fits};
          end
        end
        S_MULTIPLY: begin
          if (step == 6'd0) begin
            offset_chars_signed[lane_index] <= offset_signed;
            offset_cycles[lane_index]       <= cycles_rounded;
            lane_index                      <= next_index;
            step                            <= 6'd19;
            product                         <= next_sum[21] ? {22'd0, rate} : '0;
            multiplicand                    <= {18'd0, next_sum ^ {22{next_sum[21]}}};
            multiplier                      <= rate;
            if (lane_index == 2'd3) begin
              step         <= 6'd4;
              latest_chars <= '0;
              state        <= S_APPLY;
            end
          end else begin
            step         <= step - 6'd1;
            product      <= multiplier[0] ? (product + multiplicand) : product;
            multiplicand <= {multiplicand[38:0], 1'b0};
            multiplier   <= {1'b0, multiplier[17:1]};
          end
        end
        S_APPLY: begin
          // the reference lane and the lanes outside the mask hold offset 0
          if (step != 6'd0) begin
            if ($signed(offset_chars_signed[lane_index]) > $signed(latest_chars)) begin
              latest_chars <= offset_chars_signed[lane_index];
            end
            lane_index <= next_index;
            step       <= step - 6'd1;
          end else begin
            for (int k = 0; k < 4; k++) begin
              if (!lane_mask[k]) begin
                trim_chars[k] <= '0;
              end else if (trim_wide[k] > 15'd8191) begin
                trim_chars[k] <= 13'd8191;
              end else begin
                trim_chars[k] <= trim_wide[k][12:0];
              end
            end
            trim_done <= 1'b1;
            state     <= S_RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // command register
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
      end else if (!restart_request && !lock_lost && (state == S_RELEASE)) begin
        cmd_valid <= lane_mask;
        cmd_op    <= OP_RELEASE;
      end else if (!restart_request && !lock_lost && (state == S_LOAD)) begin
        cmd_valid <= lane_mask;
        cmd_op    <= OP_LOAD;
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
        cmd_sb    <= ref_count + COMMAND_LEAD;
        cmd_arg   <= {15'd0, |(half_target & half_pick)};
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

  logic [2:0]  state_code;
  logic [31:0] read_value;

  always_comb begin
    case (state)
      S_IDLE:                           state_code = 3'd0;
      S_HOLD, S_WAIT, S_RELEASE:        state_code = 3'd1;
      S_SETTLE, S_SAMPLE, S_DIVIDE,
      S_MULTIPLY, S_APPLY:              state_code = 3'd3;
      S_RUN:                            state_code = 3'd4;
      default:                          state_code = 3'd2;
    endcase
  end

  always_comb begin
    case (cfg_addr)
      7'h00:   read_value = {24'd0, lane_mask, 2'd0, trim_enable, link_enable};
      7'h04:   read_value = {8'd0, mismatches, 6'd0, trim_done, counts_agree, 5'd0, state_code};
      7'h08:   read_value = {16'd0, sched_sb};
      7'h0C:   read_value = {sched_pending, 11'd0, sched_mask, sched_fill, 5'd0, sched_op};
      7'h10:   read_value = {16'd0, fill_high, fill_low};
      7'h20:   read_value = {offset_cycles[0], 3'd0, trim_chars[0]};
      7'h24:   read_value = {offset_cycles[1], 3'd0, trim_chars[1]};
      7'h28:   read_value = {offset_cycles[2], 3'd0, trim_chars[2]};
      7'h2C:   read_value = {offset_cycles[3], 3'd0, trim_chars[3]};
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
