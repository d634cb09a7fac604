Release 1.3: every lane of a link is flushed at a restart, and the bank
applies a flush in every cycle in which it is set, with or without a slot.
make applies it with patch -p1 to a copy of rtl/ and tb/ that carries the
release 1.2 patch.

diff --git a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
index 0c1a227..c0a4845 100644
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -32,7 +32,12 @@ module bank_ctrl (
   logic        mode_frl_reg;
   logic [12:0] delay_reg;
   logic        flush_reg;
+  // in_valid_reg is set for a slot and for a flush: a flush acts in every
+  // cycle in which it is set, and without a slot it steps the write and read
+  // positions past one empty position that is never read. slot_valid_reg is
+  // set for a slot only, and drives the output and the gap detection.
   logic        in_valid_reg;
+  logic        slot_valid_reg;
   logic [18:0] in_slot_reg;
   logic        in_fill_reg;
   logic        in_gap_head_reg;
@@ -43,15 +48,17 @@ module bank_ctrl (
 
   always_ff @(posedge clk) begin
     if (!rst_n_reg) begin
-      mode_frl_reg <= 1'b0;
-      delay_reg    <= '0;
-      flush_reg    <= 1'b0;
-      in_valid_reg <= 1'b0;
+      mode_frl_reg   <= 1'b0;
+      delay_reg      <= '0;
+      flush_reg      <= 1'b0;
+      in_valid_reg   <= 1'b0;
+      slot_valid_reg <= 1'b0;
     end else begin
-      mode_frl_reg <= mode_frl;
-      delay_reg    <= delay;
-      flush_reg    <= flush;
-      in_valid_reg <= in_valid;
+      mode_frl_reg   <= mode_frl;
+      delay_reg      <= delay;
+      flush_reg      <= flush;
+      in_valid_reg   <= in_valid || flush;
+      slot_valid_reg <= in_valid;
     end
   end
 
@@ -250,7 +257,7 @@ module bank_ctrl (
     if (in_valid_reg && remove) begin
       cut_pos <= write_pos;
     end
-    if (in_valid_reg) begin
+    if (slot_valid_reg) begin
       prev_fill <= in_fill_reg;
     end
   end
@@ -370,7 +377,7 @@ module bank_ctrl (
       stage2_valid <= 1'b0;
       stage3_valid <= 1'b0;
     end else begin
-      stage2_valid <= in_valid_reg;
+      stage2_valid <= slot_valid_reg;
       stage3_valid <= stage2_valid;
     end
   end
diff --git a/rtl/link_sequencer.sv b/rtl/link_sequencer.sv
index 3efc5f8..a2dcf6e 100644
--- a/rtl/link_sequencer.sv
+++ b/rtl/link_sequencer.sv
@@ -463,7 +463,9 @@ module link_sequencer (
   end
 
   // a restart drops the bank delay at once, not by removing fill, so the
-  // flush follows the zeroed delay through the same two registers
+  // flush follows the zeroed delay through the same two registers. Every
+  // lane of the link is flushed, in the mask or not, so that a lane that a
+  // restart takes out of the mask drains nothing of its old stream.
   logic [3:0] flush_reg;
 
   always_ff @(posedge clk) begin
@@ -471,7 +473,7 @@ module link_sequencer (
       flush_reg  <= '0;
       bank_flush <= '0;
     end else begin
-      flush_reg  <= delay_zero ? lane_mask : 4'd0;
+      flush_reg  <= {4{delay_zero}};
       bank_flush <= flush_reg;
     end
   end
diff --git a/tb/bank_ctrl_runs.txt b/tb/bank_ctrl_runs.txt
index 8b152f3..8b13e16 100644
--- a/tb/bank_ctrl_runs.txt
+++ b/tb/bank_ctrl_runs.txt
@@ -13,3 +13,7 @@
 +frl=0 +shift=1 +block=20 +gap_min=0 +gap_max=1 +seed=11
 +frl=1 +gap_min=0 +gap_max=0 +changes=10 +seed=12
 +frl=1 +max_delay=6 +changes=200 +gap_min=2 +gap_max=4 +seed=13
+# flushes with no slot at the input, for one cycle as at a link disable and
+# for 40 cycles as with the lane's tx_clk stopped
++frl=1 +valid=60 +flushes=1 +flush_cycles=1 +flush_without_slot +changes=60 +seed=14
++frl=1 +valid=30 +flushes=1 +flush_cycles=40 +flush_without_slot +changes=60 +seed=15
diff --git a/tb/bank_ctrl_tb.sv b/tb/bank_ctrl_tb.sv
index 4649b89..fc547a3 100644
--- a/tb/bank_ctrl_tb.sv
+++ b/tb/bank_ctrl_tb.sv
@@ -51,6 +51,9 @@ module bank_ctrl_tb;
   int max_delay;
   int changes;
   int flushes;
+  int flush_cycles;
+  bit flush_without_slot;
+  bit hold_input = 1'b0;
   int errors = 0;
 
   // source: blocks of one marker and data characters, with fill between
@@ -100,21 +103,29 @@ module bank_ctrl_tb;
   endfunction
 
   // sink: characters in order, fill only between blocks; after a flush the
-  // stream is cut, so checking restarts at the next marker
+  // stream is cut, so checking restarts at the first data character after
+  // the next marker, which tells how far the cut reached
   int  block_left = 0;
   bit  resync = 1'b0;
+  bit  resync_marker = 1'b0;
   time resync_after = 0;
   int  characters_out = 0;
 
   task automatic take_character(logic [17:0] character, bit is_fill, bit is_marker);
-    if (resync && !(is_marker && ($time > resync_after))) begin
-      if (!is_fill) begin
+    if (resync) begin
+      if (is_marker && ($time > resync_after)) begin
+        resync_marker = 1'b1;
+      end else if (!is_fill && !is_marker) begin
         while ((expected.size() > 0) && (expected[0] != character)) void'(expected.pop_front());
         if (expected.size() > 0) void'(expected.pop_front());
+        if (resync_marker) begin
+          resync     = 1'b0;
+          block_left = ((frl != 0) ? block_slots : 2 * block_slots) - 2;
+          characters_out++;
+        end
       end
       return;
     end
-    resync = 1'b0;
     if (is_fill) begin
       if (block_left > 0) begin
         $display("ERROR %0t fill inside a block, %0d characters still due", $time, block_left);
@@ -185,8 +196,37 @@ module bank_ctrl_tb;
     end
   end
 
+  // FRL only: the first data character that leaves the bank once the slots
+  // already past the input register are out must have entered it after the
+  // flush. The sink checks the order of the later ones. Numbers are compared
+  // modulo 2^16, far beyond the 4,096 slots that the bank holds.
+  int  newest_in = -1;
+  int  flush_floor = -1;
+  bit  flush_armed = 1'b0;
+  time flush_time = 0;
+  int  old_after_flush = 0;
+
+  always @(posedge clk) begin
+    if (rst_n && (frl != 0)) begin
+      if (dut.flush_reg) begin
+        flush_floor = newest_in;
+        flush_armed = flush_floor >= 0;
+        flush_time  = $time;
+      end
+      if (dut.in_valid_reg && (dut.in_slot_reg[17:16] == 2'b01)) newest_in = int'(dut.in_slot_reg[15:0]);
+      if (flush_armed && out_valid && ($time > flush_time + 3) && (out_slot[17:16] == 2'b01)) begin
+        flush_armed = 1'b0;
+        if ($signed(16'(int'(out_slot[15:0]) - flush_floor)) <= 0) begin
+          $display("ERROR %0t slot %h written before the flush at %0t left the bank after it", $time, out_slot, flush_time);
+          old_after_flush++;
+          errors++;
+        end
+      end
+    end
+  end
+
   always @(posedge clk) begin
-    if (rst_n && ($urandom_range(99, 0) < valid_pct)) begin
+    if (rst_n && !hold_input && ($urandom_range(99, 0) < valid_pct)) begin
       in_valid <= 1'b1;
       in_slot  <= next_slot();
     end else begin
@@ -227,6 +267,8 @@ module bank_ctrl_tb;
     if (!$value$plusargs("max_delay=%d", max_delay)) max_delay = 4096;
     if (!$value$plusargs("changes=%d", changes)) changes = 40;
     if (!$value$plusargs("flushes=%d", flushes)) flushes = 0;
+    if (!$value$plusargs("flush_cycles=%d", flush_cycles)) flush_cycles = 20;
+    flush_without_slot = $test$plusargs("flush_without_slot");
     void'($urandom(seed));
     mode_frl = frl != 0;
     delay    = '0;
@@ -257,16 +299,31 @@ module bank_ctrl_tb;
       @(posedge clk);
       delay <= 13'(target);
 
+      // A flush without a slot keeps the input idle from two cycles before
+      // the flush to two cycles after it, as at a link disable or with the
+      // lane's tx_clk stopped. The margin keeps the flush off every slot
+      // whichever process the simulator resumes first at an edge.
       if ((flushes != 0) && ($urandom_range(9, 0) == 0)) begin
+        if (flush_without_slot) begin
+          @(negedge clk);
+          hold_input = 1'b1;
+          repeat (2) @(posedge clk);
+        end
         @(posedge clk);
         flush        <= 1'b1;
         delay        <= '0;
-        resync       = 1'b1;
-        resync_after = $time + 6;
+        resync        = 1'b1;
+        resync_marker = 1'b0;
+        resync_after  = $time + 6;
         block_left   = 0;
-        repeat (20) @(posedge clk);
+        repeat (flush_cycles) @(posedge clk);
         flush <= 1'b0;
         delay <= 13'(target);
+        if (flush_without_slot) begin
+          repeat (2) @(posedge clk);
+          @(negedge clk);
+          hold_input = 1'b0;
+        end
       end
 
       // a cut waits for fill: allow two block lengths per slot removed
@@ -293,8 +350,8 @@ module bank_ctrl_tb;
     end
 
     repeat (200) @(posedge clk);
-    $display("changes %0d, completed %0d, waiting for fill %0d, characters %0d, covered slots checked %0d",
-             changes, completed, waited, characters_out, covered_slots);
+    $display("changes %0d, completed %0d, waiting for fill %0d, characters %0d, covered slots checked %0d, old slots after a flush %0d",
+             changes, completed, waited, characters_out, covered_slots, old_after_flush);
     if ((errors == 0) && (characters_out > 0) && (covered_slots > 0)) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
diff --git a/tb/directed_runs_1_3.txt b/tb/directed_runs_1_3.txt
new file mode 100644
index 0000000..86dd2a0
--- /dev/null
+++ b/tb/directed_runs_1_3.txt
@@ -0,0 +1,8 @@
+# release 1.3: every bank of a link flushed at a restart, in every cycle of the flush
+# a restart that takes one lane with a non-zero bit offset out of the mask,
+# FRL at 12 Gb/s and DP at 8.1 Gb/s, bank delays of 2,000 slots and more
++test=flush_leave
+# a link disable at 2,000 slots and more, FRL at 12 Gb/s and DP at 1.62 Gb/s
++test=flush_disable
+# the leaving lane's tx_clk stopped across the restart
++test=flush_stopped
diff --git a/tb/hirson_lsi_tb.sv b/tb/hirson_lsi_tb.sv
index e8fa2cc..54c871d 100644
--- a/tb/hirson_lsi_tb.sv
+++ b/tb/hirson_lsi_tb.sv
@@ -1704,7 +1704,7 @@ module hirson_lsi_tb;
     mode = 1;
     void'($value$plusargs("parity_mode=%d", mode));
     impair(link, 4'hF, 32'(mode), command_ahead(link));
-    impair_settled(link, 4'hF, 20.0 * block_ns(4 * link));
+    impair_settled(link, 4'hF, 20.0 * block_ns(4 * link) + real'(max_delay(link)) * char_time_ns(lsi_checker::rate[4 * link]));
     for (int k = 0; k < 4; k++)
       lsi_checker::parity_check[4 * link + k] = 1;
   endtask
@@ -2105,15 +2105,16 @@ module hirson_lsi_tb;
     fill_report(1);
   endtask
 
-  // Delay changes where the link does not flush its banks. Link 0 runs lane 3
-  // alone at 600 characters, then takes lanes 0 to 2 instead. Lane 3 keeps
-  // its bank and is cut to 0 while its blocks drain, which must leave them
-  // whole. Link 1 is disabled, and its delays are raised and cut while idle.
+  // Delay changes on banks that the link does not flush. Link 0 runs lane 3
+  // alone at 600 characters, then takes lanes 0 to 2 instead. The restart
+  // flushes lane 3's bank too, so none of its blocks drain, and once the
+  // link runs again lane 3 is cut from 600 to 0 outside the mask, which
+  // moves only fill. Link 1 is disabled, and its delays are raised and cut
+  // while idle.
   task automatic test_fill_idle();
     logic [31:0] value;
     int seen;
     int drained;
-    int least;
     int cut [0:3];
     int idle [0:3];
     int zero [0:3];
@@ -2158,29 +2159,29 @@ module hirson_lsi_tb;
 
     fork
       begin
-        // lane 3 leaves the mask with its bank full
+        // lane 3 leaves the mask with its bank full, which the restart flushes
+        // and cuts as a restart cuts every lane
+        lsi_checker::set_strict(0, 0);
         seen = lsi_checker::blocks_seen[3];
         for (int k = 0; k < 4; k++)
           lsi_checker::enabled[k] = k < 3;
         link_enable(0, 1, 4'b0111, 0);
         apb_read(bank_reg(3, BANK_DELAY), value);
-        if (value[12:0] != 13'(bank_slots(3, 600)))
-          lsi_checker::fail($sformatf("lane 3: BANK_DELAY %0d slots right after it left the lane mask, expected %0d", value[12:0],
-                                      bank_slots(3, 600)));
+        if (value[12:0] != 0)
+          lsi_checker::fail($sformatf("lane 3: BANK_DELAY %0d slots right after it left the lane mask, expected 0", value[12:0]));
+        link_ready(0, 1);
         cut = '{20, 24, 30, 0};
         limit = change_limit_ns(0, 4'b1000, cut);
         delays_to(0, 4'b1000, cut, 0);
         delays_covered_poll(0, 4'b1000, limit);
         #(pin_latency_ns(3));
         drained = lsi_checker::blocks_seen[3] - seen;
-        least = bank_slots(3, 600) / (frl_block + gap_fill[0]);
-        if (drained < least)
-          lsi_checker::fail($sformatf("lane 3: %0d blocks at the pins after it left the lane mask with %0d slots in its bank, expected %0d or more",
-                                      drained, bank_slots(3, 600), least));
+        if (drained > 1)
+          lsi_checker::fail($sformatf("lane 3: %0d blocks at the pins after it left the lane mask with %0d slots in its bank, at most 1 expected",
+                                      drained, bank_slots(3, 600)));
         else
-          lsi_checker::note($sformatf("lane 3: %0d blocks drained whole from its bank after it left the lane mask", drained));
+          lsi_checker::note($sformatf("lane 3: %0d blocks at the pins after it left the lane mask, its bank flushed", drained));
         lsi_checker::fill_owed[3] = 0;
-        link_ready(0, 1);
         delays_covered(0);
         link_window(0, 8);
         fill_settled(0);
@@ -2209,6 +2210,195 @@ module hirson_lsi_tb;
     fill_report(0);
   endtask
 
+  // Old stream at the pins. A restart cuts the stream of every lane of the
+  // link, so from the restart on its pins carry the launch FIFO, the return
+  // path and the rest of the block that the read side stood in, and then
+  // fill. The sink counts the words that are not fill at any bit position.
+  function automatic int words_after_hold(int lane);
+    int slot_bits;
+    slot_bits = lane_cfg[lane].frl ? 18 : 20;
+    return 32 + (int'(lane_cfg[lane].block_len) * slot_bits + 19) / 20;
+  endfunction
+
+  // the lane of a link that a restart takes out of the mask: one with a
+  // non-zero bit offset, the reference lane last
+  task automatic shifted_lane(int link, output int lane);
+    logic [31:0] value;
+    lane = -1;
+    for (int k = 3; k >= 0 && lane < 0; k--) begin
+      apb_read(link_reg(link, TRIM_0 + 12'(4 * k)), value);
+      if (value[4:0] != 0)
+        lane = 4 * link + k;
+    end
+    if (lane < 0)
+      lsi_checker::fail($sformatf("link %0d: no lane with a non-zero bit offset to take out of the mask", link));
+  endtask
+
+  // Waits for the restart to show in LINK_STATUS and then for ARM or later,
+  // or for the limit. New data leaves the pins no sooner than two
+  // super-blocks after ARM.
+  task automatic link_armed(int link, real limit_ns);
+    logic [31:0] status;
+    real deadline;
+    deadline = $realtime + 1000.0;
+    do
+      apb_read(link_reg(link, LINK_STATUS), status);
+    while (status[2:0] == 3'(STATE_RUN) && $realtime < deadline);
+    deadline = $realtime + limit_ns;
+    do
+      apb_read(link_reg(link, LINK_STATUS), status);
+    while (status[2:0] < 3'(STATE_GO) && $realtime < deadline);
+  endtask
+
+  // A restart takes one lane with a non-zero bit offset and a bank delay of
+  // 2,000 slots or more out of the lane mask. From the restart on, its pins
+  // may carry no more of its old stream than the lane that stays and carries
+  // most until ARM, plus the whole-slot trim reserve of 4 slots (4 words), by
+  // which the lanes' reads differ. With stopped, its tx_clk stops before the
+  // restart and runs again once the link is armed, so its bank sees no slot
+  // while the flush is set. +leave_kept writes LINK_CTRL with the lane still
+  // in the mask.
+  task automatic leave_mask(int link, bit stopped);
+    logic [31:0] value;
+    logic [3:0] mask;
+    int lane;
+    int words_before [0:3];
+    int words;
+    int most;
+    int most_lane;
+    real limit;
+    shifted_lane(link, lane);
+    if (lane < 0)
+      return;
+    mask = 4'hF;
+    if (!$test$plusargs("leave_kept"))
+      mask[lane % 4] = 0;
+    limit = 20000.0 + 80.0 * real'(sb_length(lane_cfg[4 * link])) * block_ns(4 * link);
+    lsi_checker::set_strict(link, 0);
+    for (int k = 0; k < 4; k++) begin
+      lsi_checker::restart_lane(4 * link + k);
+      words_before[k] = lsi_checker::stream_words[4 * link + k];
+    end
+    if (stopped) begin
+      @(posedge tx_clk[lane]);
+      tx_run[lane] = 0;
+      #(40.0 * core_period);
+    end
+    lsi_checker::enabled[lane] = mask[lane % 4];
+    if (mask == 4'hF)
+      apb_write(link_reg(link, LINK_CTRL), {24'd0, 4'hF, 4'b0011});
+    else
+      link_enable(link, 1, mask, 0);
+    apb_read(bank_reg(lane, BANK_DELAY), value);
+    if (value[12:0] != 0)
+      lsi_checker::fail($sformatf("lane %0d: BANK_DELAY %0d slots right after a restart of link %0d that took it out of the lane mask, expected 0",
+                                  lane, value[12:0], link));
+    link_armed(link, limit);
+    most = -1;
+    most_lane = -1;
+    for (int k = 0; k < 4; k++) begin
+      if (mask[k] && 4 * link + k != lane) begin
+        words = lsi_checker::stream_words[4 * link + k] - words_before[k];
+        if (words > most) begin
+          most = words;
+          most_lane = 4 * link + k;
+        end
+      end
+    end
+    if (stopped)
+      tx_run[lane] = 1;
+    link_ready(link, 1);
+    #(real'(bank_slots(lane, programmed[lane])) * slot_ns(lane) + pin_latency_ns(lane));
+    words = lsi_checker::stream_words[lane] - words_before[lane % 4];
+    if (stopped)
+      lsi_checker::note($sformatf("lane %0d: %0d words of its old stream at the Tx pins after it left the lane mask with tx_clk stopped, lane %0d %0d words until ARM",
+                                  lane, words, most_lane, most));
+    else
+      lsi_checker::note($sformatf("lane %0d: %0d words of its old stream at the Tx pins after it left the lane mask, lane %0d %0d words until ARM",
+                                  lane, words, most_lane, most));
+    if (words > most + 4)
+      lsi_checker::fail($sformatf("lane %0d: %0d words of its old stream at the Tx pins after a restart took it out of the lane mask, %0d on lane %0d that stays",
+                                  lane, words, most, most_lane));
+    for (int k = 0; k < 4; k++)
+      lsi_checker::restart_lane(4 * link + k);
+    delays_covered(link);
+    link_window(link, 8);
+  endtask
+
+  // FRL at 12 Gb/s with parity recomputed on link 0 and DP on link 1, every
+  // bank delay 2,000 slots or more. Super-blocks of 4 and 8 blocks keep the
+  // new data of a link start well after ARM.
+  task automatic flush_links_up(int dp_rate);
+    sb_frl = 4;
+    sb_dp = 8;
+    gap_fill = '{2, 2};
+    set_delays(0, 2000, 2003, 2010, 2006);
+    set_delays(1, 4000, 4006, 4020, 4012);
+    fill_links_up(RATE_FRL12, dp_rate);
+  endtask
+
+  // one lane of each link taken out of the mask by a restart, DP at 8.1 Gb/s
+  task automatic leave_links(bit stopped);
+    flush_links_up(RATE_DP810);
+    fork
+      leave_mask(0, stopped);
+      leave_mask(1, stopped);
+    join
+    fill_report(0);
+    fill_report(1);
+  endtask
+
+  // A link disable sets the flush for one cycle, with or without a slot at
+  // the bank. After it no lane may carry more than the launch FIFO, the
+  // return path and the rest of one block, over the time that its bank
+  // delay would take to drain. +disable_kept writes LINK_CTRL with the link
+  // still enabled.
+  task automatic disable_link(int link);
+    int words_before [0:3];
+    int words;
+    int bound;
+    real drain;
+    lsi_checker::set_strict(link, 0);
+    drain = 0.0;
+    for (int k = 0; k < 4; k++) begin
+      int lane;
+      lane = 4 * link + k;
+      words_before[k] = lsi_checker::stream_words[lane];
+      if (real'(bank_slots(lane, programmed[lane])) * slot_ns(lane) > drain)
+        drain = real'(bank_slots(lane, programmed[lane])) * slot_ns(lane);
+    end
+    apb_write(link_reg(link, LINK_CTRL), {24'd0, 4'hF, 3'b001, 1'($test$plusargs("disable_kept"))});
+    #(drain + pin_latency_ns(4 * link));
+    for (int k = 0; k < 4; k++) begin
+      int lane;
+      lane = 4 * link + k;
+      words = lsi_checker::stream_words[lane] - words_before[k];
+      bound = words_after_hold(lane);
+      lsi_checker::note($sformatf("lane %0d: %0d words of its old stream at the Tx pins after link %0d was disabled at %s",
+                                  lane, words, link, rate_name(lsi_checker::rate[lane])));
+      if (words > bound)
+        lsi_checker::fail($sformatf("lane %0d: %0d words of its old stream at the Tx pins after link %0d was disabled, at most %0d",
+                                    lane, words, link, bound));
+    end
+  endtask
+
+  // both links disabled, DP at 1.62 Gb/s
+  task automatic test_flush_disable();
+    flush_links_up(RATE_DP162);
+    fork
+      disable_link(0);
+      disable_link(1);
+    join
+  endtask
+
+  task automatic test_flush_leave();
+    leave_links(0);
+  endtask
+
+  task automatic test_flush_stopped();
+    leave_links(1);
+  endtask
+
   // moved SR and SB markers: the scrambler restarts at the moved SR, so the
   // sink sees intact data
   task automatic test_marker_move();
@@ -3611,6 +3801,9 @@ module hirson_lsi_tb;
       "fill_odd": test_fill_odd();
       "fill_stall": test_fill_stall();
       "fill_idle": test_fill_idle();
+      "flush_leave": test_flush_leave();
+      "flush_disable": test_flush_disable();
+      "flush_stopped": test_flush_stopped();
       "marker_move": test_marker_move();
       "parity": test_parity();
       "rate_change": test_rate_change();
diff --git a/tb/lsi_checker.sv b/tb/lsi_checker.sv
index 66691dd..9a74ed7 100644
--- a/tb/lsi_checker.sv
+++ b/tb/lsi_checker.sv
@@ -104,6 +104,9 @@ package lsi_checker;
   char_t got [0:LANES-1][0:MAX_CHARS-1];
   bit whole [0:LANES-1];
 
+  // words at the Tx pins that are not fill at any bit position
+  int stream_words [0:LANES-1];
+
   // block starts at the Tx pins
   int ring_block [0:LANES-1][0:RING-1];
   real ring_time [0:LANES-1][0:RING-1];
@@ -169,6 +172,7 @@ package lsi_checker;
       blocks_seen[l] = 0;
       fills_seen[l] = 0;
       others_seen[l] = 0;
+      stream_words[l] = 0;
       rate_chars[l] = 0;
       rate_prev_block[l] = -1;
       for (int r = 0; r < RING; r++)
diff --git a/tb/lsi_tx_monitor.sv b/tb/lsi_tx_monitor.sv
index 4b0b10a..f64a643 100644
--- a/tb/lsi_tx_monitor.sv
+++ b/tb/lsi_tx_monitor.sv
@@ -25,6 +25,48 @@ module lsi_tx_monitor (
   logic [15:0] scrambler;
   bit scrambler_known;
 
+  // Fill at every bit position, as 40 bits of the line: 18 phases of the FRL
+  // fill character, and 20 phases of two DP fill symbols from each running
+  // disparity. A word is fill when it and the word before it form one of
+  // these, whatever the sink's alignment.
+  logic [39:0] recent;
+  logic [39:0] fill_frl [0:17];
+  logic [39:0] fill_dp [0:39];
+
+  initial begin
+    logic [17:0] frl_line;
+    logic [19:0] dp_line [0:1];
+    logic [10:0] first;
+    logic [10:0] second;
+    frl_line = {FRL_FILL, HDR_CTRL};
+    for (int rd = 0; rd < 2; rd++) begin
+      first = encode_8b10b(DP_FILL, 1'b1, rd[0]);
+      second = encode_8b10b(DP_FILL, 1'b1, first[10]);
+      dp_line[rd] = {second[9:0], first[9:0]};
+    end
+    for (int phase = 0; phase < 18; phase++)
+      for (int j = 0; j < 40; j++)
+        fill_frl[phase][j] = frl_line[(j + phase) % 18];
+    for (int rd = 0; rd < 2; rd++)
+      for (int phase = 0; phase < 20; phase++)
+        for (int j = 0; j < 40; j++)
+          fill_dp[20 * rd + phase][j] = dp_line[rd][(j + phase) % 20];
+    recent = '0;
+  end
+
+  function automatic bit fill_word();
+    if (frl) begin
+      foreach (fill_frl[phase])
+        if (recent == fill_frl[phase])
+          return 1;
+    end else begin
+      foreach (fill_dp[phase])
+        if (recent == fill_dp[phase])
+          return 1;
+    end
+    return 0;
+  endfunction
+
   initial begin
     bits = '0;
     count = 0;
@@ -170,6 +212,9 @@ module lsi_tx_monitor (
       count = 0;
       unalign();
     end
+    recent = {data, recent[39:20]};
+    if (!fill_word())
+      lsi_checker::stream_words[lane]++;
     bits = bits | (64'(data) << count);
     count = count + 20;
     if (!aligned)
