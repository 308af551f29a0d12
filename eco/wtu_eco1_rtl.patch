--- a/rtl/wtu_ctrl.v
+++ b/rtl/wtu_ctrl.v
@@ -103,15 +103,16 @@
     reg  [6:0] flush_bursts;
     reg  [4:0] pack_linger;
     reg        frame_done;
+    reg        disable_held;
 
     wire flush_busy = flush_wanted | (flush_state != X_IDLE);
     wire size_valid = (cfg_width >= 13'd16) & (cfg_width <= 13'd7168) & (cfg_height != 13'd0);
-    wire start_ready = (frame_state == F_IDLE) & cfg_valid & cfg_enable & size_valid & ~flush_busy;
+    wire start_ready = (frame_state == F_IDLE) & cfg_valid & cfg_enable & ~disable_held & size_valid & ~flush_busy;
     wire root_changed = first_frame | (cfg_root != work_root);
     wire drained = ~frame_stop & ~burst_busy & xlat_idle;
 
     assign frame_start = (frame_state == F_START);
-    assign stop = cfg_valid & ~cfg_enable;
+    assign stop = (cfg_valid & ~cfg_enable) | disable_held;
     assign xlat_flush = (flush_state == X_REQUEST);
 
     // Frame sequence
@@ -179,6 +180,18 @@
         end
     end
 
+    // Held disable
+    // The packer reads stop only at a line end, and ENABLE can return to 1
+    // before that, so a disable seen while a frame runs is held until the
+    // frame is over.
+    always @(posedge clk) begin
+        if (rst) begin
+            disable_held <= 1'b0;
+        end else begin
+            disable_held <= (frame_state != F_IDLE) & stop;
+        end
+    end
+
     // Working configuration
     // The reset is a mask inside the enable rather than a reset branch,
     // since synthesis gives no clock gate to a register with a synchronous
--- a/rtl/wtu_packer.v
+++ b/rtl/wtu_packer.v
@@ -15,7 +15,7 @@
 
     input  wire         fifo_valid,
     input  wire [65:0]  fifo_data,
-    output reg          fifo_pop,
+    output wire         fifo_pop,
 
     output reg          out_valid,
     output reg  [255:0] out_data,
@@ -68,16 +68,23 @@
     wire take = take_first | take_line;
 
     // FIFO pop
+    reg pop_state;
+
     always @(*) begin
         case (state)
-            S_WAIT_SOF: fifo_pop = ~halt_now & fifo_valid & (~pair_sof | out_free);
-            S_LINE: fifo_pop = take_line & ~short_end;
-            S_PAD: fifo_pop = words_done & held & fifo_valid;
-            S_DROP: fifo_pop = ~halt_now & fifo_valid;
-            default: fifo_pop = fifo_valid;
+            S_WAIT_SOF: pop_state = ~halt_now & fifo_valid & (~pair_sof | out_free);
+            S_LINE: pop_state = take_line & ~short_end;
+            S_PAD: pop_state = words_done & held & fifo_valid;
+            S_DROP: pop_state = ~halt_now & fifo_valid;
+            default: pop_state = fifo_valid;
         endcase
     end
 
+    // A first pair that ends its line stays in the FIFO until its pad ends,
+    // as a short end in S_LINE does. WIDTH is at least 16, so a first pair
+    // never reaches it.
+    assign fifo_pop = pop_state & ~((state == S_WAIT_SOF) & pair_sof & pair_eol);
+
     // Word register
     always @(posedge clk) begin
         if (take) begin
--- a/rtl/wtu_prefetch.v
+++ b/rtl/wtu_prefetch.v
@@ -247,8 +247,10 @@
 
             // A released slot that still has work in flight stays as an
             // orphan until that work returns, so that the work can never
-            // land on the next line of the half.
-            released = line_release && (s[3] == head_parity);
+            // land on the next line of the half. The frame's end releases
+            // both halves, so that no page of a finished frame is looked up
+            // again by a later flush.
+            released = (line_release && (s[3] == head_parity)) || frame_stop;
             in_flight = (progress == LOOK) || (progress == QUEUED) || (progress == WAIT);
 
             if (frame_start) begin
