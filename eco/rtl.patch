--- a/rtl/rvd_active_regs.sv
+++ b/rtl/rvd_active_regs.sv
@@ -1,6 +1,7 @@
 module rvd_active_regs (
   input  logic          clk,
   input  logic          rst_n_i,
+  input  logic          ring_rst_n_i,
   input  logic          scan_en,
   input  logic          request,
   output logic          echo,
@@ -30,6 +31,17 @@
     .q   (request_sync)
   );
 
+  logic ring_rst_seen_n;
+  logic both_in_reset;
+
+  rvd_sync u_ring_reset_sync (
+    .clk (clk),
+    .d   (ring_rst_n_i),
+    .q   (ring_rst_seen_n)
+  );
+
+  assign both_in_reset = ~rst_n_i & ~ring_rst_seen_n;
+
   // A request whose rise the core has not seen since its own reset is
   // answered without a load, because the ring side may already count that
   // transfer as done and change the shadow set. The reload that follows the
@@ -50,9 +62,10 @@
     end
   end
 
-  // echo runs through a core reset to finish a transfer in flight
+  // echo runs through a core reset to finish a transfer in flight, unless the ring is in
+  // reset too
   always_ff @(posedge clk) begin
-    if (!request_sync) begin
+    if (both_in_reset || !request_sync) begin
       echo <= 1'b0;
     end else if (load || discard) begin
       echo <= 1'b1;
--- a/rtl/rvd_regs.sv
+++ b/rtl/rvd_regs.sv
@@ -90,6 +90,7 @@
   rvd_shadow_regs u_shadow (
     .ring_clk      (ring_clk),
     .rst_n_i       (ring_rst_n_i),
+    .core_rst_n_i  (rst_n_i),
     .write_strobe  (write_strobe),
     .write_offset  (write_offset),
     .write_data    (write_data),
@@ -110,6 +111,7 @@
   rvd_active_regs u_active (
     .clk            (clk),
     .rst_n_i        (rst_n_i),
+    .ring_rst_n_i   (ring_rst_n_i),
     .scan_en        (scan_en),
     .request        (request),
     .echo           (echo),
--- a/rtl/rvd_shadow_regs.sv
+++ b/rtl/rvd_shadow_regs.sv
@@ -1,6 +1,7 @@
 module rvd_shadow_regs (
   input  logic          ring_clk,
   input  logic          rst_n_i,
+  input  logic          core_rst_n_i,
   input  logic          write_strobe,
   input  logic [9:0]    write_offset,
   input  logic [31:0]   write_data,
@@ -35,12 +36,22 @@
     .q   (reload_sync)
   );
 
+  logic core_rst_seen_n;
+
+  rvd_sync u_core_reset_sync (
+    .clk (ring_clk),
+    .d   (core_rst_n_i),
+    .q   (core_rst_seen_n)
+  );
+
   // transfer state
   logic in_flight;
   logic reset_pending;
   logic keep_shadow;
   logic commit_write;
+  logic both_in_reset;
 
+  assign both_in_reset = ~rst_n_i & ~core_rst_seen_n;
   assign in_flight = request | echo_sync;
   assign transfer_busy = in_flight;
   assign write_allowed = rst_n_i & ~reset_pending & ~in_flight;
@@ -59,11 +70,27 @@
   end
 
   // request, four-phase with the core's echo
+  // With both domains in reset the request is dropped, whatever its state, so that the
+  // handshake leaves the resets idle even from an unknown start. A transfer then follows the
+  // ring reset in any case, because the core may have loaded the dropped transfer and spent its
+  // own reload request on it.
+  logic resend;
+
+  always_ff @(posedge ring_clk) begin
+    if (both_in_reset) begin
+      resend <= 1'b1;
+    end else if (request) begin
+      resend <= 1'b0;
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
-    if (rst_n_i || in_flight) begin
+    if (both_in_reset) begin
+      request <= 1'b0;
+    end else if (rst_n_i || in_flight) begin
       if (request && echo_sync) begin
         request <= 1'b0;
-      end else if (write_allowed && (commit_write || reload_sync)) begin
+      end else if (write_allowed && (commit_write || reload_sync || resend)) begin
         request <= 1'b1;
       end
     end else begin
