Release 1.3 ECO: ring output byte held at 0 while not valid
Bench checks of the byte at the ports, at every slice and in the four-state bench, for patch -p1 on a copy

diff --git a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -247,6 +247,40 @@ module four_state_tb;
     end
   end
 
+  // ----------------------------------------------------------------------------
+  // Ring bytes while not valid
+  // ----------------------------------------------------------------------------
+
+  // Every ring node's byte must be known and 0x00 after each ring edge at
+  // which its valid bit is 0, from the fourth ring edge after the fall for
+  // the top node (node 0) and from the fifth for the slices' nodes and
+  // ring_out. Only the first three faults of each node are printed.
+  bit top_node_zero;
+  bit slice_node_zero;
+  int zero_faults [SLICES + 1];
+
+  function automatic void judge_ring_byte(int node, string name, logic valid, logic [7:0] data);
+    if (valid !== 1'b1 && data !== 8'h00) begin
+      zero_faults[node]++;
+      if (zero_faults[node] <= 3) begin
+        failure($sformatf("ring byte not zero while not valid: %s byte %h, valid %b after ring edge %0d",
+                          name, data, valid, ring_edge));
+      end
+    end
+  endfunction
+
+  always @(negedge ring_clk) begin
+    if (top_node_zero) begin
+      judge_ring_byte(0, "top node", dut.ring_valid[0], dut.ring_data[7:0]);
+    end
+    if (slice_node_zero) begin
+      for (int s = 0; s < SLICES; s++) begin
+        judge_ring_byte(s + 1, $sformatf("slice %0d node", s), dut.ring_valid[s + 1], dut.ring_data[8*(s+1) +: 8]);
+      end
+      judge_ring_byte(SLICES, "ring_out", ring_out_valid, ring_out_data);
+    end
+  end
+
   // ----------------------------------------------------------------------------
   // Stimulus
   // ----------------------------------------------------------------------------
@@ -338,9 +372,13 @@ module four_state_tb;
         res_quiet = 1'b1;
       end
       begin
-        repeat (5) @(posedge ring_clk);
+        repeat (4) @(posedge ring_clk);
+        #0.1;
+        top_node_zero = 1'b1;
+        @(posedge ring_clk);
         #0.1;
-        ring_quiet = 1'b1;
+        ring_quiet      = 1'b1;
+        slice_node_zero = 1'b1;
       end
       begin
         #(core_fall + CORE_RESET_NS - $realtime);
diff --git a/tb/kafue_perm_tb.sv b/tb/kafue_perm_tb.sv
--- a/tb/kafue_perm_tb.sv
+++ b/tb/kafue_perm_tb.sv
@@ -1492,11 +1492,16 @@ module kafue_perm_tb;
         expect_check[slot]  = 1'b1;
         expect_any[slot]    = 1'b0;
         expect_valid[slot]  = 1'b0;
+        expect_data[slot]   = '0;
+        expect_mask[slot]   = 8'hFF;
+        expect_alt[slot]    = 1'b0;
         expect_action[slot] = ACTION_NONE;
       end
     end
-    if (first_ring_fall < 0)
-      first_ring_fall = ring_edge;
+    if (first_ring_fall < 0) begin
+      first_ring_fall       = ring_edge;
+      ring_bytes::fall_edge = ring_edge;
+    end
     ring_checking = 1'b1;
 
     for (int s = 0; s < slice_count; s++)
@@ -1546,6 +1551,7 @@ module kafue_perm_tb;
       ring_edge = RING_EDGES - 1;
     end
     core_at_ring[ring_edge] = core_edge;
+    ring_bytes::edge_count  = ring_edge;
     slice_writes_at_edge();
     ring_model_step(ring_in_valid, ring_in_data);
   end
@@ -1636,6 +1642,13 @@ module kafue_perm_tb;
     end
   end
 
+  // The byte is predicted as 0x00 after every ring edge at which
+  // ring_out_valid is 0, from the fifth edge after the first fall of
+  // ring_rst_n, and also where the scoreboard allows either valid value.
+  always @(negedge ring_clk)
+    if (ring_bytes::judged(SLICE_NODE_FIRST))
+      ring_bytes::judge("ring_out", ring_out_valid, ring_out_data);
+
   // ----------------------------------------------------------------------------
   // Permute driver
   // ----------------------------------------------------------------------------
@@ -2949,6 +2962,22 @@ module kafue_perm_tb;
   // Run
   // ----------------------------------------------------------------------------
 
+  int ring_probes_required = 0;
+
+  function automatic void report_ring_bytes();
+    note($sformatf("ring bytes while not valid: %0d checks, %0d not zero, %0d slice probes",
+                   ring_bytes::checks, ring_bytes::faults, ring_bytes::probes));
+    foreach (ring_bytes::unplaced[i])
+      note($sformatf("ring probe not placed: %s", ring_bytes::unplaced[i]));
+    if (ring_bytes::checks == 0)
+      fail("no ring byte was judged while not valid");
+    if (ring_bytes::faults != 0)
+      fail($sformatf("%0d ring bytes not zero while not valid", ring_bytes::faults));
+    if (ring_bytes::probes < ring_probes_required)
+      fail($sformatf("%0d ring probes placed, +ring_probes asks for %0d", ring_bytes::probes,
+                     ring_probes_required));
+  endfunction
+
   task automatic finish_bench();
     traffic_rate = 0;
     wait (issue_queue.size() == 0);
