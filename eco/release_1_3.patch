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
