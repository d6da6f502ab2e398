Release 1.3 ECO: ring output byte held at 0 while not valid
RTL that the gates of the metal-only ECO must equal, for patch -p1 on a copy

diff --git a/rtl/slice_ring_node.sv b/rtl/slice_ring_node.sv
--- a/rtl/slice_ring_node.sv
+++ b/rtl/slice_ring_node.sv
@@ -113,6 +113,12 @@ module slice_ring_node
     end
   end
 
+  // The byte is cleared in every cycle in which the valid bit is, reset
+  // included, so it is gated by the valid bit's own next state.
+  logic out_valid_next;
+
+  assign out_valid_next = rst_n & in_valid;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
@@ -122,7 +128,7 @@ module slice_ring_node
   end
 
   always_ff @(posedge clk) begin
-    out_data <= out_next;
+    out_data <= out_next & {8{out_valid_next}};
   end
 
 endmodule
diff --git a/rtl/top_ring_node.sv b/rtl/top_ring_node.sv
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -279,6 +279,12 @@ module top_ring_node
     end
   end
 
+  // The byte is cleared in every cycle in which the valid bit is, reset
+  // included, so it is gated by the valid bit's own next state.
+  logic out_valid_next;
+
+  assign out_valid_next = rst_n & in_valid;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
@@ -288,7 +294,7 @@ module top_ring_node
   end
 
   always_ff @(posedge clk) begin
-    out_data <= out_next;
+    out_data <= out_next & {8{out_valid_next}};
   end
 
 endmodule
