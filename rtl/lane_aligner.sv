module lane_aligner (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        enable,
  input  logic        mode,
  input  logic        rx_word_valid,
  input  logic [19:0] rx_word,
  input  logic        slip_request,
  output logic        align_valid,
  output logic [19:0] align_word,
  output logic        char_lock
);

  // The comma symbols K28.1, K28.5 and K28.7 of either disparity, so a
  // stream whose markers are all SB or SR still aligns. The whole symbol is
  // matched, because an invalid symbol such as 0001111111 holds the seven-bit
  // comma one bit off and two of them in a row would otherwise drop lock.
  localparam logic [6:0] COMMA_NEGATIVE = 7'h7C;
  localparam logic [6:0] COMMA_POSITIVE = 7'h03;
  localparam int BUFFER_BITS = 80;
  localparam int INSERT_LIMIT = BUFFER_BITS - 20;

  logic        restart;
  logic        mode_restart;
  logic        frl_mode;
  logic        word_valid;
  logic [19:0] word;
  logic [7:0]  idle_count;
  logic        idle_timeout;

  always_ff @(posedge core_clk) begin
    frl_mode <= mode;
  end

  // a mode change restarts the unit; registering it keeps the mode compare
  // off the reset fanout
  always_ff @(posedge core_clk) begin
    mode_restart <= !enable || (mode != frl_mode);
  end

  assign restart = !core_rst_n || mode_restart;

  // input register and idle timer
  always_ff @(posedge core_clk) begin
    if (restart) begin
      word_valid <= 1'b0;
      word <= '0;
      idle_count <= '0;
      idle_timeout <= 1'b0;
    end else begin
      word_valid <= rx_word_valid;
      if (rx_word_valid) begin
        word <= rx_word;
      end
      if (rx_word_valid) begin
        idle_count <= '0;
      end else if (idle_count != 8'hFF) begin
        idle_count <= idle_count + 8'd1;
      end
      idle_timeout <= (idle_count == 8'hFE) && !rx_word_valid;
    end
  end

  // dp: comma search over the last two words
  logic [19:0] previous_word;
  logic [38:0] window;
  logic [19:0] comma_found;
  logic        dp_valid_1;
  logic [38:0] dp_window_1;
  logic [19:0] dp_comma_1;

  assign window = {word[18:0], previous_word};

  // ghj of K28.7, K28.5 and K28.1 are 000, 010 and 100 after the negative
  // comma (bit g first) and their complements after the positive one
  logic [2:0] comma_tail [20];

  always_comb begin
    for (int p = 0; p < 20; p++) begin
      comma_tail[p] = window[p + 7 +: 3];
      comma_found[p] = ((window[p +: 7] == COMMA_NEGATIVE) && (comma_tail[p] inside {3'b000, 3'b010, 3'b100}))
                    || ((window[p +: 7] == COMMA_POSITIVE) && (comma_tail[p] inside {3'b111, 3'b101, 3'b011}));
    end
  end

  always_ff @(posedge core_clk) begin
    if (restart) begin
      previous_word <= '0;
      dp_valid_1 <= 1'b0;
      dp_window_1 <= '0;
      dp_comma_1 <= '0;
    end else begin
      dp_valid_1 <= word_valid && !frl_mode;
      if (word_valid) begin
        previous_word <= word;
        dp_window_1 <= window;
        dp_comma_1 <= comma_found;
      end
    end
  end

  // dp: lock on two commas at one position, unlock on two misplaced commas in a row
  logic        dp_lock;
  logic        dp_candidate_valid;
  logic [19:0] dp_candidate;
  logic [19:0] dp_offset;
  logic        dp_miss;
  logic [19:0] dp_first_comma;
  logic        dp_any_comma;
  logic        dp_at_offset;
  logic        dp_at_candidate;
  logic        dp_valid_2;
  logic [38:0] dp_window_2;

  always_comb begin
    dp_first_comma = '0;
    for (int p = 19; p >= 0; p--) begin
      if (dp_comma_1[p]) begin
        dp_first_comma = '0;
        dp_first_comma[p] = 1'b1;
      end
    end
  end

  assign dp_any_comma = |dp_comma_1;
  assign dp_at_offset = |(dp_comma_1 & dp_offset);
  assign dp_at_candidate = dp_candidate_valid && |(dp_comma_1 & dp_candidate);

  always_ff @(posedge core_clk) begin
    if (restart || idle_timeout) begin
      dp_lock <= 1'b0;
      dp_candidate_valid <= 1'b0;
      dp_candidate <= '0;
      dp_offset <= 20'd1;
      dp_miss <= 1'b0;
    end else if (dp_valid_1 && dp_any_comma) begin
      if (!dp_lock) begin
        if (dp_at_candidate) begin
          dp_lock <= 1'b1;
          dp_offset <= dp_candidate;
          dp_miss <= 1'b0;
        end else begin
          dp_candidate <= dp_first_comma;
          dp_candidate_valid <= 1'b1;
        end
      end else if (dp_at_offset) begin
        dp_miss <= 1'b0;
      end else if (dp_miss) begin
        dp_lock <= 1'b0;
        dp_candidate <= dp_first_comma;
        dp_candidate_valid <= 1'b1;
        dp_miss <= 1'b0;
      end else begin
        dp_miss <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (restart) begin
      dp_valid_2 <= 1'b0;
      dp_window_2 <= '0;
    end else begin
      dp_valid_2 <= dp_valid_1;
      if (dp_valid_1) begin
        dp_window_2 <= dp_window_1;
      end
    end
  end

  // dp: word select at the locked offset
  logic [19:0] dp_word;

  always_comb begin
    dp_word = '0;
    for (int p = 0; p < 20; p++) begin
      dp_word = dp_word | ({20{dp_offset[p]}} & dp_window_2[p +: 20]);
    end
  end

  // frl: 20 to 18 gearbox with bit slip
  logic [BUFFER_BITS-1:0] frl_buffer;
  logic [6:0]             frl_count;
  logic [63:0]            frl_position;
  logic [63:0]            frl_next_position;
  logic                   frl_slip_pending;
  logic                   frl_generation;
  logic                   frl_take;
  logic                   frl_slip_room;
  logic                   frl_slip;
  logic [BUFFER_BITS-1:0] frl_inserted;
  logic [BUFFER_BITS-1:0] frl_merged;
  logic [BUFFER_BITS-1:0] frl_next_buffer;
  logic [6:0]             frl_next_count;
  logic                   frl_overflow;
  logic                   frl_input;

  assign frl_input = word_valid && frl_mode;
  assign frl_slip = frl_slip_pending && frl_slip_room;
  assign frl_overflow = frl_input && (frl_count > 7'(INSERT_LIMIT));

  always_comb begin
    frl_inserted = '0;
    for (int p = 0; p <= INSERT_LIMIT; p++) begin
      frl_inserted = frl_inserted | ({BUFFER_BITS{frl_position[p]}} & (BUFFER_BITS'(word) << p));
    end
  end

  assign frl_merged = (frl_input && !frl_overflow) ? (frl_buffer | frl_inserted) : frl_buffer;

  // the count is also kept one-hot so that the insert needs no decoder, and
  // the take and slip conditions are registered ahead of their wide fanout
  always_comb begin
    frl_next_buffer = frl_merged;
    frl_next_count = frl_count;
    frl_next_position = frl_position;
    if (frl_input && !frl_overflow) begin
      if (frl_slip) begin
        frl_next_buffer = frl_merged >> 19;
        frl_next_count = frl_count + 7'd1;
        frl_next_position = frl_position << 1;
      end else if (frl_take) begin
        frl_next_buffer = frl_merged >> 18;
        frl_next_count = frl_count + 7'd2;
        frl_next_position = frl_position << 2;
      end else begin
        frl_next_count = frl_count + 7'd20;
        frl_next_position = frl_position << 20;
      end
    end else if (frl_slip) begin
      frl_next_buffer = frl_merged >> 19;
      frl_next_count = frl_count - 7'd19;
      frl_next_position = frl_position >> 19;
    end else if (frl_take) begin
      frl_next_buffer = frl_merged >> 18;
      frl_next_count = frl_count - 7'd18;
      frl_next_position = frl_position >> 18;
    end
  end

  logic        frl_lock;
  logic        frl_char_valid;
  logic [17:0] frl_char;
  logic        frl_char_generation;

  always_ff @(posedge core_clk) begin
    if (restart || frl_overflow) begin
      frl_buffer <= '0;
      frl_count <= '0;
      frl_position <= 64'd1;
      frl_take <= 1'b0;
      frl_slip_room <= 1'b0;
      frl_generation <= 1'b0;
      frl_char_valid <= 1'b0;
      frl_char <= '0;
      frl_char_generation <= 1'b0;
    end else begin
      frl_buffer <= frl_next_buffer;
      frl_count <= frl_next_count;
      frl_position <= frl_next_position;
      frl_take <= |frl_next_position[63:18];
      frl_slip_room <= |frl_next_position[63:19];
      if (frl_slip) begin
        frl_generation <= !frl_generation;
      end
      frl_char_valid <= frl_take;
      if (frl_take) begin
        frl_char <= frl_buffer[17:0];
        frl_char_generation <= frl_generation;
      end
    end
  end

  // frl: lock after 64 good headers, unlock at 16 bad headers in 64 or when
  // the tracker finds no blocks at this position
  logic       frl_checked;
  logic       frl_header_good;
  logic [5:0] frl_good_count;
  logic [5:0] frl_window_count;
  logic [3:0] frl_bad_count;

  assign frl_header_good = frl_char[0] ^ frl_char[1];
  assign frl_checked = frl_char_valid && (frl_char_generation == frl_generation) && !frl_slip_pending;

  always_ff @(posedge core_clk) begin
    if (restart || idle_timeout || frl_overflow) begin
      frl_lock <= 1'b0;
      frl_slip_pending <= 1'b0;
      frl_good_count <= '0;
      frl_window_count <= '0;
      frl_bad_count <= '0;
    end else begin
      if (frl_slip) begin
        frl_slip_pending <= 1'b0;
      end
      if (frl_lock && slip_request) begin
        frl_lock <= 1'b0;
        frl_slip_pending <= 1'b1;
        frl_good_count <= '0;
      end else if (frl_checked) begin
        if (!frl_lock) begin
          if (!frl_header_good) begin
            frl_slip_pending <= 1'b1;
            frl_good_count <= '0;
          end else if (frl_good_count == 6'd63) begin
            frl_lock <= 1'b1;
            frl_good_count <= '0;
            frl_window_count <= '0;
            frl_bad_count <= '0;
          end else begin
            frl_good_count <= frl_good_count + 6'd1;
          end
        end else if (!frl_header_good && (frl_bad_count == 4'd15)) begin
          frl_lock <= 1'b0;
          frl_slip_pending <= 1'b1;
          frl_good_count <= '0;
        end else begin
          frl_window_count <= frl_window_count + 6'd1;
          if (frl_window_count == 6'd63) begin
            frl_bad_count <= '0;
          end else if (!frl_header_good) begin
            frl_bad_count <= frl_bad_count + 4'd1;
          end
        end
      end
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (restart) begin
      align_valid <= 1'b0;
      align_word <= '0;
      char_lock <= 1'b0;
    end else begin
      char_lock <= frl_mode ? frl_lock : dp_lock;
      if (frl_mode) begin
        align_valid <= frl_char_valid && frl_lock;
        align_word <= {2'b00, frl_char};
      end else begin
        align_valid <= dp_valid_2 && dp_lock;
        align_word <= dp_word;
      end
    end
  end

endmodule
