--- a/tb/lce_tb.sv
+++ b/tb/lce_tb.sv
@@ -21,7 +21,8 @@
     CASE_H_ZERO,
     CASE_RAW_EXTREMES,
     CASE_FULL_SCALE,
-    CASE_FULL_SCALE_H_ZERO
+    CASE_FULL_SCALE_H_ZERO,
+    CASE_DARK
   } arithmetic_case_t;
 
   // Clocks and resets
@@ -246,6 +247,23 @@
     end
   endfunction
 
+  // Zero-pixel reference, by the FRAMES value that counts each frame
+  localparam int ZERO_SETTLE_CYCLES = 40;
+  int zero_running = 0;
+  bit zero_running_known = 1'b0;
+  int zero_frame_count [longint];
+  bit zero_frame_known [longint];
+  bit zero_frame_checked [longint];
+  longint zero_frames_read = 0;
+  int zero_last_count = 0;
+  bit zero_last_known = 1'b1;
+  longint zero_done_cycle = 0;
+  bit zero_service = 1'b1;
+  int zero_checks = 0;
+  longint frame_end_pixel_output = 0;
+  longint frame_done_pixel_output = 0;
+  bit log_latency = 1'b1;
+
   // Pixel source (link receiver)
 
   pixel_beat_t pixel_queue [$];
@@ -350,6 +368,16 @@
     case (role)
       ROLE_ADMIT: begin
         correct_pair(beat.raw, beat.data, region_entries(region_of(beat.row, beat.pair)), pixel, updated);
+
+        // Count zero pixels from the frame's first pair
+        if (beat.first) begin
+          zero_running = 0;
+          zero_running_known = 1'b1;
+        end
+        zero_running += zero_pixels_of(pixel);
+        entry.zero_count = zero_running;
+        entry.zero_known = zero_running_known;
+
         entry.gap = 1'b0;
         entry.pixel = pixel;
         entry.state = updated;
@@ -371,6 +399,7 @@
         state_discarded++;
       end
       default: begin
+        zero_running_known = 1'b0;
         if (!last_pushed_gap) begin
           entry.gap = 1'b1;
           entry.serial = beat.serial;
@@ -465,7 +494,12 @@
             tracked_pixel_outputs++;
           end
           latency = cycle - 1 - entry.accept_cycle;
-          $display("LATENCY pix_out pair %0d admitted %0d cycles %0d", entry.serial, entry.accept_cycle, latency);
+          if (log_latency) begin
+            $display("LATENCY pix_out pair %0d admitted %0d cycles %0d", entry.serial, entry.accept_cycle, latency);
+          end
+          if (entry.frame_end) begin
+            frame_end_pixel_output = pixel_outputs;
+          end
           if (pix_out_tdata !== entry.pixel) begin
             fail($sformatf("pix_out pair of state word %0d: %08h, expected %08h", entry.serial, pix_out_tdata,
                            entry.pixel));
@@ -547,8 +581,10 @@
               end
             end
           end
-          $display("LATENCY st_out pair %0d admitted %0d cycles %0d ready %0d", entry.serial, entry.accept_cycle,
-                   latency, strict);
+          if (log_latency) begin
+            $display("LATENCY st_out pair %0d admitted %0d cycles %0d ready %0d", entry.serial, entry.accept_cycle,
+                     latency, strict);
+          end
           state_latency_checked++;
           if (strict) begin
             state_latency_strict++;
@@ -584,6 +620,17 @@
             if (entry.frame_end) begin
               frames_expected++;
               frame_end_edge = cycle;
+              zero_frame_count[frames_expected] = entry.zero_count;
+              zero_frame_known[frames_expected] = entry.zero_known;
+              zero_last_count = entry.zero_count;
+              zero_last_known = entry.zero_known;
+              zero_done_cycle = cycle;
+              frame_done_pixel_output = pixel_outputs;
+              if (entry.zero_known) begin
+                note($sformatf("frame %0d ended, %0d zero pixels", frames_expected, entry.zero_count));
+              end else begin
+                note($sformatf("frame %0d ended, zero pixels unknown after a framing error", frames_expected));
+              end
             end
             if (tracked_serial >= 0 && entry.serial >= tracked_serial) begin
               tracked_state_outputs++;
@@ -660,6 +707,23 @@
   real ahb_done_time = -1.0;
   int ahb_last_waits = 0;
 
+  // Read data must hold through the last cycle of the data phase, up to the edge where a master
+  // samples it. The master reads it mid-cycle, before the next address phase is driven, so this
+  // catches read data that follows the next transfer's address.
+  logic [31:0] ahb_read_data = '0;
+  logic [15:0] ahb_read_address = '0;
+  bit ahb_read_pending = 1'b0;
+
+  always @(posedge hclk) begin
+    if (ahb_read_pending) begin
+      ahb_read_pending = 1'b0;
+      if (hrdata !== ahb_read_data) begin
+        fail($sformatf("read of %04h: hrdata %08h mid-cycle became %08h at the end of the data phase",
+                       ahb_read_address, ahb_read_data, hrdata));
+      end
+    end
+  end
+
   task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             input logic [2:0] size, output logic [31:0] rdata, output bit error,
                             output bit aborted, input bit immediate = 1'b0);
@@ -726,6 +790,11 @@
       @(negedge hclk);
     end
     ahb_last_waits = waits;
