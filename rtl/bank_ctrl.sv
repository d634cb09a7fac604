module bank_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode_frl,
  input  logic [12:0] delay,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [18:0] in_slot,
  output logic        out_valid,
  output logic [18:0] out_slot,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam logic [18:0] FILL_FRL = {1'b0, 2'b10, 16'h04FB};
  localparam logic [18:0] FILL_DP  = {1'b0, 1'b1, 8'hF7, 1'b1, 8'hF7};

  // fill and gap slots, found ahead of the input register. A cut may remove
  // a fill slot that carries a launch flag, because keeping those would
  // bunch the flags closer than the launch FIFO's position queue allows.
  logic whole_fill;
  logic gap_head;

  assign whole_fill = mode_frl ? (in_slot[17:0] == FILL_FRL[17:0]) : (in_slot[17:0] == FILL_DP[17:0]);
  assign gap_head   = whole_fill || (in_slot[18] && (mode_frl || (in_slot[8:0] == FILL_DP[8:0])));

  // port registers
  logic        rst_n_reg;
  logic        mode_frl_reg;
  logic [12:0] delay_reg;
  logic        flush_reg;
  // in_valid_reg is set for a slot and for a flush: a flush acts in every
  // cycle in which it is set, and without a slot it steps the write and read
  // positions past one empty position that is never read. slot_valid_reg is
  // set for a slot only, and drives the output and the gap detection.
  logic        in_valid_reg;
  logic        slot_valid_reg;
  logic [18:0] in_slot_reg;
  logic        in_fill_reg;
  logic        in_gap_head_reg;

  always_ff @(posedge clk) begin
    rst_n_reg <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      mode_frl_reg   <= 1'b0;
      delay_reg      <= '0;
      flush_reg      <= 1'b0;
      in_valid_reg   <= 1'b0;
      slot_valid_reg <= 1'b0;
    end else begin
      mode_frl_reg   <= mode_frl;
      delay_reg      <= delay;
      flush_reg      <= flush;
      in_valid_reg   <= in_valid || flush;
      slot_valid_reg <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_slot_reg     <= in_slot;
    in_fill_reg     <= whole_fill;
    in_gap_head_reg <= gap_head;
  end

  // delay line state
  logic [12:0] write_pos;
  logic [12:0] read_pos;
  logic [12:0] lag;
  logic [11:0] words_written;
  logic [11:0] fetch_word;
  logic [18:0] pair_slot;
  logic        pair_parity;

  // delay change state: the read side's steps left to the gap that a raise
  // waits at, and the position after the last fill slot that a cut removed
  logic        raise_armed;
  logic [12:0] raise_wait;
  logic        cut_armed;
  logic [12:0] cut_pos;
  logic        prev_fill;

  // lag against the target, registered: the flags are found from this
  // cycle's lag and delay and corrected by the lag's step, so the target is
  // the delay one cycle after the input register
  logic [12:0]        target;
  logic               behind;
  logic               ahead;
  logic signed [13:0] difference;
  logic               behind_next;
  logic               ahead_next;

  // slot decision
  logic        in_gap;
  logic        at_raise;
  logic        hold_read;
  logic        remove;
  logic        keep;
  logic        record_gap;
  logic        slot_fill;
  logic        slot_from_buffer;
  logic [1:0]  slot_age;
  logic [1:0]  slot_buffer_pos;
  logic        restart_fetch;
  logic [12:0] read_pos_next;
  logic [12:0] lag_next;

  assign in_gap     = in_gap_head_reg || (in_slot_reg[18] && prev_fill);
  assign at_raise   = raise_armed ? (raise_wait == 13'd0) : (in_gap && (lag == 13'd0));
  assign hold_read  = !flush_reg && behind && at_raise;
  assign remove     = !flush_reg && ahead && in_fill_reg;
  assign keep       = in_valid_reg && !remove;
  assign record_gap = in_valid_reg && !flush_reg && behind && !raise_armed && in_gap;

  always_comb begin
    slot_fill        = 1'b0;
    slot_from_buffer = 1'b0;
    slot_age         = lag[1:0];
    slot_buffer_pos  = read_pos[1:0];
    restart_fetch    = 1'b0;
    read_pos_next    = read_pos + 13'd1;
    lag_next         = lag;
    if (flush_reg) begin
      slot_age      = 2'd0;
      restart_fetch = 1'b1;
      read_pos_next = write_pos + 13'd1;
      lag_next      = '0;
    end else if (hold_read) begin
      slot_fill     = 1'b1;
      read_pos_next = read_pos;
      lag_next      = lag + 13'd1;
    end else begin
      slot_from_buffer = lag > 13'd3;
      if (remove) begin
        lag_next = lag - 13'd1;
      end
    end
  end

  assign difference = $signed({1'b0, lag}) - $signed({1'b0, delay_reg});

  always_comb begin
    if (in_valid_reg && flush_reg) begin
      behind_next = delay_reg != 13'd0;
      ahead_next  = 1'b0;
    end else if (in_valid_reg && hold_read) begin
      behind_next = difference < -14'sd1;
      ahead_next  = difference >= 14'sd0;
    end else if (in_valid_reg && remove) begin
      behind_next = difference <= 14'sd0;
      ahead_next  = difference > 14'sd1;
    end else begin
      behind_next = difference < 14'sd0;
      ahead_next  = difference > 14'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      target <= '0;
      behind <= 1'b0;
      ahead  <= 1'b0;
    end else begin
      target <= delay_reg;
      behind <= behind_next;
      ahead  <= ahead_next;
    end
  end

  // pairing and write
  logic        write_now;
  logic [38:0] write_word;

  assign write_now  = keep && write_pos[0];
  // the first slot's parity is taken when it is paired, so the write cycle
  // xors one slot, not two, ahead of the SRAM's write data
  assign write_word = {pair_parity ^ (^in_slot_reg), in_slot_reg, pair_slot};

  // read one word ahead into the read buffer
  logic [11:0] fetch_lead;
  logic        fetch_lagging;
  logic        fetch_now;

  assign fetch_lead    = fetch_word - read_pos[12:1];
  assign fetch_lagging = fetch_lead[11];
  assign fetch_now     = !write_now
                      && !(in_valid_reg && restart_fetch)
                      && (fetch_lead <= 12'd1)
                      && (fetch_word != words_written);

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      write_pos     <= '0;
      read_pos      <= '0;
      lag           <= '0;
      words_written <= '0;
      fetch_word    <= '0;
    end else begin
      if (keep) begin
        write_pos <= write_pos + 13'd1;
      end
      if (in_valid_reg) begin
        read_pos <= read_pos_next;
        lag      <= lag_next;
      end
      if (write_now) begin
        words_written <= words_written + 12'd1;
      end
      if (in_valid_reg && restart_fetch) begin
        fetch_word <= read_pos_next[12:1];
      end else if (fetch_lagging) begin
        fetch_word <= read_pos[12:1];
      end else if (fetch_now) begin
        fetch_word <= fetch_word + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep && !write_pos[0]) begin
      pair_slot   <= in_slot_reg;
      pair_parity <= ^in_slot_reg;
    end
  end

  // a raise completes when the read side sends its gap slot, a cut when it
  // sends the slot written after the last removal
  always_ff @(posedge clk) begin
    if (!rst_n_reg || flush_reg) begin
      raise_armed <= 1'b0;
      cut_armed   <= 1'b0;
    end else if (in_valid_reg) begin
      if (record_gap) begin
        raise_armed <= 1'b1;
      end else if (raise_armed && at_raise && !hold_read) begin
        raise_armed <= 1'b0;
      end
      if (remove) begin
        cut_armed <= 1'b1;
      end else if (cut_armed && (read_pos == cut_pos) && !hold_read) begin
        cut_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_gap) begin
      raise_wait <= hold_read ? lag : lag - 13'd1;
    end else if (in_valid_reg && raise_armed && !at_raise && !hold_read) begin
      raise_wait <= raise_wait - 13'd1;
    end
    if (in_valid_reg && remove) begin
      cut_pos <= write_pos;
    end
    if (slot_valid_reg) begin
      prev_fill <= in_fill_reg;
    end
  end

  // SRAM request register
  logic        sram_ce;
  logic        sram_we;
  logic [10:0] sram_addr;
  logic [38:0] sram_wdata;
  logic [38:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= write_now || fetch_now;
      sram_we <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr  <= write_now ? write_pos[11:1] : fetch_word[10:0];
    sram_wdata <= write_word;
  end

  bank_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // read buffer, captured only in the cycle after a read
  logic        fetch_issued;
  logic        fetch_entry_issued;
  logic        fetch_returned;
  logic        fetch_entry_returned;
  logic [38:0] read_buffer [2];

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      fetch_issued   <= 1'b0;
      fetch_returned <= 1'b0;
    end else begin
      fetch_issued   <= fetch_now;
      fetch_returned <= fetch_issued;
    end
  end

  always_ff @(posedge clk) begin
    fetch_entry_issued   <= fetch_word[0];
    fetch_entry_returned <= fetch_entry_issued;
  end

  always_ff @(posedge clk) begin
    if (fetch_returned) begin
      read_buffer[fetch_entry_returned] <= sram_rdata;
    end
  end

  // parity check of each word read
  logic        check_valid;
  logic        check_entry;
  logic        parity_error;
  logic [15:0] parity_errors;
  logic        status_clear;

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      check_valid  <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      check_valid  <= fetch_returned;
      parity_error <= check_valid && (^read_buffer[check_entry]);
    end
  end

  always_ff @(posedge clk) begin
    check_entry <= fetch_entry_returned;
  end

  assign status_clear = cfg_req && cfg_write && (cfg_addr == 6'h00);

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      parity_errors <= '0;
    end else if (status_clear) begin
      parity_errors <= {15'd0, parity_error};
    end else if (parity_error && (parity_errors != 16'hFFFF)) begin
      parity_errors <= parity_errors + 16'd1;
    end
  end

  // bypass and output pipeline; the history holds kept slots only, so that
  // its age counts the same slots as the lag
  logic        stage2_valid;
  logic        stage2_keep;
  logic [18:0] stage2_slot;
  logic        stage2_fill;
  logic        stage2_from_buffer;
  logic [1:0]  stage2_age;
  logic [1:0]  stage2_buffer_pos;
  logic        stage3_valid;
  logic        stage3_keep;
  logic [18:0] stage3_slot;
  logic        stage3_fill;
  logic        stage3_from_buffer;
  logic [1:0]  stage3_age;
  logic [1:0]  stage3_buffer_pos;
  logic [18:0] history [3];

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= slot_valid_reg;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_keep        <= !remove;
    stage2_slot        <= in_slot_reg;
    stage2_fill        <= slot_fill;
    stage2_from_buffer <= slot_from_buffer;
    stage2_age         <= slot_age;
    stage2_buffer_pos  <= slot_buffer_pos;
    stage3_keep        <= stage2_keep;
    stage3_slot        <= stage2_slot;
    stage3_fill        <= stage2_fill;
    stage3_from_buffer <= stage2_from_buffer;
    stage3_age         <= stage2_age;
    stage3_buffer_pos  <= stage2_buffer_pos;
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3_keep) begin
      history[0] <= stage3_slot;
      history[1] <= history[0];
      history[2] <= history[1];
    end
  end

  logic [37:0] buffer_pair;
  logic [18:0] buffer_slot;
  logic [18:0] recent_slot;
  logic [18:0] delayed_slot;

  assign buffer_pair = read_buffer[stage3_buffer_pos[1]][37:0];
  assign buffer_slot = stage3_buffer_pos[0] ? buffer_pair[37:19] : buffer_pair[18:0];

  always_comb begin
    case (stage3_age)
      2'd0:    recent_slot = stage3_slot;
      2'd1:    recent_slot = history[0];
      2'd2:    recent_slot = history[1];
      default: recent_slot = history[2];
    endcase
  end

  always_comb begin
    if (stage3_fill) begin
      delayed_slot = mode_frl_reg ? FILL_FRL : FILL_DP;
    end else if (stage3_from_buffer) begin
      delayed_slot = buffer_slot;
    end else begin
      delayed_slot = recent_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_slot <= delayed_slot;
  end

  // bank registers
  logic fill_wait;
  logic pending;
  logic covered;

  assign fill_wait = ahead || (behind && !raise_armed);
  assign pending   = raise_armed || cut_armed;
  assign covered   = !fill_wait && !pending;

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_req;
      if (cfg_req && !cfg_write && (cfg_addr == 6'h00)) begin
        cfg_rdata <= {13'd0, fill_wait, pending, covered, parity_errors};
      end else if (cfg_req && !cfg_write && (cfg_addr == 6'h04)) begin
        cfg_rdata <= {19'd0, lag};
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
