// Wave packer

module wave_packer #(
    parameter TAG_DEPTH = 32
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ahb_clk,
    input  wire         ahb_rst_n,

    input  wire         idx_valid,
    output wire         idx_ready,
    input  wire [255:0] idx_data,
    input  wire [3:0]   idx_count,
    input  wire         idx_last,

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

    input  wire         ahb_hsel,
    // The byte offset, the transfer size and BUSY are not decoded, because every access is a word access.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire [2:0]   ahb_hsize,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hwrite,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    input  wire         scan_en,
    input  wire         test_mode,
    // Scan insertion joins these to the chains after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    assign scan_out = 8'd0;

    // Synchronize the resets
    wire core_rst_sync_n;
    wire ahb_rst_sync_n;

    wpk_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    wpk_reset_sync u_ahb_reset_sync (
        .clk       (ahb_clk),
        .rst_n_in  (ahb_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ahb_rst_sync_n)
    );

    // Some units take the reset active high.
    wire core_reset = ~core_rst_sync_n;

    // Control from the register block
    wire        control_enable;
    wire [6:0]  control_vlimit;
    wire [6:0]  control_tlimit;
    wire        have_control;
    wire        bist_start;

    // Memory test state
    wire        bist_waiting;
    wire        bist_running;
    wire        bist_done;
    wire        bist_pass;
    wire [11:0] bist_fail;

    // Stage I
    wire         pack_stall;
    wire         input_block = ~have_control | ~control_enable | bist_waiting | bist_running;
    wire         r1_valid;
    wire [1:0]   r1_tri_valid;
    wire [191:0] r1_index;
    wire         r1_draw_end;
    wire [1:0]   r1_dropped;
    wire         draw_open;
    wire         ingress_empty;

    wpk_ingress u_ingress (
        .clk             (core_clk),
        .reset           (core_reset),
        .core_rst_sync_n (core_rst_sync_n),
        .idx_valid       (idx_valid),
        .idx_ready       (idx_ready),
        .idx_data        (idx_data),
        .idx_count       (idx_count),
        .idx_last        (idx_last),
        .stall           (pack_stall),
        .input_block     (input_block),
        .r1_valid        (r1_valid),
        .r1_tri_valid    (r1_tri_valid),
        .r1_index        (r1_index),
        .r1_draw_end     (r1_draw_end),
        .r1_dropped      (r1_dropped),
        .draw_open       (draw_open),
        .empty           (ingress_empty)
    );

    // Stage L
    wire [6:0]   wave_count;
    wire [5:0]   tag_we;
    wire [191:0] tag_data;
    wire [5:0]   tag_restart_we;
    wire [191:0] tag_restart_data;
    wire         r2_valid;
    wire [1:0]   r2_tri_valid;
    wire [191:0] r2_index;
    wire         r2_draw_end;
    wire [1:0]   r2_dropped;
    wire         r2_end_after_tri;
    wire [5:0]   r2_tag_hit;
    wire [35:0]  r2_tag_slot;
    wire [53:0]  r2_tag_room;
    wire [35:0]  r2_fwd_match;
    wire [14:0]  r2_same_match;

    wpk_reuse_lookup #(
        .TAG_DEPTH (TAG_DEPTH)
    ) u_reuse_lookup (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .stall            (pack_stall),
        .r1_valid         (r1_valid),
        .r1_tri_valid     (r1_tri_valid),
        .r1_index         (r1_index),
        .r1_draw_end      (r1_draw_end),
        .r1_dropped       (r1_dropped),
        .wave_count       (wave_count),
        .tag_we           (tag_we),
        .tag_data         (tag_data),
        .tag_restart_we   (tag_restart_we),
        .tag_restart_data (tag_restart_data),
        .r2_valid         (r2_valid),
        .r2_tri_valid     (r2_tri_valid),
        .r2_index         (r2_index),
        .r2_draw_end      (r2_draw_end),
        .r2_dropped       (r2_dropped),
        .r2_end_after_tri (r2_end_after_tri),
        .r2_tag_hit       (r2_tag_hit),
        .r2_tag_slot      (r2_tag_slot),
        .r2_tag_room      (r2_tag_room),
        .r2_fwd_match     (r2_fwd_match),
        .r2_same_match    (r2_same_match)
    );

    // Stage A
    wire         wave_freed;
    wire [5:0]   idx_we;
    wire [47:0]  idx_pos;
    wire [191:0] idx_write_data;
    wire [1:0]   rec_we;
    wire [13:0]  rec_word;
    wire [1:0]   rec_half;
    wire [45:0]  rec_data;
    wire [1:0]   desc_push;
    wire [123:0] desc_data;
    wire [1:0]   tri_packed;
    wire [2:0]   reuse_hits;
    wire         draw_ended;
    wire [1:0]   dropped;
    wire         buffer_wait;
    wire         allocate_empty;

    wpk_allocate #(
        .TAG_DEPTH (TAG_DEPTH)
    ) u_allocate (
        .clk              (core_clk),
        .reset            (core_reset),
        .r2_valid         (r2_valid),
        .r2_tri_valid     (r2_tri_valid),
        .r2_index         (r2_index),
        .r2_draw_end      (r2_draw_end),
        .r2_dropped       (r2_dropped),
        .r2_end_after_tri (r2_end_after_tri),
        .r2_tag_hit       (r2_tag_hit),
        .r2_tag_slot      (r2_tag_slot),
        .r2_tag_room      (r2_tag_room),
        .r2_fwd_match     (r2_fwd_match),
        .r2_same_match    (r2_same_match),
        .vlimit           (control_vlimit),
        .tlimit           (control_tlimit),
        .wave_freed       (wave_freed),
        .pack_stall       (pack_stall),
        .wave_count       (wave_count),
        .tag_we           (tag_we),
        .tag_data         (tag_data),
        .tag_restart_we   (tag_restart_we),
        .tag_restart_data (tag_restart_data),
        .idx_we           (idx_we),
        .idx_pos          (idx_pos),
        .idx_data         (idx_write_data),
        .rec_we           (rec_we),
        .rec_word         (rec_word),
        .rec_half         (rec_half),
        .rec_data         (rec_data),
        .desc_push        (desc_push),
        .desc_data        (desc_data),
        .tri_packed       (tri_packed),
        .reuse_hits       (reuse_hits),
        .draw_ended       (draw_ended),
        .dropped          (dropped),
        .buffer_wait      (buffer_wait),
        .empty            (allocate_empty)
    );

    // Stage W
    wire [7:0]   index_wen;
    wire [39:0]  index_waddr;
    wire [367:0] index_wdata;
    wire [367:0] index_wmask;
    wire [3:0]   map_wen;
    wire [19:0]  map_waddr;
    wire [183:0] map_wdata;
    wire [183:0] map_wmask;
    wire         vtx_head_valid;
    wire [7:0]   vtx_head_vert_start;
    wire [6:0]   vtx_head_vert_count;
    wire [6:0]   vtx_head_tri_count;
    wire [31:0]  vtx_head_first_tri;
    wire         vtx_head_draw_end;
    wire         vtx_head_done;
    wire         tri_head_valid;
    wire [6:0]   tri_head_map_start;
    wire [6:0]   tri_head_tri_count;
    wire         tri_head_done;
    wire         buffer_empty;

    wpk_wave_buffer u_wave_buffer (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .scan_en             (scan_en),
        .idx_we              (idx_we),
        .idx_pos             (idx_pos),
        .idx_data            (idx_write_data),
        .rec_we              (rec_we),
        .rec_word            (rec_word),
        .rec_half            (rec_half),
        .rec_data            (rec_data),
        .desc_push           (desc_push),
        .desc_data           (desc_data),
        .idx_bank_wen        (index_wen),
        .idx_bank_waddr      (index_waddr),
        .idx_bank_wdata      (index_wdata),
        .idx_bank_wmask      (index_wmask),
        .map_bank_wen        (map_wen),
        .map_bank_waddr      (map_waddr),
        .map_bank_wdata      (map_wdata),
        .map_bank_wmask      (map_wmask),
        .vtx_head_valid      (vtx_head_valid),
        .vtx_head_vert_start (vtx_head_vert_start),
        .vtx_head_vert_count (vtx_head_vert_count),
        .vtx_head_tri_count  (vtx_head_tri_count),
        .vtx_head_first_tri  (vtx_head_first_tri),
        .vtx_head_draw_end   (vtx_head_draw_end),
        .vtx_head_done       (vtx_head_done),
        .tri_head_valid      (tri_head_valid),
        .tri_head_map_start  (tri_head_map_start),
        .tri_head_tri_count  (tri_head_tri_count),
        .tri_head_done       (tri_head_done),
        .wave_freed          (wave_freed),
        .empty               (buffer_empty)
    );

    // Stage D
    wire [7:0]   index_ren;
    wire [39:0]  index_raddr;
    wire [3:0]   map_ren;
    wire [19:0]  map_raddr;
    wire [551:0] bank_rdata;
    wire         wave_sent;
    wire [6:0]   vertices_sent;
    wire         output_stall;
    wire         drain_idle;

    // Pass only the index bits of the index banks
    wire [255:0] index_rdata = {bank_rdata[353:322], bank_rdata[307:276], bank_rdata[261:230], bank_rdata[215:184],
                                bank_rdata[169:138], bank_rdata[123:92],  bank_rdata[77:46],   bank_rdata[31:0]};

    wpk_drain u_drain (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .vtx_head_valid      (vtx_head_valid),
        .vtx_head_vert_start (vtx_head_vert_start),
        .vtx_head_vert_count (vtx_head_vert_count),
        .vtx_head_tri_count  (vtx_head_tri_count),
        .vtx_head_first_tri  (vtx_head_first_tri),
        .vtx_head_draw_end   (vtx_head_draw_end),
        .vtx_head_done       (vtx_head_done),
        .tri_head_valid      (tri_head_valid),
        .tri_head_map_start  (tri_head_map_start),
        .tri_head_tri_count  (tri_head_tri_count),
        .tri_head_done       (tri_head_done),
        .idx_bank_ren        (index_ren),
        .idx_bank_raddr      (index_raddr),
        .idx_bank_rdata      (index_rdata),
        .map_bank_ren        (map_ren),
        .map_bank_raddr      (map_raddr),
        .map_bank_rdata      (bank_rdata[551:368]),
        .vtx_valid           (vtx_valid),
        .vtx_ready           (vtx_ready),
        .vtx_data            (vtx_data),
        .vtx_last            (vtx_last),
        .vtx_vert_count      (vtx_vert_count),
        .vtx_tri_count       (vtx_tri_count),
        .vtx_first_tri       (vtx_first_tri),
        .vtx_draw_end        (vtx_draw_end),
        .tri_valid           (tri_valid),
        .tri_ready           (tri_ready),
        .tri_data            (tri_data),
        .tri_last            (tri_last),
        .wave_sent           (wave_sent),
        .vertices_sent       (vertices_sent),
        .output_stall        (output_stall),
        .idle                (drain_idle)
    );

    // Memories
    wire         bist_active;
    wire         bist_wen;
    wire [4:0]   bist_waddr;
    wire [45:0]  bist_wdata;
    wire         bist_ren;
    wire [4:0]   bist_raddr;

    wpk_sram_32x46 u_index_bank_0 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (index_wen[0]),
        .waddr       (index_waddr[4:0]),
        .wdata       (index_wdata[45:0]),
        .wmask       (index_wmask[45:0]),
        .ren         (index_ren[0]),
        .raddr       (index_raddr[4:0]),
        .rdata       (bank_rdata[45:0]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_index_bank_1 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (index_wen[1]),
        .waddr       (index_waddr[9:5]),
        .wdata       (index_wdata[91:46]),
        .wmask       (index_wmask[91:46]),
        .ren         (index_ren[1]),
        .raddr       (index_raddr[9:5]),
        .rdata       (bank_rdata[91:46]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_index_bank_2 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (index_wen[2]),
        .waddr       (index_waddr[14:10]),
        .wdata       (index_wdata[137:92]),
        .wmask       (index_wmask[137:92]),
        .ren         (index_ren[2]),
        .raddr       (index_raddr[14:10]),
        .rdata       (bank_rdata[137:92]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_index_bank_3 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (index_wen[3]),
        .waddr       (index_waddr[19:15]),
        .wdata       (index_wdata[183:138]),
        .wmask       (index_wmask[183:138]),
        .ren         (index_ren[3]),
        .raddr       (index_raddr[19:15]),
        .rdata       (bank_rdata[183:138]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_index_bank_4 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (index_wen[4]),
        .waddr       (index_waddr[24:20]),
        .wdata       (index_wdata[229:184]),
        .wmask       (index_wmask[229:184]),
        .ren         (index_ren[4]),
        .raddr       (index_raddr[24:20]),
        .rdata       (bank_rdata[229:184]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_index_bank_5 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (index_wen[5]),
        .waddr       (index_waddr[29:25]),
        .wdata       (index_wdata[275:230]),
        .wmask       (index_wmask[275:230]),
        .ren         (index_ren[5]),
        .raddr       (index_raddr[29:25]),
        .rdata       (bank_rdata[275:230]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_index_bank_6 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (index_wen[6]),
        .waddr       (index_waddr[34:30]),
        .wdata       (index_wdata[321:276]),
        .wmask       (index_wmask[321:276]),
        .ren         (index_ren[6]),
        .raddr       (index_raddr[34:30]),
        .rdata       (bank_rdata[321:276]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_index_bank_7 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (index_wen[7]),
        .waddr       (index_waddr[39:35]),
        .wdata       (index_wdata[367:322]),
        .wmask       (index_wmask[367:322]),
        .ren         (index_ren[7]),
        .raddr       (index_raddr[39:35]),
        .rdata       (bank_rdata[367:322]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_map_bank_0 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (map_wen[0]),
        .waddr       (map_waddr[4:0]),
        .wdata       (map_wdata[45:0]),
        .wmask       (map_wmask[45:0]),
        .ren         (map_ren[0]),
        .raddr       (map_raddr[4:0]),
        .rdata       (bank_rdata[413:368]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_map_bank_1 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (map_wen[1]),
        .waddr       (map_waddr[9:5]),
        .wdata       (map_wdata[91:46]),
        .wmask       (map_wmask[91:46]),
        .ren         (map_ren[1]),
        .raddr       (map_raddr[9:5]),
        .rdata       (bank_rdata[459:414]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_map_bank_2 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (map_wen[2]),
        .waddr       (map_waddr[14:10]),
        .wdata       (map_wdata[137:92]),
        .wmask       (map_wmask[137:92]),
        .ren         (map_ren[2]),
        .raddr       (map_raddr[14:10]),
        .rdata       (bank_rdata[505:460]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    wpk_sram_32x46 u_map_bank_3 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .wen         (map_wen[3]),
        .waddr       (map_waddr[19:15]),
        .wdata       (map_wdata[183:138]),
        .wmask       (map_wmask[183:138]),
        .ren         (map_ren[3]),
        .raddr       (map_raddr[19:15]),
        .rdata       (bank_rdata[551:506]),
        .bist_active (bist_active),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr)
    );

    // Compose the idle state
    wire pack_idle = ~draw_open & ingress_empty & allocate_empty;
    wire status_idle = pack_idle & buffer_empty & drain_idle;

    // Memory test
    wpk_mbist u_mbist (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .start        (bist_start),
        .pack_idle    (pack_idle),
        .buffer_empty (buffer_empty),
        .drain_idle   (drain_idle),
        .waiting      (bist_waiting),
        .running      (bist_running),
        .done         (bist_done),
        .pass         (bist_pass),
        .fail         (bist_fail),
        .bist_active  (bist_active),
        .bist_wen     (bist_wen),
        .bist_waddr   (bist_waddr),
        .bist_wdata   (bist_wdata),
        .bist_ren     (bist_ren),
        .bist_raddr   (bist_raddr),
        .bist_rdata   (bank_rdata)
    );

    // Event counters
    wire [319:0] counters;

    wpk_event_counters u_event_counters (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .tri_packed    (tri_packed),
        .reuse_hits    (reuse_hits),
        .draw_ended    (draw_ended),
        .dropped       (dropped),
        .input_stall   (idx_valid & ~idx_ready),
        .output_stall  (output_stall),
        .triangle_stall (tri_valid & ~tri_ready),
        .buffer_wait   (buffer_wait),
        .wave_sent     (wave_sent),
        .vertices_sent (vertices_sent),
        .counters      (counters)
    );

    // Registers and clock crossings
    wpk_ahb_regs #(
        .TAG_DEPTH (TAG_DEPTH)
    ) u_ahb_regs (
        .ahb_clk         (ahb_clk),
        .ahb_rst_sync_n  (ahb_rst_sync_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr[11:2]),
        .ahb_htrans      (ahb_htrans[1]),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .core_clk        (core_clk),
        .core_rst_sync_n (core_rst_sync_n),
        .idle            (status_idle),
        .draw_open       (draw_open),
        .bist_waiting    (bist_waiting),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_pass       (bist_pass),
        .bist_fail       (bist_fail),
        .counters        (counters),
        .control_enable  (control_enable),
        .control_vlimit  (control_vlimit),
        .control_tlimit  (control_tlimit),
        .have_control    (have_control),
        .bist_start      (bist_start),
        .scan_en         (scan_en)
    );

endmodule
