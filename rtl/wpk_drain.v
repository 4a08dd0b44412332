// Wave drain and output buffers

module wpk_drain (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         vtx_head_valid,
    input  wire [7:0]   vtx_head_vert_start,
    input  wire [6:0]   vtx_head_vert_count,
    input  wire [6:0]   vtx_head_tri_count,
    input  wire [31:0]  vtx_head_first_tri,
    input  wire         vtx_head_draw_end,
    output wire         vtx_head_done,

    input  wire         tri_head_valid,
    input  wire [6:0]   tri_head_map_start,
    input  wire [6:0]   tri_head_tri_count,
    output wire         tri_head_done,

    output wire [7:0]   idx_bank_ren,
    output reg  [39:0]  idx_bank_raddr,
    input  wire [255:0] idx_bank_rdata,
    output wire [3:0]   map_bank_ren,
    output reg  [19:0]  map_bank_raddr,
    input  wire [183:0] map_bank_rdata,

    output wire         vtx_valid,
    input  wire         vtx_ready,
    output wire [255:0] vtx_data,
    output wire         vtx_last,
    output wire [6:0]   vtx_vert_count,
    output wire [6:0]   vtx_tri_count,
    output wire [31:0]  vtx_first_tri,
    output wire         vtx_draw_end,

    output wire         tri_valid,
    input  wire         tri_ready,
    output wire [183:0] tri_data,
    output wire         tri_last,

    output reg          wave_sent,
    output reg  [6:0]   vertices_sent,
    output reg          output_stall,
    output wire         idle
);

    // Vertex reader state
    reg  [2:0] vtx_beat;
    reg        vtx_fly;
    reg  [2:0] vtx_held;
    wire [3:0] vtx_rest;
    wire       vtx_final;
    wire       vtx_space;
    wire       vtx_issue;
    wire [4:0] vtx_word;
    wire [4:0] vtx_word_next;
    reg  [7:0] vtx_mask;

    // Count the vertices left from this beat on, in groups of eight
    assign vtx_rest  = vtx_head_vert_count[6:3] - {1'b0, vtx_beat};
    assign vtx_final = (vtx_rest == 4'd0) | ((vtx_rest == 4'd1) & (vtx_head_vert_count[2:0] == 3'd0));

    // Issue only when the buffer can take the beat whatever the ready input does
    assign vtx_space     = ~vtx_held[2] & ~(vtx_held[1] & vtx_fly);
    assign vtx_issue     = vtx_head_valid & vtx_space;
    assign vtx_head_done = vtx_issue & vtx_final;

    // Address every bank, banks below the start offset one word further on
    assign vtx_word      = vtx_head_vert_start[7:3] + {2'd0, vtx_beat};
    assign vtx_word_next = vtx_word + 5'd1;
    assign idx_bank_ren  = {8{vtx_issue & (vtx_head_vert_count != 7'd0)}};

    always @* begin : vtx_address
        integer bank;
        for (bank = 0; bank < 8; bank = bank + 1)
            idx_bank_raddr[5*bank +: 5] = (bank[2:0] < vtx_head_vert_start[2:0]) ? vtx_word_next : vtx_word;
    end

    // Mark the lanes that carry vertices
    always @* begin : vtx_lane_mask
        integer lane;
        for (lane = 0; lane < 8; lane = lane + 1)
            vtx_mask[lane] = (vtx_rest != 4'd0) | (lane[2:0] < vtx_head_vert_count[2:0]);
    end

    // Step through the beats of the head wave
    always @(posedge clk) begin
        if (!rst_n) begin
            vtx_beat <= 3'd0;
            vtx_fly  <= 1'b0;
        end else begin
            vtx_fly <= vtx_issue;
            if (vtx_issue)
                vtx_beat <= vtx_final ? 3'd0 : vtx_beat + 3'd1;
        end
    end

    // Keep the beat's rotation, lane mask and header while the read is out
    reg  [2:0]  vtx_fly_rotate;
    reg  [7:0]  vtx_fly_mask;
    reg  [47:0] vtx_fly_header;

    always @(posedge clk)
        if (vtx_issue) begin
            vtx_fly_rotate <= vtx_head_vert_start[2:0];
            vtx_fly_mask   <= vtx_mask;
            vtx_fly_header <= {vtx_final, vtx_head_draw_end, vtx_head_first_tri, vtx_head_tri_count, vtx_head_vert_count};
        end

    // Rotate bank data into lane order and clear unused lanes
    wire [255:0] vtx_turn1;
    wire [255:0] vtx_turn2;
    wire [255:0] vtx_turn4;
    reg  [255:0] vtx_lanes;

    assign vtx_turn1 = vtx_fly_rotate[0] ? {idx_bank_rdata[31:0], idx_bank_rdata[255:32]} : idx_bank_rdata;
    assign vtx_turn2 = vtx_fly_rotate[1] ? {vtx_turn1[63:0], vtx_turn1[255:64]} : vtx_turn1;
    assign vtx_turn4 = vtx_fly_rotate[2] ? {vtx_turn2[127:0], vtx_turn2[255:128]} : vtx_turn2;

    always @* begin : vtx_clear
        integer lane;
        for (lane = 0; lane < 8; lane = lane + 1)
            vtx_lanes[32*lane +: 32] = {32{vtx_fly_mask[lane]}} & vtx_turn4[32*lane +: 32];
    end

    wire [303:0] vtx_incoming;

    assign vtx_incoming = {vtx_fly_header, vtx_lanes};

    // Output buffer, entry 0 drives the port
    reg  [303:0] vtx_entry0;
    reg  [303:0] vtx_entry1;
    reg  [303:0] vtx_entry2;
    wire         vtx_pop;
    wire [2:0]   vtx_held_keep;
    wire [2:0]   vtx_held_pop;
    wire         vtx_load0;
    wire         vtx_load1;
    wire         vtx_load2;
    wire [303:0] vtx_next0;
    wire [303:0] vtx_next1;

    // Late ready only selects between the prepared keep and pop cases
    assign vtx_pop       = vtx_held[0] & vtx_ready;
    assign vtx_held_keep = vtx_fly ? {vtx_held[1:0], 1'b1} : vtx_held;
    assign vtx_held_pop  = vtx_fly ? vtx_held : {1'b0, vtx_held[2:1]};
    assign vtx_load0     = vtx_pop ? (vtx_held[1] | vtx_fly) : (vtx_fly & ~vtx_held[0]);
    assign vtx_load1     = vtx_pop ? (vtx_held[2] | (vtx_fly & vtx_held[1])) : (vtx_fly & vtx_held[0] & ~vtx_held[1]);
    assign vtx_load2     = ~vtx_pop & vtx_fly & vtx_held[1] & ~vtx_held[2];
    assign vtx_next0     = (vtx_pop & vtx_held[1]) ? vtx_entry1 : vtx_incoming;
    assign vtx_next1     = (vtx_pop & vtx_held[2]) ? vtx_entry2 : vtx_incoming;

    always @(posedge clk) begin
        if (!rst_n)
            vtx_held <= 3'd0;
        else
            vtx_held <= vtx_pop ? vtx_held_pop : vtx_held_keep;
    end

    always @(posedge clk) begin
        if (vtx_load0)
            vtx_entry0 <= vtx_next0;
        if (vtx_load1)
            vtx_entry1 <= vtx_next1;
        if (vtx_load2)
            vtx_entry2 <= vtx_incoming;
    end

    // Drop valid at once when the core reset asserts
    assign vtx_valid      = vtx_held[0] & rst_n;
    assign vtx_data       = vtx_entry0[255:0];
    assign vtx_vert_count = vtx_entry0[262:256];
    assign vtx_tri_count  = vtx_entry0[269:263];
    assign vtx_first_tri  = vtx_entry0[301:270];
    assign vtx_draw_end   = vtx_entry0[302];
    assign vtx_last       = vtx_entry0[303];

    // Triangle reader state
    reg  [2:0] tri_beat;
    reg        tri_fly;
    reg  [2:0] tri_held;
    wire [3:0] tri_rest;
    wire       tri_final;
    wire       tri_empty_wave;
    wire       tri_space;
    wire       tri_issue;
    wire [4:0] tri_word;
    wire [4:0] tri_word_next;
    reg  [7:0] tri_mask;

    // Count the records left from this beat on, in groups of eight
    assign tri_rest       = tri_head_tri_count[6:3] - {1'b0, tri_beat};
    assign tri_final      = (tri_rest == 4'd0) | ((tri_rest == 4'd1) & (tri_head_tri_count[2:0] == 3'd0));
    assign tri_empty_wave = (tri_head_tri_count == 7'd0);

    // Retire a wave without triangles in one cycle and with no beat
    assign tri_space     = ~tri_held[2] & ~(tri_held[1] & tri_fly);
    assign tri_issue     = tri_head_valid & tri_space & ~tri_empty_wave;
    assign tri_head_done = (tri_issue & tri_final) | (tri_head_valid & tri_empty_wave);

    // Address every bank, banks below the start offset one word further on
    assign tri_word      = tri_head_map_start[6:2] + {2'd0, tri_beat};
    assign tri_word_next = tri_word + 5'd1;
    assign map_bank_ren  = {4{tri_issue}};

    always @* begin : tri_address
        integer bank;
        for (bank = 0; bank < 4; bank = bank + 1)
            map_bank_raddr[5*bank +: 5] = (bank[1:0] < tri_head_map_start[1:0]) ? tri_word_next : tri_word;
    end

    // Mark the records that belong to the wave
    always @* begin : tri_record_mask
        integer lane;
        for (lane = 0; lane < 8; lane = lane + 1)
            tri_mask[lane] = (tri_rest != 4'd0) | (lane[2:0] < tri_head_tri_count[2:0]);
    end

    // Step through the beats of the head wave
    always @(posedge clk) begin
        if (!rst_n) begin
            tri_beat <= 3'd0;
            tri_fly  <= 1'b0;
        end else begin
            tri_fly <= tri_issue;
            if (tri_issue)
                tri_beat <= tri_final ? 3'd0 : tri_beat + 3'd1;
        end
    end

    // Keep the beat's rotation, record mask and last flag while the read is out
    reg  [1:0] tri_fly_rotate;
    reg  [7:0] tri_fly_mask;
    reg        tri_fly_last;

    always @(posedge clk)
        if (tri_issue) begin
            tri_fly_rotate <= tri_head_map_start[1:0];
            tri_fly_mask   <= tri_mask;
            tri_fly_last   <= tri_final;
        end

    // Rotate bank words into record order and clear records past the count
    wire [183:0] tri_turn1;
    wire [183:0] tri_turn2;
    reg  [183:0] tri_records;

    assign tri_turn1 = tri_fly_rotate[0] ? {map_bank_rdata[45:0], map_bank_rdata[183:46]} : map_bank_rdata;
    assign tri_turn2 = tri_fly_rotate[1] ? {tri_turn1[91:0], tri_turn1[183:92]} : tri_turn1;

    always @* begin : tri_clear
        integer lane;
        for (lane = 0; lane < 8; lane = lane + 1)
            tri_records[23*lane +: 23] = {23{tri_fly_mask[lane]}} & tri_turn2[23*lane +: 23];
    end

    wire [184:0] tri_incoming;

    assign tri_incoming = {tri_fly_last, tri_records};

    // Output buffer, entry 0 drives the port
    reg  [184:0] tri_entry0;
    reg  [184:0] tri_entry1;
    reg  [184:0] tri_entry2;
    wire         tri_pop;
    wire [2:0]   tri_held_keep;
    wire [2:0]   tri_held_pop;
    wire         tri_load0;
    wire         tri_load1;
    wire         tri_load2;
    wire [184:0] tri_next0;
    wire [184:0] tri_next1;

    // Late ready only selects between the prepared keep and pop cases
    assign tri_pop       = tri_held[0] & tri_ready;
    assign tri_held_keep = tri_fly ? {tri_held[1:0], 1'b1} : tri_held;
    assign tri_held_pop  = tri_fly ? tri_held : {1'b0, tri_held[2:1]};
    assign tri_load0     = tri_pop ? (tri_held[1] | tri_fly) : (tri_fly & ~tri_held[0]);
    assign tri_load1     = tri_pop ? (tri_held[2] | (tri_fly & tri_held[1])) : (tri_fly & tri_held[0] & ~tri_held[1]);
    assign tri_load2     = ~tri_pop & tri_fly & tri_held[1] & ~tri_held[2];
    assign tri_next0     = (tri_pop & tri_held[1]) ? tri_entry1 : tri_incoming;
    assign tri_next1     = (tri_pop & tri_held[2]) ? tri_entry2 : tri_incoming;

    always @(posedge clk) begin
        if (!rst_n)
            tri_held <= 3'd0;
        else
            tri_held <= tri_pop ? tri_held_pop : tri_held_keep;
    end

    always @(posedge clk) begin
        if (tri_load0)
            tri_entry0 <= tri_next0;
        if (tri_load1)
            tri_entry1 <= tri_next1;
        if (tri_load2)
            tri_entry2 <= tri_incoming;
    end

    // Drop valid at once when the core reset asserts
    assign tri_valid = tri_held[0] & rst_n;
    assign tri_data  = tri_entry0[183:0];
    assign tri_last  = tri_entry0[184];

    // Register the event counts to keep the late ready inputs off the counter adders

    always @(posedge clk) begin
        if (!rst_n) begin
            wave_sent     <= 1'b0;
            vertices_sent <= 7'd0;
            output_stall  <= 1'b0;
        end else begin
            wave_sent     <= vtx_pop & vtx_last & (vtx_vert_count != 7'd0);
            vertices_sent <= (vtx_pop & vtx_last) ? vtx_vert_count : 7'd0;
            output_stall  <= (vtx_held[0] & ~vtx_ready) | (tri_held[0] & ~tri_ready);
        end
    end

    // Report both readers empty
    assign idle = ~vtx_held[0] & ~vtx_fly & ~tri_held[0] & ~tri_fly;

endmodule
