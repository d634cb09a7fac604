module lsi_lane #(
  parameter int EB_DEPTH = 64
) (
  input  logic        rx_fclk,
  input  logic        rx_rst_n,
  input  logic [19:0] rx_data,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [19:0] tx_data,
  output logic        tx_fclk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        bank_out_valid,
  output logic [18:0] bank_out_slot,
  input  logic        bank_in_valid,
  input  logic [18:0] bank_in_slot,
  input  logic        gen_valid,
  input  logic [18:0] gen_slot,
  output logic        gen_room,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        link_cmd_valid,
  input  logic [2:0]  link_cmd_op,
  input  logic [15:0] link_cmd_sb,
  input  logic [15:0] link_cmd_arg,
  output logic        link_locked,
  output logic        link_tx_ready,
  output logic        link_released,
  output logic [6:0]  link_level,
  output logic [15:0] link_sb_count,
  output logic        link_sb_start,
  output logic        link_marker,
  output logic [4:0]  link_position,
  output logic        link_flag,
  output logic        link_cmd_drop,
  output logic        evt_sb,
  output logic        evt_error,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset port register
  logic core_rst_n_reg;

  always_ff @(posedge core_clk) begin
    core_rst_n_reg <= core_rst_n;
  end

  // input port registers
  logic        bank_in_valid_reg;
  logic [18:0] bank_in_slot_reg;
  logic        gen_valid_reg;
  logic [18:0] gen_slot_reg;
  logic        cfg_req_reg;
  logic        cfg_write_reg;
  logic [5:0]  cfg_addr_reg;
  logic [31:0] cfg_wdata_reg;
  logic        link_cmd_valid_reg;
  logic [2:0]  link_cmd_op_reg;
  logic [15:0] link_cmd_sb_reg;
  logic [15:0] link_cmd_arg_reg;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_reg) begin
      bank_in_valid_reg  <= 1'b0;
      bank_in_slot_reg   <= '0;
      gen_valid_reg      <= 1'b0;
      gen_slot_reg       <= '0;
      cfg_req_reg        <= 1'b0;
      cfg_write_reg      <= 1'b0;
      cfg_addr_reg       <= '0;
      cfg_wdata_reg      <= '0;
      link_cmd_valid_reg <= 1'b0;
      link_cmd_op_reg    <= '0;
      link_cmd_sb_reg    <= '0;
      link_cmd_arg_reg   <= '0;
    end else begin
      bank_in_valid_reg  <= bank_in_valid;
      bank_in_slot_reg   <= bank_in_slot;
      gen_valid_reg      <= gen_valid;
      gen_slot_reg       <= gen_slot;
      cfg_req_reg        <= cfg_req;
      cfg_write_reg      <= cfg_write;
      cfg_addr_reg       <= cfg_addr;
      cfg_wdata_reg      <= cfg_wdata;
      link_cmd_valid_reg <= link_cmd_valid;
      link_cmd_op_reg    <= link_cmd_op;
      link_cmd_sb_reg    <= link_cmd_sb;
      link_cmd_arg_reg   <= link_cmd_arg;
    end
  end

  // lane registers
  logic        lane_enable;
  logic        lane_mode;
  logic        lane_source_gen;
  logic        restart;
  logic [7:0]  block_len;
  logic [3:0]  sb_blocks;
  logic [1:0]  parity_mode;
  logic        move_sr;
  logic        move_sb;
  logic [7:0]  move_count;
  logic [15:0] corrupt_mask;
  logic        char_lock;
  logic        block_lock;
  logic        tx_ready;
  logic        released;
  logic [6:0]  level;
  logic [1:0]  code_error;
  logic        cmd_drop;
  logic        elastic_error;
  logic [15:0] sb_count;
  logic        rx_slot_valid;
  logic        track_valid;
  logic        track_sb_start;
  logic        sb_start;
  logic        underrun_toggle;
  logic        underrun;

  assign sb_start = track_valid && track_sb_start;

  lane_regs u_regs (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_reg),
    .cfg_req         (cfg_req_reg),
    .cfg_write       (cfg_write_reg),
    .cfg_addr        (cfg_addr_reg),
    .cfg_wdata       (cfg_wdata_reg),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .lane_enable     (lane_enable),
    .lane_mode       (lane_mode),
    .lane_source     (lane_source_gen),
    .restart         (restart),
    .block_len       (block_len),
    .sb_blocks       (sb_blocks),
    .parity_mode     (parity_mode),
    .move_sr         (move_sr),
    .move_sb         (move_sb),
    .move_count      (move_count),
    .corrupt_mask    (corrupt_mask),
    .char_lock       (char_lock),
    .block_lock      (block_lock),
    .tx_ready        (tx_ready),
    .released        (released),
    .level           (level),
    .code_valid      (rx_slot_valid),
    .code_error      (code_error),
    .cmd_drop        (cmd_drop),
    .elastic_error   (elastic_error),
    .sb_count        (sb_count),
    .sb_start        (sb_start),
    .underrun_toggle (underrun_toggle),
    .underrun        (underrun),
    .evt_sb          (evt_sb),
    .evt_error       (evt_error)
  );

  // Reset groups. The core pipeline from the source select to the impairment
  // engine, and the return path behind the bank, reset with the core and on a
  // restart. The Rx group (FIFO read half, aligner, decoder, descrambler) and
  // the Tx group (encoder, FIFO write half) stay in reset until their lane
  // clock half has answered.
  logic pipe_rst_n;
  logic rx_run;
  logic tx_run;
  logic rx_half_rst_n;
  logic rx_ready;
  logic tx_half_rst_n;
  logic tx_half_ready;

  assign pipe_rst_n = core_rst_n_reg && !restart;

  lane_reset_bridge u_rx_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_reg),
    .restart         (restart),
    .lane_clk        (rx_fclk),
    .lane_rst_n      (rx_rst_n),
    .test_mode       (test_mode),
    .core_run        (rx_run),
    .lane_half_rst_n (rx_half_rst_n),
    .lane_ready      (rx_ready)
  );

  lane_reset_bridge u_tx_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_reg),
    .restart         (restart),
    .lane_clk        (tx_clk),
    .lane_rst_n      (tx_rst_n),
    .test_mode       (test_mode),
    .core_run        (tx_run),
    .lane_half_rst_n (tx_half_rst_n),
    .lane_ready      (tx_half_ready)
  );

  // Rx capture and FIFO
  logic [3:0]   rx_write_gray;
  logic [3:0]   rx_read_gray;
  logic [159:0] rx_fifo_words;
  logic         rx_word_valid;
  logic [19:0]  rx_word;

  lane_rx_capture u_rx_capture (
    .rx_fclk    (rx_fclk),
    .rst_n      (rx_half_rst_n),
    .ready      (rx_ready),
    .rx_data    (rx_data),
    .read_gray  (rx_read_gray),
    .write_gray (rx_write_gray),
    .fifo_words (rx_fifo_words)
  );

  lane_rx_fifo u_rx_fifo (
    .core_clk   (core_clk),
    .rst_n      (rx_run),
    .write_gray (rx_write_gray),
    .fifo_words (rx_fifo_words),
    .read_gray  (rx_read_gray),
    .word_valid (rx_word_valid),
    .word       (rx_word)
  );

  // alignment and decoding
  logic        align_valid;
  logic [19:0] align_word;
  logic [17:0] rx_slot;
  logic        slip_request;

  lane_aligner u_aligner (
    .core_clk      (core_clk),
    .core_rst_n    (rx_run),
    .enable        (lane_enable),
    .mode          (lane_mode),
    .rx_word_valid (rx_word_valid),
    .rx_word       (rx_word),
    .slip_request  (slip_request),
    .align_valid   (align_valid),
    .align_word    (align_word),
    .char_lock     (char_lock)
  );

  lane_decoder u_decoder (
    .core_clk      (core_clk),
    .core_rst_n    (rx_run),
    .mode          (lane_mode),
    .char_lock     (char_lock),
    .align_valid   (align_valid),
    .align_word    (align_word),
    .rx_slot_valid (rx_slot_valid),
    .rx_slot       (rx_slot),
    .code_error    (code_error)
  );

  logic        plain_valid;
  logic [17:0] plain_slot;

  lane_descrambler u_descrambler (
    .core_clk   (core_clk),
    .core_rst_n (rx_run),
    .mode       (lane_mode),
    .in_valid   (rx_slot_valid),
    .in_slot    (rx_slot),
    .out_valid  (plain_valid),
    .out_slot   (plain_slot)
  );

  // source select and tracker
  logic        gen_space;
  logic        source_valid;
  logic [18:0] source_slot;
  logic        source_from_gen;
  logic        source_gen_room;
  logic [18:0] track_slot;
  logic        track_fill;

  lane_source u_source (
    .core_clk        (core_clk),
    .core_rst_n      (pipe_rst_n),
    .source_gen      (lane_source_gen),
    .tx_ready        (tx_ready),
    .elastic_space   (gen_space),
    .rx_slot_valid   (plain_valid),
    .rx_slot         (plain_slot),
    .gen_valid       (gen_valid_reg),
    .gen_slot        (gen_slot_reg),
    .source_valid    (source_valid),
    .source_slot     (source_slot),
    .source_from_gen (source_from_gen),
    .gen_room        (source_gen_room)
  );

  lane_tracker u_tracker (
    .core_clk        (core_clk),
    .core_rst_n      (pipe_rst_n),
    .mode            (lane_mode),
    .block_len       (block_len),
    .sb_blocks       (sb_blocks),
    .char_lock       (char_lock),
    .source_valid    (source_valid),
    .source_slot     (source_slot),
    .source_from_gen (source_from_gen),
    .link_cmd_valid  (link_cmd_valid_reg),
    .link_cmd_op     (link_cmd_op_reg),
    .link_cmd_arg    (link_cmd_arg_reg),
    .track_valid     (track_valid),
    .track_slot      (track_slot),
    .track_fill      (track_fill),
    .track_sb_start  (track_sb_start),
    .sb_count        (sb_count),
    .block_lock      (block_lock),
    .slip_request    (slip_request)
  );

  // elastic buffer and impairment
  logic        read_demand;
  logic        read_valid;
  logic [18:0] read_slot;
  logic        read_impair_go;
  logic        read_half_go;
  logic        read_half;
  logic        read_flag;
  logic [4:0]  bit_offset;
  logic        impair_valid;
  logic [18:0] impair_slot;
  logic        block_valid;
  logic        block_parity;
  logic        block_invert;

  lane_elastic #(.EB_DEPTH(EB_DEPTH)) u_elastic (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_rst_n),
    .mode           (lane_mode),
    .track_valid    (track_valid),
    .track_slot     (track_slot),
    .track_fill     (track_fill),
    .track_sb_start (track_sb_start),
    .sb_count       (sb_count),
    .link_cmd_valid (link_cmd_valid_reg),
    .link_cmd_op    (link_cmd_op_reg),
    .link_cmd_sb    (link_cmd_sb_reg),
    .link_cmd_arg   (link_cmd_arg_reg),
    .read_demand    (read_demand),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_impair_go (read_impair_go),
    .read_half_go   (read_half_go),
    .read_half      (read_half),
    .read_flag      (read_flag),
    .bit_offset     (bit_offset),
    .level          (level),
    .released       (released),
    .gen_space      (gen_space),
    .cmd_drop       (cmd_drop),
    .elastic_error  (elastic_error)
  );

  lane_impair u_impair (
    .core_clk         (core_clk),
    .core_rst_n       (pipe_rst_n),
    .mode             (lane_mode),
    .block_len        (block_len),
    .cfg_move_sr      (move_sr),
    .cfg_move_sb      (move_sb),
    .cfg_move_count   (move_count),
    .cfg_parity_mode  (parity_mode),
    .cfg_corrupt_mask (corrupt_mask),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_impair_go   (read_impair_go),
    .read_half_go     (read_half_go),
    .read_half        (read_half),
    .impair_valid     (impair_valid),
    .impair_slot      (impair_slot),
    .block_valid      (block_valid),
    .block_parity     (block_parity),
    .block_invert     (block_invert)
  );

  // Return path. The parity stage and the scrambler reset with the pipeline,
  // not the Tx group, so the launch FIFO's count of slots in flight stays
  // exact through a Tx reset.
  logic        parity_valid;
  logic [18:0] parity_slot;
  logic        send_valid;
  logic [18:0] send_slot;

  lane_parity u_parity (
    .core_clk         (core_clk),
    .core_rst_n       (pipe_rst_n),
    .mode             (lane_mode),
    .block_len        (block_len),
    .block_valid      (block_valid),
    .block_parity     (block_parity),
    .block_invert     (block_invert),
    .link_cmd_valid   (link_cmd_valid_reg),
    .link_cmd_op      (link_cmd_op_reg),
    .in_valid         (bank_in_valid_reg),
    .in_slot          (bank_in_slot_reg),
    .out_valid        (parity_valid),
    .out_slot         (parity_slot)
  );

  lane_scrambler u_scrambler (
    .core_clk   (core_clk),
    .core_rst_n (pipe_rst_n),
    .mode       (lane_mode),
    .in_valid   (parity_valid),
    .in_slot    (parity_slot),
    .out_valid  (send_valid),
    .out_slot   (send_slot)
  );

  // encoder and launch FIFO
  logic         tx_word_valid;
  logic [19:0]  tx_word;
  logic         tx_word_mark;
  logic [4:0]   tx_word_position;
  logic [5:0]   tx_write_gray;
  logic [5:0]   tx_read_gray;
  logic [671:0] tx_fifo_words;
  logic         tx_clock_toggle;
  logic         tx_clock_running;
  logic         marker_toggle;

  lane_encoder u_encoder (
    .core_clk      (core_clk),
    .core_rst_n    (tx_run),
    .mode             (lane_mode),
    .bit_offset       (bit_offset),
    .bank_in_valid    (send_valid),
    .bank_in_slot     (send_slot),
    .tx_word_valid    (tx_word_valid),
    .tx_word          (tx_word),
    .tx_word_mark     (tx_word_mark),
    .tx_word_position (tx_word_position)
  );

  logic       marker_seen;
  logic       marker_toggle_out;
  logic [4:0] marker_position;

  lane_tx_fifo u_tx_fifo (
    .core_clk          (core_clk),
    .pipe_rst_n        (pipe_rst_n),
    .rst_n             (tx_run),
    .word_valid        (tx_word_valid),
    .word              (tx_word),
    .word_marker       (tx_word_mark),
    .word_position     (tx_word_position),
    .marker_seen       (marker_seen),
    .marker_toggle_out (marker_toggle_out),
    .marker_position   (marker_position),
    .slot_returned     (send_valid),
    .read_demand       (read_demand),
    .read_gray         (tx_read_gray),
    .write_gray        (tx_write_gray),
    .fifo_words        (tx_fifo_words),
    .clock_toggle      (tx_clock_toggle),
    .clock_running     (tx_clock_running)
  );

  assign tx_ready = tx_run && tx_clock_running;

  lane_tx_launch u_tx_launch (
    .tx_clk          (tx_clk),
    .rst_n           (tx_half_rst_n),
    .ready           (tx_half_ready),
    .lane_enable     (lane_enable),
    .scan_en         (scan_en),
    .write_gray      (tx_write_gray),
    .fifo_words      (tx_fifo_words),
    .read_gray       (tx_read_gray),
    .tx_data         (tx_data),
    .tx_fclk         (tx_fclk),
    .marker_toggle   (marker_toggle),
    .underrun_toggle (underrun_toggle),
    .clock_toggle    (tx_clock_toggle)
  );

  // launch marker seen in core_clk
  lsi_sync #(.WIDTH(1)) u_marker_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_reg),
    .d     (marker_toggle),
    .q     (marker_seen)
  );

  // output port registers
  logic        bank_out_valid_reg;
  logic [18:0] bank_out_slot_reg;
  logic        gen_room_reg;
  logic        link_locked_reg;
  logic        link_tx_ready_reg;
  logic        link_released_reg;
  logic [6:0]  link_level_reg;
  logic [15:0] link_sb_count_reg;
  logic        link_sb_start_reg;
  logic        link_marker_reg;
  logic [4:0]  link_position_reg;
  logic        link_flag_reg;
  logic        link_cmd_drop_reg;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_reg) begin
      bank_out_valid_reg <= 1'b0;
      bank_out_slot_reg  <= '0;
      gen_room_reg       <= 1'b0;
      link_locked_reg    <= 1'b0;
      link_tx_ready_reg  <= 1'b0;
      link_released_reg  <= 1'b0;
      link_level_reg     <= '0;
      link_sb_count_reg  <= '0;
      link_sb_start_reg  <= 1'b0;
      link_marker_reg    <= 1'b0;
      link_position_reg  <= '0;
      link_flag_reg      <= 1'b0;
      link_cmd_drop_reg  <= 1'b0;
    end else begin
      bank_out_valid_reg <= impair_valid;
      bank_out_slot_reg  <= impair_slot;
      gen_room_reg       <= source_gen_room;
      link_locked_reg    <= block_lock;
      // an underrun moves the lane at the pins, so it shows as the Tx side lost
      link_tx_ready_reg  <= tx_ready && !underrun;
      link_released_reg  <= released;
      link_level_reg     <= level;
      link_sb_count_reg  <= sb_count;
      link_sb_start_reg  <= sb_start;
      link_marker_reg    <= marker_toggle_out;
      link_position_reg  <= marker_position;
      link_flag_reg      <= read_flag;
      link_cmd_drop_reg  <= cmd_drop;
    end
  end

  assign bank_out_valid = bank_out_valid_reg;
  assign bank_out_slot  = bank_out_slot_reg;
  assign gen_room       = gen_room_reg;
  assign link_locked    = link_locked_reg;
  assign link_tx_ready  = link_tx_ready_reg;
  assign link_released  = link_released_reg;
  assign link_level     = link_level_reg;
  assign link_sb_count  = link_sb_count_reg;
  assign link_sb_start  = link_sb_start_reg;
  assign link_marker    = link_marker_reg;
  assign link_position  = link_position_reg;
  assign link_flag      = link_flag_reg;
  assign link_cmd_drop  = link_cmd_drop_reg;

endmodule
