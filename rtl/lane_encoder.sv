module lane_encoder (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mode,
  input  logic        bank_in_valid,
  input  logic [17:0] bank_in_slot,
  output logic        tx_word_valid,
  output logic [19:0] tx_word,
  output logic        tx_word_sb
);

  logic frl_mode;
  logic restart;
  logic mode_restart;


  always_ff @(posedge core_clk) begin
    frl_mode <= mode;
  end

  // a mode change restarts the unit; registering it keeps the mode compare
  // off the reset fanout
  always_ff @(posedge core_clk) begin
    mode_restart <= mode != frl_mode;
  end

  assign restart = !core_rst_n || mode_restart;

  // stage 1: symbol tables for both disparities, super-block marker decode
  logic [9:0] code_negative [2];
  logic [9:0] code_positive [2];
  logic [1:0] flip;
  logic       marker;

  for (genvar s = 0; s < 2; s++) begin : g_symbol
    lane_enc8b10b u_symbol (
      .data          (bank_in_slot[9*s +: 8]),
      .control       (bank_in_slot[9*s + 8]),
      .code_negative (code_negative[s]),
      .code_positive (code_positive[s]),
      .flip          (flip[s])
    );
  end

  always_comb begin
    if (frl_mode) begin
      marker = (bank_in_slot[17:16] == 2'b10) &&
               ((bank_in_slot[15:0] == 16'h02FD) || (bank_in_slot[15:0] == 16'h03FC));
    end else begin
      marker = (bank_in_slot[8:0] == 9'h13C) || (bank_in_slot[8:0] == 9'h11C) ||
               (bank_in_slot[17:9] == 9'h13C) || (bank_in_slot[17:9] == 9'h11C);
    end
  end

  logic        valid_1;
  logic        marker_1;
  logic [9:0]  negative_1 [2];
  logic [9:0]  positive_1 [2];
  logic [1:0]  flip_1;
  logic [17:0] line_char_1;

  always_ff @(posedge core_clk) begin
    if (restart) begin
      valid_1 <= 1'b0;
      marker_1 <= 1'b0;
      negative_1[0] <= '0;
      negative_1[1] <= '0;
      positive_1[0] <= '0;
      positive_1[1] <= '0;
      flip_1 <= '0;
      line_char_1 <= '0;
    end else begin
      valid_1 <= bank_in_valid;
      if (bank_in_valid) begin
        marker_1 <= marker;
        negative_1[0] <= code_negative[0];
        negative_1[1] <= code_negative[1];
        positive_1[0] <= code_positive[0];
        positive_1[1] <= code_positive[1];
        flip_1 <= flip;
        line_char_1 <= {bank_in_slot[15:0], bank_in_slot[17:16]};
      end
    end
  end

  // stage 2 (DP): running disparity across the two symbols
  logic       disparity;
  logic       middle_disparity;
  logic [9:0] symbol [2];

  assign symbol[0] = disparity ? positive_1[0] : negative_1[0];
  assign middle_disparity = disparity ^ flip_1[0];
  assign symbol[1] = middle_disparity ? positive_1[1] : negative_1[1];

  // stage 2 (FRL): 18 to 20 gearbox, first bit in bit 0
  logic [19:0] frl_buffer;
  logic [4:0]  frl_count;
  logic [19:0] frl_position;
  logic [37:0] frl_merged;
  logic        frl_emit;
  logic        frl_marker_pending;
  logic [4:0]  marker_phase;
  logic [5:0]  marker_phase_sum;
  logic        marker_late;

  // The launch marker times a word, but an FRL marker character starts at
  // bit 0 to 18 of it. The marker moves to the next word whenever the bit
  // offsets added up pass a whole word, so over many super-blocks its mean
  // time is the character's own, within one word over the number averaged.
  assign marker_phase_sum = {1'b0, marker_phase} + {1'b0, frl_count};
  assign marker_late = marker_phase_sum >= 6'd20;

  always_comb begin
    frl_merged = {18'd0, frl_buffer};
    for (int p = 0; p < 20; p++) begin
      frl_merged = frl_merged | ({38{frl_position[p]}} & (38'(line_char_1) << p));
    end
  end

  assign frl_emit = frl_count >= 5'd2;

  always_ff @(posedge core_clk) begin
    if (restart) begin
      disparity <= 1'b0;
      frl_buffer <= '0;
      frl_count <= '0;
      frl_position <= 20'd1;
      frl_marker_pending <= 1'b0;
      marker_phase <= '0;
      tx_word_valid <= 1'b0;
      tx_word <= '0;
      tx_word_sb <= 1'b0;
    end else if (frl_mode) begin
      tx_word_valid <= valid_1 && frl_emit;
      if (valid_1 && frl_emit) begin
        frl_buffer <= {2'b00, frl_merged[37:20]};
        frl_count <= frl_count - 5'd2;
        frl_position <= frl_position >> 2;
        tx_word <= frl_merged[19:0];
        tx_word_sb <= (marker_1 && !marker_late) || frl_marker_pending;
        frl_marker_pending <= marker_1 && marker_late;
        if (marker_1) begin
          marker_phase <= marker_late ? 5'(marker_phase_sum - 6'd20) : marker_phase_sum[4:0];
        end
      end else if (valid_1) begin
        frl_buffer <= frl_merged[19:0];
        frl_count <= frl_count + 5'd18;
        frl_position <= frl_position << 18;
        frl_marker_pending <= marker_1 || frl_marker_pending;
      end
    end else begin
      tx_word_valid <= valid_1;
      if (valid_1) begin
        disparity <= middle_disparity ^ flip_1[1];
        tx_word <= {symbol[1], symbol[0]};
        tx_word_sb <= marker_1;
      end
    end
  end

endmodule
