diff --git a/tb/wave_packer_tb.sv b/tb/wave_packer_tb.sv
--- a/tb/wave_packer_tb.sv
+++ b/tb/wave_packer_tb.sv
@@ -13,7 +13,7 @@
   localparam bit [11:0] AddressTriangleStall = 12'h044;
   localparam bit [31:0] ControlReset = 32'h0040_4001;
   localparam bit [15:0] IdMark = 16'h5750;
-  localparam bit [7:0] IdVersion = 8'h02;
+  localparam bit [7:0] IdVersion = 8'h03;
 
   // Index patterns
   localparam int PatternUnique = 0;
@@ -188,6 +188,10 @@
   int tag_depth = 64;
   bit [31:0] id_value = 32'h5750_4001;
 
+  // Expected ID.VERSION. +id_version=2 runs the bench on release 1.1 or 1.2 sources, to show
+  // that the other checks of this release fail there.
+  bit [7:0] id_version = IdVersion;
+
   // Source state
   Draw source_queue[$];
   Draw source_draw = null;
@@ -1073,12 +1077,15 @@
     repeat (n) @(negedge core_clk);
   endtask
 
-  task automatic wait_applied();
+  // At start-up no memory test has been requested, so STATUS bits 31:3 must read 0
+  task automatic wait_applied(bit no_test = 1'b0);
     bit [31:0] value;
     int guard = 0;
     repeat (16) @(negedge ahb_clk);
     forever begin
       bus_read(AddressStatus, value);
+      if (no_test && value[31:3] != 0)
+        fail($sformatf("STATUS reads %08h after both resets at start-up, expected MEMORY_TEST_BUSY 0 and bits 31:4 0", value));
       if (value[1]) break;
       guard++;
       if (guard > 200) fail("STATUS.CONTROL_APPLIED never reads 1");
@@ -1236,7 +1243,7 @@
   task automatic bist_wait_done(output bit [31:0] status, input bit cleared);
     int guard = 0;
     forever begin
-      bus_read(AddressBistStatus, status);
+      status_busy_read(status, "STATUS while waiting for the memory test to end");
       if (!status[2]) cleared = 1'b1;
       if (status[2] && cleared) break;
       guard++;
@@ -1249,6 +1256,55 @@
       fail($sformatf("%s: BIST_STATUS reads %08h, expected DONE and PASS with no failing memory", what, status));
   endtask
 
+  // MEMORY_TEST_BUSY (STATUS bit 3) against BIST_STATUS. STATUS and BIST_STATUS are two
+  // transfers and the status copy can be refreshed between them, so each STATUS read is judged
+  // by the BIST_STATUS reads right before and right after it, and passes if it matches either.
+  // busy_seen counts the STATUS reads whose two neighbours agree on waiting, running or no test.
+  int busy_seen[3] = '{0, 0, 0};
+  BusOp busy_train[$];
+
+  function automatic void status_busy_check(bit [31:0] status, bit [31:0] earlier, bit [31:0] later, string what);
+    bit busy_earlier = earlier[0] || earlier[1];
+    bit busy_later = later[0] || later[1];
+    if (status[31:4] != 0) fail($sformatf("%s: STATUS reads %08h, bits 31:4 are not 0", what, status));
+    if (status[3] != busy_earlier && status[3] != busy_later)
+      fail($sformatf("%s: STATUS reads %08h with MEMORY_TEST_BUSY %0d, but BIST_STATUS reads %08h just before it and %08h just after it",
+                     what, status, status[3], earlier, later));
+    if (earlier[1:0] == later[1:0])
+      case (earlier[1:0])
+        2'b01: busy_seen[0]++;
+        2'b10: busy_seen[1]++;
+        2'b00: busy_seen[2]++;
+        default: ;
+      endcase
+  endfunction
+
+  // Queue reads of BIST_STATUS and STATUS in turns, back to back, with a BIST_STATUS read after
+  // each STATUS read. The train starts with BIST_STATUS, or with STATUS if status_first is set.
+  function automatic void busy_train_issue(int reads, bit status_first);
+    busy_train.delete();
+    if (!status_first) busy_train.push_back(bus_issue(1'b0, AddressBistStatus, 32'h0));
+    for (int i = 0; i < reads; i++) begin
+      busy_train.push_back(bus_issue(1'b0, AddressStatus, 32'h0, 3'd2, 2'b10, 1'b1, 0, busy_train.size() > 0));
+      busy_train.push_back(bus_issue(1'b0, AddressBistStatus, 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1));
+    end
+  endfunction
+
+  // Wait for the train and judge every STATUS read that has BIST_STATUS reads on both sides
+  task automatic busy_train_check(string what);
+    bus_wait(busy_train[$]);
+    for (int i = 1; i + 1 < busy_train.size(); i++)
+      if (busy_train[i].address == AddressStatus)
+        status_busy_check(busy_train[i].rdata, busy_train[i - 1].rdata, busy_train[i + 1].rdata, $sformatf("%s, transfer %0d", what, i));
+  endtask
+
+  // Read BIST_STATUS, STATUS and BIST_STATUS, judge STATUS and return the last BIST_STATUS read
+  task automatic status_busy_read(output bit [31:0] bist, input string what);
+    busy_train_issue(1, 1'b0);
+    busy_train_check(what);
+    bist = busy_train[2].rdata;
+  endtask
+
   task automatic poll_until(bit [11:0] address, int position, bit level, output bit [31:0] value, input string what);
     int guard = 0;
     forever begin
@@ -1641,8 +1697,8 @@
 
   function automatic void check_id(bit [31:0] value, string what);
     int depth = value[15:8];
-    if (value[31:16] != IdMark || value[7:0] != IdVersion)
-      fail($sformatf("%s reads %08h, expected %04h in bits 31:16 and %02h in bits 7:0", what, value, IdMark, IdVersion));
+    if (value[31:16] != IdMark || value[7:0] != id_version)
+      fail($sformatf("%s reads %08h, expected %04h in bits 31:16 and %02h in bits 7:0", what, value, IdMark, id_version));
     if (depth < 32 || depth > 64 || depth % 8 != 0)
       fail($sformatf("%s reads %08h, TAG_DEPTH %0d is not one of 32, 40, 48, 56 and 64", what, value, depth));
   endfunction
@@ -1665,7 +1721,7 @@
     ahb_rst_n = 1'b1;
     core_cycles(4);
     checks_on = 1'b1;
-    wait_applied();
+    wait_applied(1'b1);
     note("reset done");
 
     // Take the reuse window from ID
@@ -2158,7 +2214,7 @@
     note("core reset aborts a running memory test");
     bus_write(AddressBistControl, 32'h1);
     poll_until(AddressBistStatus, 1, 1'b1, value, "memory test start");
-    core_reset_pulse(3, 0.5);
+    core_reset_busy();
     core_cycles(60);
     bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS after a core reset during the test");
     random_traffic(4, 40, 120);
@@ -2175,6 +2231,42 @@
     test_mode_resets();
   endtask
 
+  // Reset the core alone while the memory test runs, with BIST_STATUS and STATUS read in turns
+  // from before the release on, so that a STATUS read is taken in the first AHB cycle after it.
+  // The status copy can show the aborted test for a few AHB cycles, then shows no test.
+  task automatic core_reset_busy();
+    bit [31:0] value;
+    int first = -1;
+    int busy_reads = 0;
+    status_busy_read(value, "STATUS while the memory test runs");
+    if (value[2:0] != 3'b010) fail($sformatf("bench: BIST_STATUS reads %08h before the core reset, the memory test is not running", value));
+    @(posedge core_clk);
+    #(period_ns * 0.5);
+    core_rst_n = 1'b0;
+    model_reset();
+    input_stall_slack = 4;
+    repeat (3) @(negedge core_clk);
+
+    // Release the pin in the AHB cycle whose address phase is a STATUS read
+    busy_train_issue(30, 1'b0);
+    while (first < 0) begin
+      @(posedge ahb_clk);
+      #0.1;
+      foreach (busy_train[i]) if (bus_address == busy_train[i] && busy_train[i].address == AddressStatus) first = i;
+    end
+    @(negedge core_clk);
+    #(core_high_ns * 0.5);
+    core_rst_n = 1'b1;
+    no_take_until = core_cycle + 2;
+    busy_train_check("STATUS across a core reset during the memory test");
+    for (int i = first; i < busy_train.size(); i += 2) if (busy_train[i].rdata[3]) busy_reads++;
+    if (busy_train[$ - 1].rdata[3] || busy_train[$].rdata != 0)
+      fail($sformatf("STATUS reads %08h and BIST_STATUS %08h at the end of 30 STATUS reads across a core reset during the memory test, expected no test",
+                     busy_train[$ - 1].rdata, busy_train[$].rdata));
+    note($sformatf("core reset during the memory test: STATUS read in the first AHB cycle after the release gives %08h, MEMORY_TEST_BUSY 1 in %0d reads after it",
+                   busy_train[first].rdata, busy_reads));
+  endtask
+
   // Reset the core alone in mid traffic, with a read of TRIANGLE_STALL_CYCLES in the first AHB
   // cycle after the release. The read returns the last snapshot because the AHB side keeps it,
   // and the next snapshot holds only the stalls counted since the reset.
@@ -2292,6 +2384,7 @@
     bit [31:0] value;
     BusOp op;
     longint earlier_count;
+    int running;
     make_pool(30);
     set_limits(48, 16);
     set_ready(0, ReadyRandom, 80);
@@ -2381,22 +2474,71 @@
     note("AHB reset during a memory test");
     bus_write(AddressBistControl, 32'h1);
     poll_until(AddressBistStatus, 1, 1'b1, value, "memory test start");
-    ahb_reset_assert();
-    repeat (3) @(negedge ahb_clk);
-    ahb_reset_release();
-    repeat (4) @(negedge ahb_clk);
+    ahb_reset_busy(1'b0);
+    running = busy_seen[1];
     bist_wait_done(value, 1'b1);
     bist_expect_pass(value, "memory test across an AHB reset");
+    if (busy_seen[1] == running)
+      fail("no STATUS read between BIST_STATUS reads of RUNNING after the AHB reset, so MEMORY_TEST_BUSY 1 was not seen again");
     settle_limits();
     random_traffic(4, 60, 160);
     wait_idle("traffic after the memory test");
     snapshot_check(-1);
 
+    note("both resets during a memory test");
+    bus_write(AddressBistControl, 32'h1);
+    poll_until(AddressBistStatus, 1, 1'b1, value, "memory test start");
+    ahb_reset_busy(1'b1);
+    bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS after both resets during the memory test");
+    settle_limits();
+    random_traffic(3, 60, 160);
+    wait_idle("traffic after both resets");
+    snapshot_check(-1);
+
     note("STATUS after an AHB reset across clock ratios and alignments");
     status_copy_sweep();
     snapshot_check(-1);
   endtask
 
+  // Reset the AHB side, alone or with the core, while the memory test runs. The STATUS read taken
+  // in the first AHB cycle after the release must give MEMORY_TEST_BUSY 0, because the reset
+  // clears the status copy. BIST_STATUS and STATUS reads follow in turns.
+  task automatic ahb_reset_busy(bit with_core);
+    string what = with_core ? "both resets" : "an AHB reset";
+    bit [31:0] value;
+    BusOp op;
+    status_busy_read(value, "STATUS while the memory test runs");
+    if (value[2:0] != 3'b010) fail($sformatf("bench: BIST_STATUS reads %08h before %s, the memory test is not running", value, what));
+    if (with_core) begin
+      @(posedge core_clk);
+      #(period_ns * 0.4);
+      core_rst_n = 1'b0;
+      model_reset();
+      input_stall_slack = 4;
+    end
+    ahb_reset_assert();
+    repeat (3) @(negedge ahb_clk);
+    busy_train_issue(12, 1'b1);
+    @(posedge ahb_clk);
+    if (with_core) begin
+      @(negedge core_clk);
+      #(core_high_ns * 0.5);
+      core_rst_n = 1'b1;
+      no_take_until = core_cycle + 2;
+    end else #1.0;
+    ahb_rst_n = 1'b1;
+    busy_train_check($sformatf("STATUS after %s during the memory test", what));
+    op = busy_train[0];
+    if (op.waits > 2 || op.response || op.rdata[31:3] != 0)
+      fail($sformatf("STATUS read in the first AHB cycle after %s during the memory test: %s, data %08h, expected OKAY and MEMORY_TEST_BUSY 0",
+                     what, bus_story(op), op.rdata));
+    if (with_core && (busy_train[$ - 1].rdata[3] || busy_train[$].rdata != 0))
+      fail($sformatf("STATUS reads %08h and BIST_STATUS %08h at the end of 12 STATUS reads after both resets, expected no memory test",
+                     busy_train[$ - 1].rdata, busy_train[$].rdata));
+    note($sformatf("%s during the memory test: first STATUS read %08h after %0d wait states, last BIST_STATUS read %08h",
+                   what, op.rdata, op.waits, busy_train[$].rdata));
+  endtask
+
   // Load a snapshot, then reset the AHB side alone under traffic with a read of
   // TRIANGLE_STALL_CYCLES in the first cycle after the release. The counter registers must read
   // 0 from then on until the next snapshot, which finds the counts that ran on meanwhile.
@@ -2518,6 +2660,8 @@
     bus_write(AddressBistStatus, 32'hFFFF_FFFF);
     for (int i = 0; i < 10; i++) bus_write(AddressCounters + 12'(4 * i), 32'hFFFF_FFFF);
     repeat (20) @(negedge ahb_clk);
+    bus_read(AddressStatus, value);
+    if (value[31:3] != 0) fail($sformatf("STATUS reads %08h after writes of ones, expected bits 31:3 to read 0", value));
     bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS after writes of 0 to BIST_CONTROL");
     for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter after a write");
 
@@ -2666,6 +2810,8 @@
     bit [31:0] value;
     Draw open_draw;
     Draw later_draw;
+    BusOp status;
+    BusOp bist;
     set_limits(64, 8);
     make_pool(20);
 
@@ -2681,11 +2827,21 @@
     queue_draw(later_draw);
     wait_source_at(open_draw, 6);
     core_cycles(20);
-    bus_write(AddressBistControl, 32'h1);
+
+    // STATUS and BIST_STATUS in the two transfers right behind the request
+    void'(bus_issue(1'b1, AddressBistControl, 32'h1));
+    status = bus_issue(1'b0, AddressStatus, 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1);
+    bist = bus_issue(1'b0, AddressBistStatus, 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1);
+    bus_wait(bist);
+    if (!status.rdata[3] || status.rdata[31:4] != 0 || bist.rdata[2:0] != 3'b001)
+      fail($sformatf("STATUS reads %08h and BIST_STATUS %08h right behind the memory test request, expected MEMORY_TEST_BUSY and WAITING",
+                     status.rdata, bist.rdata));
     bus_expect(AddressBistControl, 32'h0, "BIST_CONTROL read");
     repeat (10) @(negedge ahb_clk);
     bus_read(AddressBistStatus, value);
     if (value[2:0] != 3'b001) fail($sformatf("BIST_STATUS reads %08h during the request, expected WAITING", value));
+    busy_train_issue(8, 1'b0);
+    busy_train_check("STATUS while the memory test waits");
     core_cycles(200);
     set_ready(0, ReadyRandom, 70);
     set_ready(1, ReadyRandom, 70);
@@ -2696,7 +2852,7 @@
     io_cycles.delete();
     bist_first_running = -1;
     forever begin
-      bus_read(AddressBistStatus, value);
+      status_busy_read(value, "STATUS during the memory test");
       if (value[1]) begin
         if (bist_first_running < 0) bist_first_running = core_cycle;
         bist_last_running = core_cycle;
@@ -2707,6 +2863,12 @@
     end
     bist_expect_pass(value, "memory test after waves drained");
     if (bist_first_running < 0) fail("BIST_STATUS.RUNNING never read 1");
+    busy_train_issue(4, 1'b0);
+    busy_train_check("STATUS after the memory test");
+    note($sformatf("MEMORY_TEST_BUSY checked in %0d STATUS reads while waiting, %0d while running and %0d with no test",
+                   busy_seen[0], busy_seen[1], busy_seen[2]));
+    if (busy_seen[0] < 8 || busy_seen[1] < 8 || busy_seen[2] < 4)
+      fail("bench: too few STATUS reads between equal BIST_STATUS reads while the test waited, ran and had ended");
     foreach (io_cycles[i])
       if (io_cycles[i] >= bist_first_running && io_cycles[i] <= bist_last_running - 30)
         fail($sformatf("transfer at core cycle %0d while the memory test ran (RUNNING read at %0d and %0d)",
@@ -2773,6 +2935,7 @@
       default: default_seed = 21;
     endcase
     if (!$value$plusargs("seed=%d", seed)) seed = default_seed;
+    if ($value$plusargs("id_version=%h", id_version)) $display("wave_packer_tb: expecting ID.VERSION %02h", id_version);
     trace_bus = $test$plusargs("trace_bus");
     void'($urandom(seed));
     index_salt = $urandom;
