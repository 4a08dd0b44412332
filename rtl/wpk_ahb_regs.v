// AHB registers and clock crossings

module wpk_ahb_regs #(
    parameter TAG_DEPTH = 64
) (
    input  wire         ahb_clk,
    input  wire         ahb_rst_sync_n,
    input  wire         ahb_hsel,
    input  wire [11:2]  ahb_haddr,
    input  wire [1:1]   ahb_htrans,
    input  wire         ahb_hwrite,
    // Reserved register bits are ignored on write.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hready,
    output reg  [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    input  wire         core_clk,
    input  wire         core_rst_sync_n,
    input  wire         idle,
    input  wire         draw_open,
    input  wire         bist_waiting,
    input  wire         bist_running,
    input  wire         bist_done,
    input  wire         bist_pass,
    input  wire [11:0]  bist_fail,
    input  wire [319:0] counters,
    output reg          control_enable,
    output reg  [6:0]   control_vlimit,
    output reg  [6:0]   control_tlimit,
    output reg          have_control,
    output reg          bist_start,

    input  wire         scan_en
);

    localparam [9:0] WORD_ID            = 10'h000;
    localparam [9:0] WORD_CONTROL       = 10'h001;
    localparam [9:0] WORD_STATUS        = 10'h002;
    localparam [9:0] WORD_BIST_CONTROL  = 10'h003;
    localparam [9:0] WORD_BIST_STATUS   = 10'h004;
    localparam [9:0] WORD_SNAPSHOT      = 10'h005;
    localparam [9:0] WORD_COUNTER_FIRST = 10'h008;
    localparam [9:0] WORD_COUNTER_LAST  = 10'h011;

    localparam [7:0]  DEPTH = TAG_DEPTH;
    localparam [31:0] ID_VALUE = {16'h5750, DEPTH, 8'h04};

    // Handshake flops
    reg  control_request;
    reg  control_ack;
    reg  need_control;
    reg  snapshot_request;
    reg  snapshot_ack;
    reg  status_request;
    reg  status_ack;

    wire control_request_sync;
    wire control_ack_sync;
    wire need_control_sync;
    wire snapshot_request_sync;
    wire snapshot_ack_sync;
    wire status_request_sync;
    wire status_ack_sync;

    // Held copies read across the domains
    reg          held_enable;
    reg  [6:0]   held_vlimit;
    reg  [6:0]   held_tlimit;
    reg          held_start;
    reg  [319:0] counter_held;
    reg  [17:0]  status_held;

    // Bring AHB requests into the core domain
    wpk_sync u_control_request_sync (
        .clk (core_clk),
        .d   (control_request),
        .q   (control_request_sync)
    );

    wpk_sync u_snapshot_request_sync (
        .clk (core_clk),
        .d   (snapshot_request),
        .q   (snapshot_request_sync)
    );

    wpk_sync u_status_request_sync (
        .clk (core_clk),
        .d   (status_request),
        .q   (status_request_sync)
    );

    // Bring core acknowledges into the AHB domain
    wpk_sync u_control_ack_sync (
        .clk (ahb_clk),
        .d   (control_ack),
        .q   (control_ack_sync)
    );

    wpk_sync u_need_control_sync (
        .clk (ahb_clk),
        .d   (need_control),
        .q   (need_control_sync)
    );

    wpk_sync u_snapshot_ack_sync (
        .clk (ahb_clk),
        .d   (snapshot_ack),
        .q   (snapshot_ack_sync)
    );

    wpk_sync u_status_ack_sync (
        .clk (ahb_clk),
        .d   (status_ack),
        .q   (status_ack_sync)
    );

    // AHB domain

    reg         phase_valid;
    reg         phase_in_reset;
    reg         phase_write;
    reg  [9:0]  phase_word;
    reg  [1:0]  hold_cycles;
    reg         control_checked;
    reg         control_legal;
    reg         error_second;

    // Capture the address phase
    // These flops have no reset, so that a transfer taken while the
    // synchronized reset is still asserted survives until it can be done.
    always @(posedge ahb_clk) begin
        if (ahb_hready) begin
            phase_valid    <= ahb_hsel & ahb_htrans[1];
            phase_in_reset <= ~ahb_rst_sync_n;
            phase_write    <= ahb_hwrite;
            phase_word     <= ahb_haddr[11:2];
        end
    end

    // Hold a transfer taken during reset until the reset ends
    // The synchronizer releases at most two cycles after the pin rises, so a
    // longer hold can only come from a transfer seen while the pin was low or
    // from the power-up state. Such a transfer is dropped after two cycles.
    wire reset_hold = phase_valid & phase_in_reset & ~ahb_rst_sync_n & ~hold_cycles[1];

    always @(posedge ahb_clk) begin
        if (ahb_hready)
            hold_cycles <= 2'd0;
        else if (reset_hold)
            hold_cycles <= hold_cycles + 2'd1;
    end

    // Decode the data phase
    wire access        = phase_valid & ahb_rst_sync_n;
    wire write_access  = access & phase_write;
    wire control_write = write_access & (phase_word == WORD_CONTROL);

    wire [6:0] write_vlimit = ahb_hwdata[14:8];
    wire [6:0] write_tlimit = ahb_hwdata[22:16];
    wire       limits_legal = (write_vlimit >= 7'd6) & (write_vlimit <= 7'd64) &
                              (write_tlimit >= 7'd2) & (write_tlimit <= 7'd64);

    // Check CONTROL in one wait state
    // The range check runs from ahb_hwdata into a flop, because the port
    // budgets leave no time for it between ahb_hwdata and ahb_hreadyout.
    wire control_wait     = control_write & ~control_checked & ~error_second;
    wire error_first      = control_write & control_checked & ~control_legal;
    wire control_commit   = control_write & control_checked & control_legal;
    wire bist_commit      = write_access & (phase_word == WORD_BIST_CONTROL) & ahb_hwdata[0];
    wire snapshot_commit  = write_access & (phase_word == WORD_SNAPSHOT);

    always @(posedge ahb_clk) begin
        if (!ahb_rst_sync_n) begin
            control_checked <= 1'b0;
            control_legal   <= 1'b0;
            error_second    <= 1'b0;
        end else begin
            control_checked <= control_wait;
            control_legal   <= limits_legal;
            error_second    <= error_first;
        end
    end

    // Answer ERROR in two cycles
    assign ahb_hreadyout = ~(reset_hold | control_wait | error_first);
    assign ahb_hresp     = error_first | error_second;

    // Gate the register bank clock
    reg          register_enable;
    reg  [6:0]   register_vlimit;
    reg  [6:0]   register_tlimit;
    reg  [319:0] counter_copy;

    wire snapshot_load = snapshot_request & snapshot_ack_sync;
    wire bank_clk;

    wpk_clock_gate u_bank_gate (
        .clk       (ahb_clk),
        .enable    (~ahb_rst_sync_n | control_commit | snapshot_load),
        .scan_en   (scan_en),
        .gated_clk (bank_clk)
    );

    // Write CONTROL
    always @(posedge bank_clk) begin
        if (!ahb_rst_sync_n) begin
            register_enable <= 1'b1;
            register_vlimit <= 7'd64;
            register_tlimit <= 7'd64;
        end else if (control_commit) begin
            register_enable <= ahb_hwdata[0];
            register_vlimit <= write_vlimit;
            register_tlimit <= write_tlimit;
        end
    end

    // Copy the counters on a completed snapshot
    always @(posedge bank_clk) begin
        if (!ahb_rst_sync_n)
            counter_copy <= 320'd0;
        else if (snapshot_load)
            counter_copy <= counter_held;
    end

    // Send CONTROL to the core
    // An AHB reset can cut a request short. The held copy is not reloaded
    // before the synchronized reset ends, at least two AHB cycles later, and
    // the core captures a short request within three core cycles.
    reg         control_dirty;
    reg         bist_pending;
    reg         resend_open;
    reg         bist_in_flight;
    reg  [1:0]  bist_refresh;

    wire control_send = ahb_rst_sync_n & ~control_request & ~control_ack_sync &
                        (control_dirty | bist_pending | need_control_sync);
    wire control_done = control_request & control_ack_sync;
    wire control_applied = ~control_dirty & ~control_request & ~need_control_sync;
    wire status_load  = status_request & status_ack_sync;

    always @(posedge ahb_clk) begin
        if (!ahb_rst_sync_n) begin
            control_request <= 1'b0;
            control_dirty   <= 1'b1;
            bist_pending    <= 1'b0;
            resend_open     <= 1'b0;
            bist_in_flight  <= 1'b0;
            bist_refresh    <= 2'd0;
        end else begin
            if (control_send)
                control_request <= 1'b1;
            else if (control_done)
                control_request <= 1'b0;

            control_dirty <= control_commit | (control_dirty & ~control_send);

            // Drop a START from a core reset until CONTROL is applied again
            // A test requested while the core is in reset, or before it has
            // taken the resend, must never start once the reset has ended.
            resend_open  <= need_control_sync | (resend_open & ~control_applied);
            bist_pending <= ~need_control_sync & ~resend_open &
                            (bist_commit | (bist_pending & ~control_send));

            if (control_send)
                bist_in_flight <= bist_pending;
            else if (control_done)
                bist_in_flight <= 1'b0;

            // Wait for two status copies after the start is taken
            if (control_done & bist_in_flight)
                bist_refresh <= 2'd2;
            else if (status_load & (bist_refresh != 2'd0))
                bist_refresh <= bist_refresh - 2'd1;
        end
    end

    always @(posedge ahb_clk) begin
        if (control_send) begin
            held_enable <= register_enable;
            held_vlimit <= register_vlimit;
            held_tlimit <= register_tlimit;
            held_start  <= bist_pending;
        end
    end

    wire bist_shadow     = bist_pending | bist_in_flight | (bist_refresh != 2'd0);

    // Request counter snapshots
    reg snapshot_pending;

    wire snapshot_send = ahb_rst_sync_n & ~snapshot_request & ~snapshot_ack_sync & snapshot_pending;

    always @(posedge ahb_clk) begin
        if (!ahb_rst_sync_n) begin
            snapshot_request <= 1'b0;
            snapshot_pending <= 1'b0;
        end else begin
            if (snapshot_send)
                snapshot_request <= 1'b1;
            else if (snapshot_load)
                snapshot_request <= 1'b0;

            snapshot_pending <= snapshot_commit | (snapshot_pending & ~snapshot_send);
        end
    end

    wire snapshot_busy = snapshot_pending | snapshot_request;

    // Copy status from the core
    reg         status_idle;
    reg         status_draw_open;
    reg  [15:0] bist_status;

    always @(posedge ahb_clk) begin
        if (!ahb_rst_sync_n) begin
            status_request   <= 1'b0;
            status_idle      <= 1'b0;
            status_draw_open <= 1'b0;
            bist_status      <= 16'd0;
        end else begin
            status_request <= ~status_ack_sync;
            if (status_load) begin
                status_idle      <= status_held[0];
                status_draw_open <= status_held[1];
                bist_status      <= status_held[17:2];
            end
        end
    end

    // Show a requested test as waiting until the core status reflects it
    wire [31:0] bist_status_word = bist_shadow ? 32'h0000_0001
                                               : {4'd0, bist_status[15:4], 12'd0, bist_status[3:0]};

    // Memory test waiting or running, as BIST_STATUS reads it
    wire memory_test_busy = bist_status_word[0] | bist_status_word[1];

    // Read registers
    wire [3:0]  counter_select = phase_word[3:0] - WORD_COUNTER_FIRST[3:0];
    wire        counter_word   = (phase_word >= WORD_COUNTER_FIRST) & (phase_word <= WORD_COUNTER_LAST);

    always @(*) begin
        ahb_hrdata = 32'd0;
        if (counter_word) begin
            ahb_hrdata = counter_copy[32 * counter_select +: 32];
        end else begin
            case (phase_word)
                WORD_ID:          ahb_hrdata = ID_VALUE;
                WORD_CONTROL:     ahb_hrdata = {9'd0, register_tlimit, 1'b0, register_vlimit, 7'd0, register_enable};
                WORD_STATUS:      ahb_hrdata = {28'd0, memory_test_busy, status_draw_open, control_applied, status_idle};
                WORD_BIST_STATUS: ahb_hrdata = bist_status_word;
                WORD_SNAPSHOT:    ahb_hrdata = {31'd0, snapshot_busy};
                default:          ahb_hrdata = 32'd0;
            endcase
        end
    end

    // Core domain

    // Capture CONTROL and clamp the limits
    reg        control_stale;
    wire       control_capture = control_request_sync & ~control_ack & ~control_stale;
    wire [6:0] clamped_vlimit  = (held_vlimit < 7'd6) ? 7'd6 : (held_vlimit > 7'd64) ? 7'd64 : held_vlimit;
    wire [6:0] clamped_tlimit  = (held_tlimit < 7'd2) ? 7'd2 : (held_tlimit > 7'd64) ? 7'd64 : held_tlimit;

    // Acknowledge requests through a core reset without a capture
    // The acknowledge follows the synchronized request in reset too, so the
    // handshake completes once for each request. A request still up when
    // the reset ends is stale and is acknowledged without a capture, so the
    // core never runs a value sent before the reset ended. The first capture
    // after a reset starts no test.
    always @(posedge core_clk) begin
        if (!core_rst_sync_n)
            control_stale <= 1'b1;
        else
            control_stale <= control_stale & control_request_sync;
    end

    always @(posedge core_clk) begin
        control_ack <= control_request_sync;
    end

    always @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            need_control   <= 1'b1;
            have_control   <= 1'b0;
            control_enable <= 1'b1;
            control_vlimit <= 7'd64;
            control_tlimit <= 7'd64;
            bist_start     <= 1'b0;
        end else begin
            bist_start  <= control_capture & held_start & ~need_control;
            if (control_capture) begin
                need_control   <= 1'b0;
                have_control   <= 1'b1;
                control_enable <= held_enable;
                control_vlimit <= clamped_vlimit;
                control_tlimit <= clamped_tlimit;
            end
        end
    end

    // Hold the counters for a snapshot
    wire snapshot_capture = core_rst_sync_n & snapshot_request_sync & ~snapshot_ack;
    wire snapshot_clk;

    // Keep the acknowledge through a core reset
    // A reset only lowers it once the request has fallen, so a request that
    // the core has taken is never taken again after the reset.
    always @(posedge core_clk) begin
        if (!core_rst_sync_n)
            snapshot_ack <= snapshot_ack & snapshot_request_sync;
        else
            snapshot_ack <= snapshot_request_sync;
    end

    wpk_clock_gate u_snapshot_gate (
        .clk       (core_clk),
        .enable    (snapshot_capture),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (snapshot_capture)
            counter_held <= counters;
    end

    // Hold the status for the AHB copy
    wire status_capture = core_rst_sync_n & status_request_sync & ~status_ack;

    // Keep the acknowledge through a core reset, as for the snapshot
    always @(posedge core_clk) begin
        if (!core_rst_sync_n)
            status_ack <= status_ack & status_request_sync;
        else
            status_ack <= status_request_sync;
    end

    always @(posedge core_clk) begin
        if (status_capture)
            status_held <= {bist_fail, bist_pass, bist_done, bist_running, bist_waiting, draw_open, idle};
    end

endmodule
