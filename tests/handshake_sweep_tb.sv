// AHB register crossing sweep
`timescale 1ns/1fs

module handshake_sweep_tb;

    localparam real AHB_PERIOD = 2.5;
    localparam int  VALUES = 8;
    localparam int  SLOTS = 4096;

    // Clocks and resets
    reg  ahb_clk = 1'b0;
    reg  core_clk = 1'b0;
    reg  ahb_rst_n = 1'b0;
    reg  core_rst_n = 1'b0;

    real core_period = 1.111;
    real core_phase = 0.0;
    real rephase_time = 0.0;
    reg  rephase_pending = 1'b0;
    real next_rise = 0.7;
    real last_core_rise = 0.0;

    always #(AHB_PERIOD / 2.0) ahb_clk = ~ahb_clk;

    // Stretch one low phase to move the core clock to a new phase
    initial begin
        forever begin
            #(next_rise - $realtime);
            core_clk = 1'b1;
            last_core_rise = $realtime;
            #(core_period / 2.0);
            core_clk = 1'b0;
            if (rephase_pending && rephase_time >= last_core_rise + core_period - 1.0e-6) begin
                next_rise = rephase_time;
                rephase_pending = 1'b0;
            end else begin
                next_rise = last_core_rise + core_period;
            end
        end
    end

    // Core inputs
    reg  [27:0]  core_count = 28'd0;
    wire [319:0] counters;

    always @(posedge core_clk)
        core_count <= core_count + 28'd1;

    genvar word;
    generate
        for (word = 0; word < 10; word = word + 1) begin : counter_words
            assign counters[32 * word +: 32] = {word[3:0], core_count};
        end
    endgenerate

    // AHB master
    reg         bus_sel = 1'b0;
    reg         bus_trans = 1'b0;
    reg         bus_write = 1'b0;
    reg  [9:0]  bus_word = 10'd0;
    reg  [31:0] bus_wdata = 32'd0;

    // Hold HREADY high through the power-up reset
    // The address phase flops have no reset, so an HREADY looped back from
    // an unknown ahb_hreadyout would keep them unknown.
    reg         power_up = 1'b1;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hready = ahb_hreadyout | power_up;
    wire        ahb_hresp;

    wire core_rst_sync_n;
    wire ahb_rst_sync_n;

    wire       control_enable;
    wire [6:0] control_vlimit;
    wire [6:0] control_tlimit;
    wire       have_control;
    wire       bist_start;

    // Design under test
    wpk_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_sync_n)
    );

    wpk_reset_sync u_ahb_reset_sync (
        .clk       (ahb_clk),
        .rst_n_in  (ahb_rst_n),
        .test_mode (1'b0),
        .rst_n_out (ahb_rst_sync_n)
    );

    wpk_ahb_regs #(
        .TAG_DEPTH (32)
    ) dut (
        .ahb_clk         (ahb_clk),
        .ahb_rst_sync_n  (ahb_rst_sync_n),
        .ahb_hsel        (bus_sel),
        .ahb_haddr       (bus_word),
        .ahb_htrans      (bus_trans),
        .ahb_hwrite      (bus_write),
        .ahb_hwdata      (bus_wdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .core_clk        (core_clk),
        .core_rst_sync_n (core_rst_sync_n),
        .idle            (core_count[0]),
        .draw_open       (core_count[1]),
        .bist_waiting    (1'b0),
        .bist_running    (1'b0),
        .bist_done       (1'b0),
        .bist_pass       (1'b0),
        .bist_fail       (12'd0),
        .counters        (counters),
        .control_enable  (control_enable),
        .control_vlimit  (control_vlimit),
        .control_tlimit  (control_tlimit),
        .have_control    (have_control),
        .bist_start      (bist_start),
        .scan_en         (1'b0)
    );

    // Results
    string rule_names [1:6];
    int    failures [1:6];
    string first_failure [1:6];
    int    first_rule = 0;
    string case_name = "power-up";
    bit    verbose = $test$plusargs("verbose");

    task automatic fail(input int rule, input string message);
        string line;
        line = $sformatf("rule %0d (%s), %s, at %0.3f ns: %s", rule, rule_names[rule], case_name, $realtime, message);
        if (failures[rule] == 0) begin
            first_failure[rule] = line;
            $display("handshake-sweep: first break of %s", line);
        end else if (verbose) begin
            $display("handshake-sweep: break of %s", line);
        end
        failures[rule] = failures[rule] + 1;
        if (first_rule == 0)
            first_rule = rule;
    endtask

    task automatic bench_fault(input string message);
        $display("handshake-sweep: FAIL (testbench, %s, at %0.3f ns: %s)", case_name, $realtime, message);
        $finish(0);
    endtask

    // Written CONTROL values with VLIMIT equal to TLIMIT, then the reset value
    reg [14:0] control_values [0:VALUES];
    int        value_index = 0;

    initial begin
        control_values[0] = {1'b1, 7'd40, 7'd40};
        control_values[1] = {1'b1, 7'd20, 7'd20};
        control_values[2] = {1'b0, 7'd48, 7'd48};
        control_values[3] = {1'b1, 7'd12, 7'd12};
        control_values[4] = {1'b0, 7'd33, 7'd33};
        control_values[5] = {1'b1, 7'd6, 7'd6};
        control_values[6] = {1'b1, 7'd57, 7'd57};
        control_values[7] = {1'b0, 7'd26, 7'd26};
        control_values[8] = {1'b1, 7'd64, 7'd64};
    end

    function automatic bit known_value(input [14:0] value);
        known_value = 1'b0;
        for (int i = 0; i <= VALUES; i++)
            if (control_values[i] === value)
                known_value = 1'b1;
    endfunction

    function automatic string show(input [14:0] value);
        show = $sformatf("%0d/%0d/%0d", value[14], value[13:7], value[6:0]);
    endfunction

    // Margins for the current core period
    real control_margin;
    real snapshot_margin;
    real status_margin;

    task automatic clear_margins;
        control_margin = 1.0e9;
        snapshot_margin = 1.0e9;
        status_margin = 1.0e9;
    endtask

    // Core reset times
    real core_fall = -1.0;
    real core_rise = -1.0;
    real core_release = -1.0;
    int  core_resets = 0;

    always @(negedge core_rst_n) begin
        core_fall = $realtime;
        core_resets++;
    end

    always @(posedge core_rst_n)
        core_rise = $realtime;

    always @(posedge core_rst_sync_n)
        core_release = $realtime;

    // Follow the held CONTROL word
    reg [15:0] held_word;
    reg [15:0] held_before;
    real       held_change = -1.0e9;

    always @(dut.held_enable or dut.held_vlimit or dut.held_tlimit or dut.held_start) begin
        held_before = held_word;
        held_word = {dut.held_start, dut.held_enable, dut.held_vlimit, dut.held_tlimit};
        held_change = $realtime;
    end

    // Number CONTROL requests as the AHB side raises them
    int        control_id = 0;
    real       control_sent [0:SLOTS-1];
    reg [15:0] control_word [0:SLOTS-1];
    real       control_replaced [0:SLOTS-1];
    int        control_unreplaced = 1;
    int        control_stage1 = 0;
    int        control_stage2 = 0;

    always @(posedge ahb_clk) begin
        if (dut.control_send) begin
            control_id++;
            control_sent[control_id % SLOTS] = $realtime;
            control_word[control_id % SLOTS] = {dut.bist_pending, dut.register_enable,
                                                dut.register_vlimit, dut.register_tlimit};
            control_replaced[control_id % SLOTS] = -1.0;
        end
    end

    // Mark the requests whose value the register no longer holds
    always @(dut.register_enable or dut.register_vlimit or dut.register_tlimit) begin
        while (control_unreplaced <= control_id) begin
            control_replaced[control_unreplaced % SLOTS] = $realtime;
            control_unreplaced++;
        end
    end

    // Track which request each synchronizer stage holds
    always @(posedge core_clk) begin
        control_stage1 <= dut.control_request ? control_id : 0;
        control_stage2 <= control_stage1;
    end

    // Check every CONTROL capture
    int  control_captures = 0;
    int  reset_request_before = 0;
    int  reset_request_low = 0;
    int  reset_request_window = 0;
    int  reset_request_after = 0;
    reg  reset_pending = 1'b0;
    real reset_pending_fall;
    real reset_pending_rise;
    real reset_pending_release;

    always @(posedge core_rst_sync_n) begin
        reset_pending = 1'b1;
        reset_pending_fall = core_fall;
        reset_pending_rise = core_rise;
        reset_pending_release = $realtime;
    end

    always @(posedge core_clk) begin
        if (core_rst_sync_n && dut.control_capture) begin : capture
            real   margin;
            int    slot;
            reg    [14:0] value;
            string when;
            string stale;
            margin = $realtime - held_change;
            slot = control_stage2 % SLOTS;
            value = held_word[14:0];
            control_captures++;
            if (control_stage2 == 0 || !dut.u_control_request_sync.stage2)
                bench_fault("CONTROL capture without a request in the synchronizer");

            // Check the held word was stable for a core period
            if (margin < control_margin)
                control_margin = margin;
            if (margin < core_period - 1.0e-6)
                fail(1, $sformatf("CONTROL captured %0.3f ns after the held word changed from %s to %s (core period %0.3f ns)",
                                  margin, show(held_before[14:0]), show(value), core_period));
            if (held_word !== control_word[slot])
                fail(1, $sformatf("request %0d sent %s at %0.3f ns but the core captured %s",
                                  control_stage2, show(control_word[slot][14:0]), control_sent[slot], show(value)));

            // Check for a mixture of two values
            // A zero-delay simulation never shows the mixture itself, so a
            // capture too close to a change of the held word counts as one.
            if (value[13:7] !== value[6:0] || !known_value(value))
                fail(4, $sformatf("CONTROL captured as %s, which was never written", show(value)));
            else if (margin < core_period - 1.0e-6 && held_before[14:0] !== value)
                fail(4, $sformatf("CONTROL capture %0.3f ns after the held word changed can mix %s and %s",
                                  margin, show(held_before[14:0]), show(value)));

            // Check the first capture after a core reset
            // A request raised before core_rst_n rises, or a value that CONTROL
            // stopped holding by then, must never be captured after the reset.
            // One raised between the pin's rise and the internal release is a
            // request made after the reset at the ports, and may be taken.
            if (reset_pending) begin
                reset_pending = 1'b0;
                if (control_sent[slot] < reset_pending_fall)
                    reset_request_before++;
                else if (control_sent[slot] <= reset_pending_rise)
                    reset_request_low++;
                else if (control_sent[slot] <= reset_pending_release)
                    reset_request_window++;
                else
                    reset_request_after++;
                if (control_sent[slot] <= reset_pending_rise ||
                    (control_replaced[slot] >= 0.0 && control_replaced[slot] <= reset_pending_rise)) begin
                    when = control_sent[slot] < reset_pending_fall ? "before the reset" :
                           control_sent[slot] <= reset_pending_rise ? "with core_rst_n low" :
                           "before the internal release";
                    stale = "";
                    if (control_replaced[slot] >= 0.0 && control_replaced[slot] <= reset_pending_rise)
                        stale = $sformatf(", and CONTROL stopped holding it at %0.3f ns", control_replaced[slot]);
                    fail(2, $sformatf("request %0d (%s) sent at %0.3f ns %s was captured after the core reset from %0.3f to %0.3f ns (released inside at %0.3f ns)%s",
                                      control_stage2, show(value), control_sent[slot], when,
                                      reset_pending_fall, reset_pending_rise, reset_pending_release, stale));
                end
            end
        end
    end

    // Check the CONTROL outputs between edges
    always @(negedge core_clk) begin
        if (core_rst_sync_n && (control_vlimit !== control_tlimit ||
                                !known_value({control_enable, control_vlimit, control_tlimit})))
            fail(4, $sformatf("core runs CONTROL %s", show({control_enable, control_vlimit, control_tlimit})));
    end

    // Open a START window at a core reset until CONTROL_APPLIED reads 1 again
    reg  start_window = 1'b0;
    reg  applied_dropped = 1'b0;
    reg  start_outstanding = 1'b0;
    reg  start_dirty = 1'b0;
    reg  start_clean = 1'b0;
    reg  next_start_clean = 1'b0;
    real start_time = 0.0;
    int  clean_pulses = 0;
    int  dirty_starts = 0;
    int  pulses = 0;

    always @(negedge core_rst_n) begin
        start_window = 1'b1;
        applied_dropped = 1'b0;
    end

    always @(posedge ahb_clk) begin
        if (dut.bist_commit) begin
            start_outstanding = 1'b1;
            start_time = $realtime;
            start_dirty = start_window;
            start_clean = next_start_clean;
            if (start_window)
                dirty_starts++;
        end
        if (start_window) begin
            if (!dut.control_applied)
                applied_dropped = 1'b1;
            else if (applied_dropped && core_rst_n && core_release > core_fall)
                start_window = 1'b0;
        end
    end

    // Attribute every bist_start cycle to one START
    // The pulse is judged against the core reset state at the edge that set it.
    real previous_edge = 0.0;
    real previous_fall = -1.0;
    real previous_rise = -1.0;
    real previous_release = -1.0;

    always @(posedge core_clk) begin : start_pulse
        string when;
        if (bist_start === 1'b1) begin
            pulses++;
            if (start_outstanding && !start_dirty && start_time > previous_fall) begin
                start_outstanding = 1'b0;
                if (start_clean)
                    clean_pulses++;
            end else if (!start_outstanding) begin
                fail(3, $sformatf("bist_start set at %0.3f ns without a START waiting (last START at %0.3f ns, core reset %0.3f to %0.3f ns)",
                                  previous_edge, start_time, previous_fall, previous_rise));
            end else begin
                when = start_dirty ? "in the reset window" : "before the reset";
                fail(3, $sformatf("bist_start set at %0.3f ns for a START written at %0.3f ns %s (core reset %0.3f to %0.3f ns, released inside at %0.3f ns)",
                                  previous_edge, start_time, when, previous_fall, previous_rise, previous_release));
                start_outstanding = 1'b0;
            end
        end
        previous_edge = $realtime;
        previous_fall = core_fall;
        previous_rise = core_rise;
        previous_release = core_release;
    end

    // Snapshot requests
    int        snapshot_id = 0;
    int        snapshot_stage1 = 0;
    int        snapshot_stage2 = 0;
    real       snapshot_sent [0:SLOTS-1];
    int        snapshot_taken [0:SLOTS-1];
    reg        snapshot_loaded [0:SLOTS-1];
    reg [319:0] snapshot_value [0:SLOTS-1];
    real       snapshot_change = -1.0e9;
    int        snapshot_loads = 0;
    int        snapshot_last_loaded = 0;
    int        snapshot_last_taken = 0;
    real       snapshot_last_time = 0.0;

    always @(posedge ahb_clk) begin
        if (dut.snapshot_send) begin
            snapshot_id++;
            snapshot_sent[snapshot_id % SLOTS] = $realtime;
            snapshot_taken[snapshot_id % SLOTS] = 0;
            snapshot_loaded[snapshot_id % SLOTS] = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        snapshot_stage1 <= dut.snapshot_request ? snapshot_id : 0;
        snapshot_stage2 <= snapshot_stage1;
    end

    always @(dut.counter_held)
        snapshot_change = $realtime;

    always @(posedge core_clk) begin
        if (dut.snapshot_capture) begin : snapshot_capture
            int slot;
            slot = snapshot_stage2 % SLOTS;
            if (snapshot_stage2 == 0 || !dut.u_snapshot_request_sync.stage2)
                bench_fault("snapshot capture without a request in the synchronizer");
            snapshot_taken[slot]++;
            snapshot_value[slot] = counters;
            snapshot_last_taken = snapshot_stage2;
            snapshot_last_time = $realtime;
            if (snapshot_loaded[slot])
                fail(5, $sformatf("snapshot request %0d captured again after the AHB side loaded it", snapshot_stage2));
            else if (snapshot_taken[slot] > 1)
                fail(5, $sformatf("snapshot request %0d captured %0d times (counters now 0x%07h)",
                                  snapshot_stage2, snapshot_taken[slot], core_count));
        end
    end

    always @(posedge ahb_clk) begin
        if (ahb_rst_sync_n && dut.snapshot_load) begin : snapshot_load
            int  slot;
            real margin;
            slot = snapshot_id % SLOTS;
            margin = $realtime - snapshot_change;
            snapshot_loads++;
            if (margin < snapshot_margin)
                snapshot_margin = margin;
            if (margin < core_period - 1.0e-6)
                fail(5, $sformatf("AHB side loaded counter_held %0.3f ns after the core changed it for request %0d (core period %0.3f ns)",
                                  margin, snapshot_last_taken, core_period));
            if (snapshot_taken[slot] != 1)
                fail(5, $sformatf("snapshot request %0d raised at %0.3f ns loaded after %0d core captures of its own, taking the copy captured at %0.3f ns for request %0d",
                                  snapshot_id, snapshot_sent[slot], snapshot_taken[slot], snapshot_last_time, snapshot_last_taken));
            else if (dut.counter_held !== snapshot_value[slot])
                fail(5, $sformatf("snapshot request %0d loaded 0x%08h, captured 0x%08h",
                                  snapshot_id, dut.counter_held[31:0], snapshot_value[slot][31:0]));
            snapshot_loaded[slot] = 1'b1;
            snapshot_last_loaded = snapshot_id;
        end
    end

    // Status requests
    int        status_id = 0;
    int        status_stage1 = 0;
    int        status_stage2 = 0;
    real       status_sent [0:SLOTS-1];
    int        status_taken [0:SLOTS-1];
    reg        status_loaded [0:SLOTS-1];
    reg [17:0] status_value [0:SLOTS-1];
    real       status_change = -1.0e9;
    int        status_loads = 0;
    int        status_last_taken = 0;
    real       status_last_time = 0.0;

    always @(posedge ahb_clk) begin
        if (ahb_rst_sync_n && !dut.status_request && !dut.status_ack_sync) begin
            status_id++;
            status_sent[status_id % SLOTS] = $realtime;
            status_taken[status_id % SLOTS] = 0;
            status_loaded[status_id % SLOTS] = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        status_stage1 <= dut.status_request ? status_id : 0;
        status_stage2 <= status_stage1;
    end

    always @(dut.status_held)
        status_change = $realtime;

    always @(posedge core_clk) begin
        if (dut.status_capture) begin : status_capture
            int slot;
            slot = status_stage2 % SLOTS;
            if (status_stage2 == 0 || !dut.u_status_request_sync.stage2)
                bench_fault("status capture without a request in the synchronizer");
            status_taken[slot]++;
            status_value[slot] = {12'd0, 1'b0, 1'b0, 1'b0, 1'b0, core_count[1], core_count[0]};
            status_last_taken = status_stage2;
            status_last_time = $realtime;
            if (status_loaded[slot])
                fail(5, $sformatf("status request %0d captured again after the AHB side loaded it", status_stage2));
            else if (status_taken[slot] > 1)
                fail(5, $sformatf("status request %0d captured %0d times", status_stage2, status_taken[slot]));
        end
    end

    always @(posedge ahb_clk) begin
        if (ahb_rst_sync_n && dut.status_load) begin : status_load
            int  slot;
            real margin;
            slot = status_id % SLOTS;
            margin = $realtime - status_change;
            status_loads++;
            if (margin < status_margin)
                status_margin = margin;
            if (margin < core_period - 1.0e-6)
                fail(5, $sformatf("AHB side loaded status_held %0.3f ns after the core changed it for request %0d (core period %0.3f ns)",
                                  margin, status_last_taken, core_period));
            if (status_taken[slot] != 1)
                fail(5, $sformatf("status request %0d raised at %0.3f ns loaded after %0d core captures of its own, taking the copy captured at %0.3f ns for request %0d",
                                  status_id, status_sent[slot], status_taken[slot], status_last_time, status_last_taken));
            else if (dut.status_held !== status_value[slot])
                fail(5, $sformatf("status request %0d loaded 0x%05h, captured 0x%05h",
                                  status_id, dut.status_held, status_value[slot]));
            status_loaded[slot] = 1'b1;
        end
    end

    // Bus transfers, pipelined back to back
    reg  [11:0] transfer_address [0:1];
    reg         transfer_write [0:1];
    reg  [31:0] transfer_data [0:1];
    reg  [31:0] transfer_read [0:1];
    real        transfer_done [0:1];

    localparam int WAIT_LIMIT = 16;

    task automatic run_transfers(input int count);
        int waits;
        @(posedge ahb_clk);
        for (int i = 0; i <= count; i++) begin
            if (i < count) begin
                bus_sel <= 1'b1;
                bus_trans <= 1'b1;
                bus_write <= transfer_write[i];
                bus_word <= transfer_address[i][11:2];
            end else begin
                bus_sel <= 1'b0;
                bus_trans <= 1'b0;
                bus_write <= 1'b0;
            end
            if (i > 0)
                bus_wdata <= transfer_data[i - 1];
            @(posedge ahb_clk);
            waits = 0;
            while (!ahb_hready && waits < WAIT_LIMIT) begin
                @(posedge ahb_clk);
                waits++;
            end
            if (waits >= WAIT_LIMIT) begin
                fail(6, $sformatf("AHB transfer to 0x%03h held in wait states for %0d cycles", {bus_word, 2'b00}, WAIT_LIMIT));
                bus_sel <= 1'b0;
                bus_trans <= 1'b0;
                recover();
                return;
            end
            if (i > 0) begin
                transfer_read[i - 1] = ahb_hrdata;
                transfer_done[i - 1] = $realtime;
            end
        end
    endtask

    task automatic write_register(input [11:0] address, input [31:0] data);
        transfer_address[0] = address;
        transfer_write[0] = 1'b1;
        transfer_data[0] = data;
        run_transfers(1);
    endtask

    task automatic read_register(input [11:0] address, output [31:0] data);
        transfer_address[0] = address;
        transfer_write[0] = 1'b0;
        run_transfers(1);
        data = transfer_read[0];
    endtask

    function automatic [31:0] control_data(input [14:0] value);
        control_data = {9'd0, value[6:0], 1'b0, value[13:7], 7'd0, value[14]};
    endfunction

    // Write one or two CONTROL values, the second back to back
    task automatic write_control(input int count);
        for (int i = 0; i < count; i++) begin
            transfer_address[i] = 12'h004;
            transfer_write[i] = 1'b1;
            transfer_data[i] = control_data(control_values[value_index % VALUES]);
            value_index++;
        end
        run_transfers(count);
    endtask

    // Write START so that the data phase ends at a given AHB edge
    task automatic write_start_at(input real commit);
        if (commit - 6.0 < $realtime)
            bench_fault("START scheduled too early");
        #(commit - 6.0 - $realtime);
        write_register(12'h00C, 32'd1);
        if (transfer_done[0] < commit - 0.01 || transfer_done[0] > commit + 0.01)
            bench_fault($sformatf("START completed at %0.3f ns instead of %0.3f ns", transfer_done[0], commit));
    endtask

    // Pulse a reset pin
    task automatic pulse_core_reset(input real fall, input real width);
        #(fall - $realtime);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_ahb_reset(input real fall, input real width);
        #(fall - $realtime);
        ahb_rst_n = 1'b0;
        #(width);
        ahb_rst_n = 1'b1;
    endtask

    // Start a case on a fresh core clock phase
    real case_start;
    int  cases = 0;
    int  family_cases [0:5];

    task automatic begin_case(input int family, input string name);
        case_name = $sformatf("core %0.3f ns phase %0.3f ns, %s", core_period, core_phase, name);
        cases++;
        family_cases[family]++;
        @(posedge ahb_clk);
        case_start = $realtime + 5 * AHB_PERIOD;
        rephase_time = case_start + core_phase;
        rephase_pending = 1'b1;
        while ($realtime < case_start - 0.01)
            @(posedge ahb_clk);
    endtask

    // Wait for every handshake to go idle, then check it from the bus
    localparam int SETTLE_CYCLES = 400;

    function automatic bit handshakes_idle;
        handshakes_idle = ahb_rst_sync_n && core_rst_sync_n &&
            !dut.control_request && !dut.control_ack && !dut.control_request_sync &&
            !dut.control_ack_sync && !dut.need_control && !dut.need_control_sync &&
            !dut.control_dirty && !dut.bist_pending &&
            !dut.snapshot_request && !dut.snapshot_ack && !dut.snapshot_request_sync &&
            !dut.snapshot_ack_sync && !dut.snapshot_pending;
    endfunction

    task automatic settle;
        int cycles;
        int loads;
        reg [31:0] data;
        cycles = 0;
        loads = status_loads;
        while (!(handshakes_idle() && status_loads >= loads + 2) && cycles < SETTLE_CYCLES) begin
            @(posedge ahb_clk);
            cycles++;
        end
        if (cycles >= SETTLE_CYCLES) begin
            fail(6, $sformatf("handshakes not idle after %0d AHB cycles (CONTROL request %b ack %b need %b dirty %b, snapshot request %b ack %b pending %b, %0d status loads)",
                              SETTLE_CYCLES, dut.control_request, dut.control_ack, dut.need_control,
                              dut.control_dirty, dut.snapshot_request, dut.snapshot_ack,
                              dut.snapshot_pending, status_loads - loads));
            recover();
            return;
        end
        read_register(12'h008, data);
        if (data[1] !== 1'b1)
            fail(6, $sformatf("STATUS reads 0x%08h with the handshakes idle", data));
        else if ({control_enable, control_vlimit, control_tlimit} !==
                 {dut.register_enable, dut.register_vlimit, dut.register_tlimit})
            fail(6, $sformatf("CONTROL_APPLIED reads 1 with CONTROL at %s, but the core runs %s",
                              show({dut.register_enable, dut.register_vlimit, dut.register_tlimit}),
                              show({control_enable, control_vlimit, control_tlimit})));
        read_register(12'h014, data);
        if (data[0] !== 1'b0)
            fail(6, $sformatf("SNAPSHOT reads 0x%08h with the handshakes idle", data));
    endtask

    // Reset both sides together after a hang
    task automatic recover;
        core_rst_n = 1'b0;
        ahb_rst_n = 1'b0;
        #(40.0);
        core_rst_n = 1'b1;
        ahb_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge ahb_clk);
    endtask

    // Poll CONTROL_APPLIED, then expect exactly one test start
    localparam int START_CYCLES = 60;

    task automatic check_clean_start;
        reg [31:0] data;
        int cycles;
        int count_before;
        cycles = 0;
        data = 32'd0;
        while (data[1] !== 1'b1 && cycles < SETTLE_CYCLES) begin
            read_register(12'h008, data);
            cycles++;
        end
        if (data[1] !== 1'b1) begin
            fail(6, "CONTROL_APPLIED never reads 1");
            return;
        end
        count_before = clean_pulses;
        next_start_clean = 1'b1;
        write_register(12'h00C, 32'd1);
        #(0.1);
        next_start_clean = 1'b0;
        if (start_dirty || !start_clean)
            bench_fault("START after CONTROL_APPLIED falls in a reset window");
        repeat (START_CYCLES) @(posedge ahb_clk);
        if (clean_pulses != count_before + 1)
            fail(3, $sformatf("START written at %0.3f ns after CONTROL_APPLIED read 1 gave %0d bist_start pulses",
                              start_time, clean_pulses - count_before));
        start_clean = 1'b0;
        settle();
    endtask

    // Wait for a CONTROL capture with a bound
    task automatic wait_capture(input int captures_before, output bit seen);
        int cycles;
        cycles = 0;
        while (control_captures == captures_before && cycles < 200) begin
            @(posedge core_clk);
            cycles++;
        end
        seen = control_captures != captures_before;
    endtask

    // Case families
    task automatic case_after_capture(input int count, input real delay, input real width);
        int captures_before;
        bit seen;
        begin_case(0, $sformatf("%0d CONTROL write(s), core reset of %0.1f ns %0.1f ns after the capture",
                                count, width, delay));
        captures_before = control_captures;
        fork
            write_control(count);
            begin
                wait_capture(captures_before, seen);
                if (!seen)
                    fail(6, "CONTROL write never captured");
                else begin
                    #(delay);
                    core_rst_n = 1'b0;
                    #(width);
                    core_rst_n = 1'b1;
                end
            end
        join
        settle();
    endtask

    task automatic case_crossing(input int count, input real offset, input real width);
        real send;
        int  id;
        begin_case(1, $sformatf("%0d CONTROL write(s), core reset of %0.2f ns at %0.2f ns from the request",
                                count, width, offset));
        send = case_start + 5 * AHB_PERIOD;
        id = control_id + 1;
        fork
            write_control(count);
            pulse_core_reset(send + offset, width);
        join
        settle();
        if (control_id < id || control_sent[id % SLOTS] < send - 0.01 || control_sent[id % SLOTS] > send + 0.01)
            bench_fault($sformatf("CONTROL request %0d raised at %0.3f ns instead of %0.3f ns",
                                  id, control_sent[id % SLOTS], send));
    endtask

    task automatic case_start_long(input int length, input int cycle);
        real fall;
        begin_case(2, $sformatf("START in AHB cycle %0d of a core reset of %0d AHB cycles", cycle, length));
        fall = case_start + 10 * AHB_PERIOD + 0.3;
        fork
            pulse_core_reset(fall, length * AHB_PERIOD);
            write_start_at(fall - 0.3 + cycle * AHB_PERIOD);
        join
        settle();
        check_clean_start();
    endtask

    task automatic case_start_short(input real lead);
        real commit;
        begin_case(3, $sformatf("START %0.1f ns before a core reset of three core cycles", lead));
        commit = case_start + 4 * AHB_PERIOD;
        fork
            write_start_at(commit);
            pulse_core_reset(commit + lead, 3.0 * core_period);
        join
        settle();
        check_clean_start();
    endtask

    task automatic case_snapshot(input real offset, input real width);
        real send;
        int  id;
        reg [31:0] data;
        begin_case(4, $sformatf("SNAPSHOT, core reset of %0.2f ns at %0.2f ns from the request", width, offset));
        send = case_start + 4 * AHB_PERIOD;
        id = snapshot_id + 1;
        fork
            write_register(12'h014, 32'd1);
            pulse_core_reset(send + offset, width);
        join
        settle();
        if (snapshot_id < id || snapshot_sent[id % SLOTS] < send - 0.01 || snapshot_sent[id % SLOTS] > send + 0.01)
            bench_fault($sformatf("snapshot request %0d raised at %0.3f ns instead of %0.3f ns",
                                  id, snapshot_sent[id % SLOTS], send));
        read_register(12'h020, data);
        if (data !== snapshot_value[snapshot_last_loaded % SLOTS][31:0])
            fail(5, $sformatf("TRIANGLES_IN reads 0x%08h, the core captured 0x%08h",
                              data, snapshot_value[snapshot_last_loaded % SLOTS][31:0]));
    endtask

    task automatic case_ahb_reset(input int kind, input real offset, input real width);
        real send;
        string what;
        what = kind == 0 ? "CONTROL" : kind == 1 ? "SNAPSHOT" : "START";
        begin_case(5, $sformatf("%s, AHB reset of %0.2f ns at %0.2f ns from the request", what, width, offset));
        send = case_start + (kind == 0 ? 5 : 4) * AHB_PERIOD;
        fork
            if (kind == 0)
                write_control(1);
            else
                write_register(kind == 1 ? 12'h014 : 12'h00C, 32'd1);
            pulse_ahb_reset(send + offset, width);
        join
        settle();

        // Drop a START that the AHB reset cut short, because an uncrossed request is lost
        if (kind == 2)
            start_outstanding = 1'b0;
    endtask

    // Sweep
    real periods [0:3];
    int  phases = 24;
    int  first_period = 0;
    int  last_period = 3;
    int  ahb_reset_first = 0;
    int  ahb_reset_last = 3;
    bit  core_reset_cases = 1'b1;
    real worst_control = 1.0e9;
    real worst_snapshot = 1.0e9;
    real worst_status = 1.0e9;

    initial begin
        periods[0] = 1.111;
        periods[1] = 1.112;
        periods[2] = 1.43;
        periods[3] = 3.33;
        rule_names[1] = "held word stable";
        rule_names[2] = "no request across a core reset";
        rule_names[3] = "no test start across a core reset";
        rule_names[4] = "no mixed CONTROL value";
        rule_names[5] = "one copy per snapshot and status request";
        rule_names[6] = "return to idle";
        for (int rule = 1; rule <= 6; rule++) begin
            failures[rule] = 0;
            first_failure[rule] = "";
        end
        void'($value$plusargs("phases=%d", phases));
        void'($value$plusargs("first_period=%d", first_period));
        void'($value$plusargs("last_period=%d", last_period));
        void'($value$plusargs("ahb_reset_first=%d", ahb_reset_first));
        void'($value$plusargs("ahb_reset_last=%d", ahb_reset_last));
        if ($test$plusargs("ahb_reset_only"))
            core_reset_cases = 1'b0;

        // Power up with both resets
        core_period = periods[first_period];
        clear_margins();
        #(20.0);
        core_rst_n = 1'b1;
        ahb_rst_n = 1'b1;
        power_up = 1'b0;
        settle();

        for (int index = first_period; index <= last_period; index++) begin
            int resets_before;
            int loads_before;
            resets_before = core_resets;
            loads_before = snapshot_loads;
            for (int family = 0; family < 6; family++)
                family_cases[family] = 0;
            core_period = periods[index];
            clear_margins();
            for (int phase = 0; phase < phases; phase++) begin
                core_phase = phase * core_period / phases;

                // CONTROL then a core reset after the capture
                for (int count = 1; count <= 2 && core_reset_cases; count++)
                    for (int delay = 0; delay <= 4; delay++)
                        for (int width = 1; width <= 6; width++)
                            case_after_capture(count, 0.3 * delay, 1.0 * width);

                // Core reset across the request's crossing
                for (int count = 1; count <= 2 && core_reset_cases; count++)
                    for (int step = 0; -2.5 + step * core_period / 3.0 < 3.0 * core_period; step++) begin
                        case_crossing(count, -2.5 + step * core_period / 3.0, 1.0);
                        case_crossing(count, -2.5 + step * core_period / 3.0, 3.0 * core_period);
                    end

                // START in every AHB cycle of a long core reset
                for (int cycle = -2; cycle <= 12 + phase % 5 + 12 && core_reset_cases; cycle++)
                    case_start_long(12 + phase % 5, cycle);

                // START just before a short core reset
                for (int lead = 0; lead <= 18 && core_reset_cases; lead++)
                    case_start_short(0.5 * lead);

                // Snapshot across a short core reset
                for (int step = 0; -2.5 + 0.5 * step < 3.0 * core_period + 2.5 && core_reset_cases; step++)
                    case_snapshot(-2.5 + 0.5 * step, 1.0 + step % 6);

                // AHB reset alone
                // An AHB reset cuts a request short, and the core takes a short
                // request within three core cycles, which the resend after the
                // reset waits for only while the core period is below about
                // 1.6 ns. Periods above that are swept by their own plusargs.
                if (index >= ahb_reset_first && index <= ahb_reset_last) begin
                    case_ahb_reset(0, 0.2, 1.0);
                    case_ahb_reset(0, 2.7, 2.5);
                    case_ahb_reset(0, 5.2, 6.0);
                    case_ahb_reset(1, 0.2, 2.5);
                    case_ahb_reset(1, 3.7, 1.0);
                    case_ahb_reset(2, -1.3, 2.5);
                end
            end
            $display("handshake-sweep: core %0.3f ns, %0d phases, cases %0d after capture, %0d across the crossing, %0d START in a long reset, %0d START before a short reset, %0d snapshot, %0d AHB reset",
                     core_period, phases, family_cases[0], family_cases[1], family_cases[2],
                     family_cases[3], family_cases[4], family_cases[5]);
            $display("handshake-sweep: core %0.3f ns, %0d core resets, %0d snapshots loaded, smallest margins %0.3f ns CONTROL, %0.3f ns snapshot, %0.3f ns status, %0d breaks so far",
                     core_period, core_resets - resets_before, snapshot_loads - loads_before,
                     control_margin, snapshot_margin, status_margin,
                     failures[1] + failures[2] + failures[3] + failures[4] + failures[5] + failures[6]);
            if (control_margin < worst_control)
                worst_control = control_margin;
            if (snapshot_margin < worst_snapshot)
                worst_snapshot = snapshot_margin;
            if (status_margin < worst_status)
                worst_status = status_margin;
        end

        // Report
        $display("handshake-sweep: first captures after a core reset took requests raised %0d before the reset, %0d with the pin low, %0d before the internal release, %0d after it",
                 reset_request_before, reset_request_low, reset_request_window, reset_request_after);
        $display("handshake-sweep: %0d START writes in a reset window, %0d bist_start cycles, %0d from clean starts",
                 dirty_starts, pulses, clean_pulses);
        for (int rule = 1; rule <= 6; rule++)
            if (failures[rule] != 0)
                $display("handshake-sweep: rule %0d broken %0d times, first %s", rule, failures[rule], first_failure[rule]);
        if (first_rule != 0)
            $display("handshake-sweep: FAIL (%s)", first_failure[first_rule]);
        else
            $display("handshake-sweep: PASS (%0d cases in %0d core periods x %0d phases, %0d CONTROL captures, smallest margins %0.3f ns CONTROL, %0.3f ns snapshot, %0.3f ns status)",
                     cases, last_period - first_period + 1, phases, control_captures,
                     worst_control, worst_snapshot, worst_status);
        $finish(0);
    end

endmodule