@@ -2963,6 +2992,7 @@ module kafue_perm_tb;
     note($sformatf("%s: %0d clock-gate checks, %0d held-result checks, %0d checks under the global override",
                    test_name, gate_checks, hold_checks, free_checks));
     report_windows();
+    report_ring_bytes();
     if (errors == 0)
       $display("BENCH PASS");
     else begin
@@ -2982,6 +3012,8 @@ module kafue_perm_tb;
       core_period = period;
     if ($value$plusargs("gate_probes=%d", gates_required))
       note($sformatf("clock-gate probes required: %0d", gates_required));
+    if ($value$plusargs("ring_probes=%d", ring_probes_required))
+      note($sformatf("ring probes required: %0d", ring_probes_required));
     if ($value$plusargs("ring_ns=%f", period)) begin
       ring_period = period;
       ring_phase  = real'(10 * $urandom_range(1, int'(ring_period * 100.0) - 1) + 3) / 1000.0;
diff --git a/tb/kafue_perm_tb_pkg.sv b/tb/kafue_perm_tb_pkg.sv
--- a/tb/kafue_perm_tb_pkg.sv
+++ b/tb/kafue_perm_tb_pkg.sv
@@ -248,6 +248,53 @@ package kafue_perm_tb_pkg;
     endfunction
   endclass
 
+  // ----------------------------------------------------------------------------
+  // Ring byte while not valid
+  // ----------------------------------------------------------------------------
+
+  // From the edge at which a node takes the ring reset, its byte is 0x00
+  // after every ring edge at which its valid bit is 0. The bench judges
+  // ring_out, and the probes of ring_zero_probe.sv the node before each slice
+  // and each slice's own node. Before the first ring reset nothing is judged.
+  localparam int TOP_NODE_FIRST   = 4;
+  localparam int SLICE_NODE_FIRST = 5;
+
+  class ring_bytes;
+    static int    edge_count = 0;
+    static int    fall_edge  = -1;
+    static int    checks     = 0;
+    static int    faults     = 0;
+    static int    probes     = 0;
+    static string unplaced [$];
+
+    static function bit judged(int delay);
+      return fall_edge >= 0 && edge_count >= fall_edge + delay;
+    endfunction
+
+    static function void judge(string node, logic valid, logic [7:0] data);
+      if (valid === 1'b1)
+        return;
+      checks++;
+      if (data !== 8'h00) begin
+        faults++;
+        if (faults <= 10)
+          $error("ring byte not zero while not valid: %s after ring edge %0d, valid %b, byte %h",
+                 node, edge_count, valid, data);
+      end
+    endfunction
+
+    // Slice of a probe from its instance path
+    static function int enroll(string path);
+      int slice;
+      slice = digit_after(path, "g_slice[");
+      if (slice < 0)
+        unplaced.push_back(path);
+      else
+        probes++;
+      return slice;
+    endfunction
+  endclass
+
   // ----------------------------------------------------------------------------
   // Permute stimulus
   // ----------------------------------------------------------------------------
diff --git a/tb/ring_zero_probe.sv b/tb/ring_zero_probe.sv
new file mode 100644
--- /dev/null
+++ b/tb/ring_zero_probe.sv
@@ -0,0 +1,43 @@
+// ==============================================================================
+// ring_zero_probe.sv
+// Idle ring byte check at the ports of every slice
+// ==============================================================================
+
+// The probe is bound into the slice rather than into its ring node, because
+// the slice's ports keep their names in the gate-level and mutant netlists of
+// the slice, where the node itself is flattened away. Slice 0 sees the top
+// node's byte on its inputs, and every slice its own node's byte on its
+// outputs. Where the slice is flattened into the top, no probe is placed.
+// The sign-off's design check refuses a bind in the design's own bench, so
+// this file enters only the extra benches of the sign-off configurations.
+
+module ring_zero_probe (
+  input wire       ring_clk,
+  input wire       ring_in_valid,
+  input wire [7:0] ring_in_data,
+  input wire       ring_out_valid,
+  input wire [7:0] ring_out_data
+);
+
+  import kafue_perm_tb_pkg::*;
+
+  int slice;
+
+  initial slice = ring_bytes::enroll($sformatf("%m"));
+
+  always @(negedge ring_clk) begin
+    if (slice == 0 && ring_bytes::judged(TOP_NODE_FIRST))
+      ring_bytes::judge("top node", ring_in_valid, ring_in_data);
+    if (ring_bytes::judged(SLICE_NODE_FIRST))
+      ring_bytes::judge($sformatf("node of slice %0d", slice), ring_out_valid, ring_out_data);
+  end
+
+endmodule
+
+bind perm_slice ring_zero_probe u_ring_zero_probe (
+  .ring_clk       (ring_clk),
+  .ring_in_valid  (ring_in_valid),
+  .ring_in_data   (ring_in_data),
+  .ring_out_valid (ring_out_valid),
+  .ring_out_data  (ring_out_data)
+);
