diff --git a/rtl/wpk_ahb_regs.v b/rtl/wpk_ahb_regs.v
--- a/rtl/wpk_ahb_regs.v
+++ b/rtl/wpk_ahb_regs.v
@@ -47,7 +47,7 @@
     localparam [9:0] WORD_COUNTER_LAST  = 10'h011;
 
     localparam [7:0]  DEPTH = TAG_DEPTH;
-    localparam [31:0] ID_VALUE = {16'h5750, DEPTH, 8'h02};
+    localparam [31:0] ID_VALUE = {16'h5750, DEPTH, 8'h03};
 
     // Handshake flops
     reg  control_request;
@@ -327,6 +327,9 @@
     wire [31:0] bist_status_word = bist_shadow ? 32'h0000_0001
                                                : {4'd0, bist_status[15:4], 12'd0, bist_status[3:0]};
 
+    // Memory test waiting or running, as BIST_STATUS reads it
+    wire memory_test_busy = bist_status_word[0] | bist_status_word[1];
+
     // Read registers
     wire [3:0]  counter_select = phase_word[3:0] - WORD_COUNTER_FIRST[3:0];
     wire        counter_word   = (phase_word >= WORD_COUNTER_FIRST) & (phase_word <= WORD_COUNTER_LAST);
@@ -339,7 +342,7 @@
             case (phase_word)
                 WORD_ID:          ahb_hrdata = ID_VALUE;
                 WORD_CONTROL:     ahb_hrdata = {9'd0, register_tlimit, 1'b0, register_vlimit, 7'd0, register_enable};
-                WORD_STATUS:      ahb_hrdata = {29'd0, status_draw_open, control_applied, status_idle};
+                WORD_STATUS:      ahb_hrdata = {28'd0, memory_test_busy, status_draw_open, control_applied, status_idle};
                 WORD_BIST_STATUS: ahb_hrdata = bist_status_word;
                 WORD_SNAPSHOT:    ahb_hrdata = {31'd0, snapshot_busy};
                 default:          ahb_hrdata = 32'd0;
