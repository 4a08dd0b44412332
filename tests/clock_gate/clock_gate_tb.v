// Tag group clock gate check
`timescale 1ns/1ps

module clock_gate_tb;

    localparam TAG_DEPTH = 32;
    localparam GROUPS = TAG_DEPTH / 8;

    reg          core_clk = 1'b0;
    reg          ahb_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          ahb_rst_n = 1'b0;

    reg          idx_valid = 1'b0;
    reg  [255:0] idx_data = 256'd0;
    reg  [3:0]   idx_count = 4'd1;
    reg          idx_last = 1'b0;

    wire         idx_ready;
    wire         vtx_valid;
    wire [255:0] vtx_data;
    wire         vtx_last;
    wire [6:0]   vtx_vert_count;
    wire [6:0]   vtx_tri_count;
    wire [31:0]  vtx_first_tri;
    wire         vtx_draw_end;
    wire         tri_valid;
    wire [183:0] tri_data;
    wire         tri_last;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [7:0]   scan_out;

    always #0.5555 core_clk = ~core_clk;
    always #1.25 ahb_clk = ~ahb_clk;

    wave_packer #(
        .TAG_DEPTH (TAG_DEPTH)
    ) dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ahb_clk        (ahb_clk),
        .ahb_rst_n      (ahb_rst_n),
        .idx_valid      (idx_valid),
        .idx_ready      (idx_ready),
        .idx_data       (idx_data),
        .idx_count      (idx_count),
        .idx_last       (idx_last),
        .vtx_valid      (vtx_valid),
        .vtx_ready      (1'b1),
        .vtx_data       (vtx_data),
        .vtx_last       (vtx_last),
        .vtx_vert_count (vtx_vert_count),
        .vtx_tri_count  (vtx_tri_count),
        .vtx_first_tri  (vtx_first_tri),
        .vtx_draw_end   (vtx_draw_end),
        .tri_valid      (tri_valid),
        .tri_ready      (1'b1),
        .tri_data       (tri_data),
        .tri_last       (tri_last),
        .ahb_hsel       (1'b0),
        .ahb_haddr      (12'd0),
        .ahb_htrans     (2'd0),
        .ahb_hsize      (3'd2),
        .ahb_hwrite     (1'b0),
        .ahb_hwdata     (32'd0),
        .ahb_hready     (1'b1),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // Collect the tag group gate enables
    wire [GROUPS-1:0] gate_enable;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : watch
            assign gate_enable[g] = dut.u_reuse_lookup.group[g].u_gate.enable;
        end
    endgenerate

    // Take the valid pair from R2 itself, not from the enable's own pair_valid term
    wire pair_valid = |dut.u_reuse_lookup.r2_tri_valid;

    // Check the enables at every core edge
    reg     checking = 1'b0;
    reg     traffic = 1'b0;
    integer open_cycles = 0;
    integer idle_cycles = 0;
    integer faults = 0;
    integer group_open [0:GROUPS-1];
    integer group;
    integer k;

    initial begin
        for (k = 0; k < GROUPS; k = k + 1) group_open[k] = 0;
    end

    always @(posedge core_clk) begin
        if (checking) begin
            if (pair_valid === 1'b0) begin
                if (traffic) idle_cycles = idle_cycles + 1;
                if (gate_enable !== {GROUPS{1'b0}}) begin
                    if (faults < 5)
                        $display("clock-gates: %t, tag group gate enables %b without a valid pair",
                                 $realtime, gate_enable);
                    faults = faults + 1;
                end
            end else if (pair_valid === 1'b1) begin
                if (^gate_enable === 1'bx) begin
                    if (faults < 5)
                        $display("clock-gates: %t, tag group gate enables unknown (%b)", $realtime, gate_enable);
                    faults = faults + 1;
                end else if (|gate_enable) begin
                    open_cycles = open_cycles + 1;
                end
                for (group = 0; group < GROUPS; group = group + 1)
                    if (gate_enable[group] === 1'b1) group_open[group] = group_open[group] + 1;
            end else begin
                if (faults < 5) $display("clock-gates: %t, valid pair unknown", $realtime);
                faults = faults + 1;
            end
        end
    end

    // Count the output waves
    integer waves = 0;

    always @(posedge core_clk) begin
        if (vtx_valid === 1'b1 && vtx_last === 1'b1) waves = waves + 1;
    end

    // Drive one index beat and wait for its transfer
    integer wait_cycles;

    task send_beat(input [255:0] data, input [3:0] count, input last);
        begin
            @(negedge core_clk);
            idx_valid = 1'b1;
            idx_data = data;
            idx_count = count;
            idx_last = last;
            wait_cycles = 0;
            @(posedge core_clk);
            while (idx_ready !== 1'b1) begin
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > 2000) begin
                    $display("clock-gates: FAIL (idx_ready stayed low for 2000 cycles)");
                    $fatal(1);
                end
                @(posedge core_clk);
            end
            traffic = 1'b1;
        end
    endtask

    task drop_valid;
        begin
            @(negedge core_clk);
            idx_valid = 1'b0;
        end
    endtask

    // Send one draw of random indices, with an occasional stall between beats
    integer seed;
    integer draws;
    integer draw;
    integer left;
    integer lane;
    integer beat_count;
    integer pool;
    integer gap;
    reg [255:0] beat;

    task send_draw(input integer length, input integer range);
        begin
            left = length;
            while (left > 0) begin
                beat_count = 1 + {$random(seed)} % 8;
                if (beat_count > left) beat_count = left;
                beat = 256'd0;
                for (lane = 0; lane < beat_count; lane = lane + 1)
                    beat[32*lane +: 32] = (range == 0) ? $random(seed) : {$random(seed)} % range;
                left = left - beat_count;
                send_beat(beat, beat_count[3:0], left == 0);
                if ({$random(seed)} % 8 == 0) begin
                    drop_valid;
                    repeat (1 + {$random(seed)} % 3) @(posedge core_clk);
                end
            end
            drop_valid;
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 1);
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("draws=%d", draws)) draws = 6;

        // Hold both resets for some edges of each clock
        $display("clock-gates: resets asserted, seed %0d", seed);
        repeat (8) @(posedge ahb_clk);
        #0.3 core_rst_n = 1'b1;
        ahb_rst_n = 1'b1;
        repeat (4) @(posedge ahb_clk);
        checking = 1'b1;
        $display("clock-gates: resets released, checking %0d tag group gates", GROUPS);

        // Send draws with idle gaps, CONTROL at its reset values
        for (draw = 0; draw < draws; draw = draw + 1) begin
            left = 24 + {$random(seed)} % 300;
            pool = (draw % 2 == 0) ? 0 : 48 + {$random(seed)} % 80;
            gap = 20 + {$random(seed)} % 30;
            if (pool == 0)
                $display("clock-gates: draw %0d, %0d random indices, then %0d idle cycles", draw, left, gap);
            else
                $display("clock-gates: draw %0d, %0d indices below %0d, then %0d idle cycles", draw, left, pool, gap);
            send_draw(left, pool);
            repeat (gap) @(posedge core_clk);
        end

        // Let the last waves drain
        repeat (200) @(posedge core_clk);
        checking = 1'b0;

        $display("clock-gates: %0d waves out", waves);
        for (k = 0; k < GROUPS; k = k + 1)
            $display("clock-gates: group %0d gate open in %0d cycles", k, group_open[k]);
        if (faults != 0) begin
            $display("clock-gates: FAIL (%0d cycles with a tag group gate enabled without a valid pair, or unknown)", faults);
            $fatal(1);
        end
        // Require every group to have opened as well
        for (k = 0; k < GROUPS; k = k + 1)
            if (group_open[k] == 0) open_cycles = 0;
        if (open_cycles == 0 || idle_cycles == 0) begin
            $display("clock-gates: FAIL (vacuous, %0d open cycles, %0d cycles without a valid pair)",
                     open_cycles, idle_cycles);
            $fatal(1);
        end
        $display("clock-gates: PASS (%0d open cycles, %0d cycles without a valid pair, no gate enabled in them)",
                 open_cycles, idle_cycles);
        $finish;
    end

endmodule
