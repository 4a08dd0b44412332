// Vertex and triangle allocation

module wpk_allocate #(
    parameter TAG_DEPTH = 64
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         r2_valid,
    input  wire [1:0]   r2_tri_valid,
    input  wire [191:0] r2_index,
    input  wire         r2_draw_end,
    input  wire [1:0]   r2_dropped,
    input  wire         r2_end_after_tri,
    input  wire [5:0]   r2_tag_hit,
    input  wire [35:0]  r2_tag_slot,
    input  wire [53:0]  r2_tag_room,
    input  wire [35:0]  r2_fwd_match,
    input  wire [14:0]  r2_same_match,
    input  wire [6:0]   vlimit,
    input  wire [6:0]   tlimit,
    input  wire         wave_freed,
    output wire         pack_stall,
    output wire [6:0]   wave_count,
    output wire [5:0]   tag_we,
    output wire [191:0] tag_data,
    output wire [5:0]   tag_restart_we,
    output wire [191:0] tag_restart_data,
    output reg  [5:0]   idx_we,
    output reg  [47:0]  idx_pos,
    output reg  [191:0] idx_data,
    output reg  [1:0]   rec_we,
    output reg  [13:0]  rec_word,
    output reg  [1:0]   rec_half,
    output reg  [45:0]  rec_data,
    output reg  [1:0]   desc_push,
    output reg  [123:0] desc_data,
    output reg  [1:0]   tri_packed,
    output reg  [2:0]   reuse_hits,
    output reg          draw_ended,
    output reg  [1:0]   dropped,
    output wire         buffer_wait,
    output wire         empty
);

    // Open wave state
    reg [6:0]  vert_count;
    reg [6:0]  tri_count;
    reg [6:0]  vert_room;
    reg [6:0]  tri_room;
    reg        wave_empty;
    reg [7:0]  ring_next;
    reg [7:0]  wave_start;
    reg [7:0]  rec_next;
    reg [6:0]  map_start;
    reg [31:0] first_tri;
    reg [31:0] tri_number;
    reg [3:0]  waiting;

    // Previous pair outcome
    reg [5:0]  prev_in_wave;
    reg [35:0] prev_slot;
    reg        prev_closed;

    function [2:0] count_ones;
        input [5:0] bits;
        integer k;
        begin
            count_ones = 3'd0;
            for (k = 0; k < 6; k = k + 1) begin
                count_ones = count_ones + {2'b00, bits[k]};
            end
        end
    endfunction

    // Stall from registers only
    assign pack_stall = (waiting[3] & r2_valid) | (waiting[2] & r2_end_after_tri);
    assign buffer_wait = pack_stall;

    wire advance = ~pack_stall;
    wire close_fit;
    wire close_end = r2_draw_end;
    wire close1;
    wire [5:0] in_wave_next;
    wire first_valid = r2_tri_valid[0];
    wire second_valid = r2_tri_valid[1];
    wire [5:0] lane_valid = {{3{second_valid}}, {3{first_valid}}};
    wire [1:0] tri_new = {1'b0, first_valid} + {1'b0, second_valid};

    genvar l;
    genvar j;
    genvar k;

    // Expand the same-pair compares into a lane matrix
    // Bit 6l+j is set when lane l equals the earlier lane j.
    wire [35:0] same;
    wire [5:0]  first_in_pair;
    wire [5:3]  first_in_tri1;
    wire [5:3]  match_tri0;

    generate
        for (l = 0; l < 6; l = l + 1) begin : same_row
            for (j = 0; j < 6; j = j + 1) begin : column
                if (j < l) begin : earlier
                    assign same[6*l+j] = r2_same_match[l*(l-1)/2+j];
                end else begin : later
                    assign same[6*l+j] = 1'b0;
                end
            end
            assign first_in_pair[l] = ~|same[6*l +: 6];
            if (l >= 3) begin : second
                assign first_in_tri1[l] = ~|same[6*l+3 +: 3];
                assign match_tri0[l] = |same[6*l +: 3];
            end
        end
    endgenerate

    // Resolve forward hits on the previous pair
    wire [35:0] fwd_valid = r2_fwd_match & {6{prev_in_wave}};
    wire [35:0] fwd_pick;
    wire [5:0]  fwd_hit;
    wire [35:0] fwd_slot;

    generate
        for (l = 0; l < 6; l = l + 1) begin : forward
            // Take the latest lane of the previous pair, which holds the highest slot
            if (TAG_DEPTH < 64) begin : latest
                for (j = 0; j < 6; j = j + 1) begin : lane
                    if (j < 5) begin : lower
                        assign fwd_pick[6*l+j] = fwd_valid[6*l+j] & ~|fwd_valid[6*l+j+1 +: 5-j];
                    end else begin : top
                        assign fwd_pick[6*l+j] = fwd_valid[6*l+j];
                    end
                end
            end else begin : any
                assign fwd_pick[6*l +: 6] = fwd_valid[6*l +: 6];
            end

            wire [5:0] terms [0:5];
            for (j = 0; j < 6; j = j + 1) begin : lane_slot
                assign terms[j] = {6{fwd_pick[6*l+j]}} & prev_slot[6*j +: 6];
            end
            assign fwd_hit[l] = |fwd_valid[6*l +: 6];
            assign fwd_slot[6*l +: 6] = terms[0] | terms[1] | terms[2] | terms[3] | terms[4] | terms[5];
        end
    endgenerate

    // Merge forward and tag hits
    // Tag hits are void when the previous pair closed the wave.
    wire [5:0]  candidate = fwd_hit | (r2_tag_hit & {6{~prev_closed}});
    wire [35:0] candidate_slot;

    generate
        for (l = 0; l < 6; l = l + 1) begin : merge
            assign candidate_slot[6*l +: 6] = fwd_hit[l] ? fwd_slot[6*l +: 6] : r2_tag_slot[6*l +: 6];
        end
    endgenerate

    // Apply the reuse window to each candidate
    wire [5:0] hit_first;
    wire [5:3] hit_second;
    wire [5:0] new_open;
    wire [2:0] new_count0 = count_ones({3'b000, new_open[2:0]});
    wire [2:0] new_count1 = count_ones({3'b000, new_open[5:3]});
    wire [2:0] new_count = new_count0 + new_count1;

    generate
        if (TAG_DEPTH < 64) begin : window
            // Check the window for each possible new count k of triangle 0
            // A vertex with slot s is reusable when s >= V + k - TAG_DEPTH, V being the count
            // register. A tag hit has room d = s - W + TAG_DEPTH from the lookup count
            // W = V - prev_new, so it passes when d >= prev_new + k. A forward hit passes when
            // the previous lane's slot was registered as reaching that bound. An in-window hit
            // always holds the highest slot of its index, so the two checks are ORed.
            localparam [7:0] DEPTH = TAG_DEPTH[7:0];
            reg  [6:0]  prev_new;
            reg  [23:0] prev_reach;
            wire [3:0]  reach [0:5];

            genvar n;
            for (n = 0; n < 4; n = n + 1) begin : step
                for (l = 0; l < 6; l = l + 1) begin : lane
                    wire [9:0] room = {r2_tag_room[9*l +: 9], 1'b1};
                    wire [6:0] room_pick;
                    for (j = 0; j < 7; j = j + 1) begin : count
                        if (j + n < 10) begin : held
                            assign room_pick[j] = prev_new[j] & room[j+n];
                        end else begin : over
                            assign room_pick[j] = 1'b0;
                        end
                    end
                    wire fwd_ok = |(r2_fwd_match[6*l +: 6] & prev_reach[6*n +: 6]);
                    wire tag_ok = r2_tag_hit[l] & ~prev_closed & (|room_pick);
                    assign reach[l][n] = fwd_ok | tag_ok;
                end
            end

            for (l = 0; l < 6; l = l + 1) begin : lane
                assign hit_first[l] = reach[l][0];
                if (l >= 3) begin : second
                    assign hit_second[l] = reach[l][new_count0[1:0]];
                end
            end

            // Record which lanes stay in the window of the next pair
            // A lane passes for offset k when its slot is at least V' + k - TAG_DEPTH, V'
            // being the count after this pair. Only a slot taken from a hit can fall short,
            // and after a close or a draw end the wave is small enough for every slot.
            wire [7:0]  floor_step [0:9];
            wire [23:0] reach_next;

            for (n = 0; n < 10; n = n + 1) begin : offset
                localparam [7:0] STEP = n;
                assign floor_step[n] = {1'b0, vert_count} + STEP - DEPTH;
            end

            for (l = 0; l < 6; l = l + 1) begin : carry
                wire [7:0] slot = {2'b00, candidate_slot[6*l +: 6]};
                wire [9:0] above;
                wire from_hit = ~new_open[l] & ~|(same[6*l +: 6] & new_open);

                for (n = 0; n < 10; n = n + 1) begin : bound
                    assign above[n] = floor_step[n][7] | (slot >= floor_step[n]);
                end

                for (n = 0; n < 4; n = n + 1) begin : step
                    wire [6:0] choice;
                    for (k = 0; k < 7; k = k + 1) begin : count
                        if (k + n < 10) begin : held
                            assign choice[k] = above[k+n];
                        end else begin : over
                            assign choice[k] = 1'b0;
                        end
                    end
                    assign reach_next[6*n+l] = in_wave_next[l]
                                             & (close_fit | close_end | ~from_hit | choice[new_count]);
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    prev_new <= 7'd1;
                    prev_reach <= 24'd0;
                end else if (advance) begin
                    prev_new <= 7'd1 << new_count;
                    prev_reach <= reach_next;
                end
            end
        end else begin : full
            assign hit_first = candidate;
            assign hit_second = candidate[5:3];
        end
    endgenerate

    // Mark new vertices when the wave stays open
    // A triangle 1 corner that repeats a reused triangle 0 corner is new when that
    // slot falls out of the window of triangle 1.
    generate
        for (l = 0; l < 3; l = l + 1) begin : open_first
            assign new_open[l] = first_valid & first_in_pair[l] & ~hit_first[l];
        end
        for (l = 3; l < 6; l = l + 1) begin : open_second
            assign new_open[l] = second_valid & first_in_tri1[l]
                               & (match_tri0[l] ? (hit_first[l] & ~hit_second[l]) : ~hit_second[l]);
        end
    endgenerate

    // Mark new vertices when a triangle starts a new wave
    wire [5:0] new_restart0 = lane_valid & first_in_pair;
    wire [5:0] new_restart1 = {{3{second_valid}} & first_in_tri1[5:3], 3'b000};
    wire [2:0] fresh_pair = count_ones(new_restart0);
    wire [2:0] fresh_second = count_ones(new_restart1);

    // Rank new vertices in lane order
    wire [2:0] rank_open [0:5];
    wire [2:0] rank_restart0 [0:5];
    wire [2:0] rank_restart1 [0:5];

    generate
        for (l = 0; l < 6; l = l + 1) begin : rank
            localparam [5:0] LOWER = (6'd1 << l) - 6'd1;
            assign rank_open[l] = count_ones(new_open & LOWER);
            assign rank_restart0[l] = count_ones(new_restart0 & LOWER);
            assign rank_restart1[l] = count_ones(new_restart1 & LOWER);
        end
    endgenerate

    // Precompute counts and ring positions plus small offsets
    wire [6:0] vert_plus [0:6];
    wire [7:0] ring_plus [0:6];

    generate
        for (k = 0; k < 7; k = k + 1) begin : offset
            localparam [6:0] STEP = k;
            assign vert_plus[k] = vert_count + STEP;
            assign ring_plus[k] = ring_next + {1'b0, STEP};
        end
    endgenerate

    // Resolve slots when the wave stays open
    wire [35:0] slot_open;

    generate
        for (l = 0; l < 6; l = l + 1) begin : open_slot
            wire [5:0] new_slot = vert_plus[rank_open[l]][5:0];
            wire [5:0] same_pick = same[6*l +: 6] & new_open;
            wire [5:0] terms [0:5];

            for (j = 0; j < 6; j = j + 1) begin : earlier
                assign terms[j] = {6{same_pick[j]}} & vert_plus[rank_open[j]][5:0];
            end

            wire [5:0] same_slot = terms[0] | terms[1] | terms[2] | terms[3] | terms[4] | terms[5];

            assign slot_open[6*l +: 6] = new_open[l] ? new_slot
                                       : (|same_pick) ? same_slot
                                       : candidate_slot[6*l +: 6];
        end
    endgenerate

    // Resolve slots in a new wave from the first lane of each repeated index
    wire [35:0] slot_restart0;
    wire [35:0] slot_restart1;

    generate
        for (l = 0; l < 6; l = l + 1) begin : restart_slot
            wire [2:0] terms0 [0:5];
            wire [2:0] terms1 [0:5];

            for (j = 0; j < 6; j = j + 1) begin : earlier
                if (j < l) begin : lower
                    assign terms0[j] = {3{same[6*l+j] & first_in_pair[j]}} & rank_restart0[j];
                end else if (j == l) begin : self
                    assign terms0[j] = {3{first_in_pair[l]}} & rank_restart0[l];
                end else begin : after
                    assign terms0[j] = 3'd0;
                end

                if (j >= 3 && j < l) begin : lower_second
                    assign terms1[j] = {3{same[6*l+j] & first_in_tri1[j]}} & rank_restart1[j];
                end else if (j >= 3 && j == l) begin : self_second
                    assign terms1[j] = {3{first_in_tri1[l]}} & rank_restart1[l];
                end else begin : other
                    assign terms1[j] = 3'd0;
                end
            end

            assign slot_restart0[6*l +: 6] = {3'd0, terms0[0] | terms0[1] | terms0[2] | terms0[3] | terms0[4] | terms0[5]};
            assign slot_restart1[6*l +: 6] = {3'd0, terms1[0] | terms1[1] | terms1[2] | terms1[3] | terms1[4] | terms1[5]};
        end
    endgenerate

    // Test the fit of each triangle
    // An empty wave always takes both triangles because the limits are at least 6 and 2.
    wire [6:0] room_at_least;

    generate
        assign room_at_least[0] = 1'b1;
        for (k = 1; k < 7; k = k + 1) begin : room_test
            localparam [6:0] NEED = k;
            assign room_at_least[k] = vert_room >= NEED;
        end
    endgenerate

    wire fit0 = wave_empty | (room_at_least[new_count0] & (|tri_room));
    wire fit1 = wave_empty | (room_at_least[new_count] & (tri_room > 7'd1));
    wire close0 = first_valid & ~fit0;
    assign close1 = second_valid & fit0 & ~fit1;
    assign close_fit = close0 | close1;
    assign in_wave_next = lane_valid & ~{6{close_end}} & ~{3'b000, {3{close1}}};

    // Select the outcome of each lane
    wire [5:0]  second_restart = {{3{close1}}, 3'b000};
    wire [5:0]  new_lane;
    wire [35:0] slot_lane;

    generate
        for (l = 0; l < 6; l = l + 1) begin : outcome
            assign new_lane[l] = close0 ? new_restart0[l]
                               : second_restart[l] ? new_restart1[l]
                               : new_open[l];
            assign slot_lane[6*l +: 6] = close0 ? slot_restart0[6*l +: 6]
                                       : second_restart[l] ? slot_restart1[6*l +: 6]
                                       : slot_open[6*l +: 6];
        end
    endgenerate

    wire [2:0] new_total = close0 ? fresh_pair
                         : close1 ? new_count0 + fresh_second
                         : new_count;

    // Write tags for the open wave in order of rank
    // On a close these writes may land in entries of the closed wave, which are no
    // longer in use, and the restart writes below take entries 0 to 5.
    wire [5:0] count_above = {new_count > 3'd5, new_count > 3'd4, new_count > 3'd3,
                              new_count > 3'd2, new_count > 3'd1, new_count > 3'd0};

    assign tag_we = {6{advance}} & count_above;

    generate
        for (k = 0; k < 6; k = k + 1) begin : tag_write
            wire [31:0] terms [0:5];

            for (l = 0; l < 6; l = l + 1) begin : lane
                assign terms[l] = {32{new_open[l] & (rank_open[l] == k)}} & r2_index[32*l +: 32];
            end

            assign tag_data[32*k +: 32] = terms[0] | terms[1] | terms[2] | terms[3] | terms[4] | terms[5];
        end
    endgenerate

    // Write tags for a new wave started by a close
    generate
        for (k = 0; k < 6; k = k + 1) begin : tag_restart
            wire [5:0] pick0;
            wire [5:0] pick1;
            wire [31:0] terms0 [0:5];
            wire [31:0] terms1 [0:5];

            for (l = 0; l < 6; l = l + 1) begin : lane
                assign pick0[l] = new_restart0[l] & (rank_restart0[l] == k);
                assign pick1[l] = new_restart1[l] & (rank_restart1[l] == k);
                assign terms0[l] = {32{pick0[l]}} & r2_index[32*l +: 32];
                assign terms1[l] = {32{pick1[l]}} & r2_index[32*l +: 32];
            end

            wire [31:0] data0 = terms0[0] | terms0[1] | terms0[2] | terms0[3] | terms0[4] | terms0[5];
            wire [31:0] data1 = terms1[0] | terms1[1] | terms1[2] | terms1[3] | terms1[4] | terms1[5];

            assign tag_restart_we[k] = advance & ((close0 & (|pick0)) | (close1 & (|pick1)));
            assign tag_restart_data[32*k +: 32] = close1 ? data1 : data0;
        end
    endgenerate

    // Place the triangle records
    wire [7:0] rec_even = rec_next + {7'd0, rec_next[0]};
    wire [7:0] rec_plus1 = rec_next + 8'd1;
    wire [7:0] rec_plus1_even = rec_plus1 + {7'd0, rec_plus1[0]};
    wire [7:0] rec_pos0 = close0 ? rec_even : rec_next;
    wire [7:0] rec_pos1 = close0 ? rec_even + 8'd1
                        : close1 ? rec_plus1_even
                        : rec_plus1;
    wire [7:0] rec_after = second_valid ? rec_pos1 + 8'd1
                         : first_valid ? rec_pos0 + 8'd1
                         : rec_next;
    wire [7:0] rec_after_even = rec_after + {7'd0, rec_after[0]};

    // Build the wave after the pair, before a draw end closes it
    wire [6:0] base_room = wave_empty ? vlimit : vert_room;
    wire [6:0] base_tri_room = wave_empty ? tlimit : tri_room;

    wire [6:0]  vert_after = close0 ? {4'd0, fresh_pair}
                           : close1 ? {4'd0, fresh_second}
                           : vert_plus[new_count];
    wire [6:0]  tri_after = close0 ? {5'd0, tri_new}
                          : close1 ? 7'd1
                          : tri_count + {5'd0, tri_new};
    wire [6:0]  room_after = close0 ? vlimit - {4'd0, fresh_pair}
                           : close1 ? vlimit - {4'd0, fresh_second}
                           : base_room - {4'd0, new_count};
    wire [6:0]  tri_room_after = close0 ? tlimit - {5'd0, tri_new}
                               : close1 ? tlimit - 7'd1
                               : base_tri_room - {5'd0, tri_new};
    wire [7:0]  start_after = close0 ? ring_next
                            : close1 ? ring_plus[new_count0]
                            : wave_start;
    wire [6:0]  map_after = close0 ? rec_even[7:1]
                          : close1 ? rec_plus1_even[7:1]
                          : map_start;
    wire [31:0] first_after = close0 ? tri_number
                            : close1 ? tri_number + 32'd1
                            : first_tri;
    wire [7:0]  ring_after = close0 ? ring_plus[fresh_pair]
                           : close1 ? ring_plus[new_count0 + fresh_second]
                           : ring_plus[new_count];

    // Build the descriptors
    wire [61:0] fit_desc = {wave_start,
                            close0 ? vert_count : vert_plus[new_count0],
                            map_start,
                            close0 ? tri_count : tri_count + 7'd1,
                            first_tri,
                            1'b0};
    wire [61:0] end_desc = {start_after, vert_after, map_after, tri_after, first_after, 1'b1};

    // Count waves waiting for the drain
    wire [1:0] waiting_count = {waiting[3] | waiting[2], waiting[3] | waiting[1]};
    wire [1:0] closes = advance ? {1'b0, close_fit} + {1'b0, close_end} : 2'd0;
    wire [1:0] waiting_next = waiting_count + closes - {1'b0, wave_freed};

    always @(posedge clk) begin
        if (reset) begin
            waiting <= 4'b0001;
        end else begin
            waiting <= 4'b0001 << waiting_next;
        end
    end

    // Update the open wave
    always @(posedge clk) begin
        if (reset) begin
            vert_count <= 7'd0;
            tri_count <= 7'd0;
            vert_room <= 7'd64;
            tri_room <= 7'd64;
            wave_empty <= 1'b1;
            ring_next <= 8'd0;
            wave_start <= 8'd0;
            rec_next <= 8'd0;
            map_start <= 7'd0;
            first_tri <= 32'd0;
            tri_number <= 32'd0;
            prev_in_wave <= 6'd0;
            prev_closed <= 1'b0;
        end else if (advance) begin
            ring_next <= ring_after;
            vert_room <= room_after;
            tri_room <= tri_room_after;
            prev_in_wave <= in_wave_next;
            prev_closed <= close_fit | close_end;
            if (close_end) begin
                vert_count <= 7'd0;
                tri_count <= 7'd0;
                wave_empty <= 1'b1;
                wave_start <= ring_after;
                rec_next <= rec_after_even;
                map_start <= rec_after_even[7:1];
                first_tri <= 32'd0;
                tri_number <= 32'd0;
            end else begin
                vert_count <= vert_after;
                tri_count <= tri_after;
                wave_empty <= wave_empty & ~first_valid;
                wave_start <= start_after;
                rec_next <= rec_after;
                map_start <= map_after;
                first_tri <= first_after;
                tri_number <= tri_number + {30'd0, tri_new};
            end
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            prev_slot <= slot_lane;
        end
    end

    // Load R3 controls and counter increments
    always @(posedge clk) begin
        if (reset) begin
            idx_we <= 6'd0;
            rec_we <= 2'b00;
            desc_push <= 2'b00;
            tri_packed <= 2'd0;
            reuse_hits <= 3'd0;
            draw_ended <= 1'b0;
            dropped <= 2'd0;
        end else begin
            idx_we <= {6{advance}} & new_lane;
            rec_we <= {2{advance}} & r2_tri_valid;
            desc_push <= {2{advance}} & {close_fit & close_end, close_fit | close_end};
            tri_packed <= {2{advance}} & tri_new;
            reuse_hits <= {3{advance}} & (({1'b0, tri_new} + {tri_new, 1'b0}) - new_total);
            draw_ended <= advance & close_end;
            dropped <= {2{advance & close_end}} & r2_dropped;
        end
    end

    // Load R3 data
    wire [1:0] degenerate;

    assign degenerate[0] = same[6*1+0] | same[6*2+0] | same[6*2+1];
    assign degenerate[1] = same[6*4+3] | same[6*5+3] | same[6*5+4];

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 6; lane = lane + 1) begin
            idx_pos[8*lane +: 8] <= close0 ? ring_plus[rank_restart0[lane]]
                                  : (close1 && lane >= 3) ? ring_plus[new_count0 + rank_restart1[lane]]
                                  : ring_plus[rank_open[lane]];
        end
        idx_data <= r2_index;
        rec_word <= {rec_pos1[7:1], rec_pos0[7:1]};
        rec_half <= {rec_pos1[0], rec_pos0[0]};
        rec_data <= {1'b1, degenerate[1], new_lane[5:3], slot_lane[35:18],
                     1'b1, degenerate[0], new_lane[2:0], slot_lane[17:0]};
        desc_data <= {end_desc, close_fit ? fit_desc : end_desc};
    end

    assign wave_count = vert_count;
    assign empty = ~r2_valid & ~|idx_we & ~|rec_we & ~|desc_push & wave_empty & waiting[0];

endmodule
