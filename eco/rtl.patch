diff -ruN a/rtl/lce.sv b/rtl/lce.sv
--- a/rtl/lce.sv
+++ b/rtl/lce.sv
@@ -110,6 +110,7 @@
   logic                 transport_valid;
   logic [95:0]          transport_state;
   logic [2:0]           transport_markers;
+  logic [24:0]          zero_hold;
 
   // Synchronize the core reset
   lce_reset_sync u_reset_sync (
@@ -149,7 +150,8 @@
     .core_reset_fabric (core_reset_fabric),
     .busy_fabric       (busy_fabric),
     .frame_error_event (frame_error_event),
-    .frame_done_event  (frame_done_event)
+    .frame_done_event  (frame_done_event),
+    .zero_hold         (zero_hold)
   );
 
   // Cross between the fabric and the core
@@ -280,6 +282,7 @@
     .clk               (clk),
     .rst               (rst_core),
     .rst_handshake     (rst_handshake),
+    .test_enable       (scan_en),
     .lane_valid        (result_valid[0]),
     .lane_pixels       (result_pixels),
     .lane_states       (result_states),
@@ -290,7 +293,8 @@
     .pix_out_tlast     (pix_out_tlast),
     .transport_valid   (transport_valid),
     .transport_state   (transport_state),
-    .transport_markers (transport_markers)
+    .transport_markers (transport_markers),
+    .zero_hold         (zero_hold)
   );
 
   // Write back the updated state
diff -ruN a/rtl/lce_ahb_regs.sv b/rtl/lce_ahb_regs.sv
--- a/rtl/lce_ahb_regs.sv
+++ b/rtl/lce_ahb_regs.sv
@@ -36,10 +36,13 @@
   input  logic        core_reset_fabric,
   input  logic        busy_fabric,
   input  logic        frame_error_event,
-  input  logic        frame_done_event
+  input  logic        frame_done_event,
+
+  // Zero pixel count of the last frame, held in the core domain
+  input  logic [24:0] zero_hold
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4C43_4501;
+  localparam logic [31:0] IDENTIFIER = 32'h4C43_4502;
   localparam logic [12:0] ROW_COUNT_RESET = 13'd4096;
   localparam logic [2:0]  SIZE_WORD = 3'b010;
   localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
@@ -54,6 +57,7 @@
   logic        select_window;
   logic        select_frames;
   logic        select_param;
+  logic        select_zero_pixels;
   logic        address_error;
 
   logic        read_id;
@@ -62,6 +66,7 @@
   logic        read_window;
   logic        read_frames;
   logic        read_param;
+  logic        read_zero_pixels;
   logic        write_ctrl;
   logic        write_status;
   logic        window_check;
@@ -72,6 +77,8 @@
 
   logic        frame_error_sticky;
   logic [31:0] frames;
+  logic [31:0] frames_next;
+  logic [31:0] zero_pixels;
 
   // Assert the fabric reset through the synchronizer and release it at once,
   // because hresetn rises synchronously and the first transfer after it must
@@ -93,10 +100,12 @@
   assign select_window = haddr[15:2] == 14'h0003;
   assign select_frames = haddr[15:2] == 14'h0004;
   assign select_param = (haddr[15:13] == 3'b010) & (haddr[12:11] != 2'b11);
+  assign select_zero_pixels = haddr[15:2] == 14'h0005;
 
   assign address_error = ~word_access
-                       | ~(select_id | select_ctrl | select_status | select_window | select_frames | select_param)
-                       | (hwrite & (select_id | select_frames))
+                       | ~(select_id | select_ctrl | select_status | select_window | select_frames | select_param
+                           | select_zero_pixels)
+                       | (hwrite & (select_id | select_frames | select_zero_pixels))
                        | (hwrite & select_ctrl & core_reset_fabric);
 
   // Check WINDOW in its wait state, after a CTRL write just ahead of it has
@@ -119,6 +128,7 @@
       read_window <= 1'b0;
       read_frames <= 1'b0;
       read_param <= 1'b0;
+      read_zero_pixels <= 1'b0;
       write_ctrl <= 1'b0;
       write_status <= 1'b0;
       window_check <= 1'b0;
