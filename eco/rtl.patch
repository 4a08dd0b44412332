diff --git a/rtl/wave_packer.v b/rtl/wave_packer.v
--- a/rtl/wave_packer.v
+++ b/rtl/wave_packer.v
@@ -590,7 +590,7 @@ module wave_packer #(
     );
 
     // Event counters
-    wire [287:0] counters;
+    wire [319:0] counters;
 
     wpk_event_counters u_event_counters (
         .clk           (core_clk),
@@ -601,6 +601,7 @@ module wave_packer #(
         .dropped       (dropped),
         .input_stall   (idx_valid & ~idx_ready),
         .output_stall  (output_stall),
+        .triangle_stall (tri_valid & ~tri_ready),
         .buffer_wait   (buffer_wait),
         .wave_sent     (wave_sent),
         .vertices_sent (vertices_sent),
diff --git a/rtl/wpk_ahb_regs.v b/rtl/wpk_ahb_regs.v
--- a/rtl/wpk_ahb_regs.v
+++ b/rtl/wpk_ahb_regs.v
@@ -27,7 +27,7 @@ module wpk_ahb_regs #(
     input  wire         bist_done,
     input  wire         bist_pass,
     input  wire [11:0]  bist_fail,
-    input  wire [287:0] counters,
+    input  wire [319:0] counters,
     output reg          control_enable,
     output reg  [6:0]   control_vlimit,
     output reg  [6:0]   control_tlimit,
@@ -44,10 +44,10 @@ module wpk_ahb_regs #(
     localparam [9:0] WORD_BIST_STATUS   = 10'h004;
     localparam [9:0] WORD_SNAPSHOT      = 10'h005;
     localparam [9:0] WORD_COUNTER_FIRST = 10'h008;
-    localparam [9:0] WORD_COUNTER_LAST  = 10'h010;
+    localparam [9:0] WORD_COUNTER_LAST  = 10'h011;
 
     localparam [7:0]  DEPTH = TAG_DEPTH;
-    localparam [31:0] ID_VALUE = {16'h5750, DEPTH, 8'h01};
+    localparam [31:0] ID_VALUE = {16'h5750, DEPTH, 8'h02};
 
     // Handshake flops
     reg  control_request;
@@ -71,7 +71,7 @@ module wpk_ahb_regs #(
     reg  [6:0]   held_vlimit;
     reg  [6:0]   held_tlimit;
     reg          held_start;
-    reg  [287:0] counter_held;
+    reg  [319:0] counter_held;
     reg  [17:0]  status_held;
 
     // Bring AHB requests into the core domain
@@ -193,7 +193,7 @@ module wpk_ahb_regs #(
     reg          register_enable;
     reg  [6:0]   register_vlimit;
     reg  [6:0]   register_tlimit;
-    reg  [287:0] counter_copy;
+    reg  [319:0] counter_copy;
 
     wire snapshot_load = snapshot_request & snapshot_ack_sync;
     wire bank_clk;
@@ -221,7 +221,7 @@ module wpk_ahb_regs #(
     // Copy the counters on a completed snapshot
     always @(posedge bank_clk) begin
         if (!ahb_rst_sync_n)
-            counter_copy <= 288'd0;
+            counter_copy <= 320'd0;
         else if (snapshot_load)
             counter_copy <= counter_held;
     end
diff --git a/rtl/wpk_event_counters.v b/rtl/wpk_event_counters.v
--- a/rtl/wpk_event_counters.v
+++ b/rtl/wpk_event_counters.v
@@ -9,10 +9,11 @@ module wpk_event_counters (
     input  wire [1:0]   dropped,
     input  wire         input_stall,
     input  wire         output_stall,
+    input  wire         triangle_stall,
     input  wire         buffer_wait,
     input  wire         wave_sent,
     input  wire [6:0]   vertices_sent,
-    output wire [287:0] counters
+    output wire [319:0] counters
 );
 
     reg  [1:0]  tri_packed_q;
@@ -21,6 +22,7 @@ module wpk_event_counters (
     reg  [1:0]  dropped_q;
     reg         input_stall_q;
     reg         output_stall_q;
+    reg         triangle_stall_q;
     reg         buffer_wait_q;
     reg         wave_sent_q;
     reg  [6:0]  vertices_sent_q;
@@ -34,6 +36,7 @@ module wpk_event_counters (
     reg  [31:0] input_stalls;
     reg  [31:0] output_stalls;
     reg  [31:0] buffer_waits;
+    reg  [31:0] triangle_stalls;
 
     // Register the increments
     // A wave with no vertex closes an empty draw and is not counted as sent.
@@ -45,6 +48,7 @@ module wpk_event_counters (
             dropped_q       <= 2'd0;
             input_stall_q   <= 1'b0;
             output_stall_q  <= 1'b0;
+            triangle_stall_q <= 1'b0;
             buffer_wait_q   <= 1'b0;
             wave_sent_q     <= 1'b0;
             vertices_sent_q <= 7'd0;
@@ -55,6 +59,7 @@ module wpk_event_counters (
             dropped_q       <= dropped;
             input_stall_q   <= input_stall;
             output_stall_q  <= output_stall;
+            triangle_stall_q <= triangle_stall;
             buffer_wait_q   <= buffer_wait;
             wave_sent_q     <= wave_sent & (vertices_sent != 7'd0);
             vertices_sent_q <= wave_sent ? vertices_sent : 7'd0;
@@ -73,6 +78,7 @@ module wpk_event_counters (
             input_stalls    <= 32'd0;
             output_stalls   <= 32'd0;
             buffer_waits    <= 32'd0;
+            triangle_stalls <= 32'd0;
         end else begin
             triangles       <= triangles + {30'd0, tri_packed_q};
             waves           <= waves + {31'd0, wave_sent_q};
@@ -83,11 +89,12 @@ module wpk_event_counters (
             input_stalls    <= input_stalls + {31'd0, input_stall_q};
             output_stalls   <= output_stalls + {31'd0, output_stall_q};
             buffer_waits    <= buffer_waits + {31'd0, buffer_wait_q};
+            triangle_stalls <= triangle_stalls + {31'd0, triangle_stall_q};
         end
     end
 
     // Pack in register order
-    assign counters = {buffer_waits, output_stalls, input_stalls, dropped_indices, draws,
+    assign counters = {triangle_stalls, buffer_waits, output_stalls, input_stalls, dropped_indices, draws,
                        reuses, vertices, waves, triangles};
 
 endmodule
