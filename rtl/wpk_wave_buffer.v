// Wave buffer write side and descriptor queue

module wpk_wave_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [5:0]   idx_we,
    input  wire [47:0]  idx_pos,
    input  wire [191:0] idx_data,
    input  wire [1:0]   rec_we,
    input  wire [13:0]  rec_word,
    input  wire [1:0]   rec_half,
    input  wire [45:0]  rec_data,
    input  wire [1:0]   desc_push,
    input  wire [123:0] desc_data,

    output reg  [7:0]   idx_bank_wen,
    output reg  [39:0]  idx_bank_waddr,
    output reg  [367:0] idx_bank_wdata,
    output wire [367:0] idx_bank_wmask,
    output reg  [3:0]   map_bank_wen,
    output reg  [19:0]  map_bank_waddr,
    output reg  [183:0] map_bank_wdata,
    output reg  [183:0] map_bank_wmask,

    output wire         vtx_head_valid,
    output wire [7:0]   vtx_head_vert_start,
    output wire [6:0]   vtx_head_vert_count,
    output wire [6:0]   vtx_head_tri_count,
    output wire [31:0]  vtx_head_first_tri,
    output wire         vtx_head_draw_end,
    input  wire         vtx_head_done,

    output wire         tri_head_valid,
    output wire [6:0]   tri_head_map_start,
    output wire [6:0]   tri_head_tri_count,
    input  wire         tri_head_done,

    output reg          wave_freed,
    output wire         empty
);

    // Steer index lanes to their banks
    always @* begin : steer_index
        integer bank;
        integer lane;
        reg     lane_hit;

        idx_bank_wen   = 8'd0;
        idx_bank_waddr = 40'd0;
        idx_bank_wdata = 368'd0;
        lane_hit       = 1'b0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (lane = 0; lane < 6; lane = lane + 1) begin
                lane_hit = idx_we[lane] & (idx_pos[8*lane +: 3] == bank[2:0]);
                idx_bank_wen[bank]            = idx_bank_wen[bank] | lane_hit;
                idx_bank_waddr[5*bank +: 5]   = idx_bank_waddr[5*bank +: 5] | ({5{lane_hit}} & idx_pos[8*lane+3 +: 5]);
                idx_bank_wdata[46*bank +: 32] = idx_bank_wdata[46*bank +: 32] | ({32{lane_hit}} & idx_data[32*lane +: 32]);
            end
        end
    end

    assign idx_bank_wmask = {368{1'b1}};

    // Steer triangle records to their banks and halves
    always @* begin : steer_records
        integer    bank;
        integer    lane;
        reg        record_hit;
        reg [45:0] record_word;
        reg [45:0] record_mask;

        map_bank_wen   = 4'd0;
        map_bank_waddr = 20'd0;
        map_bank_wdata = 184'd0;
        map_bank_wmask = 184'd0;
        record_hit     = 1'b0;
        record_word    = 46'd0;
        record_mask    = 46'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            for (lane = 0; lane < 2; lane = lane + 1) begin
                record_hit  = rec_we[lane] & (rec_word[7*lane +: 2] == bank[1:0]);
                record_word = rec_half[lane] ? {rec_data[23*lane +: 23], 23'd0} : {23'd0, rec_data[23*lane +: 23]};
                record_mask = rec_half[lane] ? {{23{1'b1}}, 23'd0} : {23'd0, {23{1'b1}}};
                map_bank_wen[bank]            = map_bank_wen[bank] | record_hit;
                map_bank_waddr[5*bank +: 5]   = map_bank_waddr[5*bank +: 5] | ({5{record_hit}} & rec_word[7*lane+2 +: 5]);
                map_bank_wdata[46*bank +: 46] = map_bank_wdata[46*bank +: 46] | ({46{record_hit}} & record_word);
                map_bank_wmask[46*bank +: 46] = map_bank_wmask[46*bank +: 46] | ({46{record_hit}} & record_mask);
            end
        end
    end

    // Queue pointers, one wrap bit above the entry number
    reg  [2:0] write_ptr;
    reg  [2:0] vtx_ptr;
    reg  [2:0] tri_ptr;
    reg  [2:0] free_ptr;
    wire [1:0] second_slot;
    wire       free_oldest;

    assign second_slot = write_ptr[1:0] + {1'b0, desc_push[0]};
    assign free_oldest = (free_ptr != vtx_ptr) & (free_ptr != tri_ptr);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr  <= 3'd0;
            vtx_ptr    <= 3'd0;
            tri_ptr    <= 3'd0;
            free_ptr   <= 3'd0;
            wave_freed <= 1'b0;
        end else begin
            write_ptr  <= write_ptr + {2'd0, desc_push[0]} + {2'd0, desc_push[1]};
            vtx_ptr    <= vtx_ptr + {2'd0, vtx_head_done};
            tri_ptr    <= tri_ptr + {2'd0, tri_head_done};
            free_ptr   <= free_ptr + {2'd0, free_oldest};
            wave_freed <= free_oldest;
        end
    end

    assign empty          = (free_ptr == write_ptr);
    assign vtx_head_valid = (vtx_ptr != write_ptr);
    assign tri_head_valid = (tri_ptr != write_ptr);

    // Store descriptors, each entry on its own gated clock
    wire [54:0] entry_vertex [0:3];
    wire [13:0] entry_triangle [0:3];

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            wire        load_first;
            wire        load_second;
            wire        entry_clk;
            reg  [61:0] descriptor;

            assign load_first  = desc_push[0] & (write_ptr[1:0] == slot);
            assign load_second = desc_push[1] & (second_slot == slot);

            wpk_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (load_first | load_second),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                descriptor <= load_first ? desc_data[61:0] : desc_data[123:62];

            assign entry_vertex[slot]   = {descriptor[61:47], descriptor[39:0]};
            assign entry_triangle[slot] = descriptor[46:33];
        end
    endgenerate

    // Select each reader's head
    wire [54:0] vtx_head;
    wire [13:0] tri_head;

    assign vtx_head = entry_vertex[vtx_ptr[1:0]];
    assign tri_head = entry_triangle[tri_ptr[1:0]];

    assign vtx_head_vert_start = vtx_head[54:47];
    assign vtx_head_vert_count = vtx_head[46:40];
    assign vtx_head_tri_count  = vtx_head[39:33];
    assign vtx_head_first_tri  = vtx_head[32:1];
    assign vtx_head_draw_end   = vtx_head[0];
    assign tri_head_map_start  = tri_head[13:7];
    assign tri_head_tri_count  = tri_head[6:0];

endmodule
