--- a/rtl/rvd_dispatch.sv
+++ b/rtl/rvd_dispatch.sv
@@ -47,8 +47,10 @@
   logic        tready_q;
   logic        slice_valid;
   logic [64:0] slice_beat;
+  logic        slice_marked;
   logic        skid_valid;
   logic [64:0] skid_beat;
+  logic        skid_marked;
   logic        slice_ready;
   logic        accept;
 
@@ -79,6 +81,22 @@
     end
   end
 
+  // A beat is marked when it is taken while the core sees a commit request, so that the load
+  // keeps the order in which the ports saw the header and the request. Every mark clears when
+  // the request ends.
+  always_ff @(posedge clk) begin
+    if (!slice_valid || slice_ready) begin
+      slice_marked <= (skid_valid ? skid_marked : commit_pending) & commit_pending;
+    end else begin
+      slice_marked <= slice_marked & commit_pending;
+    end
+    if (!skid_valid) begin
+      skid_marked <= commit_pending;
+    end else begin
+      skid_marked <= skid_marked & commit_pending;
+    end
+  end
+
   // beat register with header flags
   logic        beat_valid;
   logic [63:0] beat_data;
@@ -86,6 +104,7 @@
   logic        beat_sync_ok;
   logic        beat_sof;
   logic        beat_length_over;
+  logic        beat_marked;
   logic        take;
 
   assign slice_ready = ~beat_valid | take;
@@ -108,6 +127,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (slice_ready && slice_valid) begin
+      beat_marked <= slice_marked & commit_pending;
+    end else begin
+      beat_marked <= beat_marked & commit_pending;
+    end
+  end
+
   logic [2:0] beat_qshift;
   logic [8:0] beat_length;
   logic [6:0] beat_col;
@@ -151,12 +178,20 @@
   assign position_last = position_last_col & position_last_row;
 
   // commit drain
+  // A start-of-frame header taken before the request starts its frame with the old set, so the
+  // load waits until no beat taken before the request is left in the slice or beat register.
   logic between_frames;
+  logic taken_before_request;
+  logic hold_header;
   logic load_now;
 
   assign between_frames = (state == STATE_RESYNC) ||
                           (position_zero && (state == STATE_HEADER || state == STATE_DROP));
-  assign load_now = commit_pending && !load_active_q && between_frames && (in_block == 4'd0);
+  assign taken_before_request = (skid_valid & ~skid_marked) | (slice_valid & ~slice_marked) |
+                                (beat_valid & ~beat_marked);
+  assign hold_header = commit_pending & beat_marked;
+  assign load_now = commit_pending && !load_active_q && between_frames && (in_block == 4'd0) &&
+                    !taken_before_request;
   assign load_active = load_active_q;
 
   // decision
@@ -208,7 +243,7 @@
               drop_packet = 1'b1;
               error_sync = ~beat_sync_ok;
               next_state = beat_last ? STATE_HEADER : STATE_DROP;
-            end else if (!commit_pending && can_issue) begin
+            end else if (!hold_header && can_issue) begin
               take = 1'b1;
               issue = 1'b1;
               header_tile = 1'b1;
--- a/rtl/rvd_status_sync.sv
+++ b/rtl/rvd_status_sync.sv
@@ -70,9 +70,11 @@
     .q   (request_sync)
   );
 
+  // The ring reset holds acknowledge high, so that the core drops its request and reloads hold
+  // from the live values before the first sample after the reset.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n_i) begin
-      acknowledge <= 1'b0;
+      acknowledge <= 1'b1;
       snapshot <= 72'd0;
     end else begin
       acknowledge <= request_sync;
