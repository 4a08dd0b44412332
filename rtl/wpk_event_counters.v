// Event counters

module wpk_event_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   tri_packed,
    input  wire [2:0]   reuse_hits,
    input  wire         draw_ended,
    input  wire [1:0]   dropped,
    input  wire         input_stall,
    input  wire         output_stall,
    input  wire         triangle_stall,
    input  wire         buffer_wait,
    input  wire         wave_sent,
    input  wire [6:0]   vertices_sent,
    output wire [319:0] counters
);

    reg  [1:0]  tri_packed_q;
    reg  [2:0]  reuse_hits_q;
    reg         draw_ended_q;
    reg  [1:0]  dropped_q;
    reg         input_stall_q;
    reg         output_stall_q;
    reg         triangle_stall_q;
    reg         buffer_wait_q;
    reg         wave_sent_q;
    reg  [6:0]  vertices_sent_q;

    reg  [31:0] triangles;
    reg  [31:0] waves;
    reg  [31:0] vertices;
    reg  [31:0] reuses;
    reg  [31:0] draws;
    reg  [31:0] dropped_indices;
    reg  [31:0] input_stalls;
    reg  [31:0] output_stalls;
    reg  [31:0] buffer_waits;
    reg  [31:0] triangle_stalls;

    // Register the increments
    // A wave with no vertex closes an empty draw and is not counted as sent.
    always @(posedge clk) begin
        if (!rst_n) begin
            tri_packed_q    <= 2'd0;
            reuse_hits_q    <= 3'd0;
            draw_ended_q    <= 1'b0;
            dropped_q       <= 2'd0;
            input_stall_q   <= 1'b0;
            output_stall_q  <= 1'b0;
            triangle_stall_q <= 1'b0;
            buffer_wait_q   <= 1'b0;
            wave_sent_q     <= 1'b0;
            vertices_sent_q <= 7'd0;
        end else begin
            tri_packed_q    <= tri_packed;
            reuse_hits_q    <= reuse_hits;
            draw_ended_q    <= draw_ended;
            dropped_q       <= dropped;
            input_stall_q   <= input_stall;
            output_stall_q  <= output_stall;
            triangle_stall_q <= triangle_stall;
            buffer_wait_q   <= buffer_wait;
            wave_sent_q     <= wave_sent & (vertices_sent != 7'd0);
            vertices_sent_q <= wave_sent ? vertices_sent : 7'd0;
        end
    end

    // Count
    always @(posedge clk) begin
        if (!rst_n) begin
            triangles       <= 32'd0;
            waves           <= 32'd0;
            vertices        <= 32'd0;
            reuses          <= 32'd0;
            draws           <= 32'd0;
            dropped_indices <= 32'd0;
            input_stalls    <= 32'd0;
            output_stalls   <= 32'd0;
            buffer_waits    <= 32'd0;
            triangle_stalls <= 32'd0;
        end else begin
            triangles       <= triangles + {30'd0, tri_packed_q};
            waves           <= waves + {31'd0, wave_sent_q};
            vertices        <= vertices + {25'd0, vertices_sent_q};
            reuses          <= reuses + {29'd0, reuse_hits_q};
            draws           <= draws + {31'd0, draw_ended_q};
            dropped_indices <= dropped_indices + {30'd0, dropped_q};
            input_stalls    <= input_stalls + {31'd0, input_stall_q};
            output_stalls   <= output_stalls + {31'd0, output_stall_q};
            buffer_waits    <= buffer_waits + {31'd0, buffer_wait_q};
            triangle_stalls <= triangle_stalls + {31'd0, triangle_stall_q};
        end
    end

    // Pack in register order
    assign counters = {triangle_stalls, buffer_waits, output_stalls, input_stalls, dropped_indices, draws,
                       reuses, vertices, waves, triangles};

endmodule
