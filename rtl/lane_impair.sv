module lane_impair (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mode,
  input  logic [7:0]  block_len,
  input  logic        cfg_move_sr,
  input  logic        cfg_move_sb,
  input  logic [7:0]  cfg_move_count,
  input  logic [1:0]  cfg_parity_mode,
  input  logic [15:0] cfg_corrupt_mask,
  input  logic        read_valid,
  input  logic [18:0] read_slot,
  input  logic        read_impair_go,
  input  logic        read_half_go,
  input  logic        read_half,
  output logic        impair_valid,
  output logic [18:0] impair_slot,
  output logic        block_valid,
  output logic        block_parity,
  output logic        block_invert
);

  localparam int QUEUE = 4;

  localparam logic [17:0] FRL_FILL = {2'b10, 16'h04FB};
  localparam logic [17:0] DP_FILL = {9'd0, 1'b1, 8'hF7};

  // a queued character: {block start, fill, value}; DP uses value bits 8:0
  typedef struct packed {
    logic        start;
    logic        fill;
    logic [17:0] value;
  } char_t;

  logic        frl_mode;
  logic        restart;
  logic        mode_restart;
  logic [17:0] fill_char;

  assign fill_char = frl_mode ? FRL_FILL : DP_FILL;

  always_ff @(posedge core_clk) begin
    frl_mode <= mode;
  end

  // a mode change restarts the unit; registering it keeps the mode compare
  // off the reset fanout
  always_ff @(posedge core_clk) begin
    mode_restart <= mode != frl_mode;
  end

  assign restart = !core_rst_n || mode_restart;

  // An FRL marker moves at most BLOCK_LEN - 6 characters, so it stays ahead
  // of the parity characters that the parity stage behind the bank rewrites.
  // A BLOCK_LEN of 0 means 256.
  logic [7:0] move_limit;
  logic [7:0] move_taken;

  always_ff @(posedge core_clk) begin
    if ((block_len != 8'd0) && (block_len < 8'd7)) begin
      move_limit <= 8'd0;
    end else begin
      move_limit <= block_len - 8'd6;
    end
  end

  assign move_taken = (frl_mode && (cfg_move_count > move_limit)) ? move_limit : cfg_move_count;

  // stage 1: input register, character decode and configuration in force
  logic        valid_1;
  logic        half_go_1;
  logic        half_1;
  char_t       in_char [2];
  logic [1:0]  in_marker;
  logic        move_sr;
  logic        move_sb;
  logic [7:0]  move_count;
  logic        parity_on;
  logic [15:0] parity_mask;

  logic [1:0]  is_sb;
  logic [1:0]  is_sr;
  logic [1:0]  is_fill;

  always_comb begin
    if (frl_mode) begin
      is_sb = {1'b0, (read_slot[17:16] == 2'b10) && (read_slot[15:0] == 16'h02FD)};
      is_sr = {1'b0, (read_slot[17:16] == 2'b10) && (read_slot[15:0] == 16'h03FC)};
      is_fill = {1'b0, (read_slot[17:16] == 2'b10) && (read_slot[15:0] == 16'h04FB)};
    end else begin
      is_sb = {read_slot[17:9] == 9'h13C, read_slot[8:0] == 9'h13C};
      is_sr = {read_slot[17:9] == 9'h11C, read_slot[8:0] == 9'h11C};
      is_fill = {read_slot[17:9] == 9'h1F7, read_slot[8:0] == 9'h1F7};
    end
  end

  always_ff @(posedge core_clk) begin
    if (restart) begin
      valid_1 <= 1'b0;
      half_go_1 <= 1'b0;
      half_1 <= 1'b0;
      in_char[0] <= '0;
      in_char[1] <= '0;
      in_marker <= '0;
      move_sr <= 1'b0;
      move_sb <= 1'b0;
      move_count <= '0;
      parity_on <= 1'b0;
      parity_mask <= '0;
    end else begin
      valid_1 <= read_valid;
      if (read_valid) begin
        half_go_1 <= read_half_go;
        half_1 <= read_half;
        in_char[0].start <= read_slot[18];
        in_char[0].fill <= is_fill[0];
        in_char[0].value <= frl_mode ? read_slot[17:0] : {9'd0, read_slot[8:0]};
        in_char[1].start <= 1'b0;
        in_char[1].fill <= is_fill[1];
        in_char[1].value <= {9'd0, read_slot[17:9]};
        in_marker <= (is_sb & {2{read_impair_go ? cfg_move_sb : move_sb}}) |
                     (is_sr & {2{read_impair_go ? cfg_move_sr : move_sr}});
      end
      if (read_valid && read_impair_go) begin
        move_sr <= cfg_move_sr;
        move_sb <= cfg_move_sb;
        move_count <= move_taken;
        parity_on <= cfg_parity_mode != 2'd0;
        parity_mask <= (cfg_parity_mode == 2'd2) ? cfg_corrupt_mask : 16'h0000;
      end
    end
  end

  // stage 2: marker move and half-slot shift on a character queue, output
  char_t       queue [QUEUE];
  logic [3:0]  queue_count;
  logic        half;
  logic        holding;
  logic [7:0]  hold_left;
  logic [17:0] held_value;
  logic        start_pending;

  char_t       push [4];
  logic [2:0]  push_count;
  logic        next_holding;
  logic [7:0]  next_hold_left;
  logic [17:0] next_held_value;
  logic        next_start_pending;
  logic        next_half;
  logic        half_insert;
  logic        half_remove;
  logic        remove_now;
  logic        remove_owed;
  logic        next_remove_owed;
  logic        fill_ahead;
  logic        next_fill_ahead;
  logic [3:0]  kept_count;
  char_t       line [QUEUE + 4];
  logic [1:0]  pop_count;

  // Removing the shift takes the character ahead of the super-block start
  // only when it is fill. Otherwise the next fill character that passes is
  // removed, so no data character is lost, and a HALF 1 that comes first
  // cancels that removal instead of inserting.
  assign half_insert = valid_1 && !frl_mode && half_go_1 && half_1 && !half && !remove_owed;
  assign half_remove = valid_1 && !frl_mode && half_go_1 && !half_1 && half;
  assign remove_now = half_remove && fill_ahead;
  assign next_half = (valid_1 && half_go_1 && !frl_mode) ? half_1 : half;

  // each incoming character in line order; a held marker leaves ahead of the
  // next block start or fill, or after move_count characters of its block,
  // and a half-slot insertion puts its fill ahead of the super-block start
  always_comb begin
    char_t current;
    char_t held;
    held = '0;
    for (int p = 0; p < 4; p++) begin
      push[p] = '0;
    end
    push_count = '0;
    next_holding = holding;
    next_hold_left = hold_left;
    next_held_value = held_value;
    next_start_pending = start_pending;
    next_remove_owed = remove_owed || (half_remove && !fill_ahead);
    if (valid_1 && !frl_mode && half_go_1 && half_1) begin
      next_remove_owed = 1'b0;
    end

    for (int c = 0; c < 2; c++) begin
      current = in_char[c];
      if (valid_1 && (frl_mode ? (c == 0) : 1'b1)) begin
        if (next_holding && (current.start || current.fill)) begin
          held = '{start: next_start_pending, fill: 1'b0, value: next_held_value};
          push[push_count[1:0]] = held;
          push_count = push_count + 3'd1;
          next_holding = 1'b0;
          next_start_pending = 1'b0;
        end
        if ((c == 0) && half_insert) begin
          push[push_count[1:0]] = '{start: 1'b0, fill: 1'b1, value: DP_FILL};
          push_count = push_count + 3'd1;
        end
        if (next_holding) begin
          current.start = next_start_pending;
          push[push_count[1:0]] = current;
          push_count = push_count + 3'd1;
          next_start_pending = 1'b0;
          next_hold_left = next_hold_left - 8'd1;
          if (next_hold_left == 8'd0) begin
            held = '{start: 1'b0, fill: 1'b0, value: next_held_value};
            push[push_count[1:0]] = held;
            push_count = push_count + 3'd1;
            next_holding = 1'b0;
          end
        end else if (in_marker[c] && current.start && (move_count != 8'd0)) begin
          next_holding = 1'b1;
          next_hold_left = move_count;
          next_held_value = current.value;
          next_start_pending = 1'b1;
        end else if (next_remove_owed && current.fill && !current.start) begin
          next_remove_owed = 1'b0;
        end else begin
          push[push_count[1:0]] = current;
          push_count = push_count + 3'd1;
        end
      end
    end
  end

  // the queue keeps one slot of characters (DP) or one character (FRL), plus
  // one character while the half-slot shift is on or its removal is owed
  assign kept_count = remove_now ? queue_count - 4'd1 : queue_count;
  assign pop_count = frl_mode ? 2'd1 : 2'd2;

  always_comb begin
    for (int j = 0; j < QUEUE + 4; j++) begin
      line[j] = '0;
      for (int k = 0; k <= QUEUE; k++) begin
        if (kept_count == 4'(k)) begin
          if (j < k) begin
            line[j] = queue[j];
          end else if (j - k < 4) begin
            line[j] = push[j - k];
          end
        end
      end
    end
  end

  // the last character queued, the one ahead of the next input
  always_comb begin
    next_fill_ahead = fill_ahead;
    for (int p = 0; p < 4; p++) begin
      if (push_count == 3'(p + 1)) begin
        next_fill_ahead = push[p].fill;
      end
    end
  end

  // Parity settings travel with their blocks. Each block of 99 slots or
  // more that leaves queues one bit for the parity stage behind the bank, and
  // when its parity is replaced, the payload of character 94, which the stage
  // overwrites, carries the corrupt mask (0 in mode 1). A mask equal to the
  // fill payload goes inverted, with a second queued bit, because a control
  // character carrying it would be taken for fill by the bank and the stage.
  logic        long_block;
  logic        out_start;
  logic        mask_char;
  logic [6:0]  out_position;
  logic        block_on;
  logic [15:0] block_mask;
  logic        mask_invert;

  assign mask_invert = parity_mask == FRL_FILL[15:0];

  always_ff @(posedge core_clk) begin
    long_block <= (block_len == 8'd0) || (block_len >= 8'd99);
  end

  assign out_start = frl_mode && line[0].start && !line[0].fill;
  assign mask_char = frl_mode && long_block && block_on && !line[0].start && !line[0].fill &&
                     (out_position == 7'd94);

  always_ff @(posedge core_clk) begin
    if (restart) begin
      out_position <= 7'd99;
      block_on <= 1'b0;
      block_mask <= '0;
      block_valid <= 1'b0;
      block_parity <= 1'b0;
      block_invert <= 1'b0;
    end else begin
      block_valid <= valid_1 && out_start && long_block;
      block_parity <= parity_on;
      block_invert <= mask_invert;
      if (valid_1 && out_start) begin
        out_position <= 7'd1;
        block_on <= parity_on;
        block_mask <= parity_mask ^ {16{mask_invert}};
      end else if (valid_1 && !line[0].fill && (out_position != 7'd99)) begin
        out_position <= out_position + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (restart) begin
      for (int j = 0; j < QUEUE; j++) begin
        queue[j] <= '{start: 1'b0, fill: 1'b1, value: fill_char};
      end
      queue_count <= frl_mode ? 4'd1 : 4'd2;
      half <= 1'b0;
      remove_owed <= 1'b0;
      fill_ahead <= 1'b1;
      holding <= 1'b0;
      hold_left <= '0;
      held_value <= '0;
      start_pending <= 1'b0;
      impair_valid <= 1'b0;
      impair_slot <= '0;
    end else begin
      impair_valid <= valid_1;
      if (valid_1) begin
        for (int j = 0; j < QUEUE; j++) begin
          queue[j] <= line[j + int'(pop_count)];
        end
        queue_count <= kept_count + 4'(push_count) - 4'(pop_count);
        half <= next_half;
        remove_owed <= next_remove_owed;
        fill_ahead <= next_fill_ahead;
        holding <= next_holding;
        hold_left <= next_hold_left;
        held_value <= next_held_value;
        start_pending <= next_start_pending;
        if (frl_mode) begin
          impair_slot <= {line[0].start, line[0].value[17:16], mask_char ? block_mask : line[0].value[15:0]};
        end else begin
          impair_slot <= {line[0].start || line[1].start, line[1].value[8:0], line[0].value[8:0]};
        end
      end
    end
  end

endmodule
