--- a/rtl/cp_ingress.sv
+++ b/rtl/cp_ingress.sv
@@ -163,6 +163,8 @@
   // Classify the head word
   logic       head_word;
   logic       head_config;
+  logic       hunt;
+  logic       drop;
   logic [3:0] new_size;
   logic [3:0] new_count;
   logic       new_marker;
@@ -172,7 +174,7 @@
   logic       config_take;
   logic       last_word;
 
-  assign head_word   = (skid_count != 2'd0) & (in_sector | ~head.cfg);
+  assign head_word   = (skid_count != 2'd0) & ~hunt & (in_sector | ~head.cfg);
   assign head_config = (skid_count != 2'd0) & ~in_sector & head.cfg;
   assign new_size    = limit_size(head.data[7:4]);
   assign new_count   = limit_count(head.data[11:8]);
@@ -186,9 +188,12 @@
   assign advance     = rst_n & (data_beat | marker_beat | drain_beat);
 
   assign config_take = head_config & (~new_marker | ~pack_stall);
-  assign pop         = data_beat | config_take;
   assign last_word   = data_beat & (word_index == 10'd1023);
 
+  // Drop data words in the hunt, whatever the packer does
+  assign drop = (skid_count != 2'd0) & hunt & ~head.cfg;
+  assign pop  = data_beat | config_take | drop;
+
   // Configuration registers
   logic config_clk;
 
@@ -241,6 +246,43 @@
     end
   end
 
+  // Slip detection and hunt
+  logic       slip_valid;
+  logic [9:0] slip_word;
+  logic       slip_repeat;
+  logic       first_early;
+
+  assign first_early = data_beat & head.last & (word_index != 10'd1023) & ~(in_sector & bad_seen);
+
+  // The recorded index is overwritten at the first early sec_last, long before word 1,023 decides the
+  // hunt, so the comparison is kept in slip_repeat. Plain enables, so that no gated clock is added.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slip_word   <= '0;
+      slip_repeat <= 1'b0;
+    end else if (first_early) begin
+      slip_word   <= word_index;
+      slip_repeat <= slip_valid & (slip_word == word_index);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slip_valid <= 1'b0;
+    end else if (last_word) begin
+      slip_valid <= bad_seen & ~head.last;
+    end
+  end
+
+  // Enter on the last word of a slipped sector, leave on a configuration word or a dropped sec_last
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hunt <= 1'b0;
+    end else if (last_word | config_take | (drop & head.last)) begin
+      hunt <= last_word & bad_seen & ~head.last & slip_repeat;
+    end
+  end
+
   // Descriptor of the sector in hand
   logic desc_clk;
 
