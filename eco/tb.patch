--- a/tb/hmp_tb.sv
+++ b/tb/hmp_tb.sv
@@ -170,6 +170,9 @@
   logic [15:0] ring_frames_other = '0;
   int eof_count = 0;
   logic [3:0] sof_error_expect = '0;
+  logic [31:0] ring_seen = '0;
+  longint update_cycle = -1;
+  bit sweep_flags = 1'b0;
 
   // stall, ready and framing events
   int stall_count = 0;
@@ -190,10 +193,25 @@
   int sof_frame [MAX_EVENTS];
   int sof_row [MAX_EVENTS];
   int sof_beat [MAX_EVENTS];
+  longint sof_cycle [MAX_EVENTS];
+  int update_frame [5];
+  int update_row [5];
+  int update_rows [7];
+  logic [6:0] update_clear = '0;
   longint ready_low_until = 0;
   int ready_percent = 100;
   longint last_ready_low = 0;
 
+  // capture sweep: one framing error for each clearing update, and the flags of each status
+  localparam int SWEEP_FIRST = -4;
+  localparam int SWEEP_LAST = 4;
+  int sweep_count = 0;
+  int sweep_lane [MAX_EVENTS];
+  int sweep_event [MAX_EVENTS];
+  bit sweep_preset [MAX_EVENTS];
+  longint sweep_update [MAX_EVENTS];
+  logic [3:0] sweep_status [MAX_EVENTS + 1];
+
   // expected histograms
   logic [15:0] pixel_bins [LANES][2][BIN_COUNT];
   logic [3:0] pixel_offset [LANES][2];
@@ -370,8 +388,10 @@
       pair_finished(q, frame, row, beat / 16);
 
     for (int e = 0; e < sof_count; e++)
-      if (sof_lane[e] == q && sof_frame[e] == frame && sof_row[e] == row && sof_beat[e] == beat)
+      if (sof_lane[e] == q && sof_frame[e] == frame && sof_row[e] == row && sof_beat[e] == beat) begin
         sof_error_expect[q] = 1'b1;
+        sof_cycle[e] = cycle;
+      end
 
     if (q == 0)
       for (int e = 0; e < ready_count; e++)
@@ -824,6 +844,10 @@
     @(negedge ring_clk);
     cfg_shift = 1'b0;
     cfg_in = 1'b0;
+    ring_seen = seen;
+    // the capture sweep judges the flags after its last read
+    if (sweep_flags)
+      seen[27:24] = ring_expect[27:24];
     if (seen !== ring_expect && !(seen[31:24] === ring_expect[31:24] && seen[23:8] === ring_frames_other && seen[7:0] === ring_expect[7:0]))
       report_error($sformatf("ring read %h, expected %h", seen, ring_expect));
     ring_expect = value;
@@ -838,6 +862,8 @@
     count_before = eof_count;
     config_busy = 1'b1;
     cfg_update = 1'b1;
+    @(posedge ring_clk);
+    update_cycle = cycle;
     @(negedge ring_clk);
     cfg_update = 1'b0;
     repeat (8) @(negedge ring_clk);
@@ -846,12 +872,15 @@
     config_hold = 1'b0;
     ring_expect[31:8] = {4'b0000, sof_error_expect, 16'(eof_count)};
     ring_frames_other = 16'(count_before);
+    if (ring_written[5])
+      sof_error_expect = '0;
   endtask
 
