--- a/tb/coronet_pua_tb.sv
+++ b/tb/coronet_pua_tb.sv
@@ -7,6 +7,7 @@
   localparam int IMAGE_LINES = 65536;
   localparam int MAX_SEGMENTS = 16;
   localparam int MAX_UNITS = 1024;
+  localparam int MAX_HUNTS = 32;
   localparam logic [31:0] IMAGE_MAGIC = 32'hC0A0_0001;
 
   localparam int READY_ALWAYS = 0;
@@ -31,6 +32,7 @@
   localparam longint CUT_WAIT_LIMIT = 8000;
   localparam int HELD_WORDS_SETTLE = 300;
   localparam int NOT_CHECKED = 16'hFFFF;
+  localparam int TRICKLE_WAIT = 8;
 
   // ports
   logic clk_core = 1'b0;
@@ -113,6 +115,15 @@
   int seg_units_at_cut [MAX_SEGMENTS];
   bit seg_scan [MAX_SEGMENTS];
 
+  // hunt table
+  int hunt_count = 0;
+  int hunt_segment [MAX_HUNTS];
+  longint hunt_first [MAX_HUNTS];
+  longint hunt_last [MAX_HUNTS];
+  bit hunt_trickle [MAX_HUNTS];
+  bit hunt_span_only [MAX_HUNTS];
+  longint hunt_trickle_from [MAX_HUNTS];
+
   // run state
   real core_period = 1.111;
   real last_core_rise = 0.0;
@@ -208,10 +219,11 @@
     return row[32 * (word % 4) +: 32];
   endfunction
 
+  // words up to the final one sent, 1,024 less the words a slipping source leaves off
   function automatic int packet_words(int packet);
     logic [127:0] line;
     line = packet_line(packet);
-    return line[40] ? 1 : 1024;
+    return line[40] ? 1 : 1024 - int'(line[95:80]);
   endfunction
 
   // first word sent of a packet, above 0 where the source ignored a reset
@@ -226,10 +238,10 @@
     logic [127:0] line;
     if ($value$plusargs("seed=%d", seed)) begin
       if (!$value$plusargs("test=%s", test_name)) test_name = "random";
-      case_file = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
+      case_file = $sformatf("build/eco1/src/tests/cases/%s_%0d.hex", test_name, seed);
     end else begin
       void'($value$plusargs("test=%s", test_name));
-      case_file = $sformatf("tests/cases/%s.hex", test_name);
+      case_file = $sformatf("build/eco1/src/tests/cases/%s.hex", test_name);
     end
     core_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
     unit_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
@@ -254,6 +266,26 @@
     expect_backpressure = line[81];
     watchdog_cycles = longint'(line[127:96]);
     if (segment_count < 1 || segment_count > MAX_SEGMENTS) fail($sformatf("bad segment count %0d", segment_count));
