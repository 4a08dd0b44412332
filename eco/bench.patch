--- a/tb/wave_packer_tb.sv
+++ b/tb/wave_packer_tb.sv
@@ -10,9 +10,10 @@
   localparam bit [11:0] AddressBistStatus = 12'h010;
   localparam bit [11:0] AddressSnapshot = 12'h014;
   localparam bit [11:0] AddressCounters = 12'h020;
+  localparam bit [11:0] AddressTriangleStall = 12'h044;
   localparam bit [31:0] ControlReset = 32'h0040_4001;
   localparam bit [15:0] IdMark = 16'h5750;
-  localparam bit [7:0] IdVersion = 8'h01;
+  localparam bit [7:0] IdVersion = 8'h02;
 
   // Index patterns
   localparam int PatternUnique = 0;
@@ -245,8 +246,15 @@
   longint expect_dropped = 0;
   longint expect_input_stall = 0;
   longint expect_output_stall = 0;
+  longint expect_triangle_stall = 0;
   int input_stall_slack = 0;
 
+  // Stall counts and the last snapshot
+  longint vertex_stall_seen = 0;
+  longint both_stall_seen = 0;
+  longint phase_start[3] = '{0, 0, 0};
+  bit [31:0] snapshot_value[10];
+
   // Throughput and latency figures
   bit window_on = 1'b0;
   bit [7:0] window_history = '0;
@@ -625,6 +633,10 @@
     expect_dropped = 0;
     expect_input_stall = 0;
     expect_output_stall = 0;
+    expect_triangle_stall = 0;
+    vertex_stall_seen = 0;
+    both_stall_seen = 0;
+    phase_start = '{0, 0, 0};
     limits_settled();
     if (source_draw != null) begin
       source_beat = 0;
@@ -857,6 +869,9 @@
       // Count stall cycles
       if (idx_valid && !idx_ready) expect_input_stall++;
       if ((vtx_valid && !vtx_ready) || (tri_valid && !tri_ready)) expect_output_stall++;
+      if (tri_valid && !tri_ready) expect_triangle_stall++;
+      if (vtx_valid && !vtx_ready) vertex_stall_seen++;
+      if (vtx_valid && !vtx_ready && tri_valid && !tri_ready) both_stall_seen++;
 
       // Take beats
       if (in_take) begin
@@ -1108,7 +1123,7 @@
   endtask
 
   // Snapshot
-  task automatic snapshot_read(output bit [31:0] value[9]);
+  task automatic snapshot_read(output bit [31:0] value[10]);
     bit [31:0] status;
     int guard = 0;
     bus_write(AddressSnapshot, $urandom);
@@ -1120,18 +1135,18 @@
       guard++;
       if (guard > 200) fail("SNAPSHOT.BUSY never clears");
     end
-    for (int i = 0; i < 9; i++) bus_read(AddressCounters + 12'(4 * i), value[i]);
+    for (int i = 0; i < 10; i++) bus_read(AddressCounters + 12'(4 * i), value[i]);
   endtask
 
   // Check BUFFER_WAIT_CYCLES by rule: -1 any value, 0 zero, 1 nonzero
   task automatic snapshot_check(int wait_rule);
-    bit [31:0] value[9];
-    longint expected[9];
-    string name[9] = '{"TRIANGLES_IN", "WAVES_OUT", "VERTICES_OUT", "REUSE_HITS", "DRAWS", "DROPPED_INDICES",
-                       "INPUT_STALL_CYCLES", "OUTPUT_STALL_CYCLES", "BUFFER_WAIT_CYCLES"};
+    bit [31:0] value[10];
+    longint expected[10];
+    string name[10] = '{"TRIANGLES_IN", "WAVES_OUT", "VERTICES_OUT", "REUSE_HITS", "DRAWS", "DROPPED_INDICES",
+                        "INPUT_STALL_CYCLES", "OUTPUT_STALL_CYCLES", "BUFFER_WAIT_CYCLES", "TRIANGLE_STALL_CYCLES"};
     snapshot_read(value);
     expected = '{expect_triangles, expect_waves, expect_vertices, expect_reuse, expect_draws, expect_dropped,
