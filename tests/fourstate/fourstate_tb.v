// Four-state reset check
`timescale 1ns/1ps

module fourstate_tb;

    reg          core_clk = 1'b0;
    reg          ahb_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          ahb_rst_n = 1'b0;
    reg          skip_core_reset = 1'b0;
    reg          skip_ahb_reset = 1'b0;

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

    wave_packer dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ahb_clk        (ahb_clk),
        .ahb_rst_n      (ahb_rst_n),
        .idx_valid      (1'b0),
        .idx_ready      (idx_ready),
        .idx_data       (256'd0),
        .idx_count      (4'd0),
        .idx_last       (1'b0),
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

    // Handshake outputs only: data, header and last fields are defined while valid is 1
    wire [5:0] control = {idx_ready, vtx_valid, tri_valid, ahb_hreadyout, ahb_hresp, |scan_out};

    integer cycle;
    integer unknown;

    initial begin
        if ($test$plusargs("skip_core_reset")) skip_core_reset = 1'b1;
        if ($test$plusargs("skip_ahb_reset")) skip_ahb_reset = 1'b1;
        if (skip_core_reset) core_rst_n = 1'b1;
        if (skip_ahb_reset) ahb_rst_n = 1'b1;
        unknown = 0;

        // Hold both resets for some edges of each clock
        $display("fourstate: resets asserted");
        repeat (8) @(posedge ahb_clk);
        #0.3 core_rst_n = 1'b1;
        ahb_rst_n = 1'b1;
        $display("fourstate: resets released");

        // Check every control output for 200 core cycles after the synchronizers release
        repeat (4) @(posedge ahb_clk);
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (^control === 1'bx) begin
                if (unknown < 5) $display("fourstate: cycle %0d control outputs %b", cycle, control);
                unknown = unknown + 1;
            end
        end

        if (unknown != 0) begin
            $display("fourstate: FAIL, %0d cycles with an unknown control output", unknown);
            $fatal(1);
        end
        $display("fourstate: idx_ready %b vtx_valid %b tri_valid %b ahb_hreadyout %b ahb_hresp %b",
                 idx_ready, vtx_valid, tri_valid, ahb_hreadyout, ahb_hresp);
        $display("fourstate: PASS, no control output unknown in 200 cycles after reset");
        $finish;
    end

endmodule