+    line = image[3];
+    hunt_count = int'(line[63:32]);
+    if (hunt_count > MAX_HUNTS) fail($sformatf("bad hunt count %0d", hunt_count));
+    for (int hunt = 0; hunt < hunt_count; hunt++) begin
+      line = image[int'(image[3][31:0]) + hunt];
+      hunt_first[hunt] = longint'(line[31:0]);
+      hunt_last[hunt] = longint'(line[63:32]);
+      hunt_segment[hunt] = int'(line[79:64]);
+      hunt_trickle[hunt] = line[80];
+      hunt_span_only[hunt] = line[81];
+      hunt_trickle_from[hunt] = longint'(line[127:96]);
+      if (hunt_span_only[hunt]) begin
+        $display("trickle %0d: segment %0d, unit_ready trickle from word %0d to %0d, no hunt", hunt,
+                 hunt_segment[hunt], hunt_trickle_from[hunt], hunt_last[hunt]);
+      end else begin
+        $display("hunt %0d: segment %0d, words %0d to %0d taken without a stall", hunt, hunt_segment[hunt],
+                 hunt_first[hunt], hunt_last[hunt]);
+        if (hunt_trickle[hunt]) $display("hunt %0d: unit_ready trickle from word %0d", hunt, hunt_trickle_from[hunt]);
+      end
+    end
 
     for (int segment = 0; segment < segment_count; segment++) begin
       line = segment_line(segment, 0);
@@ -303,6 +335,30 @@
   longint figure_sectors = 0;
   real figure_start_ns = 0.0;
   real figure_end_ns = 0.0;
+  bit trickle = 1'b0;
+  int hunt_words = 0;
+
+  // hunt that must take word number word of the segment at once
+  function automatic int hunt_at(longint word);
+    for (int hunt = 0; hunt < hunt_count; hunt++) begin
+      if (hunt_segment[hunt] == drive_segment && word >= hunt_first[hunt] && word <= hunt_last[hunt]) return hunt;
+    end
+    return -1;
+  endfunction
+
+  function automatic int hunts_checked();
+    int count = 0;
+    for (int hunt = 0; hunt < hunt_count; hunt++) count += hunt_span_only[hunt] ? 0 : 1;
+    return count;
+  endfunction
+
+  function automatic bit trickle_at(longint word);
+    for (int hunt = 0; hunt < hunt_count; hunt++) begin
+      if (hunt_segment[hunt] == drive_segment && hunt_trickle[hunt] && word >= hunt_trickle_from[hunt]
+          && word <= hunt_last[hunt]) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
 
   task automatic present_word();
     logic [127:0] packet;
@@ -314,12 +370,12 @@
     if (packet[40]) begin
       sec_data <= packet[95:64];
       sec_cfg <= 1'b1;
-      sec_last <= noise[0];
+      sec_last <= packet[45] ? packet[46] : noise[0];
       sec_lba <= {noise[7:0], noise};
     end else begin
-      sec_data <= sector_word(int'(packet[95:64]), drive_word);
+      sec_data <= sector_word(int'(packet[79:64]), drive_word);
       sec_cfg <= (drive_word != packet_start(drive_packet)) && packet[44] && noise[1];
-      if (drive_word == 1023) sec_last <= !packet[42];
+      if (drive_word == packet_words(drive_packet) - 1) sec_last <= !packet[42];
       else sec_last <= packet[43] && (drive_word == int'(packet[105:96]));
       if (drive_word == 0) sec_lba <= packet[39:0];
       else sec_lba <= {noise[15:8], noise ^ 32'h5A5A_A5A5};
@@ -367,6 +423,12 @@
         packet = packet_line(drive_packet);
         holding = sec_valid && !sec_ready;
 
+        // in the hunt every word offered is taken, whatever the packer and the unit port do
+        if (holding && !in_reset() && hunt_at(segment_accepted) >= 0) begin
+          fail($sformatf("segment %0d: word %0d of hunt %0d offered and not taken (cycle %0d)", drive_segment,
+                         segment_accepted, hunt_at(segment_accepted), core_cycle));
+        end
+
         // count the word taken at this edge
         if (sec_valid && sec_ready) begin
           if (in_reset()) fail("sector word accepted while a reset is asserted");
@@ -383,6 +445,14 @@
               figure_sectors++;
             end
           end
+          if (hunt_at(segment_accepted) >= 0) begin
+            hunt_words++;
+            if (segment_accepted == hunt_last[hunt_at(segment_accepted)]) begin
+              $display("[%0t] hunt %0d over: words %0d to %0d taken at once (segment %0d, cycle %0d)", $realtime,
+                       hunt_at(segment_accepted), hunt_first[hunt_at(segment_accepted)], segment_accepted,
+                       drive_segment, core_cycle);
+            end
+          end
           drive_word++;
           if (drive_word == packet_words(drive_packet)) begin
             if (!packet[40]) begin
@@ -420,6 +490,18 @@
       end else begin
         present_idle();
       end
+
+      // hold unit_ready low ahead of and through a hunt, so that the FIFO fills and the packer stalls
+      if (trickle != (!drive_done && trickle_at(segment_accepted))) begin
+        trickle = !trickle;
+        if (trickle) begin
+          $display("[%0t] unit_ready held low unless the source waits, from word %0d (segment %0d)", $realtime,
+                   segment_accepted, drive_segment);
+        end else begin
+          $display("[%0t] unit_ready pattern resumed at word %0d (segment %0d)", $realtime, segment_accepted,
+                   drive_segment);
+        end
+      end
     end
   end
 
@@ -488,6 +570,8 @@
       unit_random = shuffle(unit_random);
       if (unit_stall) begin
         unit_ready <= 1'b0;
+      end else if (trickle) begin
+        unit_ready <= stall_run >= TRICKLE_WAIT;
       end else if (ready_mode == READY_RANDOM) begin
         unit_ready <= unit_random[1:0] != 2'b00;
       end else if (ready_mode == READY_LONG_STALLS) begin
@@ -821,6 +905,9 @@
     // summary
     $display("run %s: %0d sectors taken, %0d unit words, %0d records, %0d core cycles", test_name,
              sectors_accepted, total_unit_words, total_records, core_cycle);
+    if (hunts_checked() > 0) begin
+      $display("%0d words taken in the checked spans of %0d hunts", hunt_words, hunts_checked());
+    end
     if (expect_backpressure) begin
       $display("longest sec_ready stall with a word offered: %0d cycles", longest_stall);
       if (longest_stall < 64) fail($sformatf("sec_ready never held off the source (longest stall %0d)", longest_stall));