@@ -131,6 +141,7 @@
       read_window <= 1'b0;
       read_frames <= 1'b0;
       read_param <= 1'b0;
+      read_zero_pixels <= 1'b0;
       write_ctrl <= 1'b0;
       write_status <= 1'b0;
       window_check <= 1'b0;
@@ -168,6 +179,7 @@
           read_ctrl <= ~hwrite & select_ctrl;
           read_status <= ~hwrite & select_status;
           read_frames <= ~hwrite & select_frames;
+          read_zero_pixels <= ~hwrite & select_zero_pixels;
           write_ctrl <= hwrite & select_ctrl;
           write_status <= hwrite & select_status;
         end
@@ -224,11 +236,24 @@
   end
 
   // Count completed frames
+  assign frames_next = frames + 32'd1;
+
   always_ff @(posedge hclk) begin
     if (fabric_rst) begin
       frames <= 32'd0;
     end else if (frame_done_event) begin
-      frames <= frames + 32'd1;
+      frames <= frames_next;
+    end
+  end
+
+  // Take the frame's zero pixel count with its FRAMES value
+  // The hold register is loaded at the frame end pair, at least a few clk cycles before the
+  // frame-done event, and stays until the next frame end, 2,048 pairs or more later.
+  always_ff @(posedge hclk) begin
+    if (fabric_rst) begin
+      zero_pixels <= 32'd0;
+    end else if (frame_done_event) begin
+      zero_pixels <= {frames_next[6:0], zero_hold};
     end
   end
 
@@ -253,6 +278,9 @@
     if (read_param) begin
       hrdata = param_rdata;
     end
+    if (read_zero_pixels) begin
+      hrdata = zero_pixels;
+    end
   end
 
 endmodule
diff -ruN a/rtl/lce_output_stage.sv b/rtl/lce_output_stage.sv
--- a/rtl/lce_output_stage.sv
+++ b/rtl/lce_output_stage.sv
@@ -6,6 +6,7 @@
   input  logic                  clk,
   input  logic                  rst,
   input  logic                  rst_handshake,
+  input  logic                  test_enable,
 
   input  logic                  lane_valid,
   input  logic [16*LANES-1:0]   lane_pixels,
@@ -19,14 +20,23 @@
 
   output logic                  transport_valid,
   output logic [48*LANES-1:0]   transport_state,
-  output logic [2:0]            transport_markers
+  output logic [2:0]            transport_markers,
+
+  output logic [24:0]           zero_hold
 );
 
   localparam int FIRST = 2;
   localparam int ROW_END = 1;
+  localparam int FRAME_END = 0;
 
   logic [16*LANES-1:0] transport_pixels;
 
+  logic [$clog2(LANES+1)-1:0] pair_zeros;
+  logic [24:0]         zero_count;
+  logic [24:0]         zero_count_next;
+  logic                zero_count_enable;
+  logic                zero_count_clk;
+
   // Carry the lane results east
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -63,4 +73,34 @@
     end
   end
 
+  // Count the zero pixels of each pair
+  always_comb begin
+    pair_zeros = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      pair_zeros = pair_zeros + (transport_pixels[16*lane +: 16] == 16'd0);
+    end
+  end
+
+  // Restart the count at the first pair of a frame
+  assign zero_count_next = (transport_markers[FIRST] ? 25'd0 : zero_count) + 25'(pair_zeros);
+  assign zero_count_enable = transport_valid & (transport_markers[FIRST] | (pair_zeros != '0));
+
+  lce_clock_gate u_zero_count_gate (
+    .clk         (clk),
+    .enable      (zero_count_enable),
+    .test_enable (test_enable),
+    .gated_clk   (zero_count_clk)
+  );
+
+  always_ff @(posedge zero_count_clk) begin
+    zero_count <= zero_count_next;
+  end
+
+  // Hold the finished count at the frame end pair
+  always_ff @(posedge clk) begin
+    if (transport_valid && transport_markers[FRAME_END]) begin
+      zero_hold <= zero_count_next;
+    end
+  end
+
 endmodule
