--- a/tests/hmp_reset_tb.sv
+++ b/tests/hmp_reset_tb.sv
@@ -435,6 +435,9 @@
   int next_frame = 0;
   int open_frame = -1;
   int open_rows = 0;
+  int error_frame = -1;
+  int error_lane = 0;
+  int error_beat = 0;
 
   task automatic lane_rows(input int lane, input int frame, input int first_row, input int rows,
                            input int start_delay, input int idle_percent);
@@ -462,7 +465,7 @@
         for (int bin = 0; bin < 8; bin++)
           fe_data[lane][16 * bin +: 16] = 16'(raw_bin(frame, column, row, 8 * word + bin));
         fe_offset[lane] = (word == 0) ? 4'(pixel_offset(frame, column, row)) : 4'(random32());
-        fe_sof[lane] = (row == 0 && beat == 0);
+        fe_sof[lane] = (row == 0 && beat == 0) ^ (frame == error_frame && lane == error_lane && row == 0 && beat == error_beat);
         fe_valid[lane] = 1'b1;
         taken = accept_count[lane];
         do begin
@@ -601,10 +604,11 @@
     return edge_time + offset - now;
   endfunction
 
-  function automatic logic [31:0] config_word(input int rows);
+  // bits 7:6 are reserved and written as 0, and bit 5 clears the framing flags at the capture
+  function automatic logic [31:0] config_word(input int rows, input bit sof_clear = 1'b0);
     logic [31:0] word;
     word = random32();
-    word[4:0] = 5'(rows / 8 - 1);
+    word[7:0] = {2'b00, sof_clear, 5'(rows / 8 - 1)};
     return word;
   endfunction
 
@@ -1085,6 +1089,141 @@
       fail("frame count did not pass 0x0100");
   endtask
 
+  // a framing error early in a frame, then a clearing update with ring_rst_n asserted in one
+  // cycle from the capture to the status load, which loses the status and the cleared flag. The
+  // case after the last cycle has no ring reset and reads the flag
+  task automatic test_clear_ring();
+    int rows;
+    int cases;
+    int frame;
+    int lane;
+    int taken;
+    bit ended;
+    bit window_left;
+    real load_time;
+    logic [31:0] word;
+    logic [31:0] read;
+
+    write_config(8);
+    run_frame(3'b001, 0, rows);
+    cases = 0;
+    window_left = 1'b0;
+    for (int point = 0; !window_left; point++) begin
+      frame = next_frame;
+      next_frame++;
+      lane = point % 4;
+      error_frame = frame;
+      error_lane = lane;
+      error_beat = random_range(1, 255);
+      taken = accept_count[lane];
+      fork
+        send_rows(frame, 0, 8, 0, 0);
+        begin
+          wait (accept_count[lane] > taken + error_beat);
+          repeat (20) @(posedge clk);
+          ring_exchange(config_word(8), read);
+          ring_update();
+          word = config_word(8, 1'b1);
+          ring_exchange(word, read);
+          if (read[27:24] !== 4'(1 << lane))
+            fail($sformatf("flags %b before the clearing update, expected lane %0d alone", read[27:24], lane));
+
+          // the capture is the third clk edge after the update edge, the load the third
+          // ring_clk edge after the capture
+          fork
+            ring_update_edge();
+            begin
+              wait (cfg_update === 1'b1);
+              @(posedge ring_clk);
+              load_time = $realtime + 3.0 * ring_period;
+              repeat (3) @(posedge clk);
+              #((real'(point) + 0.5) * clk_period);
+              if ($realtime < load_time - 0.1) begin
+                reset_time = $realtime;
+                ring_rst_n = 1'b0;
+                cases++;
+              end else begin
+                window_left = 1'b1;
+              end
+            end
+          join
+
+          if (!window_left) begin
+            release_ring();
+            repeat (3) @(posedge ring_clk);
+            ring_exchange(config_word(8), read);
+            if (read !== 32'h0)
+              fail($sformatf("ring read %h after ring_rst_n, %0d cycles after the clearing capture", read, point));
+            word = config_word(8);
+            ring_update();
+            ring_exchange(word, read);
+            if (read[27:24] !== 4'b0000)
+              fail($sformatf("flags %b after ring_rst_n %0d cycles after the clearing capture, expected the cleared flag lost",
+                             read[27:24], point));
+          end else begin
+            repeat (8) @(posedge ring_clk);
+            ring_exchange(config_word(8), read);
+            if (read[27:24] !== 4'(1 << lane) || read[7:0] !== word[7:0])
+              fail($sformatf("status word %h after a clearing update, expected lane %0d's flag and configuration byte %h",
+                             read, lane, word[7:0]));
+            word = config_word(8);
+            ring_update();
+            ring_exchange(word, read);
+            if (read[27:24] !== 4'b0000)
+              fail($sformatf("flags %b after a clearing update and another, expected none", read[27:24]));
+          end
+          if (int'(read[23:8]) != eof_count)
+            fail($sformatf("frames completed read %0d, expected %0d", read[23:8], eof_count));
+        end
+      join
+      wait_frame_end(frame, 1200, ended);
+      if (!ended || frame_rows[frame] != 8)
+        fail($sformatf("frame %0d with a framing error did not end after 8 rows", frame));
+    end
+    error_frame = -1;
+    $display("ring_rst_n in each of %0d cycles from the clearing capture to the status load", cases);
+    if (cases < int'(3.0 * ring_period / clk_period) - 4)
+      fail($sformatf("ring_rst_n in %0d cycles of the window, expected every cycle", cases));
+
+    // a ring reset after the status load, before the flags are shifted out, loses them as well
+    frame = next_frame;
+    next_frame++;
+    lane = 2;
+    error_frame = frame;
+    error_lane = lane;
+    error_beat = random_range(1, 255);
+    taken = accept_count[lane];
+    fork
+      send_rows(frame, 0, 8, 0, 0);
+      begin
+        wait (accept_count[lane] > taken + error_beat);
+        repeat (20) @(posedge clk);
+        ring_exchange(config_word(8), read);
+        ring_update();
+        ring_exchange(config_word(8, 1'b1), read);
+        if (read[27:24] !== 4'(1 << lane))
+          fail($sformatf("flags %b before the clearing update, expected lane %0d alone", read[27:24], lane));
+        ring_update();
+        reset_time = $realtime;
+        ring_rst_n = 1'b0;
+        release_ring();
+        repeat (3) @(posedge ring_clk);
+        ring_exchange(config_word(8), read);
+        if (read !== 32'h0)
+          fail($sformatf("ring read %h after ring_rst_n after the status load", read));
+        ring_update();
+        ring_exchange(config_word(8), read);
+        if (read[27:24] !== 4'b0000)
+          fail($sformatf("flags %b after ring_rst_n after the status load, expected the cleared flag lost", read[27:24]));
+      end
+    join
+    wait_frame_end(frame, 1200, ended);
+    if (!ended || frame_rows[frame] != 8)
+      fail($sformatf("frame %0d with a framing error did not end after 8 rows", frame));
+    error_frame = -1;
+    $display("ring_rst_n after the status load of a clearing update: the cleared flag is lost");
+  endtask
+
   initial begin
     for (int lane = 0; lane < 4; lane++) begin
       fe_data[lane] = '0;
@@ -1110,6 +1249,7 @@
       "writes": test_writes();
       "status": test_status(258);
       "status_short": test_status(17);
+      "clear_ring": test_clear_ring();
       default: fail({"unknown test ", test_name});
     endcase
     repeat (20) @(posedge clk);
