// Register file bank wrapper

module wpk_sram_32x46 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        wen,
    input  wire [4:0]  waddr,
    input  wire [45:0] wdata,
    input  wire [45:0] wmask,
    input  wire        ren,
    input  wire [4:0]  raddr,
    output wire [45:0] rdata,
    input  wire        bist_active,
    input  wire        bist_wen,
    input  wire [4:0]  bist_waddr,
    input  wire [45:0] bist_wdata,
    input  wire        bist_ren,
    input  wire [4:0]  bist_raddr
);

    wire        macro_wen;
    wire [4:0]  macro_waddr;
    wire [45:0] macro_wdata;
    wire [45:0] macro_wmask;
    wire        macro_ren;
    wire [4:0]  macro_raddr;

    // Select the memory test ports
    assign macro_wen   = bist_active ? bist_wen : wen;
    assign macro_waddr = bist_active ? bist_waddr : waddr;
    assign macro_wdata = bist_active ? bist_wdata : wdata;
    assign macro_wmask = bist_active ? {46{1'b1}} : wmask;
    assign macro_ren   = bist_active ? bist_ren : ren;
    assign macro_raddr = bist_active ? bist_raddr : raddr;

    // Block writes in test mode so that scan patterns leave the contents alone
    fakeregfile_32x46 u_macro (
        .rdata_out (rdata),
        .raddr_in  (macro_raddr),
        .ren_in    (macro_ren),
        .wdata_in  (macro_wdata),
        .waddr_in  (macro_waddr),
        .wen_in    (macro_wen & ~test_mode),
        .wmask_in  (macro_wmask),
        .rclk      (clk),
        .wclk      (clk)
    );

endmodule