-  task automatic configure(int rows);
+  // bits 7:6 are reserved and written as 0, and bit 5 clears the framing flags at the capture
+  task automatic configure(int rows, bit sof_clear = 1'b0);
     logic [31:0] value;
     value = random32();
-    value[4:0] = 5'(rows / 8 - 1);
+    value[7:0] = {2'b00, sof_clear, 5'(rows / 8 - 1)};
     ring_access(value);
     ring_update();
   endtask
@@ -886,9 +915,83 @@
     sof_frame[sof_count] = frame;
     sof_row[sof_count] = row;
     sof_beat[sof_count] = beat;
+    sof_cycle[sof_count] = -1;
     sof_count++;
   endtask
 
+  // the beat that lane q takes ahead cycles from now, at full rate
+  task automatic plan_sof_error(int q, int ahead);
+    int position = lane_row[q] * ROW_BEATS + lane_beat[q] + ahead;
+    if (ahead < 1 || position >= frame_rows[lane_frame[q]] * ROW_BEATS)
+      report_error($sformatf("bench: no beat of lane %0d %0d cycles ahead in frame %0d", q, ahead, lane_frame[q]));
+    add_sof_error(q, lane_frame[q], position / ROW_BEATS, position % ROW_BEATS);
+  endtask
+
+  // a framing error on lane q, taken distance cycles after the edge of a clearing update. With
+  // preset the lane's flag is set long before
+  task automatic sweep_point(int q, int distance, bit preset);
+    logic [31:0] value;
+    if (preset)
+      plan_sof_error(q, 10);
+    value = random32();
+    value[7:0] = {2'b00, 1'b1, 5'(config_rows / 8 - 1)};
+    ring_access(value);
+    if (sweep_count > 0)
+      sweep_status[sweep_count - 1] = ring_seen[27:24];
+
+    // ring_update raises cfg_update on the second falling ring_clk edge from here, so the
+    // update edge comes two and a half ring_clk periods later
+    sweep_lane[sweep_count] = q;
+    sweep_event[sweep_count] = sof_count;
+    sweep_preset[sweep_count] = preset;
+    plan_sof_error(q, int'(5.0 * RING_HALF_PERIOD / period_ns) + distance);
+    ring_update();
+    sweep_update[sweep_count] = update_cycle;
+    sweep_count++;
+  endtask
+
+  // the first error that misses its status was reported in the capture cycle; every error before
+  // it is in that status and cleared, and every error from it on is in the next status only
+  task automatic sweep_check();
+    int boundary = SWEEP_LAST + 1;
+    int captured = 0;
+    int waited = 0;
+    int q;
+    int distance;
+    logic [3:0] mask;
+    for (int i = 0; i < sweep_count; i++) begin
+      q = sweep_lane[i];
+      distance = int'(sof_cycle[sweep_event[i]] - sweep_update[i]);
+      if (!sweep_preset[i] && !sweep_status[i][q] && distance < boundary)
+        boundary = distance;
+    end
+    $display("capture sweep: an error taken %0d cycles after the update edge is reported in the capture cycle", boundary);
+    for (int i = 0; i < sweep_count; i++) begin
+      q = sweep_lane[i];
+      distance = int'(sof_cycle[sweep_event[i]] - sweep_update[i]);
+      $display("capture sweep: lane %0d, flag %0d before, error reported %0d cycles from the capture: this status %b, next status %b",
+               q, sweep_preset[i], distance - boundary, sweep_status[i][q], sweep_status[i + 1][q]);
+      if (sweep_status[i][q] !== (sweep_preset[i] || distance < boundary) || sweep_status[i + 1][q] !== (distance >= boundary))
+        report_error($sformatf("capture sweep: lane %0d error reported %0d cycles from the capture shows %b in its status and %b in the next, expected %b and %b",
+                               q, distance - boundary, sweep_status[i][q], sweep_status[i + 1][q], sweep_preset[i] || distance < boundary, distance >= boundary));
+      mask = 4'(1 << q);
+      if (i > 0)
+        mask[sweep_lane[i - 1]] = 1'b1;
+      if ((sweep_status[i] & ~mask) != '0)
+        report_error($sformatf("capture sweep: status %0d shows flags %b, expected none beyond %b", i, sweep_status[i], mask));
+      if (!sweep_preset[i]) begin
+        if (distance < boundary)
+          captured++;
+        else
+          waited++;
+      end
+    end
+    if ((sweep_status[sweep_count] & ~4'(1 << sweep_lane[sweep_count - 1])) != '0)
+      report_error($sformatf("capture sweep: last status shows flags %b, expected none beyond lane %0d", sweep_status[sweep_count], sweep_lane[sweep_count - 1]));
+    if (captured < 2 || waited < 2)
+      report_error($sformatf("capture sweep: %0d errors before the boundary and %0d from it, expected two or more of each", captured, waited));
+  endtask
+
   task automatic enable_lanes();
     @(negedge clk);
     lane_enable = '{default: 1'b1};
@@ -918,6 +1021,50 @@
     return total / real'(LANES * (last_row - first_row + 1));
   endfunction
 
+  // framing flag runs
+  // they run in a process of their own, because Verilator 5.046 puts one large initial process
+  // in a file of its own and emits C++ for it that does not compile
+  bit flag_run_start = 1'b0;
+  bit flag_run_done = 1'b0;
+
+  initial begin
+    wait (flag_run_start);
+    case (test_name)
+      "sof_clear", "sof_hold": begin
+        // sof_hold keeps bit 5 clear in every update, so its flags only gather
+        for (int step = 0; step < 7; step++) begin
+          if (step < 5) begin
+            while (!lanes_past_row(update_frame[step], update_row[step]))
+              wait_cycles(1);
+          end else begin
+            wait_all_frames();
+          end
+          configure(update_rows[step], update_clear[step]);
+        end
+        ring_access(ring_written);
+        idle_check(300);
+        for (int e = 0; e < sof_count; e++)
+          if (sof_cycle[e] < 0)
+            report_error($sformatf("bench: framing error %0d was not injected", e));
+      end
+      "sof_capture": begin
+        while (!lanes_past_row(0, 2))
+          wait_cycles(1);
+        for (int preset = 0; preset < 2; preset++)
+          for (int distance = SWEEP_FIRST; distance <= SWEEP_LAST; distance++)
+            sweep_point(sweep_count % LANES, distance, preset);
+        configure(config_rows);
+        sweep_status[sweep_count - 1] = ring_seen[27:24];
+        ring_access(ring_written);
+        sweep_status[sweep_count] = ring_seen[27:24];
+        wait_all_frames();
+        idle_check(300);
+        sweep_check();
+      end
+    endcase
+    flag_run_done = 1'b1;
+  end
+
   // reset and scenario
 
   initial begin
@@ -1042,6 +1189,38 @@
         add_stall(0, 0, 0, 0, 600);
         late_lane_check = 1'b1;
       end
+      "sof_clear": begin
+        // updates 1 and 4 clear flags that are set, update 6 finds none
+        first_rows = 16;
+        frames_to_send = 3;
+        update_frame = '{0, 0, 0, 1, 1};
+        update_row = '{5, 7, 11, 6, 10};
+        update_rows = '{16, 16, 16, 8, 8, 8, 8};
+        update_clear = 7'b101_0010;
+        add_sof_error(0, 0, 2, 100);
+        add_sof_error(2, 0, 3, 7);
+        add_sof_error(1, 0, 9, 300);
+        add_sof_error(3, 1, 4, 50);
+      end
+      "sof_hold": begin
+        first_rows = 8;
+        frames_to_send = 6;
+        update_frame = '{0, 1, 2, 3, 4};
+        update_row = '{2, 2, 2, 2, 2};
+        update_rows = '{8, 16, 24, 8, 16, 8, 16};
+        add_sof_error(1, 0, 1, 40);
+        add_sof_error(3, 2, 5, 200);
+        add_sof_error(0, 4, 0, 9);
+      end
+      "sof_capture": begin
+        // every lane takes a beat in every cycle, so an error can be placed on an exact cycle
+        first_rows = 32;
+        frames_to_send = 1;
+        data_mode = DATA_WORKLOAD;
+        in_step = 1'b1;
+        check_full_rate = 1'b1;
+        sweep_flags = 1'b1;
+      end
       "random": begin
         first_rows = 8 * (1 + random_below(3));
         frames_to_send = 4;
@@ -1070,7 +1249,7 @@
     join
 
     if (first_rows != 256)
-      ring_access((random32() & 32'hffff_ffe0) | 32'(first_rows / 8 - 1));
+      ring_access((random32() & 32'hffff_ff00) | 32'(first_rows / 8 - 1));
     @(negedge clk);
     rst_n = 1'b1;
     edges_after_release = 0;
@@ -1100,7 +1279,7 @@
         ring_access(ring_written);
       end
       "boundary": begin
-        ring_access(random32() & 32'hffff_ffe0);
+        ring_access(random32() & 32'hffff_ff00);
         wait (frame_started[1]);
         if (lane_frame[3] != 0)
           report_error("bench: lane 3 left frame 0 before the update");
@@ -1130,6 +1309,10 @@
           if (frame_rows[frame] != ((frame % 4 == 1) ? 8 : 16))
             report_error($sformatf("bench: frame %0d ran with %0d rows", frame, frame_rows[frame]));
       end
+      "sof_clear", "sof_hold", "sof_capture": begin
+        flag_run_start = 1'b1;
+        wait (flag_run_done);
+      end
       "random": begin
         while (out_frame < frames_to_send) begin
           gap = 2000 + random_below(4000);
