`timescale 1ns/1ps

// Unit bench of one delay bank: random block streams, random delay changes
// and flushes. It reads the bank's own state to know when a change has
// completed, which the top-level bench may not do.
module bank_ctrl_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mode_frl;
  logic [12:0] delay;
  logic        flush;
  logic        in_valid = 1'b0;
  logic [18:0] in_slot = '0;
  logic        out_valid;
  logic [18:0] out_slot;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  always #0.5 clk = ~clk;

  bank_ctrl dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .mode_frl  (mode_frl),
    .delay     (delay),
    .flush     (flush),
    .in_valid  (in_valid),
    .in_slot   (in_slot),
    .out_valid (out_valid),
    .out_slot  (out_slot),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (6'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  localparam logic [17:0] FRL_MARKER = {2'b10, 16'h01FE};
  localparam logic [17:0] FRL_FILL   = {2'b10, 16'h04FB};
  localparam logic [8:0]  DP_MARKER  = {1'b1, 8'hBC};
  localparam logic [8:0]  DP_FILL    = {1'b1, 8'hF7};

  int seed;
  int frl;
  int shift;
  int gap_min;
  int gap_max;
  int block_slots;
  int valid_pct;
  int max_delay;
  int changes;
  int flushes;
  int flush_cycles;
  bit flush_without_slot;
  bit hold_input = 1'b0;
  int errors = 0;

  // source: blocks of one marker and data characters, with fill between
  logic [17:0] frl_chars [$];
  logic [8:0]  dp_chars [$];
  logic [17:0] expected [$];
  int          data_count = 0;

  function automatic void add_block();
    int gap;
    gap = $urandom_range(gap_max, gap_min);
    if (frl != 0) begin
      frl_chars.push_back(FRL_MARKER);
      expected.push_back(FRL_MARKER);
      for (int i = 1; i < block_slots; i++) begin
        frl_chars.push_back({2'b01, 16'(data_count)});
        expected.push_back({2'b01, 16'(data_count)});
        data_count++;
      end
      for (int i = 0; i < gap; i++) frl_chars.push_back(FRL_FILL);
    end else begin
      dp_chars.push_back(DP_MARKER);
      expected.push_back({9'd0, DP_MARKER});
      for (int i = 1; i < 2 * block_slots; i++) begin
        dp_chars.push_back({1'b0, 8'(data_count)});
        expected.push_back({9'd0, 1'b0, 8'(data_count)});
        data_count++;
      end
      for (int i = 0; i < 2 * gap; i++) dp_chars.push_back(DP_FILL);
    end
  endfunction

  function automatic logic [18:0] next_slot();
    logic [8:0] first;
    logic [8:0] second;
    if (frl != 0) begin
      if (frl_chars.size() < 2) add_block();
      first = 9'd0;
      next_slot[17:0] = frl_chars.pop_front();
      next_slot[18] = next_slot[17:0] == FRL_MARKER;
    end else begin
      while (dp_chars.size() < 3) add_block();
      first = dp_chars.pop_front();
      second = dp_chars.pop_front();
      next_slot = {(first == DP_MARKER) || (second == DP_MARKER), second, first};
    end
  endfunction

  // sink: characters in order, fill only between blocks; after a flush the
  // stream is cut, so checking restarts at the first data character after
  // the next marker, which tells how far the cut reached
  int  block_left = 0;
  bit  resync = 1'b0;
  bit  resync_marker = 1'b0;
  time resync_after = 0;
  int  characters_out = 0;

  task automatic take_character(logic [17:0] character, bit is_fill, bit is_marker);
    if (resync) begin
      if (is_marker && ($time > resync_after)) begin
        resync_marker = 1'b1;
      end else if (!is_fill && !is_marker) begin
        while ((expected.size() > 0) && (expected[0] != character)) void'(expected.pop_front());
        if (expected.size() > 0) void'(expected.pop_front());
        if (resync_marker) begin
          resync     = 1'b0;
          block_left = ((frl != 0) ? block_slots : 2 * block_slots) - 2;
          characters_out++;
        end
      end
      return;
    end
    if (is_fill) begin
      if (block_left > 0) begin
        $display("ERROR %0t fill inside a block, %0d characters still due", $time, block_left);
        errors++;
      end
      return;
    end
    if (is_marker) begin
      if (block_left > 0) begin
        $display("ERROR %0t marker inside a block", $time);
        errors++;
      end
      block_left = ((frl != 0) ? block_slots : 2 * block_slots) - 1;
    end else if (block_left == 0) begin
      $display("ERROR %0t data outside a block", $time);
      errors++;
    end else begin
      block_left--;
    end
    if ((expected.size() == 0) || (expected[0] != character)) begin
      $display("ERROR %0t out of order: %h, expected %h", $time, character, (expected.size() > 0) ? expected[0] : 18'h0);
      errors++;
    end
    if (expected.size() > 0) void'(expected.pop_front());
    characters_out++;
  endtask

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (frl != 0) begin
        take_character(out_slot[17:0], out_slot[17:0] == FRL_FILL, out_slot[17:0] == FRL_MARKER);
      end else begin
        take_character({9'd0, out_slot[8:0]}, out_slot[8:0] == DP_FILL, out_slot[8:0] == DP_MARKER);
        take_character({9'd0, out_slot[17:9]}, out_slot[17:9] == DP_FILL, out_slot[17:9] == DP_MARKER);
      end
    end
  end

  // while covered, the slot sent is the kept slot written exactly delay
  // slots before, three cycles later at the output
  typedef struct {
    int          cycle;
    logic [18:0] slot;
  } expect_t;

  int          cycle = 0;
  int          kept_count = 0;
  int          covered_slots = 0;
  logic [18:0] kept [int];
  expect_t     due [$];

  always @(posedge clk) begin
    cycle++;
    if (rst_n && (due.size() > 0) && (due[0].cycle == cycle)) begin
      if (out_slot !== due[0].slot) begin
        $display("ERROR %0t covered output %h, expected %h", $time, out_slot, due[0].slot);
        errors++;
      end
      void'(due.pop_front());
    end
    if (rst_n && dut.in_valid_reg) begin
      if (dut.keep) kept[kept_count] = dut.in_slot_reg;
      if (!dut.flush_reg && dut.covered && !dut.hold_read && kept.exists(kept_count - int'(dut.target))) begin
        due.push_back('{cycle + 3, kept[kept_count - int'(dut.target)]});
        covered_slots++;
      end
      if (dut.keep) kept_count++;
    end
  end

  // FRL only: the first data character that leaves the bank once the slots
  // already past the input register are out must have entered it after the
  // flush. The sink checks the order of the later ones. Numbers are compared
  // modulo 2^16, far beyond the 4,096 slots that the bank holds.
  int  newest_in = -1;
  int  flush_floor = -1;
  bit  flush_armed = 1'b0;
  time flush_time = 0;
  int  old_after_flush = 0;

  always @(posedge clk) begin
    if (rst_n && (frl != 0)) begin
      if (dut.flush_reg) begin
        flush_floor = newest_in;
        flush_armed = flush_floor >= 0;
        flush_time  = $time;
      end
      if (dut.in_valid_reg && (dut.in_slot_reg[17:16] == 2'b01)) newest_in = int'(dut.in_slot_reg[15:0]);
      if (flush_armed && out_valid && ($time > flush_time + 3) && (out_slot[17:16] == 2'b01)) begin
        flush_armed = 1'b0;
        if ($signed(16'(int'(out_slot[15:0]) - flush_floor)) <= 0) begin
          $display("ERROR %0t slot %h written before the flush at %0t left the bank after it", $time, out_slot, flush_time);
          old_after_flush++;
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && !hold_input && ($urandom_range(99, 0) < valid_pct)) begin
      in_valid <= 1'b1;
      in_slot  <= next_slot();
    end else begin
      in_valid <= 1'b0;
    end
  end

  // changes: each waits for covered, or is retargeted early
  int completed = 0;
  int waited = 0;

  // a change moves the lag one slot a cycle towards its target and never past it
  function automatic int distance_to(logic [12:0] lag, logic [12:0] goal);
    return (lag > goal) ? int'(lag - goal) : int'(goal - lag);
  endfunction

  logic [12:0] last_lag;
  logic [12:0] last_target;
  always @(posedge clk) begin
    if (rst_n && !dut.flush_reg && (dut.target == last_target)) begin
      if (distance_to(dut.lag, dut.target) > distance_to(last_lag, last_target)) begin
        $display("ERROR %0t lag moved away from its target: %0d to %0d, target %0d", $time, last_lag, dut.lag, dut.target);
        errors++;
      end
    end
    last_lag    <= dut.lag;
    last_target <= dut.target;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frl=%d", frl)) frl = 1;
    if (!$value$plusargs("shift=%d", shift)) shift = 0;
    if (!$value$plusargs("gap_min=%d", gap_min)) gap_min = 0;
    if (!$value$plusargs("gap_max=%d", gap_max)) gap_max = 3;
    if (!$value$plusargs("block=%d", block_slots)) block_slots = 99;
    if (!$value$plusargs("valid=%d", valid_pct)) valid_pct = 100;
    if (!$value$plusargs("max_delay=%d", max_delay)) max_delay = 4096;
    if (!$value$plusargs("changes=%d", changes)) changes = 40;
    if (!$value$plusargs("flushes=%d", flushes)) flushes = 0;
    if (!$value$plusargs("flush_cycles=%d", flush_cycles)) flush_cycles = 20;
    flush_without_slot = $test$plusargs("flush_without_slot");
    void'($urandom(seed));
    mode_frl = frl != 0;
    delay    = '0;
    flush    = 1'b0;
    if ((frl == 0) && (shift != 0)) dp_chars.push_back(DP_FILL);
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < changes; n++) begin
      int kind;
      int target;
      int distance;
      int limit;
      real gap_mean;
      kind = $urandom_range(9, 0);
      case (kind)
        0:       target = $urandom_range(3, 0);
        1:       target = delay + 1;
        2:       target = (delay > 0) ? delay - 1 : 0;
        3:       target = delay + 2;
        4:       target = (delay > 2) ? delay - 2 : 0;
        5:       target = $urandom_range(max_delay, 0);
        6:       target = (delay > 1000) ? delay - 1000 : delay + 1000;
        7:       target = $urandom_range(8, 3);
        default: target = $urandom_range(200, 0);
      endcase
      if (target > max_delay) target = max_delay;
      @(posedge clk);
      delay <= 13'(target);

      // A flush without a slot keeps the input idle from two cycles before
      // the flush to two cycles after it, as at a link disable or with the
      // lane's tx_clk stopped. The margin keeps the flush off every slot
      // whichever process the simulator resumes first at an edge.
      if ((flushes != 0) && ($urandom_range(9, 0) == 0)) begin
        if (flush_without_slot) begin
          @(negedge clk);
          hold_input = 1'b1;
          repeat (2) @(posedge clk);
        end
        @(posedge clk);
        flush        <= 1'b1;
        delay        <= '0;
        resync        = 1'b1;
        resync_marker = 1'b0;
        resync_after  = $time + 6;
        block_left   = 0;
        repeat (flush_cycles) @(posedge clk);
        flush <= 1'b0;
        delay <= 13'(target);
        if (flush_without_slot) begin
          repeat (2) @(posedge clk);
          @(negedge clk);
          hold_input = 1'b0;
        end
      end

      // a cut waits for fill: allow two block lengths per slot removed
      distance = (int'(dut.lag) > target) ? int'(dut.lag) - target : 0;
      gap_mean = (gap_min + gap_max) / 2.0;
      if (gap_mean < 0.5) gap_mean = 0.5;
      limit = (kind == 9) ? $urandom_range(300, 1)
            : int'((2.0 * (distance + 1) * (block_slots + gap_mean) / gap_mean + 10000 + 2 * max_delay) * 100.0 / valid_pct);
      for (int c = 0; c < limit; c++) begin
        @(posedge clk);
        if (dut.covered && (dut.target == 13'(target)) && !dut.flush_reg) break;
      end
      if (dut.covered && (dut.target == 13'(target))) begin
        completed++;
        repeat ($urandom_range(3000, 0)) @(posedge clk);
      end else if (kind != 9) begin
        waited++;
        // a DP stream with the shift on and single fill slots never has a whole fill slot to remove
        if ((gap_max > 0) && ((frl != 0) || (shift == 0) || (gap_min >= 2))) begin
          $display("ERROR %0t change to %0d not complete: lag %0d", $time, target, dut.lag);
          errors++;
        end
      end
    end

    repeat (200) @(posedge clk);
    $display("changes %0d, completed %0d, waiting for fill %0d, characters %0d, covered slots checked %0d, old slots after a flush %0d",
             changes, completed, waited, characters_out, covered_slots, old_after_flush);
    if ((errors == 0) && (characters_out > 0) && (covered_slots > 0)) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
