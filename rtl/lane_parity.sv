module lane_parity (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mode,
  input  logic [7:0]  block_len,
  input  logic [3:0]  sb_blocks,
  input  logic [1:0]  cfg_parity_mode,
  input  logic [15:0] cfg_corrupt_mask,
  input  logic        impair_go,
  input  logic [7:0]  impair_sb,
  output logic        impair_full,
  output logic        impair_refused,
  input  logic        link_cmd_valid,
  input  logic [2:0]  link_cmd_op,
  input  logic [7:0]  link_cmd_sb,
  input  logic        in_valid,
  input  logic [18:0] in_slot,
  output logic        out_valid,
  output logic [18:0] out_slot
);

  localparam int PENDING = 4;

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

  // Settings of each IMPAIR that the read side applied wait here, oldest
  // first, until its super-block returns. The read side refuses an IMPAIR
  // while every entry is taken, so markers and parity never part. Only blocks
  // of 99 slots and more carry parity, and fewer than 50 such super-blocks fit
  // between the read side and this stage, so the low 8 bits of the count
  // suffice. With shorter blocks an early match changes no character.
  logic [PENDING-1:0] pending;
  logic [7:0]         pending_sb [PENDING];
  logic [1:0]         pending_mode [PENDING];
  logic [15:0]        pending_mask [PENDING];

  assign impair_full = pending[PENDING-1];

  always_ff @(posedge core_clk) begin
    if (restart) begin
      impair_refused <= 1'b0;
    end else begin
      impair_refused <= impair_go && impair_full;
    end
  end

  // returned block starts; the first after RELEASE is block 0 of super-block c
  logic        fill;
  logic        block_start;
  logic [7:0]  next_sb;
  logic [3:0]  blocks_left;
  logic        sb_first;
  logic        due;
  logic        release_command;

  assign release_command = link_cmd_valid && (link_cmd_op == OP_RELEASE);
  assign fill = in_slot[17:0] == {2'b10, 16'h04FB};
  assign block_start = in_valid && frl_mode && in_slot[18] && !fill;
  assign sb_first = block_start && (blocks_left == 4'd0);
  assign due = sb_first && pending[0] && (next_sb == pending_sb[0]);

  always_ff @(posedge core_clk) begin
    if (restart) begin
      next_sb <= '0;
      blocks_left <= '0;
    end else if (release_command) begin
      next_sb <= link_cmd_sb;
      blocks_left <= '0;
    end else if (sb_first) begin
      next_sb <= next_sb + 8'd1;
      blocks_left <= sb_blocks - 4'd1;
    end else if (block_start) begin
      blocks_left <= blocks_left - 4'd1;
    end
  end

  // settings in force change only at a block start, so never in a codeword
  logic [1:0]         parity_mode;
  logic [15:0]        corrupt_mask;
  logic [1:0]         char_mode;
  logic               take;
  logic [PENDING-1:0] kept;
  logic [PENDING-1:0] slot_free;
  logic [1:0]         latest_mode;
  logic [15:0]        latest_mask;

  assign char_mode = due ? pending_mode[0] : parity_mode;
  assign take = impair_go && !impair_full && frl_mode;
  assign kept = due ? (pending >> 1) : pending;
  assign slot_free = ~kept & {kept[PENDING-2:0], 1'b1};

  always_comb begin
    latest_mode = pending_mode[0];
    latest_mask = pending_mask[0];
    for (int i = 1; i < PENDING; i++) begin
      if (pending[i]) begin
        latest_mode = pending_mode[i];
        latest_mask = pending_mask[i];
      end
    end
  end

  // A restart flushes the super-blocks that the pending settings wait for,
  // and the impairment engine keeps the marker settings of the latest IMPAIR.
  // RELEASE therefore puts the latest pending setting in force and clears the
  // rest. The returned stream holds only fill until super-block c.
  always_ff @(posedge core_clk) begin
    if (restart) begin
      pending <= '0;
      parity_mode <= '0;
      corrupt_mask <= '0;
    end else if (release_command) begin
      pending <= '0;
      if (pending[0]) begin
        parity_mode <= latest_mode;
        corrupt_mask <= latest_mask;
      end
    end else begin
      if (due) begin
        parity_mode <= pending_mode[0];
        corrupt_mask <= pending_mask[0];
      end
      pending <= take ? (kept | slot_free) : kept;
    end
  end

  // entry contents count only while their pending bit is set
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < PENDING - 1; i++) begin
      if (take && slot_free[i]) begin
        pending_sb[i] <= impair_sb;
        pending_mode[i] <= cfg_parity_mode;
        pending_mask[i] <= cfg_corrupt_mask;
      end else if (due) begin
        pending_sb[i] <= pending_sb[i + 1];
        pending_mode[i] <= pending_mode[i + 1];
        pending_mask[i] <= pending_mask[i + 1];
      end
    end
    if (take && slot_free[PENDING-1]) begin
      pending_sb[PENDING-1] <= impair_sb;
      pending_mode[PENDING-1] <= cfg_parity_mode;
      pending_mask[PENDING-1] <= cfg_corrupt_mask;
    end
  end

  // blocks shorter than a codeword carry no parity; 0 means 256
  logic long_block;

  always_ff @(posedge core_clk) begin
    long_block <= (block_len == 8'd0) || (block_len >= 8'd99);
  end

  // stage 1: codeword position over the characters that are not fill
  logic [6:0] position;
  logic [6:0] char_position;
  logic       codeword_char;
  logic       parity_char;
  logic       parity_enable;

  assign char_position = block_start ? 7'd0 : position;
  assign parity_enable = char_mode != 2'd0;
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

  always_ff @(posedge core_clk) begin
    if (restart) begin
      valid_1 <= 1'b0;
      slot_1 <= '0;
      replace_1 <= 1'b0;
      corrupt_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      if (in_valid) begin
        slot_1 <= in_slot;
        replace_1 <= codeword_char && parity_enable && parity_char;
        corrupt_1 <= (char_mode == 2'd2) && (char_position == 7'd94);
      end
    end
  end

  // stage 2: parity payloads, the header kept
  always_ff @(posedge core_clk) begin
    if (restart) begin
      out_valid <= 1'b0;
      out_slot <= '0;
    end else begin
      out_valid <= valid_1;
      if (valid_1) begin
        out_slot <= slot_1;
        if (replace_1) begin
          out_slot[15:0] <= parity_word ^ (corrupt_1 ? corrupt_mask : 16'h0000);
        end
      end
    end
  end

endmodule
