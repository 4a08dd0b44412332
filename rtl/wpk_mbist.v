// Register file memory test

module wpk_mbist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire         pack_idle,
    input  wire         buffer_empty,
    input  wire         drain_idle,

    output reg          waiting,
    output reg          running,
    output reg          done,
    output reg          pass,
    output reg  [11:0]  fail,

    output wire         bist_active,
    output wire         bist_wen,
    output wire [4:0]   bist_waddr,
    output wire [45:0]  bist_wdata,
    output wire         bist_ren,
    output wire [4:0]   bist_raddr,
    input  wire [551:0] bist_rdata
);

    // March C- elements, each swept over 33 steps
    localparam [2:0] WRITE_ZERO     = 3'd0;
    localparam [2:0] UP_ZERO_ONE    = 3'd1;
    localparam [2:0] UP_ONE_ZERO    = 3'd2;
    localparam [2:0] DOWN_ZERO_ONE  = 3'd3;
    localparam [2:0] DOWN_ONE_ZERO  = 3'd4;
    localparam [2:0] READ_ZERO      = 3'd5;

    reg  [1:0]  wait_age;
    reg         idle_seen;
    reg         closing;
    wire        sequencing;
    wire        launch;
    wire        finish;
    reg  [11:0] mismatch;
    reg  [11:0] mismatch_seen;
    wire [11:0] fail_next;

    reg  [5:0]  step;
    reg  [2:0]  element;
    reg         background;
    reg  [4:0]  previous_addr;
    reg         check_valid;
    reg         check_even;
    reg         check_odd;

    // Wait three cycles after the request so that input blocking has reached the queue before idle is trusted
    assign launch     = waiting & (wait_age == 2'd3) & idle_seen;
    assign sequencing = running & ~closing;
    assign finish     = sequencing & (element == READ_ZERO) & background & step[5];

    // Sequence on a clock that runs only for the test and for reset
    wire sequence_clk;

    wpk_clock_gate u_sequence_gate (
        .clk       (clk),
        .enable    (launch | sequencing | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (sequence_clk)
    );

    // Derive the addresses and patterns of this step
    wire       descending;
    wire [4:0] address;
    wire       read_value;
    wire       write_value;
    wire       write_only;

    assign descending  = (element == DOWN_ZERO_ONE) | (element == DOWN_ONE_ZERO);
    assign address     = descending ? ~step[4:0] : step[4:0];
    assign read_value  = (element == UP_ONE_ZERO) | (element == DOWN_ONE_ZERO);
    assign write_value = (element == UP_ZERO_ONE) | (element == DOWN_ZERO_ONE);
    assign write_only  = (element == WRITE_ZERO);

    // Write each word one step after reading it to avoid a read and a write of one address at one edge
    assign bist_active = running;
    assign bist_ren    = sequencing & ~write_only & ~step[5];
    assign bist_raddr  = address;
    assign bist_wen    = sequencing & (write_only ? ~step[5] : ((element != READ_ZERO) & (step != 6'd0)));
    assign bist_waddr  = write_only ? address : previous_addr;
    assign bist_wdata  = {23{write_value ^ (background & ~bist_waddr[0]), write_value ^ (background & bist_waddr[0])}};

    // Advance step, element and background
    always @(posedge sequence_clk) begin
        if (!rst_n || launch) begin
            step        <= 6'd0;
            element     <= WRITE_ZERO;
            background  <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            step        <= step[5] ? 6'd0 : step + 6'd1;
            check_valid <= bist_ren;
            if (step[5]) begin
                element <= (element == READ_ZERO) ? WRITE_ZERO : element + 3'd1;
                if (element == READ_ZERO)
                    background <= 1'b1;
            end
        end
    end

    // Keep the expected pattern of the read in flight
    always @(posedge sequence_clk) begin
        previous_addr <= address;
        check_even    <= read_value ^ (background & address[0]);
        check_odd     <= read_value ^ (background & ~address[0]);
    end

    // Compare every bank against the expected word
    always @* begin : compare
        integer bank;
        for (bank = 0; bank < 12; bank = bank + 1)
            mismatch[bank] = check_valid & (bist_rdata[46*bank +: 46] != {23{check_odd, check_even}});
    end

    assign fail_next = fail | mismatch_seen;

    // Track request, run and result, one cycle behind the compare to keep the read data path short
    always @(posedge clk) begin
        if (!rst_n) begin
            waiting       <= 1'b0;
            wait_age      <= 2'd0;
            idle_seen     <= 1'b0;
            running       <= 1'b0;
            closing       <= 1'b0;
            mismatch_seen <= 12'd0;
            done          <= 1'b0;
            pass          <= 1'b0;
            fail          <= 12'd0;
        end else begin
            idle_seen     <= pack_idle & buffer_empty & drain_idle;
            mismatch_seen <= mismatch & {12{sequencing}};

            if (start & ~waiting & ~running) begin
                waiting  <= 1'b1;
                wait_age <= 2'd0;
                done     <= 1'b0;
                pass     <= 1'b0;
                fail     <= 12'd0;
            end else if (launch) begin
                waiting <= 1'b0;
                running <= 1'b1;
            end else if (waiting & (wait_age != 2'd3)) begin
                wait_age <= wait_age + 2'd1;
            end

            if (running)
                fail <= fail_next;

            if (finish)
                closing <= 1'b1;

            if (closing) begin
                running <= 1'b0;
                closing <= 1'b0;
                done    <= 1'b1;
                pass    <= ~(|fail_next);
            end
        end
    end

endmodule
