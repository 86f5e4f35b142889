--- a/rtl/rvd_dispatch.sv
+++ b/rtl/rvd_dispatch.sv
@@ -445,7 +445,8 @@
     end
   end
 
-  // counters, cleared by every load of the active set
+  // counters, cleared by every load of the active set; TILES and FRAMES wrap, DROPPED and EMPTY
+  // stop at all ones (release 1.3.1)
   always_ff @(posedge clk) begin
     if (!rst_n_i || load_active_q) begin
       tiles_count <= 16'd0;
@@ -459,10 +460,10 @@
       if (start_frame) begin
         frames_count <= frames_count + 16'd1;
       end
-      if (drop_packet) begin
+      if (drop_packet && dropped_count != 16'hFFFF) begin
         dropped_count <= dropped_count + 16'd1;
       end
-      if (issue_empty) begin
+      if (issue_empty && empty_count != 16'hFFFF) begin
         empty_count <= empty_count + 16'd1;
       end
     end
--- a/rtl/rvd_ring_node.sv
+++ b/rtl/rvd_ring_node.sv
@@ -29,7 +29,7 @@
   input  logic [15:0]   empty_count
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h52564401;
+  localparam logic [31:0] ID_VALUE = 32'h52564402;  // release 1.3.1
 
   // address decode
   logic       hit;
