module lane_tracker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mode,
  input  logic [7:0]  block_len,
  input  logic [3:0]  sb_blocks,
  input  logic        char_lock,
  input  logic        source_valid,
  input  logic [18:0] source_slot,
  input  logic        source_from_gen,
  input  logic        link_cmd_valid,
  input  logic [2:0]  link_cmd_op,
  input  logic [15:0] link_cmd_arg,
  output logic        track_valid,
  output logic [18:0] track_slot,
  output logic        track_fill,
  output logic        track_sb_start,
  output logic [15:0] sb_count,
  output logic        block_lock,
  output logic        slip_request
);

  localparam logic [2:0] OP_LOAD_COUNT = 3'd6;
  localparam logic [1:0] FRL_CONTROL = 2'b10;

  // stage 1: marker and fill decode
  logic frl_control;
  logic dp_control;
  logic is_cb;
  logic is_sbsr;
  logic is_fill;

  assign frl_control = source_slot[17:16] == FRL_CONTROL;
  assign dp_control = source_slot[8];

  always_comb begin
    if (mode) begin
      is_cb = frl_control && (source_slot[15:0] == 16'h01FE);
      is_sbsr = frl_control && ((source_slot[15:0] == 16'h02FD) || (source_slot[15:0] == 16'h03FC));
      is_fill = frl_control && (source_slot[15:0] == 16'h04FB);
    end else begin
      is_cb = dp_control && (source_slot[7:0] == 8'hBC);
      is_sbsr = dp_control && ((source_slot[7:0] == 8'h3C) || (source_slot[7:0] == 8'h1C));
      is_fill = dp_control && (source_slot[7:0] == 8'hF7);
    end
  end

  logic        valid_1;
  logic [17:0] slot_1;
  logic        marker_1;
  logic        sbsr_1;
  logic        fill_1;
  logic        received_1;
  logic [7:0]  block_last;
  logic [3:0]  sb_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_1 <= 1'b0;
      slot_1 <= '0;
      marker_1 <= 1'b0;
      sbsr_1 <= 1'b0;
      fill_1 <= 1'b0;
      received_1 <= 1'b0;
      block_last <= '0;
      sb_last <= '0;
    end else begin
      valid_1 <= source_valid;
      received_1 <= !source_from_gen;
      block_last <= block_len - 8'd1;
      sb_last <= sb_blocks - 4'd1;
      if (source_valid) begin
        slot_1 <= source_slot[17:0];
        marker_1 <= source_from_gen ? source_slot[18] : (is_cb || is_sbsr);
        sbsr_1 <= is_sbsr;
        fill_1 <= is_fill;
      end
    end
  end

  // stage 2: block timer, lock and super-block count
  logic        counted;
  logic        lock;
  logic        timer_valid;
  logic        expect_start;
  logic [7:0]  slots_left;
  logic        expect_sb;
  logic [3:0]  blocks_left;
  logic        good_seen;
  logic        bad_last;
  logic        phase_known;
  logic        phase_lost;
  logic [1:0]  blocks_unmarked;
  logic        load_pending;
  logic [15:0] load_value;
  logic        block_start;
  logic        sb_start;
  logic        good_block;
  logic        bad_block;

  assign counted = valid_1 && !fill_1;

  // A CB marker off the timer, or where the timer expects a super-block
  // start, leaves the super-block position unknown. Lock waits for an SB or
  // SR marker, because a lock on CB markers alone can take the super-block
  // position some blocks off and fall again at every super-block.
  assign phase_lost = marker_1 && !sbsr_1 && (!expect_start || expect_sb);

  // in lock the timer places blocks and markers are only checked
  always_comb begin
    if (lock) begin
      block_start = expect_start;
      sb_start = expect_start && expect_sb;
      good_block = expect_start && marker_1 && (sbsr_1 == expect_sb);
      bad_block = !good_block && (expect_start || marker_1);
    end else begin
      block_start = marker_1 || expect_start;
      sb_start = marker_1 ? sbsr_1 : (expect_start && expect_sb);
      good_block = marker_1 && expect_start && timer_valid;
      bad_block = !good_block && (expect_start || marker_1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lock <= 1'b0;
      timer_valid <= 1'b0;
      expect_start <= 1'b0;
      slots_left <= '0;
      expect_sb <= 1'b0;
      blocks_left <= '0;
      good_seen <= 1'b0;
      bad_last <= 1'b0;
      phase_known <= 1'b0;
    end else begin
      if (counted) begin
        if (block_start) begin
          slots_left <= block_last;
          expect_start <= block_last == 8'd0;
        end else begin
          slots_left <= slots_left - 8'd1;
          expect_start <= slots_left == 8'd1;
        end
        if (sb_start) begin
          blocks_left <= sb_last;
          expect_sb <= sb_last == 4'd0;
        end else if (block_start) begin
          blocks_left <= blocks_left - 4'd1;
          expect_sb <= blocks_left == 4'd1;
        end
        if (marker_1) begin
          timer_valid <= 1'b1;
        end
      end

      if (received_1 && !char_lock) begin
        lock <= 1'b0;
        good_seen <= 1'b0;
        bad_last <= 1'b0;
        phase_known <= 1'b0;
      end else if (counted && lock) begin
        if (good_block) begin
          bad_last <= 1'b0;
        end else if (bad_block && bad_last) begin
          lock <= 1'b0;
          good_seen <= 1'b0;
          bad_last <= 1'b0;
          phase_known <= 1'b0;
        end else if (bad_block) begin
          bad_last <= 1'b1;
        end
      end else if (counted) begin
        if (marker_1 && sbsr_1) begin
          phase_known <= 1'b1;
        end else if (phase_lost) begin
          phase_known <= 1'b0;
        end
        if (good_block && good_seen && (phase_known || sbsr_1)) begin
          lock <= 1'b1;
          good_seen <= 1'b0;
        end else if (good_block) begin
          good_seen <= 1'b1;
        end else if (bad_block) begin
          good_seen <= 1'b0;
        end
      end
    end
  end

  // Character lock with no marker in four block periods asks the aligner
  // for the next bit position, because an FRL aligner can hold a false lock
  // on a steady bit pair inside unscrambled payloads, where no marker ever
  // decodes. Fill is not counted, so an idle stream never slips.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      blocks_unmarked <= '0;
      slip_request <= 1'b0;
    end else begin
      slip_request <= 1'b0;
      if (lock || !received_1 || !char_lock) begin
        blocks_unmarked <= '0;
      end else if (counted && marker_1) begin
        blocks_unmarked <= '0;
      end else if (counted && expect_start) begin
        blocks_unmarked <= blocks_unmarked + 2'd1;
        slip_request <= blocks_unmarked == 2'd3;
      end
    end
  end

  // Super-block count, loaded at the first super-block start after the
  // command. The lower byte's carry is added on its own, which keeps the start
  // condition off the carry chain.
  logic [15:0] sb_count_up;
  logic        low_carry;

  assign low_carry = &sb_count[7:0];
  assign sb_count_up = {sb_count[15:8] + 8'(low_carry), sb_count[7:0] + 8'd1};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_pending <= 1'b0;
      load_value <= '0;
      sb_count <= '0;
    end else begin
      if (counted && sb_start) begin
        sb_count <= load_pending ? load_value : sb_count_up;
        load_pending <= 1'b0;
      end
      if (link_cmd_valid && (link_cmd_op == OP_LOAD_COUNT)) begin
        load_pending <= 1'b1;
        load_value <= link_cmd_arg;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      track_valid <= 1'b0;
      track_slot <= '0;
      track_fill <= 1'b0;
      track_sb_start <= 1'b0;
      block_lock <= 1'b0;
    end else begin
      track_valid <= valid_1;
      track_sb_start <= counted && sb_start;
      block_lock <= lock;
      if (valid_1) begin
        track_slot <= {counted && block_start, slot_1};
        track_fill <= fill_1;
      end
    end
  end

endmodule
