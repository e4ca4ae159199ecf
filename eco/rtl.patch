diff --git a/rtl/ldc_line_window.v b/rtl/ldc_line_window.v
index 5cbdc49..b363be2 100644
--- a/rtl/ldc_line_window.v
+++ b/rtl/ldc_line_window.v
@@ -205,7 +205,9 @@ module ldc_line_window #(
   // base and base_limit (base + 32) belong to the newest sample in S0. The
   // first sample of a line advances them as it moves into S0, and it is judged
   // against the advanced values. The four possible advances are kept ready in
-  // registers to keep the adder out of the decode path.
+  // registers to keep the adder out of the decode path. Once the base passes
+  // 2047, every row of the frame lies below it, so it stops there (at 2050 at
+  // most) and never wraps in 12 bits.
   reg  [4*12-1:0] base_option;       // base + i
   reg  [4*12-1:0] limit_option;      // base + 32 + i
   reg  [11:0]     top;
@@ -213,11 +215,13 @@ module ldc_line_window #(
   wire [11:0]     base_limit;
   wire [11:0]     base_next;
   wire [11:0]     base_limit_next;
+  wire            base_advance;
 
   assign base_step = head_line_first ? head_advance : 2'd0;
   assign base_limit = limit_option[11:0];
   assign base_next = base_option[12*base_step +: 12];
   assign base_limit_next = limit_option[12*base_step +: 12];
+  assign base_advance = s0_load & head_line_first & ~base_option[11];
 
   genvar a;
   generate
@@ -231,7 +235,7 @@ module ldc_line_window #(
         end else if (frame_start) begin
           base_option[12*a +: 12] <= {1'b0, cfg_first_line} + STEP;
           limit_option[12*a +: 12] <= {1'b0, cfg_first_line} + STEP + 12'd32;
-        end else if (s0_load & head_line_first) begin
+        end else if (base_advance) begin
           base_option[12*a +: 12] <= base_next + STEP;
           limit_option[12*a +: 12] <= base_limit_next + STEP;
         end
diff --git a/rtl/ldc_output_packer.v b/rtl/ldc_output_packer.v
index f0bfa7a..0ef1fdf 100644
--- a/rtl/ldc_output_packer.v
+++ b/rtl/ldc_output_packer.v
@@ -17,7 +17,7 @@ module ldc_output_packer (
   output wire         credit_ok,
   input  wire         beat_reserve,
   output wire         frame_done,       // pulse: last beat of the frame written into the FIFO
-  output wire         abort_event,      // pulse after a core reset that cut a frame
+  output wire         abort_event,      // high after a core reset that cut a frame, until the next start
   output wire [127:0] pix_out_tdata,
   output wire         pix_out_tuser,
   output wire         pix_out_tlast,
@@ -132,6 +132,7 @@ module ldc_output_packer (
         if (sample_index == 4'd0)
           beat_user <= smp_frame_first;
         if (sample_index == 4'd15) begin
+          beat_user       <= 1'b0;
           beat_full       <= 1'b1;
           full_user       <= beat_user;
           full_last       <= smp_line_last;
@@ -145,9 +146,13 @@ module ldc_output_packer (
   end
 
   // LINE POSITION AND FRAME TRACKING
+  // A frame starts only while the core is out of reset, as in every other unit. A start in the
+  // cycle that resolves a cut is loaded and made active at once.
   wire resolve;
+  wire start;
 
   assign resolve = (cut & (close_state == IDLE) & ~beat_full & ~line_open) | ((close_state == WRITE) & write & close_last);
+  assign start = frame_start & core_rst_n;
 
   always @(posedge clk) begin
     if (!fifo_rst_n) begin
@@ -163,7 +168,7 @@ module ldc_output_packer (
       else if (write)
         position <= position + 7'd1;
 
-      if ((frame_start & ~cut) | (resolve & reload)) begin
+      if ((start & (~cut | resolve)) | (resolve & reload)) begin
         line_beats <= cfg_width[10:4];
         border     <= cfg_border;
       end
@@ -175,12 +180,12 @@ module ldc_output_packer (
 
       if (resolve)
         reload <= 1'b0;
-      else if (frame_start & cut)
+      else if (start & cut)
         reload <= 1'b1;
 
       if (resolve)
-        frame_active <= reload;
-      else if (frame_start & ~cut)
+        frame_active <= reload | start;
+      else if (start & ~cut)
         frame_active <= 1'b1;
       else if (write & beat_full & full_frame_last)
         frame_active <= 1'b0;
@@ -214,17 +219,19 @@ module ldc_output_packer (
   end
 
   // ABORT REPORT
-  // The status unit is in reset with the core, so the abort is reported in the cycle after the
-  // core reset ends.
+  // The status unit is in reset with the core and forgets the events it has collected, so the
+  // abort is held until the next frame starts and reported in every cycle out of reset until
+  // then, even across further core resets. A frame never starts in the first cycle after a core
+  // reset, so the start always finds the report in the status unit.
   always @(posedge clk) begin
     if (!fifo_rst_n) begin
       abort_pending <= 1'b0;
       abort_pulse   <= 1'b0;
     end else begin
-      abort_pulse <= core_rst_n & abort_pending;
+      abort_pulse <= core_rst_n & abort_pending & ~start;
       if (!core_rst_n & frame_active)
         abort_pending <= 1'b1;
-      else if (core_rst_n)
+      else if (start)
         abort_pending <= 1'b0;
     end
   end