+    if (!write && !aborted) begin
+      ahb_read_data = rdata;
+      ahb_read_address = address;
+      ahb_read_pending = 1'b1;
+    end
     if (error && !write && rdata !== '0) begin
       fail($sformatf("ERROR read of %04h returned %08h, not 0", address, rdata));
     end
@@ -817,6 +886,9 @@
       waits++;
     end
     rdata = hrdata;
+    ahb_read_data = rdata;
+    ahb_read_address = read_address;
+    ahb_read_pending = 1'b1;
     if (hresp || !hreadyout) begin
       fail($sformatf("read of %04h after a write in wait states did not end OKAY", read_address));
     end
@@ -870,6 +942,156 @@
     fail($sformatf("register %04h %s reads %08h, expected %08h", address, what, data, expected));
   endtask
 
+  // ZERO_PIXELS value that a frame number must read
+  function automatic logic [31:0] zero_expected(input longint frame);
+    if (frame == 0) begin
+      return 32'h0;
+    end
+    return zero_pixels_value(frame, zero_frame_count[frame]);
+  endfunction
+
+  // ZERO_PIXELS against the count of the frame that its FRAME field names
+  function automatic void check_zero_value(input longint frame, input logic [31:0] value, input string what);
+    zero_checks++;
+    if (frame > zero_frames_read) begin
+      zero_frames_read = frame;
+    end
+
+    // Compare the last frame where framing errors leave the frame numbers open
+    if (!check_frames) begin
+      if (zero_last_known && value[24:0] != 25'(zero_last_count)) begin
+        fail($sformatf("ZERO_PIXELS %s reads %08h, COUNT %0d, expected %0d for the last frame", what, value,
+                       value[24:0], zero_last_count));
+      end
+      return;
+    end
+
+    if (frame == 0) begin
+      if (value !== 32'h0) begin
+        fail($sformatf("ZERO_PIXELS %s reads %08h with no frame counted, expected 0", what, value));
+      end
+    end else if (!zero_frame_count.exists(frame)) begin
+      fail($sformatf("ZERO_PIXELS %s names frame %0d, but only %0d frames ended on st_out", what, frame,
+                     frames_expected));
+    end else begin
+      zero_frame_checked[frame] = 1'b1;
+      if (zero_frame_known[frame] && value !== zero_expected(frame)) begin
+        fail($sformatf("ZERO_PIXELS %s reads %08h (COUNT %0d, FRAME %0d), expected %08h for frame %0d", what, value,
+                       value[24:0], value[31:25], zero_expected(frame), frame));
+      end
+    end
+  endfunction
+
+  // FRAMES, ZERO_PIXELS and FRAMES back to back.
+  // Settled means that no frame is in flight, so FRAME must name the current FRAMES value.
+  task automatic read_zero_pixels(input string what, input bit settled);
+    logic [31:0] frames_earlier;
+    logic [31:0] value;
+    logic [31:0] frames_later;
+    longint frame;
+
+    if (settled) begin
+      while (cycle < zero_done_cycle + ZERO_SETTLE_CYCLES) begin
+        @(negedge clk);
+      end
+    end
+    read_register(ADDRESS_FRAMES, frames_earlier);
+    read_register(ADDRESS_ZERO_PIXELS, value);
+    read_register(ADDRESS_FRAMES, frames_later);
+    if (frames_later < frames_earlier || frames_later > frames_earlier + 1) begin
+      fail($sformatf("FRAMES reads %08h then %08h around a ZERO_PIXELS read %s", frames_earlier, frames_later, what));
+      return;
+    end
+    if (settled && (frames_later != frames_earlier || value[31:25] != frames_later[6:0])) begin
+      fail($sformatf("ZERO_PIXELS %s reads %08h with FRAMES %0d then %0d, expected FRAME %0d", what, value,
+                     frames_earlier, frames_later, frames_later[6:0]));
+      return;
+    end
+    if (value[31:25] == frames_earlier[6:0]) begin
+      frame = longint'(frames_earlier);
+    end else if (value[31:25] == frames_later[6:0]) begin
+      frame = longint'(frames_later);
+    end else begin
+      fail($sformatf("ZERO_PIXELS %s reads %08h, FRAME %0d matches neither FRAMES read (%0d, %0d)", what, value,
+                     value[31:25], frames_earlier, frames_later));
+      return;
+    end
+    check_zero_value(frame, value, what);
+  endtask
+
+  // Run every ZERO_PIXELS check in one process. Verilator copies a task that waits into each caller,
+  // and the wait steps below have many callers.
+  bit zero_request = 1'b0;
+  string zero_request_what = "";
+  bit zero_request_settled = 1'b0;
+
+  initial begin
+    forever begin
+      wait (zero_request);
+      read_zero_pixels(zero_request_what, zero_request_settled);
+      zero_request = 1'b0;
+    end
+  end
+
+  task automatic check_zero_pixels(input string what, input bit settled = 1'b0);
+    zero_request_what = what;
+    zero_request_settled = settled;
+    zero_request = 1'b1;
+    wait (!zero_request);
+  endtask
+
+  // Check a frame that has ended, once the event has had time to cross
+  function automatic bit zero_check_due();
+    return zero_service && check_frames && hresetn && zero_frames_read < longint'(frames_expected)
+           && cycle >= zero_done_cycle + ZERO_SETTLE_CYCLES;
+  endfunction
+
+  task automatic service_zero_check();
+    if (zero_check_due()) begin
+      check_zero_pixels("after a frame");
+      if (zero_frames_read < longint'(frames_expected)) begin
+        zero_done_cycle = cycle;
+      end
+    end
+  endtask
+
+  // Frames that ended without a ZERO_PIXELS check
+  function automatic void check_every_frame(input string what, input longint spare_after);
+    int missing;
+    longint first_missing;
+    missing = 0;
+    first_missing = 0;
+    for (longint frame = 1; frame <= longint'(frames_expected); frame++) begin
+      if (!zero_frame_checked.exists(frame) && !(frame == longint'(frames_expected) && frame > spare_after)) begin
+        if (missing == 0) begin
+          first_missing = frame;
+        end
+        missing++;
+      end
+    end
+    if (check_frames && missing != 0) begin
+      fail($sformatf("%s: ZERO_PIXELS was never read for %0d of %0d frames, first frame %0d", what, missing,
+                     frames_expected, first_missing));
+    end
+  endfunction
+
+  // Fabric reset clears FRAMES and ZERO_PIXELS.
+  // The last frame is spared when it ended so shortly before that its event may be lost.
+  function automatic void restart_frame_count();
+    if (cycle - zero_done_cycle < 400) begin
+      check_every_frame("before a fabric reset", longint'(frames_expected) - 1);
+    end else begin
+      check_every_frame("before a fabric reset", longint'(frames_expected));
+    end
+    frames_expected = 0;
+    zero_frame_count.delete();
+    zero_frame_known.delete();
+    zero_frame_checked.delete();
+    zero_frames_read = 0;
+    zero_last_count = 0;
+    zero_last_known = 1'b1;
+  endfunction
+
   // Parameter entry write
   task automatic write_entry(input int class_index, input int region, input logic [63:0] entry);
     write_register(param_address(class_index, region, 0), entry[31:0]);
@@ -928,6 +1150,10 @@
       CASE_FULL_SCALE_H_ZERO: begin
         return make_entry(16'hFFFF, 0, 16'hFFFF, 16'hFFFF);
       end
+      CASE_DARK: begin
+        return make_entry($urandom_range(65535), $urandom_range(1, 65535), $urandom_range(16'hC000, 16'hFFFF),
+                          16'hFFFF);
+      end
       default: begin
         return random_entry();
       end
@@ -977,6 +1203,9 @@
       CASE_NEGATIVE_FREE: begin
         return 16'($urandom_range(30000, 65535));
       end
+      CASE_DARK: begin
+        return 16'($urandom_range(12000));
+      end
       default: begin
         case ($urandom_range(19))
           0: return 16'h0000;
@@ -1013,6 +1242,9 @@
       CASE_FULL_SCALE, CASE_FULL_SCALE_H_ZERO: begin
         return $urandom_range(1) == 0 ? 16'hFFFF : 16'($urandom());
       end
+      CASE_DARK: begin
+        return 16'($urandom_range(16'h8000, 16'hFFFF));
+      end
       default: begin
       end
     endcase
@@ -1027,7 +1259,8 @@
   pixel_beat_t stage_pixels [$];
   state_beat_t stage_states [$];
 
-  task automatic build_frame(input int first_row, input int row_count, input bit hold_start);
+  // Stage one row of a frame
+  task automatic stage_row(input int first_row, input int row_offset, input int row_count, input bit hold_start);
     pixel_beat_t pixel_beat;
     state_beat_t state_beat;
     arithmetic_case_t kind;
@@ -1035,44 +1268,49 @@
     int region;
     logic [95:0] occupancy;
 
+    row = (first_row + row_offset) % ROWS;
+    for (int pair = 0; pair < ROW_PAIRS; pair++) begin
+      region = region_of(row, pair);
+      kind = region_case[region];
+      for (int lane = 0; lane < 2; lane++) begin
+        pixel_beat.data[16*lane +: 16] = make_raw(kind, pair, lane);
+        for (int class_index = 0; class_index < CLASSES; class_index++) begin
+          occupancy[48*lane+16*class_index +: 16] = make_occupancy(kind, class_index,
+                                                                   param_shadow[class_index][region]);
+        end
+      end
+      pixel_beat.user = (row_offset == 0 && pair == 0);
+      pixel_beat.last = (pair == ROW_PAIRS - 1);
+      pixel_beat.hold_for_state = hold_start && pixel_beat.user;
+      pixel_beat.wait_serial = -1;
+      pixel_beat.not_before = 0;
+      pixel_beat.probe = 1'b0;
+      state_beat.data = occupancy;
+      state_beat.user = pixel_beat.user;
+      state_beat.last = pixel_beat.last;
+      state_beat.role = ROLE_ADMIT;
+      state_beat.raw = pixel_beat.data;
+      state_beat.row = row;
+      state_beat.pair = pair;
+      state_beat.first = pixel_beat.user;
+      state_beat.row_end = pixel_beat.last;
+      state_beat.frame_end = pixel_beat.last && row_offset == row_count - 1;
+      state_beat.serial = next_serial;
+      state_beat.not_before = 0;
+      state_beat.probe = 1'b0;
+      state_beat.gap_after = 1'b0;
+      next_serial++;
+      stage_pixels.push_back(pixel_beat);
+      stage_states.push_back(state_beat);
+    end
+  endtask
+
+  // Stage a whole frame
+  task automatic build_frame(input int first_row, input int row_count, input bit hold_start);
     stage_pixels.delete();
     stage_states.delete();
     for (int row_offset = 0; row_offset < row_count; row_offset++) begin
-      row = (first_row + row_offset) % ROWS;
-      for (int pair = 0; pair < ROW_PAIRS; pair++) begin
-        region = region_of(row, pair);
-        kind = region_case[region];
-        for (int lane = 0; lane < 2; lane++) begin
-          pixel_beat.data[16*lane +: 16] = make_raw(kind, pair, lane);
-          for (int class_index = 0; class_index < CLASSES; class_index++) begin
-            occupancy[48*lane+16*class_index +: 16] = make_occupancy(kind, class_index,
-                                                                     param_shadow[class_index][region]);
-          end
-        end
-        pixel_beat.user = (row_offset == 0 && pair == 0);
-        pixel_beat.last = (pair == ROW_PAIRS - 1);
-        pixel_beat.hold_for_state = hold_start && pixel_beat.user;
-        pixel_beat.wait_serial = -1;
-        pixel_beat.not_before = 0;
-        pixel_beat.probe = 1'b0;
-        state_beat.data = occupancy;
-        state_beat.user = pixel_beat.user;
-        state_beat.last = pixel_beat.last;
-        state_beat.role = ROLE_ADMIT;
-        state_beat.raw = pixel_beat.data;
-        state_beat.row = row;
-        state_beat.pair = pair;
-        state_beat.first = pixel_beat.user;
-        state_beat.row_end = pixel_beat.last;
-        state_beat.frame_end = pixel_beat.last && row_offset == row_count - 1;
-        state_beat.serial = next_serial;
-        state_beat.not_before = 0;
-        state_beat.probe = 1'b0;
-        state_beat.gap_after = 1'b0;
-        next_serial++;
-        stage_pixels.push_back(pixel_beat);
-        stage_states.push_back(state_beat);
-      end
+      stage_row(first_row, row_offset, row_count, hold_start);
     end
   endtask
 
@@ -1153,7 +1391,20 @@
   // Scenario steps
 
   task automatic wait_cycles(input int count);
-    repeat (count) @(negedge clk);
+    int left;
+    longint start;
+    left = count;
+    while (left > 0) begin
+      if (left >= 100 && zero_check_due()) begin
+        start = cycle;
+        service_zero_check();
+        @(negedge clk);
+        left -= int'(cycle - start);
+      end else begin
+        @(negedge clk);
+        left--;
+      end
+    end
   endtask
 
   // Pairs admitted and not yet out, or beats not yet sent
@@ -1170,11 +1421,26 @@
   // Wait until every beat was sent and every admitted pair has left both outputs
   task automatic wait_drained(input int limit, input string what, input bit all_sent = 1'b1);
     int waited;
+    longint start;
     waited = 0;
     while (busy_traffic(all_sent) && waited < limit) begin
+      if (zero_check_due()) begin
+        start = cycle;
+        service_zero_check();
+        waited += int'(cycle - start);
+      end
       @(negedge clk);
       waited++;
     end
+
+    // Check the last frame once its event has crossed
+    for (int attempt = 0; attempt < 4 && zero_service && check_frames && hresetn
+                          && zero_frames_read < longint'(frames_expected); attempt++) begin
+      while (!zero_check_due()) begin
+        @(negedge clk);
+      end
+      service_zero_check();
+    end
     if (busy_traffic(all_sent)) begin
       fail($sformatf("%s: not drained after %0d cycles (%0d outputs missing, %0d pixel and %0d state beats unsent)",
                      what, limit, pending_pairs(), pixel_queue.size(), state_queue.size()));
@@ -1184,8 +1450,14 @@
   // Wait until a count of pairs was admitted
   task automatic wait_admitted(input longint count, input int limit, input string what);
     int waited;
+    longint start;
     waited = 0;
     while (state_admitted < count && waited < limit) begin
+      if (zero_check_due()) begin
+        start = cycle;
+        service_zero_check();
+        waited += int'(cycle - start);
+      end
       @(negedge clk);
       waited++;
     end
@@ -1211,6 +1483,7 @@
       fail($sformatf("%s: tready still high with ENABLE cleared (st_in %0d, pix_in %0d)", what, st_in_tready,
                      pix_in_tready));
     end
+    check_zero_pixels({"with ENABLE cleared at ", what}, 1'b1);
   endtask
 
   // Both resets from time zero
@@ -1246,6 +1519,8 @@
       wait_register(ADDRESS_FRAMES, 32'(frames_expected), 10, "frames completed on st_out");
       check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "at the end of the run");
     end
+    check_zero_pixels("at the end of the run", 1'b1);
+    check_every_frame("end of run", longint'(frames_expected));
     while (expect_pixel.size() != 0 && expect_pixel[0].gap) begin
       void'(expect_pixel.pop_front());
     end
@@ -1258,6 +1533,7 @@
     note($sformatf("admitted %0d, discarded %0d, pix_out %0d, st_out %0d, loose %0d, latency checked %0d (%0d strict)",
                    state_admitted, state_discarded, pixel_outputs, state_outputs, loose_outputs,
                    state_latency_checked, state_latency_strict));
+    note($sformatf("ZERO_PIXELS read and checked %0d times", zero_checks));
     if (failures != 0) begin
       $display("BENCH FAIL [%s] %0d checks failed", test_name, failures);
       $error("bench failures");
@@ -1605,6 +1881,7 @@
     check_register(ADDRESS_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, {"FRAME_ERROR after ", what});
     write_register(ADDRESS_STATUS, STATUS_FRAME_ERROR);
     check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "FRAME_ERROR after clearing");
+    check_zero_pixels({"after the clean frame that follows ", what}, 1'b1);
   endtask
 
   task automatic run_framing();
@@ -2005,10 +2282,12 @@
   end
 
   // Core reset at its minimum length from random traffic
-  task automatic core_reset_pulse(input int regions [$]);
+  task automatic core_reset_pulse(input int regions [$], input bit read_zero_first = 1'b0);
     logic [31:0] data;
+    logic [31:0] zero_before;
     bit seen;
     pause_sources();
+    zero_before = zero_expected(longint'(frames_expected));
     note("rst_n asserted for 32 ns");
     reset_window = 1'b1;
     #($urandom_range(0, 3999) * 1ps);
@@ -2025,6 +2304,13 @@
     wait (!core_reset_active);
 
     // Access in the first cycle after rst_n rises
+    if (read_zero_first) begin
+      read_register(ADDRESS_ZERO_PIXELS, data, 1'b0, SIZE_WORD, 1'b1);
+      if (data !== zero_before) begin
+        fail($sformatf("ZERO_PIXELS reads %08h in the first cycle after rst_n, expected %08h as before it", data,
+                       zero_before));
+      end
+    end
     read_register(ADDRESS_CTRL, data, 1'b0, SIZE_WORD, 1'b1);
     if (data[0]) begin
       fail("ENABLE still set after a core reset");
@@ -2039,6 +2325,7 @@
     wait_status(STATUS_CORE_RESET | STATUS_BUSY, 32'h0, 50, "CORE_RESET and BUSY low after rst_n");
     check_register(ADDRESS_CTRL, 32'h0, '1, "after the core reset");
     wait_register(ADDRESS_FRAMES, 32'(frames_expected), 10, "across the core reset");
+    check_zero_pixels("across the core reset", 1'b1);
     check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "after the core reset");
     wait_cycles(10);
     if (st_in_tready || pix_in_tready || st_out_tvalid || pix_out_tvalid) begin
@@ -2060,6 +2347,7 @@
     // No event from the power-up reset, at once and after the parameter load
     note("FRAMES and FRAME_ERROR after the power-up reset");
     check_register(ADDRESS_FRAMES, 32'h0, '1, "after the power-up reset");
+    check_register(ADDRESS_ZERO_PIXELS, 32'h0, '1, "after the power-up reset");
     check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "after the power-up reset");
     window_regions(32, 1, regions);
     load_regions(regions, random_cases);
@@ -2092,6 +2380,7 @@
     fabric_reset_pulse(1'b0);
     wait_cycles(100);
     check_register(ADDRESS_FRAMES, 32'h0, '1, "after a fabric reset alone");
+    check_register(ADDRESS_ZERO_PIXELS, 32'h0, '1, "after a fabric reset alone");
     check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "after a fabric reset alone");
   endtask
 
@@ -2201,6 +2490,7 @@
       what = $sformatf("a frame_end word accepted on st_out %0d edges before the stream outputs fell", measured);
       note(what);
       wait_register(ADDRESS_FRAMES, frames_before + 1, 10, {"after ", what});
+      check_zero_pixels({"after ", what}, 1'b1);
     end
   endtask
 
@@ -2323,7 +2613,7 @@
   task automatic fabric_reset_pulse(input bit with_core);
     @(negedge hclk);
     hresetn = 1'b0;
-    frames_expected = 0;
+    restart_frame_count();
     if (with_core) begin
       rst_n = 1'b0;
     end
@@ -2344,6 +2634,7 @@
     check_register(ADDRESS_CTRL, 32'h0, '1, what);
     check_register(ADDRESS_WINDOW, WINDOW_RESET, '1, what);
     check_register(ADDRESS_FRAMES, 32'h0, '1, what);
+    check_register(ADDRESS_ZERO_PIXELS, 32'h0, '1, what);
     check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, what);
   endtask
 
@@ -2391,7 +2682,7 @@
           #(step * step_ns);
           if (fabric) begin
             hresetn = 1'b0;
-            frames_expected = 0;
+            restart_frame_count();
           end else begin
             rst_n = 1'b0;
           end
@@ -2552,6 +2843,7 @@
     check_register(ADDRESS_STATUS, 32'h0, '1, "STATUS");
     check_register(ADDRESS_WINDOW, WINDOW_RESET, '1, "WINDOW");
     check_register(ADDRESS_FRAMES, 32'h0, '1, "FRAMES");
+    check_register(ADDRESS_ZERO_PIXELS, 32'h0, '1, "ZERO_PIXELS");
 
     // Parameters for the frames below
     window_regions(0, 1, regions);
@@ -2566,6 +2858,8 @@
     write_register(ADDRESS_CTRL, 32'h1, 1'b1, SIZE_HALF);
     write_register(ADDRESS_CTRL, 32'h1, 1'b1, SIZE_DOUBLE);
     read_register(ADDRESS_ID, data, 1'b1, SIZE_HALF);
+    read_register(ADDRESS_ZERO_PIXELS + 16'h2, data, 1'b1);
+    read_register(ADDRESS_ZERO_PIXELS, data, 1'b1, SIZE_BYTE);
     write_register(param_address(0, 3, 0) + 16'h2, 32'hFFFF_FFFF, 1'b1);
     write_register(param_address(0, 3, 1), 32'hFFFF_FFFF, 1'b1, SIZE_BYTE);
     read_register(param_address(0, 3, 0), data, 1'b1, SIZE_HALF);
@@ -2574,7 +2868,7 @@
 
     // Unmapped addresses
     note("unmapped addresses");
-    unmapped = {16'h0014, 16'h0018, 16'h0100, 16'h3FFC, 16'h5800, 16'h5804, 16'h5FFC, 16'h6000, 16'h8000, 16'hFFFC};
+    unmapped = {16'h0018, 16'h001C, 16'h0100, 16'h3FFC, 16'h5800, 16'h5804, 16'h5FFC, 16'h6000, 16'h8000, 16'hFFFC};
     foreach (unmapped[index]) begin
       read_register(unmapped[index], data, 1'b1);
       write_register(unmapped[index], 32'h1, 1'b1);
@@ -2584,8 +2878,10 @@
     note("writes to read-only registers");
     write_register(ADDRESS_ID, 32'h0, 1'b1);
     write_register(ADDRESS_FRAMES, 32'h5, 1'b1);
+    write_register(ADDRESS_ZERO_PIXELS, 32'hFFFF_FFFF, 1'b1);
     check_register(ADDRESS_ID, ID_VALUE, '1, "after a write");
     check_register(ADDRESS_FRAMES, 32'h0, '1, "after a write");
+    check_register(ADDRESS_ZERO_PIXELS, 32'h0, '1, "after a write");
 
     // WINDOW row counts
     note("WINDOW row counts");
@@ -2652,6 +2948,8 @@
     queue_frames(0, 1, 2, 1'b1);
     wait_drained(10000, "two frames");
     wait_register(ADDRESS_FRAMES, 32'd2, 8, "after two frames");
+    write_register(ADDRESS_ZERO_PIXELS, ~zero_expected(2), 1'b1);
+    check_zero_pixels("after a refused write", 1'b1);
 
     // WINDOW and PARAM while BUSY
     note("WINDOW and PARAM while BUSY");
@@ -2668,6 +2966,10 @@
     wait_status(STATUS_BUSY, 32'h0, 100, "BUSY low");
     check_entry(1, 4);
     check_register(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd0}, '1, "after refused writes");
+    write_then_read(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd0}, ADDRESS_ZERO_PIXELS, data);
+    if (data !== zero_expected(2)) begin
+      fail($sformatf("ZERO_PIXELS read after a WINDOW write returned %08h, expected %08h", data, zero_expected(2)));
+    end
     keep_old_tail(40, 40, ROLE_DISCARD);
 
     // Accesses during a core reset
@@ -2681,6 +2983,7 @@
     write_register(param_address(1, 4, 0), 32'h1234_5678, 1'b1);
     read_register(param_address(1, 4, 0), data, 1'b1);
     check_register(ADDRESS_ID, ID_VALUE, '1, "during a core reset");
+    check_register(ADDRESS_ZERO_PIXELS, zero_expected(2), '1, "during a core reset");
     rst_n = 1'b1;
     wait_status(STATUS_CORE_RESET, 32'h0, 50, "CORE_RESET low");
     check_entry(1, 4);
@@ -2740,6 +3043,427 @@
     end
   endtask
 
+  // Zero-pixel count
+
+  localparam int ZERO_ROW = 64;
+  int zero_frames_built = 0;
+  int zero_crossings_after_frames = 0;
+  int zero_crossings_after_zero = 0;
+
+  // Place zero pixels at both ends of a staged frame: 0, 1 or 2 in its first and last pairs,
+  // and both pixels of a few pairs after the first, a number that changes from frame to frame.
+  // Raw 0xFFFF stays above any release sum, so those pixels never correct to 0.
+  task automatic shape_zero_frame(input int frame, input int fill);
+    int last;
+    int first_zeros;
+    int last_zeros;
+
+    last = stage_pixels.size() - 1;
+    first_zeros = frame % 3;
+    last_zeros = (frame + 1) % 3;
+    for (int lane = 0; lane < 2; lane++) begin
+      stage_pixels[0].data[16*lane +: 16] = lane < first_zeros ? 16'h0 : 16'hFFFF;
+      stage_pixels[last].data[16*lane +: 16] = lane < last_zeros ? 16'h0 : 16'hFFFF;
+    end
+    for (int pair = 1; pair < 16; pair++) begin
+      stage_pixels[pair].data = pair <= 4 + frame % 8 ? 32'h0 : 32'hFFFF_FFFF;
+    end
+
+    // Whole frames of zero or of bright pixels
+    if (fill == 1) begin
+      foreach (stage_pixels[index]) begin
+        stage_pixels[index].data = 32'h0;
+      end
+    end else if (fill == 2) begin
+      foreach (stage_pixels[index]) begin
+        stage_pixels[index].data = 32'hFFFF_FFFF;
+      end
+    end
+    foreach (stage_states[index]) begin
+      stage_states[index].raw = stage_pixels[index].data;
+    end
+  endtask
+
+  // Queue one-row frames with their zero pixels placed
+  task automatic queue_zero_frames(input int frames, input bit hold_start, input int fill = 0);
+    for (int index = 0; index < frames; index++) begin
+      build_frame(ZERO_ROW, 1, hold_start && index == 0);
+      shape_zero_frame(zero_frames_built, fill);
+      zero_frames_built++;
+      send_stage();
+    end
+  endtask
+
+  // Position of the next frame_end pair among the admitted pairs
+  function automatic int frame_end_position();
+    foreach (expect_state[index]) begin
+      if (!expect_state[index].gap && expect_state[index].frame_end) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Wait until the frame_end pair is admitted with at most lead pairs ahead of it on st_out
+  task automatic wait_frame_end_near(input int lead, input string what);
+    int position;
+    int waited;
+    waited = 0;
+    position = frame_end_position();
+    while ((position < 0 || position > lead) && waited < 6000) begin
+      @(negedge clk);
+      waited++;
+      position = frame_end_position();
+    end
+    if (position < 0 || position > lead) begin
+      fail($sformatf("%s: no frame_end pair came within %0d pairs of st_out", what, lead));
+    end
+  endtask
+
+  // Alternate FRAMES and ZERO_PIXELS reads back to back across one frame end.
+  // Each ZERO_PIXELS read must name the frame of the FRAMES read just before or just after it.
+  task automatic read_across_frame_end(input int lead, input bit zero_first);
+    logic [31:0] value [$];
+    bit is_frames [$];
+    logic [31:0] data;
+    longint target;
+    longint frame_before;
+    longint frame_after;
+    longint frame;
+    int crossing;
+
+    target = longint'(frames_expected) + 1;
+    wait_frame_end_near(lead, $sformatf("frame %0d", target));
+
+    // Reads
+    for (int index = 0; index < 21; index++) begin
+      if ((index % 2 == 0) == zero_first) begin
+        read_register(ADDRESS_ZERO_PIXELS, data);
+        is_frames.push_back(1'b0);
+      end else begin
+        read_register(ADDRESS_FRAMES, data);
+        is_frames.push_back(1'b1);
+      end
+      value.push_back(data);
+    end
+    if (!is_frames[is_frames.size() - 1]) begin
+      read_register(ADDRESS_FRAMES, data);
+      is_frames.push_back(1'b1);
+      value.push_back(data);
+    end
+
+    // FRAMES must count the frame within the reads
+    if (is_frames[0] && longint'(value[0]) != target - 1) begin
+      fail($sformatf("frame %0d: first FRAMES read is %0d, expected %0d", target, value[0], target - 1));
+    end
+    if (longint'(value[value.size() - 1]) != target) begin
+      fail($sformatf("frame %0d: FRAMES reads %0d after the frame end, expected %0d", target,
+                     value[value.size() - 1], target));
+      return;
+    end
+
+    // Each ZERO_PIXELS read against its neighbours
+    crossing = -1;
+    frame_before = target - 1;
+    for (int index = 0; index < value.size(); index++) begin
+      if (is_frames[index]) begin
+        if (longint'(value[index]) < frame_before || longint'(value[index]) > target) begin
+          fail($sformatf("frame %0d: FRAMES read %0d reads %0d", target, index, value[index]));
+        end
+        if (crossing < 0 && longint'(value[index]) == target) begin
+          crossing = index;
+        end
+        frame_before = longint'(value[index]);
+      end else begin
+        frame_after = longint'(value[index + 1]);
+        if (value[index][31:25] == 7'(frame_before)) begin
+          frame = frame_before;
+        end else if (value[index][31:25] == 7'(frame_after)) begin
+          frame = frame_after;
+        end else begin
+          fail($sformatf("frame %0d: ZERO_PIXELS read %0d reads %08h, FRAME %0d, between FRAMES %0d and %0d", target,
+                         index, value[index], value[index][31:25], frame_before, frame_after));
+          continue;
+        end
+        if (crossing < 0 && frame == target) begin
+          crossing = index;
+        end
+        check_zero_value(frame, value[index], $sformatf("read %0d across the end of frame %0d", index, target));
+      end
+    end
+
+    // Which read saw the new frame first
+    if (crossing <= 0) begin
+      fail($sformatf("frame %0d: the reads did not cross the frame end", target));
+    end else if (is_frames[crossing]) begin
+      zero_crossings_after_zero++;
+      note($sformatf("frame %0d counted between a ZERO_PIXELS read and a FRAMES read", target));
+    end else begin
+      zero_crossings_after_frames++;
+      note($sformatf("frame %0d counted between a FRAMES read and a ZERO_PIXELS read", target));
+    end
+  endtask
+
+  // Every readable register back to back with ZERO_PIXELS, while nothing is in flight
+  task automatic read_around_zero_pixels();
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [15:0] order [$];
+    logic [31:0] values [$];
+
+    expected = zero_expected(longint'(frames_expected));
+    order = {ADDRESS_ID, ADDRESS_ZERO_PIXELS, ADDRESS_CTRL, ADDRESS_ZERO_PIXELS, ADDRESS_STATUS, ADDRESS_ZERO_PIXELS,
+             ADDRESS_WINDOW, ADDRESS_ZERO_PIXELS, ADDRESS_FRAMES, ADDRESS_ZERO_PIXELS, ADDRESS_ZERO_PIXELS,
+             param_address(0, 1, 0), ADDRESS_ZERO_PIXELS, ADDRESS_ID};
+    values = {ID_VALUE, expected, 32'h0, expected, 32'h0, expected, 32'({13'd1, 4'b0, 12'(ZERO_ROW)}), expected,
+              32'(frames_expected), expected, expected, param_shadow[0][1][31:0], expected, ID_VALUE};
+    foreach (order[index]) begin
+      read_register(order[index], data);
+      if (data !== values[index]) begin
+        fail($sformatf("read %0d of %04h in a back-to-back sequence returned %08h, expected %08h", index, order[index],
+                       data, values[index]));
+      end
+    end
+  endtask
+
+  task automatic run_zero_pixels();
+    int regions [$];
+    arithmetic_case_t kinds [$];
+    logic [31:0] data;
+    longint target;
+    int frame;
+
+    watchdog_ns = 120000.0;
+
+    // Reset value, version and refused write
+    note("ZERO_PIXELS at reset, ID version 2 and a refused write");
+    check_register(ADDRESS_ID, ID_VALUE, '1, "ID");
+    check_register(ADDRESS_ZERO_PIXELS, 32'h0, '1, "at reset");
+    write_register(ADDRESS_ZERO_PIXELS, 32'h0123_4567, 1'b1);
+    check_zero_pixels("after a refused write at reset", 1'b1);
+
+    // Half the regions dark, so that many pixels correct to 0
+    window_regions(ZERO_ROW, 1, regions);
+    for (int column = 0; column < 16; column++) begin
+      kinds.push_back(column % 2 == 0 ? CASE_DARK : CASE_RANDOM);
+    end
+    load_regions(regions, kinds);
+
+    // One-row frames back to back with reads across each frame end.
+    // Where a frame end falls among the reads depends on the clock phases, so read across ten frame
+    // ends and more until one has fallen on each side of a ZERO_PIXELS read.
+    note("one-row frames back to back, reads across each frame end");
+    queue_zero_frames(2, 1'b1);
+    start_window(ZERO_ROW, 1);
+    zero_service = 1'b0;
+    frame = 1;
+    while (frame <= 10 || ((zero_crossings_after_frames == 0 || zero_crossings_after_zero == 0) && frame <= 20)) begin
+      queue_zero_frames(1, 1'b0);
+      read_across_frame_end(3 + (frame * 7) % 14, frame % 2 == 1);
+      frame++;
+    end
+    note($sformatf("frame ends between FRAMES and ZERO_PIXELS reads: %0d, between ZERO_PIXELS and FRAMES reads: %0d",
+                   zero_crossings_after_frames, zero_crossings_after_zero));
+    if (zero_crossings_after_frames == 0 || zero_crossings_after_zero == 0) begin
+      fail("no frame end fell on each side of a ZERO_PIXELS read");
+    end
+
+    // Frames of no zero and of all zero pixels after the next two
+    queue_zero_frames(1, 1'b0, 2);
+    queue_zero_frames(1, 1'b0, 1);
+    queue_zero_frames(1, 1'b0);
+
+    // st_out stall over a frame end, while the next frame's first pairs leave on pix_out
+    note("st_out stalled over a frame end");
+    target = longint'(frames_expected) + 1;
+    wait_frame_end_near(3, "stall");
+    if (frame_end_position() < 1) begin
+      fail("the stall began after the frame_end word was accepted");
+    end
+    stall_remaining = 80;
+    wait_cycles(30);
+    check_zero_pixels("during the stall over a frame end");
+    if (zero_frames_read != target - 1) begin
+      fail($sformatf("ZERO_PIXELS names frame %0d during the stall, expected %0d", zero_frames_read, target - 1));
+    end
+    while (longint'(frames_expected) < target) begin
+      @(negedge clk);
+    end
+    note($sformatf("%0d pairs left pix_out after the frame_end pair and before its st_out word was accepted",
+                   frame_done_pixel_output - frame_end_pixel_output));
+    if (frame_done_pixel_output - frame_end_pixel_output < 8) begin
+      fail("fewer than 8 pairs of the next frame left pix_out during the stall");
+    end
+    check_zero_pixels("after the stall over a frame end", 1'b1);
+
+    // Let the frames of no zero and all zero pixels end, then stop in the frame after them
+    zero_service = 1'b1;
+    wait_admitted(state_admitted + 3 * ROW_PAIRS + 900, 10000, "frames of no zero and all zero pixels");
+
+    // ENABLE cleared mid-frame: the frame is never reported
+    note("ENABLE cleared mid-frame");
+    disable_and_drain("ENABLE cleared mid-frame");
+    read_around_zero_pixels();
+    keep_old_tail(100, 40, ROLE_DISCARD);
+    queue_zero_frames(1, 1'b1);
+    write_register(ADDRESS_CTRL, 32'h1);
+    wait_drained(8000, "frame after ENABLE");
+
+    // Core reset mid-frame, ZERO_PIXELS read in the first cycle after it
+    note("rst_n mid-frame, ZERO_PIXELS read in the first cycle after it");
+    queue_zero_frames(2, 1'b0);
+    wait_admitted(state_admitted + ROW_PAIRS + 700, 8000, "before the core reset");
+    core_reset_pulse(regions, 1'b1);
+    queue_zero_frames(1, 1'b1);
+    write_register(ADDRESS_CTRL, 32'h1);
+    wait_drained(8000, "frame after the core reset");
+
+    // Core reset at once after a frame_end word is accepted, with its event still crossing
+    note("rst_n in the cycle after a frame_end word is accepted");
+    queue_zero_frames(1, 1'b0);
+    target = longint'(frames_expected) + 1;
+    zero_service = 1'b0;
+    while (longint'(frames_expected) < target) begin
+      @(negedge clk);
+    end
+    reset_window = 1'b1;
+    rst_n = 1'b0;
+    #32;
+    rst_n = 1'b1;
+    read_register(ADDRESS_ZERO_PIXELS, data, 1'b0, SIZE_WORD, 1'b1);
+    if (data !== zero_expected(target)) begin
+      fail($sformatf("ZERO_PIXELS reads %08h in the first cycle after rst_n, expected %08h for frame %0d", data,
+                     zero_expected(target), target));
+    end
+    expect_pixel.delete();
+    expect_state.delete();
+    last_pushed_gap = 1'b0;
+    reset_window = 1'b0;
+    zero_service = 1'b1;
+    wait_status(STATUS_CORE_RESET | STATUS_BUSY, 32'h0, 50, "CORE_RESET low after rst_n");
+    wait_register(ADDRESS_FRAMES, 32'(frames_expected), 10, "after a core reset at a frame end");
+    check_zero_pixels("after a core reset at a frame end", 1'b1);
+
+    // Fabric reset mid-frame, ZERO_PIXELS read in the first cycle after it
+    note("hresetn mid-frame, ZERO_PIXELS read in the first cycle after it");
+    queue_zero_frames(1, 1'b1);
+    write_register(ADDRESS_CTRL, 32'h1);
+    wait_admitted(state_admitted + 900, 8000, "before the fabric reset");
+    pause_sources();
+    fabric_reset_pulse(1'b0);
+    read_register(ADDRESS_ZERO_PIXELS, data, 1'b0, SIZE_WORD, 1'b1);
+    if (data !== 32'h0) begin
+      fail($sformatf("ZERO_PIXELS reads %08h in the first cycle after hresetn, expected 0", data));
+    end
+    check_cleared("after hresetn mid-frame");
+    wait_drained(4000, "drain after hresetn", 1'b0);
+    wait_status(STATUS_BUSY, 32'h0, 100, "BUSY low after hresetn");
+    keep_old_tail(50, 50, ROLE_DISCARD);
+    state_pause = 1'b0;
+    pixel_pause = 1'b0;
+
+    // Frames counted again from 1
+    note("two frames after the fabric reset");
+    queue_zero_frames(2, 1'b1);
+    start_window(ZERO_ROW, 1);
+    wait_drained(12000, "frames after hresetn");
+
+    // Fabric reset at once after a frame_end word is accepted
+    note("hresetn in the cycle after a frame_end word is accepted");
+    queue_zero_frames(1, 1'b0);
+    target = longint'(frames_expected) + 1;
+    zero_service = 1'b0;
+    while (longint'(frames_expected) < target) begin
+      @(negedge clk);
+    end
+    fabric_reset_pulse(1'b0);
+    read_register(ADDRESS_ZERO_PIXELS, data, 1'b0, SIZE_WORD, 1'b1);
+    if (data !== 32'h0) begin
+      fail($sformatf("ZERO_PIXELS reads %08h in the first cycle after hresetn at a frame end, expected 0", data));
+    end
+    zero_service = 1'b1;
+    check_cleared("after hresetn at a frame end");
+    disable_and_drain("zero pixels end");
+  endtask
+
+  // Feed frames a row at a time, so that a whole panel never sits in the queues
+  task automatic feed_frames(input int first_row, input int row_count, input int frames, input bit zero_raw);
+    for (int frame = 0; frame < frames; frame++) begin
+      for (int row_offset = 0; row_offset < row_count; row_offset++) begin
+        while (state_queue.size() > 2 * ROW_PAIRS) begin
+          @(negedge clk);
+        end
+        stage_pixels.delete();
+        stage_states.delete();
+        stage_row(first_row, row_offset, row_count, frame == 0);
+        if (zero_raw) begin
+          foreach (stage_pixels[index]) begin
+            stage_pixels[index].data = 32'h0;
+            stage_states[index].raw = 32'h0;
+          end
+        end
+        send_stage();
+        if (row_count > 1 && row_offset % 256 == 255) begin
+          note($sformatf("%0d rows queued", row_offset + 1));
+        end
+      end
+    end
+  endtask
+
+  // Wait for a frame count, checking each frame as it ends
+  task automatic wait_frames(input int count, input longint limit, input string what);
+    longint waited;
+    waited = 0;
+    while (frames_expected < count && waited < limit) begin
+      if (zero_check_due()) begin
+        service_zero_check();
+      end
+      @(negedge clk);
+      waited++;
+    end
+    if (frames_expected < count) begin
+      fail($sformatf("%s: %0d of %0d frames ended", what, frames_expected, count));
+    end
+  endtask
+
+  // Full count range: FRAME wraps, then a 4,096-row frame of zero pixels counts 2^24
+  task automatic run_zero_full();
+    int regions [$];
+    int short_frames;
+    logic [31:0] expected;
+
+    watchdog_ns = 12000000.0;
+    log_latency = 1'b0;
+    short_frames = 130;
+    window_regions(0, ROWS, regions);
+    load_regions(regions, random_cases);
+
+    // One-row frames past the FRAME wrap at 128
+    note($sformatf("%0d one-row frames", short_frames));
+    fork
+      feed_frames(0, 1, short_frames, 1'b0);
+    join_none
+    start_window(0, 1);
+    wait_frames(short_frames, 400000, "one-row frames");
+    disable_and_drain("one-row frames");
+
+    // One frame of the whole panel, every pixel 0
+    note("4096-row frame of zero pixels");
+    fork
+      feed_frames(0, ROWS, 1, 1'b1);
+    join_none
+    start_window(0, ROWS);
+    wait_frames(short_frames + 1, 9000000, "4096-row frame");
+    disable_and_drain("4096-row frame");
+    expected = zero_pixels_value(short_frames + 1, 1 << 24);
+    if (zero_frame_count[short_frames + 1] != 1 << 24) begin
+      fail($sformatf("the bench counted %0d zero pixels in the 4096-row frame, expected %0d",
+                     zero_frame_count[short_frames + 1], 1 << 24));
+    end
+    check_register(ADDRESS_ZERO_PIXELS, expected, '1, "after the 4096-row frame");
+    note($sformatf("ZERO_PIXELS %08h after frame %0d", expected, short_frames + 1));
+  endtask
+
   // Run selection
 
   typedef enum int {
@@ -2754,7 +3478,9 @@
     RUN_CORE_RESET,
     RUN_FABRIC_RESET,
     RUN_REGS,
-    RUN_RANDOM
+    RUN_RANDOM,
+    RUN_ZERO_PIXELS,
+    RUN_ZERO_FULL
   } run_t;
 
   // Give each run a process of its own. Verilator copies a task that waits into the process that
@@ -2829,6 +3555,18 @@
   end
 
   initial begin
+    wait (run_selected == RUN_ZERO_PIXELS);
+    run_zero_pixels();
+    run_done = 1'b1;
+  end
+
+  initial begin
+    wait (run_selected == RUN_ZERO_FULL);
+    run_zero_full();
+    run_done = 1'b1;
+  end
+
+  initial begin
     int seed;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
@@ -2850,6 +3588,8 @@
       "fabric_reset": run_selected = RUN_FABRIC_RESET;
       "regs": run_selected = RUN_REGS;
       "random": run_selected = RUN_RANDOM;
+      "zero_pixels": run_selected = RUN_ZERO_PIXELS;
+      "zero_full": run_selected = RUN_ZERO_FULL;
       default: fail($sformatf("unknown run '%s'", test_name));
     endcase
     if (run_selected != RUN_NONE) begin
--- a/tb/lce_tb_pkg.sv
+++ b/tb/lce_tb_pkg.sv
@@ -10,10 +10,11 @@
   localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
   localparam logic [15:0] ADDRESS_WINDOW = 16'h000C;
   localparam logic [15:0] ADDRESS_FRAMES = 16'h0010;
+  localparam logic [15:0] ADDRESS_ZERO_PIXELS = 16'h0014;
   localparam logic [15:0] ADDRESS_PARAM = 16'h4000;
 
   // Register values
-  localparam logic [31:0] ID_VALUE = 32'h4C43_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4C43_4502;
   localparam logic [31:0] WINDOW_RESET = 32'h1000_0000;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h1;
   localparam logic [31:0] STATUS_BUSY = 32'h2;
@@ -77,6 +78,8 @@
     longint accept_cycle;
     bit strict;
     longint serial;
+    int zero_count;
+    bit zero_known;
   } expect_t;
 
   // Region of a position
@@ -84,6 +87,16 @@
     return ((row >> 8) & 15) * 16 + ((pair >> 7) & 15);
   endfunction
 
+  // Zero pixels of a corrected pair
+  function automatic int zero_pixels_of(input logic [31:0] pixel);
+    return int'(pixel[15:0] == 16'h0) + int'(pixel[31:16] == 16'h0);
+  endfunction
+
+  // ZERO_PIXELS value for a frame and its count
+  function automatic logic [31:0] zero_pixels_value(input longint frame, input int count);
+    return {7'(frame), 25'(count)};
+  endfunction
+
   // Parameter word address
   function automatic logic [15:0] param_address(input int class_index, input int region, input int word);
     return ADDRESS_PARAM + 16'(class_index * 16'h800 + region * 8 + word * 4);
