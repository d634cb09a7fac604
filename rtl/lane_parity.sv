module lane_parity (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mode,
  input  logic [7:0]  block_len,
  input  logic        block_valid,
  input  logic        block_parity,
  input  logic        block_invert,
  input  logic        link_cmd_valid,
  input  logic [2:0]  link_cmd_op,
  input  logic        in_valid,
  input  logic [18:0] in_slot,
  output logic        out_valid,
  output logic [18:0] out_slot
);

  localparam logic [2:0] OP_RELEASE = 3'd1;

  logic frl_mode;
  logic restart;
  logic mode_restart;

  always_ff @(posedge core_clk) begin
    frl_mode <= mode;
  end

  always_ff @(posedge core_clk) begin
    mode_restart <= mode != frl_mode;
  end

  assign restart = !core_rst_n || mode_restart;

  // blocks shorter than a codeword carry no parity; 0 means 256
  logic long_block;

  always_ff @(posedge core_clk) begin
    long_block <= (block_len == 8'd0) || (block_len >= 8'd99);
  end

  // The impairment engine queues one bit for each block of 99 slots or more
  // that it sends into the bank: parity replaced or passed. The bank holds at
  // most 4,096 slots, so with the round trip fewer than 43 such blocks are in
  // flight, and 64 entries never wrap. A link restart flushes the banks, and
  // the returned stream holds only fill until RELEASE, so RELEASE drops the
  // entries of the flushed blocks.
  localparam int BLOCKS = 64;

  logic [BLOCKS-1:0] block_queue;
  logic [BLOCKS-1:0] invert_queue;
  logic [5:0]        write_index;
  logic [5:0]        read_index;
  logic              queue_held;
  logic              release_command;
  logic              fill;
  logic              block_start;

  assign queue_held = read_index != write_index;

  assign release_command = link_cmd_valid && (link_cmd_op == OP_RELEASE);
  assign fill = in_slot[17:0] == {2'b10, 16'h04FB};
  assign block_start = in_valid && frl_mode && in_slot[18] && !fill;

  always_ff @(posedge core_clk) begin
    if (restart) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (block_valid) begin
        write_index <= write_index + 6'd1;
      end
      if (release_command) begin
        read_index <= write_index;
      end else if (block_start && long_block && queue_held) begin
        read_index <= read_index + 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (block_valid) begin
      block_queue[write_index] <= block_parity;
      invert_queue[write_index] <= block_invert;
    end
  end

  // the setting in force changes only at a block start, so never in a
  // codeword; a block without an entry keeps its characters
  logic parity_enable;
  logic block_enable;
  logic mask_invert;
  logic block_inverted;

  assign parity_enable = block_start ? (long_block && queue_held && block_queue[read_index]) : block_enable;
  assign mask_invert = block_start ? invert_queue[read_index] : block_inverted;

  always_ff @(posedge core_clk) begin
    if (restart) begin
      block_enable <= 1'b0;
      block_inverted <= 1'b0;
    end else if (block_start) begin
      block_enable <= parity_enable;
      block_inverted <= mask_invert;
    end
  end

  // stage 1: codeword position over the characters that are not fill
  logic [6:0] position;
  logic [6:0] char_position;
  logic       codeword_char;
  logic       parity_char;

  assign char_position = block_start ? 7'd0 : position;
  assign codeword_char = in_valid && frl_mode && !fill && (char_position < 7'd99);
  assign parity_char = long_block && (char_position >= 7'd94);

  always_ff @(posedge core_clk) begin
    if (restart) begin
      position <= 7'd99;
    end else if (codeword_char) begin
      position <= char_position + 7'd1;
    end
  end

  logic [15:0] parity_word;

  lane_rs_parity u_rs_parity (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .char_valid   (codeword_char && parity_enable),
    .char_first   (char_position == 7'd0),
    .char_parity  (parity_char),
    .char_payload (in_slot[15:0]),
    .parity_word  (parity_word)
  );

  logic        valid_1;
  logic [18:0] slot_1;
  logic        replace_1;
  logic        corrupt_1;
  logic        invert_1;

  always_ff @(posedge core_clk) begin
    if (restart) begin
      valid_1 <= 1'b0;
      slot_1 <= '0;
      replace_1 <= 1'b0;
      corrupt_1 <= 1'b0;
      invert_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      if (in_valid) begin
        slot_1 <= in_slot;
        replace_1 <= codeword_char && parity_enable && parity_char;
        corrupt_1 <= char_position == 7'd94;
        invert_1 <= (char_position == 7'd94) && mask_invert;
      end
    end
  end

  // stage 2: parity payloads, the header kept. The engine has written the
  // corrupt mask, or 0, into the payload of character 94, inverted where the
  // mask would make that character fill.
  always_ff @(posedge core_clk) begin
    if (restart) begin
      out_valid <= 1'b0;
      out_slot <= '0;
    end else begin
      out_valid <= valid_1;
      if (valid_1) begin
        out_slot <= slot_1;
        if (replace_1) begin
          out_slot[15:0] <= parity_word ^ (corrupt_1 ? slot_1[15:0] : 16'h0000) ^ {16{invert_1}};
        end
      end
    end
  end

endmodule