-                 expect_input_stall, expect_output_stall, 0};
+                 expect_input_stall, expect_output_stall, 0, expect_triangle_stall};
     for (int i = 0; i < 8; i++) begin
       if (i == 6) begin
         if (value[i] > 32'(expected[i]) || value[i] + 32'(input_stall_slack) < 32'(expected[i]))
@@ -1142,8 +1157,38 @@
     if (wait_rule == 0 && value[8] != 0) fail($sformatf("BUFFER_WAIT_CYCLES reads %0d with ready outputs and long waves", value[8]));
     if (wait_rule == 1 && value[8] == 0) fail("BUFFER_WAIT_CYCLES reads 0 although packing had to wait for buffers");
     if (value[8] > 32'(core_cycle)) fail($sformatf("BUFFER_WAIT_CYCLES reads %0d, more than the cycles run", value[8]));
-    note($sformatf("snapshot: triangles %0d waves %0d vertices %0d reuse %0d draws %0d dropped %0d input stall %0d output stall %0d buffer wait %0d",
-                   value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8]));
+    if (value[9] != 32'(expected[9])) fail($sformatf("%s reads %0d, expected %0d", name[9], value[9], expected[9]));
+    snapshot_value = value;
+    note($sformatf("snapshot: triangles %0d waves %0d vertices %0d reuse %0d draws %0d dropped %0d input stall %0d output stall %0d buffer wait %0d triangle stall %0d",
+                   value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9]));
+  endtask
+
+  // Snapshot after a back-pressure phase and check how far each stall counter moved in it. A
+  // phase that stalls both channels must include cycles where both stall at once, because
+  // OUTPUT_STALL_CYCLES counts such a cycle only once.
+  int stall_phases = 0;
+
+  task automatic stall_check(string what, bit vertex_stalls, bit triangle_stalls);
+    longint vertex_count = vertex_stall_seen - phase_start[0];
+    longint triangle_count = expect_triangle_stall - phase_start[1];
+    longint both_count = both_stall_seen - phase_start[2];
+    bit [31:0] output_before = snapshot_value[7];
+    bit [31:0] triangle_before = snapshot_value[9];
+    bit [31:0] output_change;
+    bit [31:0] triangle_change;
+    snapshot_check(-1);
+    output_change = snapshot_value[7] - output_before;
+    triangle_change = snapshot_value[9] - triangle_before;
+    note($sformatf("%s: vertex stall %0d, triangle stall %0d, both %0d cycles, OUTPUT_STALL_CYCLES up %0d, TRIANGLE_STALL_CYCLES up %0d",
+                   what, vertex_count, triangle_count, both_count, output_change, triangle_change));
+    if ((vertex_count > 0) != vertex_stalls || (triangle_count > 0) != triangle_stalls || (both_count > 0) != (vertex_stalls && triangle_stalls))
+      fail($sformatf("%s: the phase stalled %0d vertex, %0d triangle and %0d joint cycles, not the case it is meant to reach",
+                     what, vertex_count, triangle_count, both_count));
+    if (triangle_change != 32'(triangle_count) || output_change != 32'(vertex_count + triangle_count - both_count))
+      fail($sformatf("%s: OUTPUT_STALL_CYCLES up %0d and TRIANGLE_STALL_CYCLES up %0d, expected %0d and %0d",
+                     what, output_change, triangle_change, vertex_count + triangle_count - both_count, triangle_count));
+    phase_start = '{vertex_stall_seen, expect_triangle_stall, both_stall_seen};
+    stall_phases++;
   endtask
 
   // Resets
@@ -1927,18 +1972,29 @@
     set_ready(1, ReadyAlways);
     random_traffic(10, 30, 200);
     wait_idle("vertex stalls");
+    stall_check("vertex stalls", 1'b1, 1'b0);
 
     note("random triangle stalls");
     set_ready(0, ReadyAlways);
     set_ready(1, ReadyBursts, 100, 3, 25);
     random_traffic(10, 30, 200);
     wait_idle("triangle stalls");
+    stall_check("triangle stalls", 1'b0, 1'b1);
 
     note("both channels stall");
     set_ready(0, ReadyRandom, 40);
     set_ready(1, ReadyRandom, 30);
     random_traffic(8, 30, 200);
     wait_idle("both stall");
+    stall_check("both stall", 1'b1, 1'b1);
+
+    note("no stalls");
+    set_ready(0, ReadyAlways);
+    set_ready(1, ReadyAlways);
+    random_traffic(4, 30, 200);
+    wait_idle("no stalls");
+    stall_check("no stalls", 1'b0, 1'b0);
+    $display("FIGURE triangle_stall_phases %0d", stall_phases);
 
     note("draws end on full waves while waves wait");
     set_limits(64, 4);
@@ -2048,6 +2104,7 @@
     wait_idle("after core reset");
     bus_expect(AddressControl, control_word(40, 12, 1'b1), "CONTROL after a core reset");
     snapshot_check(-1);
+    core_reset_counters();
 
     note("core reset at an edge that would transfer");
     set_ready(0, ReadyAlways);
@@ -2118,6 +2175,41 @@
     test_mode_resets();
   endtask
 
+  // Reset the core alone in mid traffic, with a read of TRIANGLE_STALL_CYCLES in the first AHB
+  // cycle after the release. The read returns the last snapshot because the AHB side keeps it,
+  // and the next snapshot holds only the stalls counted since the reset.
+  task automatic core_reset_counters();
+    BusOp op;
+    note("TRIANGLE_STALL_CYCLES across a core reset in mid traffic");
+    if (snapshot_value[9] == 0) fail("bench: no triangle stall in the snapshot before the core reset, so the clear cannot be seen");
+    random_traffic(6, 60, 200);
+    for (int guard = 0; !(source_draw != null && source_beat > 1 && triangle_beats > 0); guard++) begin
+      if (guard > 20000) fail("no edge with a draw and a triangle wave both in progress");
+      @(negedge core_clk);
+    end
+    @(posedge core_clk);
+    #(period_ns * 0.3);
+    core_rst_n = 1'b0;
+    model_reset();
+    input_stall_slack = 4;
+    repeat (5) @(negedge core_clk);
+
+    // Issue the read so that its address phase is taken at the first AHB edge after the release
+    @(negedge ahb_clk);
+    op = bus_issue(1'b0, AddressTriangleStall, 32'h0);
+    @(posedge ahb_clk);
+    @(negedge core_clk);
+    #(core_high_ns * 0.5);
+    core_rst_n = 1'b1;
+    no_take_until = core_cycle + 2;
+    bus_wait(op);
+    if (op.rdata != snapshot_value[9])
+      fail($sformatf("TRIANGLE_STALL_CYCLES read in the first AHB cycle after the core reset returns %0d, expected the last snapshot %0d",
+                     op.rdata, snapshot_value[9]));
+    wait_idle("after the core reset with a read");
+    snapshot_check(-1);
+  endtask
+
   // Test mode takes both resets straight from their pins. It also blocks the memory writes,
   // so no index is sent until test_mode is 0 again.
   task automatic test_mode_resets();
@@ -2233,11 +2325,12 @@
     if (beats_taken + waves_checked == earlier_count) fail("index and output traffic stopped during the AHB reset");
     bus_expect(AddressControl, control_value, "CONTROL written in the first cycle after the AHB reset");
     bus_expect(AddressSnapshot, 32'h0, "SNAPSHOT after an AHB reset");
-    for (int i = 0; i < 9; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter register after an AHB reset");
+    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter register after an AHB reset");
     bus_expect(AddressId, id_value, "ID after an AHB reset");
     settle_limits();
     random_traffic(4, 60, 150);
     wait_idle("traffic after the first AHB reset");
+    ahb_reset_counters();
 
     note("AHB reset alone ignores transfers and restores CONTROL");
     set_limits(40, 30);
@@ -2281,7 +2374,7 @@
     ahb_reset_release();
     repeat (40) @(negedge ahb_clk);
     bus_expect(AddressSnapshot, 32'h0, "SNAPSHOT after an abandoned request");
-    for (int i = 0; i < 9; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter register after an abandoned snapshot");
+    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter register after an abandoned snapshot");
     settle_limits();
     snapshot_check(-1);
 
@@ -2304,6 +2397,36 @@
     snapshot_check(-1);
   endtask
 
+  // Load a snapshot, then reset the AHB side alone under traffic with a read of
+  // TRIANGLE_STALL_CYCLES in the first cycle after the release. The counter registers must read
+  // 0 from then on until the next snapshot, which finds the counts that ran on meanwhile.
+  task automatic ahb_reset_counters();
+    BusOp op;
+    note("counter registers from an AHB reset to the next snapshot");
+    snapshot_check(-1);
+    if (snapshot_value[9] == 0 || snapshot_value[7] == 0) fail("bench: no stall counted before the AHB reset, so reads of 0 prove nothing");
+    set_ready(0, ReadyRandom, 70);
+    set_ready(1, ReadyRandom, 50);
+    random_traffic(6, 80, 200);
+    core_cycles(120);
+    ahb_reset_assert();
+    repeat (3) @(negedge ahb_clk);
+    op = bus_issue(1'b0, AddressTriangleStall, 32'h0);
+    @(posedge ahb_clk);
+    #1.0;
+    ahb_rst_n = 1'b1;
+    bus_wait(op);
+    if (op.waits < 1 || op.waits > 2 || op.response || op.wait_response.sum() with (int'(item)) != 0 || op.rdata != 0)
+      fail($sformatf("read of TRIANGLE_STALL_CYCLES in the first cycle after the AHB reset: %s, data %0d, expected OKAY after one or two wait states and 0",
+                     bus_story(op), op.rdata));
+    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter register right after an AHB reset under traffic");
+    settle_limits();
+    set_ready(0, ReadyRandom, 80);
+    set_ready(1, ReadyRandom, 80);
+    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter register after an AHB reset, before the next snapshot");
+    snapshot_check(-1);
+  endtask
+
   // A draw is open when the AHB reset falls and ends while it is held, so the status held in
   // the core still says DRAW_OPEN. After the release STATUS must read its reset value or the
   // core state, never that old word, also in the AHB cycles before the first copy arrives. The
@@ -2358,13 +2481,13 @@
 
   task automatic test_registers();
     bit [31:0] value;
-    bit [31:0] earlier_count[9];
-    bit [31:0] after[9];
+    bit [31:0] earlier_count[10];
+    bit [31:0] after[10];
     BusOp op;
     BusOp second;
     Draw first_draw;
     Draw next_draw;
-    bit [11:0] unmapped[7] = '{12'h018, 12'h01C, 12'h044, 12'h048, 12'h100, 12'h7FC, 12'hFFC};
+    bit [11:0] unmapped[6] = '{12'h018, 12'h01C, 12'h048, 12'h100, 12'h7FC, 12'hFFC};
 
     note("reset values");
     bus_read(AddressId, value);
@@ -2376,8 +2499,8 @@
     bus_expect(AddressBistControl, 32'h0, "BIST_CONTROL");
     bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS at reset");
     bus_expect(AddressSnapshot, 32'h0, "SNAPSHOT at reset");
-    for (int i = 0; i < 9; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter at reset");
-    for (int i = 0; i < 7; i++) bus_expect(unmapped[i], 32'h0, "unmapped address");
+    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter at reset");
+    for (int i = 0; i < 6; i++) bus_expect(unmapped[i], 32'h0, "unmapped address");
 
     note("address and size decoding");
     bus_expect(12'h001, id_value, "ID at byte offset 1");
@@ -2387,16 +2510,16 @@
     if (op.rdata != id_value || op.response) fail("byte-sized read of ID");
     bus_write(AddressId, 32'hFFFF_FFFF);
     bus_expect(AddressId, id_value, "ID after a write");
-    for (int i = 0; i < 7; i++) bus_write(unmapped[i], 32'hFFFF_FFFF);
-    for (int i = 0; i < 7; i++) bus_expect(unmapped[i], 32'h0, "unmapped address after a write");
+    for (int i = 0; i < 6; i++) bus_write(unmapped[i], 32'hFFFF_FFFF);
+    for (int i = 0; i < 6; i++) bus_expect(unmapped[i], 32'h0, "unmapped address after a write");
     bus_expect(AddressControl, ControlReset, "CONTROL after unmapped writes");
     bus_write(AddressBistControl, 32'h0);
     bus_write(AddressStatus, 32'hFFFF_FFFF);
     bus_write(AddressBistStatus, 32'hFFFF_FFFF);
-    for (int i = 0; i < 9; i++) bus_write(AddressCounters + 12'(4 * i), 32'hFFFF_FFFF);
+    for (int i = 0; i < 10; i++) bus_write(AddressCounters + 12'(4 * i), 32'hFFFF_FFFF);
     repeat (20) @(negedge ahb_clk);
     bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS after writes of 0 to BIST_CONTROL");
-    for (int i = 0; i < 9; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter after a write");
+    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter after a write");
 
     note("CONTROL fields");
     bus_write(AddressControl, 32'hFFA0_B0FF);
@@ -2500,18 +2623,45 @@
     end
     wait_idle("counter traffic");
     snapshot_check(-1);
-    for (int i = 0; i < 9; i++) bus_read(AddressCounters + 12'(4 * i), earlier_count[i]);
+    for (int i = 0; i < 10; i++) bus_read(AddressCounters + 12'(4 * i), earlier_count[i]);
     set_ready(0, ReadyRandom, 60);
     set_ready(1, ReadyRandom, 60);
     random_traffic(3, 40, 100);
     wait_idle("more traffic");
-    for (int i = 0; i < 9; i++) begin
+    for (int i = 0; i < 10; i++) begin
       bus_read(AddressCounters + 12'(4 * i), after[i]);
       if (after[i] != earlier_count[i]) fail("counter registers changed without a new snapshot");
     end
+
+    note("counter reads while SNAPSHOT.BUSY is 1");
+    snapshot_busy_reads(earlier_count);
     snapshot_check(-1);
   endtask
 
+  // Request a snapshot and read counters in the AHB cycles right behind the request. The
+  // SNAPSHOT read that follows them must still see BUSY, so that every read falls within it.
+  task automatic snapshot_busy_reads(bit [31:0] previous[10]);
+    int order[3] = '{9, 7, 0};
+    BusOp read[3];
+    BusOp busy;
+    BusOp request;
+    bit [31:0] status;
+    if (32'(expect_triangle_stall) == previous[9] || 32'(expect_output_stall) == previous[7] || 32'(expect_triangles) == previous[0])
+      fail("bench: the counters read behind the request did not move since the previous snapshot");
+    request = bus_issue(1'b1, AddressSnapshot, $urandom);
+    foreach (order[k]) read[k] = bus_issue(1'b0, AddressCounters + 12'(4 * order[k]), 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1);
+    busy = bus_issue(1'b0, AddressSnapshot, 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1);
+    bus_wait(busy);
+    if (!busy.rdata[0]) fail("SNAPSHOT.BUSY reads 0 in the fourth AHB cycle behind the request, so the counter reads cannot be judged");
+    foreach (order[k])
+      if (read[k].rdata != previous[order[k]])
+        fail($sformatf("counter register %03h reads %0d while SNAPSHOT.BUSY is 1, expected the previous snapshot %0d",
+                       read[k].address, read[k].rdata, previous[order[k]]));
+    note($sformatf("TRIANGLE_STALL_CYCLES %0d, OUTPUT_STALL_CYCLES %0d and TRIANGLES_IN %0d read while BUSY",
+                   read[0].rdata, read[1].rdata, read[2].rdata));
+    poll_until(AddressSnapshot, 0, 1'b0, status, "snapshot after reads while BUSY");
+  endtask
+
   task automatic test_bist();
     bit [31:0] value;
     Draw open_draw;
@@ -2586,7 +2736,7 @@
   task automatic test_random();
     int v;
     int t;
-    bit [31:0] value[9];
+    bit [31:0] value[10];
     for (int phase = 0; phase < 8; phase++) begin
       v = ($urandom_range(0, 2) == 0) ? 64 : $urandom_range(6, 64);
       t = ($urandom_range(0, 2) == 0) ? 64 : $urandom_range(2, 64);
