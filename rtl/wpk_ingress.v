// Index ingress queue

module wpk_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         core_rst_sync_n,
    input  wire         idx_valid,
    output wire         idx_ready,
    input  wire [255:0] idx_data,
    input  wire [3:0]   idx_count,
    input  wire         idx_last,
    input  wire         stall,
    input  wire         input_block,
    output reg          r1_valid,
    output reg  [1:0]   r1_tri_valid,
    output reg  [191:0] r1_index,
    output reg          r1_draw_end,
    output reg  [1:0]   r1_dropped,
    output wire         draw_open,
    output wire         empty
);

    localparam DEPTH = 18;

    // The queue shifts toward entry 0, so the head is always entries 0 to 5
    reg [31:0]      queue_index [0:DEPTH-1];
    reg [DEPTH-1:0] queue_end;
    reg [DEPTH-1:0] queue_valid;
    reg             ready_flop;
    reg             draw_open_flop;

    wire push = idx_valid & ready_flop;
    wire advance = ~stall;

    // Decode beat lanes
    wire [8:0] lane_valid;
    wire [7:0] lane_end;

    assign lane_valid[8] = 1'b0;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : lane
            localparam [3:0] LANE = n;
            assign lane_valid[n] = idx_count > LANE;
            assign lane_end[n] = idx_last & lane_valid[n] & ~lane_valid[n+1];
        end
    endgenerate

    // Find the first draw end among the head entries
    wire [5:0] head_end = queue_end[5:0] & queue_valid[5:0];
    wire [5:0] first_end;

    assign first_end[0] = head_end[0];
    assign first_end[1] = head_end[1] & ~head_end[0];
    assign first_end[2] = head_end[2] & ~|head_end[1:0];
    assign first_end[3] = head_end[3] & ~|head_end[2:0];
    assign first_end[4] = head_end[4] & ~|head_end[3:0];
    assign first_end[5] = head_end[5] & ~|head_end[4:0];

    wire no_end = ~|head_end;
    wire take_pair = first_end[5] | (no_end & queue_valid[5]);
    wire take_single = first_end[2] | first_end[3] | first_end[4] | (no_end & queue_valid[2] & ~queue_valid[5]);
    wire take_mark = first_end[0] | first_end[1];
    wire take_any = take_pair | take_single | take_mark;

    // Choose the pop amount
    wire [6:0] pop;

    assign pop[0] = ~advance | ~take_any;
    assign pop[1] = advance & first_end[0];
    assign pop[2] = advance & first_end[1];
    assign pop[3] = advance & (first_end[2] | (no_end & queue_valid[2] & ~queue_valid[5]));
    assign pop[4] = advance & first_end[3];
    assign pop[5] = advance & first_end[4];
    assign pop[6] = advance & take_pair;

    // Mark entries that keep a queued index after the pop
    reg [DEPTH-1:0] keep;
    reg [10:0]      base;
    integer keep_entry;
    integer keep_pop;

    always @* begin
        for (keep_entry = 0; keep_entry < DEPTH; keep_entry = keep_entry + 1) begin
            keep[keep_entry] = 1'b0;
            for (keep_pop = 0; keep_pop < 7; keep_pop = keep_pop + 1) begin
                if (keep_entry + keep_pop < DEPTH) begin
                    keep[keep_entry] = keep[keep_entry] | (pop[keep_pop] & queue_valid[keep_entry+keep_pop]);
                end
            end
        end
        base[0] = ~keep[0];
        for (keep_entry = 1; keep_entry < 11; keep_entry = keep_entry + 1) begin
            base[keep_entry] = keep[keep_entry-1] & ~keep[keep_entry];
        end
    end

    // Shift the kept entries and append the beat behind them
    reg [31:0]      next_index [0:DEPTH-1];
    reg [DEPTH-1:0] next_end;
    reg [DEPTH-1:0] next_valid;
    reg             write_lane;
    integer entry;
    integer source;
    integer beat_lane;

    always @* begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            next_index[entry] = 32'd0;
            next_end[entry] = 1'b0;
            next_valid[entry] = keep[entry];
            for (source = 0; source < 7; source = source + 1) begin
                if (entry + source < DEPTH) begin
                    if (pop[source] & queue_valid[entry+source]) begin
                        next_index[entry] = next_index[entry] | queue_index[entry+source];
                        next_end[entry] = next_end[entry] | queue_end[entry+source];
                    end
                end
            end
            for (beat_lane = 0; beat_lane < 8; beat_lane = beat_lane + 1) begin
                if (entry - beat_lane >= 0 && entry - beat_lane < 11) begin
                    write_lane = push & lane_valid[beat_lane] & base[entry-beat_lane];
                    if (write_lane) begin
                        next_index[entry] = next_index[entry] | idx_data[32*beat_lane +: 32];
                        next_end[entry] = next_end[entry] | lane_end[beat_lane];
                        next_valid[entry] = 1'b1;
                    end
                end
            end
        end
    end

    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            queue_index[slot] <= next_index[slot];
        end
        queue_end <= next_end;
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_valid <= {DEPTH{1'b0}};
        end else begin
            queue_valid <= next_valid;
        end
    end

    // Track the open draw at the input
    wire draw_open_next = push ? ~idx_last : draw_open_flop;

    always @(posedge clk) begin
        if (reset) begin
            draw_open_flop <= 1'b0;
        end else begin
            draw_open_flop <= draw_open_next;
        end
    end

    // Accept the next beat only if eight more entries are free
    always @(posedge clk) begin
        if (reset) begin
            ready_flop <= 1'b0;
        end else begin
            ready_flop <= ~next_valid[10] & ~(input_block & ~draw_open_next);
        end
    end

    assign idx_ready = ready_flop & core_rst_sync_n;

    // Load R1
    always @(posedge clk) begin
        if (reset) begin
            r1_valid <= 1'b0;
            r1_tri_valid <= 2'b00;
            r1_draw_end <= 1'b0;
            r1_dropped <= 2'd0;
        end else if (advance) begin
            r1_valid <= take_any;
            r1_tri_valid <= {take_pair, take_pair | take_single};
            r1_draw_end <= ~no_end;
            r1_dropped <= {first_end[1] | first_end[4], first_end[0] | first_end[3]};
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            r1_index <= {queue_index[5], queue_index[4], queue_index[3],
                         queue_index[2], queue_index[1], queue_index[0]};
        end
    end

    assign draw_open = draw_open_flop;
    assign empty = ~queue_valid[0] & ~r1_valid;

endmodule
