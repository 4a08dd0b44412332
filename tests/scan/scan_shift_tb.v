// Scan shift check of the routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer MARKER_START = 16;
    localparam integer MARKER_BITS = 16;
    localparam [MARKER_BITS-1:0] MARKER = 16'b1101_0011_1000_1011;
    localparam integer CONTEXT = 4;
    localparam integer MAX_CYCLES = 65536;

    reg          clock = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;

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

    // Both clocks shift together at the 100 MHz of the shift mode
    always #5 clock = ~clock;

    wave_packer dut (
        .core_clk       (clock),
        .core_rst_n     (1'b1),
        .ahb_clk        (clock),
        .ahb_rst_n      (1'b1),
        .idx_valid      (1'b0),
        .idx_ready      (idx_ready),
        .idx_data       (256'd0),
        .idx_count      (4'd0),
        .idx_last       (1'b0),
        .vtx_valid      (vtx_valid),
        .vtx_ready      (1'b0),
        .vtx_data       (vtx_data),
        .vtx_last       (vtx_last),
        .vtx_vert_count (vtx_vert_count),
        .vtx_tri_count  (vtx_tri_count),
        .vtx_first_tri  (vtx_first_tri),
        .vtx_draw_end   (vtx_draw_end),
        .tri_valid      (tri_valid),
        .tri_ready      (1'b0),
        .tri_data       (tri_data),
        .tri_last       (tri_last),
        .ahb_hsel       (1'b0),
        .ahb_haddr      (12'd0),
        .ahb_htrans     (2'd0),
        .ahb_hsize      (3'd0),
        .ahb_hwrite     (1'b0),
        .ahb_hwdata     (32'd0),
        .ahb_hready     (1'b0),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    integer core_flops;
    integer ahb_flops;
    integer other_flops;
    integer loose_flops;
    integer spare_flops;
    integer spare_on_chain;
    integer spare_on_clock;
    integer walked [0:7];
    integer walk_ok [0:7];
    integer length [0:7];
    reg [7:0] history [0:MAX_CYCLES-1];

    integer chain;
    integer limit;
    integer window;
    integer cycles;
    integer cycle;
    integer shift;
    integer time_index;
    integer matched;
    integer failures;
    integer flops;
    reg [8*64-1:0] name;
    reg [8*160-1:0] failed;

    // Scan input bit for a shift cycle, zero outside the marker
    function pattern(input integer index);
        if (index >= MARKER_START && index < MARKER_START + MARKER_BITS)
            pattern = MARKER[MARKER_BITS - 1 - (index - MARKER_START)];
        else
            pattern = 1'b0;
    endfunction

    // Read a count from the chain walk, which every run must supply
    task require(input [8*16-1:0] key, output integer value);
        reg [8*24-1:0] format;
        begin
            format = {key, "=%d"};
            if (!$value$plusargs(format, value)) begin
                $display("scan-shift: FAIL, no chain walk figure %0s", key);
                $finish(0);
            end
        end
    endtask

    initial begin
        require("core_flops", core_flops);
        require("ahb_flops", ahb_flops);
        require("other_flops", other_flops);
        require("loose_flops", loose_flops);
        require("spare_flops", spare_flops);
        require("spare_on_chain", spare_on_chain);
        require("spare_on_clock", spare_on_clock);
        for (chain = 0; chain < 8; chain = chain + 1) begin
            $sformat(name, "walked%0d", chain);
            require(name, walked[chain]);
            $sformat(name, "walk_ok%0d", chain);
            require(name, walk_ok[chain]);
        end

        // Search up to well past the longest chain allowed or walked
        window = (ahb_flops > (core_flops + 6) / 7) ? ahb_flops : (core_flops + 6) / 7;
        for (chain = 0; chain < 8; chain = chain + 1)
            if (walked[chain] > window) window = walked[chain];
        window = window + 64;
        cycles = MARKER_START + MARKER_BITS + CONTEXT + window + 1;
        if (cycles > MAX_CYCLES) begin
            $display("scan-shift: FAIL, %0d shift cycles do not fit the history of %0d", cycles, MAX_CYCLES);
            $finish(0);
        end

        // Shift the pattern in, sampling scan_out before each new bit
        $display("scan-shift: shifting %0d cycles, marker %b after %0d zeros", cycles, MARKER, MARKER_START);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            history[cycle] = scan_out;
            scan_in = {8{pattern(cycle)}};
            if (cycle % 500 == 499) $display("scan-shift: %0d of %0d cycles", cycle + 1, cycles);
        end

        // Find the marker at each scan_out, inverted when the chain length is odd
        for (chain = 0; chain < 8; chain = chain + 1) begin
            length[chain] = -1;
            for (shift = 1; shift <= window && length[chain] < 0; shift = shift + 1) begin
                matched = 1;
                for (time_index = MARKER_START - CONTEXT;
                     time_index < MARKER_START + MARKER_BITS + CONTEXT && matched; time_index = time_index + 1)
                    if (history[time_index + shift][chain] !== (pattern(time_index) ^ shift[0]))
                        matched = 0;
                if (matched) length[chain] = shift;
            end
        end

        // Judge every chain
        failures = 0;
        flops = 0;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            limit = chain < 7 ? (core_flops + 6) / 7 : ahb_flops;
            failed = "";
            if (length[chain] < 0)
                $sformat(failed, "no marker within %0d shifts", window);
            else if (!walk_ok[chain])
                $sformat(failed, "database walk broken");
            else if (length[chain] != walked[chain])
                $sformat(failed, "%0d flops walked in the database", walked[chain]);
            else if (length[chain] > limit)
                $sformat(failed, "longer than %0d", limit);
            if (!walk_ok[chain] && length[chain] < 0)
                $sformat(failed, "%0s, database walk broken after %0d flops", failed, walked[chain]);
            if (length[chain] > 0) flops = flops + length[chain];
            if (failed == "") begin
                $display("chain %0d  %0s  length %0d  expected %0d  limit %0d  PASS",
                         chain, chain < 7 ? "core_clk" : "ahb_clk ", length[chain], walked[chain], limit);
            end else begin
                failures = failures + 1;
                if (length[chain] < 0)
                    $display("chain %0d  %0s  length none  expected %0d  limit %0d  FAIL (%0s)",
                             chain, chain < 7 ? "core_clk" : "ahb_clk ", walked[chain], limit, failed);
                else
                    $display("chain %0d  %0s  length %0d  expected %0d  limit %0d  FAIL (%0s)",
                             chain, chain < 7 ? "core_clk" : "ahb_clk ", length[chain], walked[chain], limit, failed);
            end
        end
        if (loose_flops != 0)
            $display("scan-shift: %0d scan flops on no chain", loose_flops);
        if (other_flops != 0)
            $display("scan-shift: %0d scan flops on neither clock", other_flops);
        $display("scan-shift: %0d spare scan flops left out", spare_flops);
        if (spare_on_chain != 0)
            $display("scan-shift: %0d spare scan flops on a chain", spare_on_chain);
        if (spare_on_clock != 0)
            $display("scan-shift: %0d spare scan flops with CLK off a tie net", spare_on_clock);

        if (failures == 0 && loose_flops == 0 && other_flops == 0 && spare_on_chain == 0 && spare_on_clock == 0
            && core_flops + ahb_flops > 0) begin
            $display("scan-shift: PASS, %0d scan flops (%0d core_clk, %0d ahb_clk) shift through 8 chains",
                     flops, core_flops, ahb_flops);
            $finish(0);
        end
        $display("scan-shift: FAIL, %0d of 8 chains failed, %0d scan flops on no chain", failures, loose_flops);
        $finish(0);
    end

endmodule
