// Reuse lookup and tag array

module wpk_reuse_lookup #(
    parameter TAG_DEPTH = 64
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         stall,
    input  wire         r1_valid,
    input  wire [1:0]   r1_tri_valid,
    input  wire [191:0] r1_index,
    input  wire         r1_draw_end,
    input  wire [1:0]   r1_dropped,
    input  wire [6:0]   wave_count,
    input  wire [5:0]   tag_we,
    input  wire [191:0] tag_data,
    input  wire [5:0]   tag_restart_we,
    input  wire [191:0] tag_restart_data,
    output reg          r2_valid,
    output reg  [1:0]   r2_tri_valid,
    output reg  [191:0] r2_index,
    output reg          r2_draw_end,
    output reg  [1:0]   r2_dropped,
    output reg          r2_end_after_tri,
    output reg  [5:0]   r2_tag_hit,
    output reg  [35:0]  r2_tag_slot,
    output wire [53:0]  r2_tag_room,
    output reg  [35:0]  r2_fwd_match,
    output reg  [14:0]  r2_same_match
);

    localparam GROUPS = TAG_DEPTH / 8;

    wire [5:0] r1_lane_valid = {{3{r1_tri_valid[1]}}, {3{r1_tri_valid[0]}}};
    wire [5:0] r2_lane_valid = {{3{r2_tri_valid[1]}}, {3{r2_tri_valid[0]}}};

    genvar g;
    genvar e;
    genvar l;
    genvar m;
    genvar b;

    // Reduce the wave count to an entry
    wire [6:0] count_entry;

    generate
        if (TAG_DEPTH < 64) begin : count_wrap
            localparam [6:0] DEPTH = TAG_DEPTH[6:0];
            localparam [6:0] TWICE = {TAG_DEPTH[5:0], 1'b0};
            assign count_entry = (wave_count >= TWICE) ? wave_count - TWICE
                               : (wave_count >= DEPTH) ? wave_count - DEPTH
                               : wave_count;
        end else begin : count_low
            assign count_entry = {1'b0, wave_count[5:0]};
        end
    endgenerate

    // Decode the open-wave writes from the wave count
    // Write r of a cycle goes to entry wave_count + r, which is known from registers, so
    // the late write enables and data only meet the decode at the last gates.
    wire [TAG_DEPTH-1:0] entry_we;
    wire [5:0] entry_rank [0:TAG_DEPTH-1];

    generate
        for (e = 0; e < TAG_DEPTH; e = e + 1) begin : write_entry
            for (l = 0; l < 6; l = l + 1) begin : rank
                localparam integer AHEAD = (e - l + TAG_DEPTH) % TAG_DEPTH;
                localparam [6:0] BASE = AHEAD[6:0];
                assign entry_rank[e][l] = count_entry == BASE;
            end
            assign entry_we[e] = |(entry_rank[e] & tag_we);
        end
    endgenerate

    // Steer each write to the bank of its entry
    // Writes of one cycle are consecutive entries, so bank b takes write (b - wave_count) mod 8.
    reg [31:0] bank_data [0:7];
    integer bank;
    integer lane;

    always @* begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            bank_data[bank] = 32'd0;
            for (lane = 0; lane < 6; lane = lane + 1) begin
                if (wave_count[2:0] + lane[2:0] == bank[2:0]) begin
                    bank_data[bank] = bank_data[bank] | tag_data[32*lane +: 32];
                end
            end
        end
    end

    // Open a group's clock when any of the next six entries falls in it
    // The gate enable comes from registers alone, because the clock gate is clocked ahead of
    // the registers by the insertion delay of its own branch, and the late write enables
    // missed that earlier edge. Writes need a valid triangle, and restarts take group 0.
    wire [TAG_DEPTH-1:0] entry_next;
    wire                 pair_valid = |r2_tri_valid;

    generate
        for (e = 0; e < TAG_DEPTH; e = e + 1) begin : next_entry
            assign entry_next[e] = |entry_rank[e];
        end
    endgenerate

    // Hold the tag array in clock-gated groups of eight entries
    wire [31:0] tag_value [0:TAG_DEPTH-1];

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            wire [7:0] write;
            wire [31:0] next [0:7];
            wire gated_clk;

            for (e = 0; e < 8; e = e + 1) begin : entry
                reg [31:0] value;

                // Let writes for a newly started wave override entries 0 to 5
                if (g == 0 && e < 6) begin : restart
                    assign write[e] = entry_we[e] | tag_restart_we[e];
                    assign next[e] = tag_restart_we[e] ? tag_restart_data[32*e +: 32] : bank_data[e];
                end else begin : plain
                    assign write[e] = entry_we[8*g+e];
                    assign next[e] = bank_data[e];
                end

                always @(posedge gated_clk) begin
                    if (write[e]) begin
                        value <= next[e];
                    end
                end

                assign tag_value[8*g+e] = value;
            end

            wpk_clock_gate u_gate (
                .clk       (clk),
                .enable    (pair_valid & ((g == 0) | (|entry_next[8*g +: 8]))),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );
        end
    endgenerate

    // Decode the entries in use from the wave count
    wire [TAG_DEPTH-1:0] in_use;

    generate
        for (e = 0; e < TAG_DEPTH; e = e + 1) begin : use_mask
            localparam [6:0] ENTRY = e;
            assign in_use[e] = wave_count > ENTRY;
        end
    endgenerate

    // Compare every lane with every entry in use
    wire [TAG_DEPTH-1:0] tag_match [0:5];
    wire [5:0]           tag_hit;
    wire [35:0]          tag_slot;

    generate
        for (l = 0; l < 6; l = l + 1) begin : compare
            for (e = 0; e < TAG_DEPTH; e = e + 1) begin : entry
                assign tag_match[l][e] = (tag_value[e] == r1_index[32*l +: 32]) & in_use[e];
            end
            assign tag_hit[l] = (|tag_match[l]) & r1_lane_valid[l];
        end
    endgenerate

    // Encode the hit entry as a slot
    // In-use entries never hold the same index twice, so the hits are ORed.
    generate
        if (TAG_DEPTH < 64) begin : window
            // Entries below wave_count - TAG_DEPTH hold the slot one tag depth higher
            localparam [7:0] DEPTH = TAG_DEPTH[7:0];
            wire [7:0] wrap_count = {1'b0, wave_count} - DEPTH;
            wire [TAG_DEPTH-1:0] wrapped;

            for (e = 0; e < TAG_DEPTH; e = e + 1) begin : wrap
                localparam [7:0] ENTRY = e;
                assign wrapped[e] = ~wrap_count[7] & (wrap_count > ENTRY);
            end

            for (l = 0; l < 6; l = l + 1) begin : encode
                for (b = 0; b < 6; b = b + 1) begin : slot_bit
                    wire [TAG_DEPTH-1:0] terms;
                    for (e = 0; e < TAG_DEPTH; e = e + 1) begin : entry
                        localparam [6:0] LOW = e;
                        localparam [6:0] HIGH = LOW + DEPTH[6:0];
                        assign terms[e] = tag_match[l][e] & (wrapped[e] ? HIGH[b] : LOW[b]);
                    end
                    assign tag_slot[6*l+b] = |terms;
                end
            end

            // Encode the room left before the hit entry is overwritten
            // Entry e stays in the window for (e - wave_count) mod TAG_DEPTH more allocations.
            // Room bit 9l+j-1 is set when that distance is at least j, for j = 1 to 9, which
            // covers the largest allocation count that the next stage checks against.
            wire [8:0]  entry_room [0:TAG_DEPTH-1];
            wire [53:0] tag_room;
            reg  [53:0] room;

            for (e = 0; e < TAG_DEPTH; e = e + 1) begin : ahead
                localparam [6:0] ENTRY = e;
                wire [6:0] span = ENTRY + DEPTH[6:0] - count_entry;
                wire [6:0] distance = (span >= DEPTH[6:0]) ? span - DEPTH[6:0] : span;
                for (b = 0; b < 9; b = b + 1) begin : bound
                    localparam [6:0] NEED = b + 1;
                    assign entry_room[e][b] = distance >= NEED;
                end
            end

            for (l = 0; l < 6; l = l + 1) begin : measure
                for (b = 0; b < 9; b = b + 1) begin : room_bit
                    wire [TAG_DEPTH-1:0] terms;
                    for (e = 0; e < TAG_DEPTH; e = e + 1) begin : entry
                        assign terms[e] = tag_match[l][e] & entry_room[e][b];
                    end
                    assign tag_room[9*l+b] = |terms;
                end
            end

            always @(posedge clk) begin
                if (~stall) begin
                    room <= tag_room;
                end
            end

            assign r2_tag_room = room;
        end else begin : full
            for (l = 0; l < 6; l = l + 1) begin : encode
                for (b = 0; b < 6; b = b + 1) begin : slot_bit
                    wire [TAG_DEPTH-1:0] terms;
                    for (e = 0; e < TAG_DEPTH; e = e + 1) begin : entry
                        localparam [5:0] ENTRY = e;
                        assign terms[e] = tag_match[l][e] & ENTRY[b];
                    end
                    assign tag_slot[6*l+b] = |terms;
                end
            end

            // Leave the room unused with the full window
            assign r2_tag_room = 54'd0;
        end
    endgenerate

    // Compare with the pair ahead (R2) and within the pair
    // Same-pair bit l*(l-1)/2+j compares lane l with an earlier lane j.
    wire [35:0] fwd_match;
    wire [14:0] same_match;

    generate
        for (l = 0; l < 6; l = l + 1) begin : forward
            for (m = 0; m < 6; m = m + 1) begin : ahead
                assign fwd_match[6*l+m] = (r1_index[32*l +: 32] == r2_index[32*m +: 32])
                                        & r1_lane_valid[l] & r2_lane_valid[m];
            end
            for (m = 0; m < l; m = m + 1) begin : earlier
                assign same_match[l*(l-1)/2+m] = r1_index[32*l +: 32] == r1_index[32*m +: 32];
            end
        end
    endgenerate

    // Load R2
    always @(posedge clk) begin
        if (reset) begin
            r2_valid <= 1'b0;
            r2_tri_valid <= 2'b00;
            r2_draw_end <= 1'b0;
            r2_end_after_tri <= 1'b0;
        end else if (~stall) begin
            r2_valid <= r1_valid;
            r2_tri_valid <= r1_tri_valid;
            r2_draw_end <= r1_draw_end;
            r2_end_after_tri <= r1_draw_end & r1_tri_valid[0];
        end
    end

    always @(posedge clk) begin
        if (~stall) begin
            r2_index <= r1_index;
            r2_dropped <= r1_dropped;
            r2_tag_hit <= tag_hit;
            r2_tag_slot <= tag_slot;
            r2_fwd_match <= fwd_match;
            r2_same_match <= same_match;
        end
    end

endmodule
