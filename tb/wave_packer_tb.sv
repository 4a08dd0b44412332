// Wave packer testbench
`timescale 1ns/1ps

module wave_packer_tb;

  localparam bit [11:0] AddressId = 12'h000;
  localparam bit [11:0] AddressControl = 12'h004;
  localparam bit [11:0] AddressStatus = 12'h008;
  localparam bit [11:0] AddressBistControl = 12'h00C;
  localparam bit [11:0] AddressBistStatus = 12'h010;
  localparam bit [11:0] AddressSnapshot = 12'h014;
  localparam bit [11:0] AddressCounters = 12'h020;
  localparam bit [11:0] AddressTriangleStall = 12'h044;
  localparam bit [31:0] ControlReset = 32'h0040_4001;
  localparam bit [15:0] IdMark = 16'h5750;
  localparam bit [7:0] IdVersion = 8'h04;

  // Index patterns
  localparam int PatternUnique = 0;
  localparam int PatternPool = 1;
  localparam int PatternStrip = 2;
  localparam int PatternFan = 3;
  localparam int PatternDegenerate = 4;
  localparam int PatternMixed = 5;

  // Reuse window streams
  localparam int WindowStrip = 0;
  localparam int WindowFan = 1;
  localparam int WindowEdge = 2;
  localparam int WindowRandom = 3;

  // Beat partitions
  localparam int PartitionFull = 0;
  localparam int PartitionRandom = 1;
  localparam int PartitionWide = 2;

  // Consumer ready modes
  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyBursts = 2;
  localparam int ReadyHeld = 3;

  class Draw;
    int number;
    bit [31:0] index[$];
    int count[$];
    int first[$];
    int gap[$];
    longint taken[$];
  endclass

  class Wave;
    Draw draw;
    int vert_count;
    int tri_count;
    int first_tri;
    bit draw_end;
    int close_position;
    int limit_position;
    bit [31:0] vertex[64];
    bit [22:0] record[64];
  endclass

  class Slot;
    Wave candidate[$];
    Wave chosen;
    bit vertex_seen;
    bit triangle_seen;
    longint vertex_first_cycle;
    longint vertex_done_cycle;
    longint triangle_done_cycle;
  endclass

  class BusOp;
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [1:0] trans;
    bit select;
    bit [2:0] size;
    bit pipelined;
    int hold_low;
    bit done;
    bit [31:0] rdata;
    bit response;
    bit wait_response[$];
    int waits;
    bit reset_case;
  endclass

  // Clocks and resets
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_rst_n = 1'b1;

  // Index port
  logic idx_valid = 1'b0;
  wire idx_ready;
  logic [255:0] idx_data = '0;
  logic [3:0] idx_count = 4'd1;
  logic idx_last = 1'b0;

  // Vertex port
  wire vtx_valid;
  logic vtx_ready = 1'b0;
  wire [255:0] vtx_data;
  wire vtx_last;
  wire [6:0] vtx_vert_count;
  wire [6:0] vtx_tri_count;
  wire [31:0] vtx_first_tri;
  wire vtx_draw_end;

  // Triangle port
  wire tri_valid;
  logic tri_ready = 1'b0;
  wire [183:0] tri_data;
  wire tri_last;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic hready_low = 1'b0;

  // Test pins
  logic test_mode = 1'b0;
  wire [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout & ~hready_low;

  wave_packer dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .idx_count(idx_count),
    .idx_last(idx_last),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .vtx_last(vtx_last),
    .vtx_vert_count(vtx_vert_count),
    .vtx_tri_count(vtx_tri_count),
    .vtx_first_tri(vtx_first_tri),
    .vtx_draw_end(vtx_draw_end),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .tri_last(tri_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name = "workload";
  int seed = 1;
  bit checks_on = 1'b0;
  longint core_cycle = 0;
  real deadline_ns = 40000.0;

  // Build options read from ID
  int tag_depth = 64;
  bit [31:0] id_value = 32'h5750_4001;

  // Expected ID.VERSION. +id_version=2 runs the bench on release 1.1 or 1.2 sources, to show
  // that the other checks of this release fail there.
  bit [7:0] id_version = IdVersion;

  // Source state
  Draw source_queue[$];
  Draw source_draw = null;
  int source_beat = 0;
  int source_gap = 0;
  bit source_pushed = 1'b0;
  int draw_serial = 0;
  int draws_sent = 0;
  longint beats_taken = 0;
  bit block_input = 1'b0;
  string block_reason = "";
  longint no_take_until = -1;

  // Consumer state
  int ready_mode[2] = '{0, 0};
  int ready_percent[2] = '{100, 100};
  int burst_left[2] = '{0, 0};
  bit burst_on[2] = '{1'b0, 1'b0};
  int burst_on_max[2] = '{4, 4};
  int burst_off_max[2] = '{8, 8};

  // Reference model state
  Draw model_draws[$];
  int model_tri = 0;
  Slot waves[$];
  int vertex_pointer = 0;
  int triangle_pointer = 0;
  int limit_v[$];
  int limit_t[$];
  bit [31:0] control_value = ControlReset;

  // Wave collection
  int vertex_beats = 0;
  bit [31:0] vertex_lane[64];
  int collect_v = 0;
  int collect_t = 0;
  bit [31:0] collect_first = 0;
  bit collect_end = 1'b0;
  longint collect_cycle = 0;
  int triangle_beats = 0;
  bit [22:0] triangle_record[64];
  longint waves_checked = 0;

  // Output hold checks
  bit vertex_holding = 1'b0;
  bit triangle_holding = 1'b0;
  bit [303:0] vertex_previous = '0;
  bit [184:0] triangle_previous = '0;

  // Expected counters
  longint expect_triangles = 0;
  longint expect_waves = 0;
  longint expect_vertices = 0;
  longint expect_reuse = 0;
  longint expect_draws = 0;
  longint expect_dropped = 0;
  longint expect_input_stall = 0;
  longint expect_output_stall = 0;
  longint expect_triangle_stall = 0;
  int input_stall_slack = 0;

  // Stall counts and the last snapshot
  longint vertex_stall_seen = 0;
  longint both_stall_seen = 0;
  longint phase_start[3] = '{0, 0, 0};
  bit [31:0] snapshot_value[10];

  // Throughput and latency figures
  bit window_on = 1'b0;
  bit [7:0] window_history = '0;
  int window_valid_run = 0;
  longint window_beats = 0;
  bit latency_on = 1'b0;
  longint latency_worst = 0;
  int latency_measured = 0;

  // Window statistics and output recording
  bit window_stats_on = 1'b0;
  int window_edge_hits = 0;
  int window_refusals = 0;
  bit record_on = 1'b0;
  bit [303:0] record_vertex[$];
  bit [184:0] record_triangle[$];

  // Window sweep hits by tag entry, lane of the pair, distance to the edge plus one, new
  // vertices of the pair's first triangle and new vertices of the pair before
  int sweep_hits[64][6][10][4][7];

  // Transfer log for the memory test
  bit io_log_on = 1'b0;
  longint io_cycles[$];

  longint bist_first_running = -1;
  longint bist_last_running = -1;

  // Bus master state
  BusOp bus_queue[$];
  BusOp bus_address = null;
  BusOp bus_data = null;
  int hready_low_left = 0;
  bit ahb_reset_seen = 1'b0;
  int ahb_release_edges = 0;
  longint ahb_cycle = 0;
  bit trace_bus = 1'b0;

  // Report only the first failure, because the time step still completes after $finish
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s (test %s, core cycle %0d, time %0t)", reason, test_name, core_cycle, $time);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[core cycle %0d] %s: %s", core_cycle, test_name, message);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    core_high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // A test can change the AHB half period, and can move the next rising edge to a set delay
  // after a core_clk edge. The move stretches one low phase and never shortens it.
  real ahb_half_ns = 1.25;
  real ahb_lead_ns = -1.0;

  initial begin
    #0.3;
    forever begin
      #(ahb_half_ns) ahb_clk = ~ahb_clk;
      if (!ahb_clk && ahb_lead_ns >= 0.0) begin
        #(ahb_half_ns);
        @(posedge core_clk);
        #(ahb_lead_ns);
        ahb_lead_ns = -1.0;
        ahb_clk = 1'b1;
      end
    end
  end

  // Watchdog
  initial begin
    forever begin
      #500;
      if ($realtime > deadline_ns) fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
    end
  end

  // Index values
  int unsigned unique_counter = 0;
  bit [31:0] index_salt = 32'h5A17_0C3D;
  bit [31:0] pool[$];

  function automatic bit [31:0] fresh_index();
    unique_counter++;
    return (unique_counter * 32'h9E37_79B1) ^ index_salt;
  endfunction

  function automatic void make_pool(int size);
    pool.delete();
    for (int i = 0; i < size; i++) begin
      if (i > 0 && $urandom_range(0, 3) == 0) pool.push_back(pool[$urandom_range(0, i - 1)] ^ (32'h1 << $urandom_range(0, 31)));
      else pool.push_back(fresh_index());
    end
  endfunction

  function automatic bit [31:0] pool_index();
    return pool[$urandom_range(0, pool.size() - 1)];
  endfunction

  // Draw building
  function automatic Draw new_draw();
    Draw d = new;
    d.number = draw_serial;
    draw_serial++;
    return d;
  endfunction

  function automatic void add_triangle(Draw d, bit [31:0] a, bit [31:0] b, bit [31:0] c);
    d.index.push_back(a);
    d.index.push_back(b);
    d.index.push_back(c);
  endfunction

  function automatic void partition(Draw d, int kind, int gap_percent, int gap_max);
    int left = d.index.size();
    int count;
    d.count.delete();
    d.first.delete();
    d.gap.delete();
    d.taken.delete();
    while (left > 0) begin
      if (kind == PartitionFull) count = 8;
      else if (kind == PartitionRandom) count = $urandom_range(1, 8);
      else count = $urandom_range(5, 8);
      if (count > left) count = left;
      d.first.push_back(d.index.size() - left);
      d.count.push_back(count);
      d.gap.push_back(($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, gap_max) : 0);
      d.taken.push_back(-1);
      left -= count;
    end
  endfunction

  function automatic void fill_indices(Draw d, int n, int pattern);
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] c;
    bit [31:0] center;
    bit [31:0] previous[$];
    int shape;
    center = fresh_index();
    a = fresh_index();
    b = fresh_index();
    for (int j = 0; j < n / 3; j++) begin
      shape = pattern;
      if (pattern == PatternMixed) shape = $urandom_range(0, 9);
      case (shape)
        PatternUnique: add_triangle(d, fresh_index(), fresh_index(), fresh_index());
        PatternPool: add_triangle(d, pool_index(), pool_index(), pool_index());
        PatternStrip: begin
          c = ($urandom_range(0, 7) == 0) ? pool_index() : fresh_index();
          if (j % 2 == 0) add_triangle(d, a, b, c);
          else add_triangle(d, b, a, c);
          a = b;
          b = c;
        end
        PatternFan: begin
          c = fresh_index();
          add_triangle(d, center, b, c);
          b = c;
        end
        PatternDegenerate: begin
          a = ($urandom_range(0, 1) == 0) ? pool_index() : fresh_index();
          b = ($urandom_range(0, 1) == 0) ? pool_index() : fresh_index();
          case ($urandom_range(0, 4))
            0: add_triangle(d, a, a, b);
            1: add_triangle(d, a, b, a);
            2: add_triangle(d, b, a, a);
            3: add_triangle(d, a, a, a);
            default: add_triangle(d, a, b, pool_index());
          endcase
        end
        6: begin
          if (previous.size() >= 6) add_triangle(d, previous[$urandom_range(0, 5)], previous[$urandom_range(0, 5)], fresh_index());
          else add_triangle(d, pool_index(), fresh_index(), fresh_index());
        end
        7: begin
          if (previous.size() >= 6) add_triangle(d, previous[0], previous[1], previous[2]);
          else add_triangle(d, fresh_index(), pool_index(), pool_index());
        end
        8: begin
          if (previous.size() >= 6) add_triangle(d, previous[4], pool_index(), previous[$urandom_range(0, 2)]);
          else add_triangle(d, pool_index(), pool_index(), fresh_index());
        end
        default: begin
          c = fresh_index();
          add_triangle(d, center, b, c);
          b = c;
        end
      endcase
      previous.delete();
      for (int k = d.index.size() - 6; k < d.index.size(); k++) if (k >= 0) previous.push_back(d.index[k]);
    end
    for (int k = 0; k < n % 3; k++) d.index.push_back(($urandom_range(0, 1) == 0) ? pool_index() : fresh_index());
  endfunction

  function automatic Draw make_draw(int n, int pattern, int kind, int gap_percent, int gap_max);
    Draw d = new_draw();
    fill_indices(d, n, pattern);
    partition(d, kind, gap_percent, gap_max);
    return d;
  endfunction

  function automatic int beat_of(Draw d, int position);
    for (int b = 0; b < d.count.size(); b++) if (position < d.first[b] + d.count[b]) return b;
    return d.count.size() - 1;
  endfunction

  // Reference packer
  function automatic int find_vertex(Wave w, bit [31:0] value, int earlier_count);
    int low = (earlier_count > tag_depth) ? earlier_count - tag_depth : 0;
    for (int s = earlier_count - 1; s >= low; s--) if (w.vertex[s] == value) return s;
    return -1;
  endfunction

  function automatic bit outside_window(Wave w, bit [31:0] value, int earlier_count);
    int low = (earlier_count > tag_depth) ? earlier_count - tag_depth : 0;
    for (int s = 0; s < low; s++) if (w.vertex[s] == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic Wave pack_wave(Draw d, int start, int vlimit, int tlimit);
    Wave w = new;
    int n = d.index.size();
    int triangles = n / 3;
    bit [31:0] corner[3];
    int slot[3];
    bit first_use[3];
    int fresh;
    int base;
    int hit;
    bit earlier;
    bit degenerate;
    w.draw = d;
    w.first_tri = start;
    w.vert_count = 0;
    w.tri_count = 0;
    w.draw_end = 1'b1;
    w.close_position = n - 1;
    w.limit_position = 0;
    for (int s = 0; s < 64; s++) begin
      w.vertex[s] = '0;
      w.record[s] = '0;
    end
    if (triangles == 0) begin
      w.first_tri = 0;
      return w;
    end
    for (int j = start; j < triangles; j++) begin
      for (int k = 0; k < 3; k++) corner[k] = d.index[3 * j + k];
      base = w.vert_count;
      fresh = 0;
      for (int k = 0; k < 3; k++) begin
        earlier = (k >= 1 && corner[k] == corner[0]) || (k == 2 && corner[2] == corner[1]);
        if (!earlier && find_vertex(w, corner[k], base) < 0) fresh++;
      end
      if (w.vert_count + fresh > vlimit || w.tri_count + 1 > tlimit) begin
        w.draw_end = 1'b0;
        w.close_position = 3 * j + 2;
        return w;
      end
      for (int k = 0; k < 3; k++) begin
        hit = find_vertex(w, corner[k], base);
        first_use[k] = 1'b0;
        if (window_stats_on && hit >= 0 && hit == base - tag_depth) window_edge_hits++;
        if (window_stats_on && hit < 0 && outside_window(w, corner[k], base)) window_refusals++;
        if (hit >= 0) slot[k] = hit;
        else if (k >= 1 && corner[k] == corner[0]) slot[k] = slot[0];
        else if (k == 2 && corner[2] == corner[1]) slot[k] = slot[1];
        else begin
          slot[k] = w.vert_count;
          w.vertex[w.vert_count] = corner[k];
          w.vert_count++;
          first_use[k] = 1'b1;
        end
      end
      degenerate = (corner[0] == corner[1]) || (corner[1] == corner[2]) || (corner[0] == corner[2]);
      w.record[w.tri_count] = {1'b1, degenerate, first_use[2], first_use[1], first_use[0],
                               6'(slot[2]), 6'(slot[1]), 6'(slot[0])};
      w.tri_count++;
    end
    return w;
  endfunction

  function automatic string describe(Wave w);
    return $sformatf("draw %0d first_tri %0d vert_count %0d tri_count %0d draw_end %0d",
                     w.draw.number, w.first_tri, w.vert_count, w.tri_count, w.draw_end);
  endfunction

  // A CONTROL write reaches the core at a wave start that the bench cannot see, so every limit
  // set written since the last settled one stays a candidate until a wave proves a later one.
  function automatic void limits_written(int v, int t);
    if (limit_v.size() == 0 || limit_v[$] != v || limit_t[$] != t) begin
      limit_v.push_back(v);
      limit_t.push_back(t);
    end
  endfunction

  function automatic void limits_settled();
    while (limit_v.size() > 1) begin
      void'(limit_v.pop_front());
      void'(limit_t.pop_front());
    end
  endfunction

  function automatic void resolve(Slot s, Wave w);
    s.chosen = w;
    for (int i = 0; i < w.limit_position; i++) begin
      void'(limit_v.pop_front());
      void'(limit_t.pop_front());
    end
    model_tri += w.tri_count;
    expect_triangles += w.tri_count;
    expect_reuse += 3 * w.tri_count - w.vert_count;
    if (w.draw_end) begin
      expect_draws++;
      expect_dropped += w.draw.index.size() % 3;
      void'(model_draws.pop_front());
      model_tri = 0;
    end
  endfunction

  function automatic void next_wave();
    Slot s = new;
    Wave w;
    bit known;
    if (waves.size() > 0 && waves[$].chosen == null) fail("bench: next wave asked before the previous one was resolved");
    if (model_draws.size() == 0) fail("an output wave appeared that no taken index beat accounts for");
    for (int i = 0; i < limit_v.size(); i++) begin
      w = pack_wave(model_draws[0], model_tri, limit_v[i], limit_t[i]);
      w.limit_position = i;
      known = 1'b0;
      foreach (s.candidate[j]) if (s.candidate[j].tri_count == w.tri_count) known = 1'b1;
      if (!known) s.candidate.push_back(w);
    end
    waves.push_back(s);
    if (s.candidate.size() == 1) resolve(s, s.candidate[0]);
  endfunction

  function automatic bit model_drained();
    if (model_draws.size() > 0) return 1'b0;
    if (vertex_pointer != waves.size()) return 1'b0;
    for (int k = triangle_pointer; k < waves.size(); k++)
      if (waves[k].chosen == null || waves[k].chosen.tri_count != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void model_reset();
    waves.delete();
    model_draws.delete();
    model_tri = 0;
    vertex_pointer = 0;
    triangle_pointer = 0;
    vertex_beats = 0;
    triangle_beats = 0;
    vertex_holding = 1'b0;
    triangle_holding = 1'b0;
    expect_triangles = 0;
    expect_waves = 0;
    expect_vertices = 0;
    expect_reuse = 0;
    expect_draws = 0;
    expect_dropped = 0;
    expect_input_stall = 0;
    expect_output_stall = 0;
    expect_triangle_stall = 0;
    vertex_stall_seen = 0;
    both_stall_seen = 0;
    phase_start = '{0, 0, 0};
    limits_settled();
    if (source_draw != null) begin
      source_beat = 0;
      source_gap = 0;
      source_pushed = 1'b0;
      foreach (source_draw.taken[b]) source_draw.taken[b] = -1;
    end
  endfunction

  // Count from the edge that took the closing beat, which for a fit close is the beat holding the
  // last corner of the triangle that did not fit. Waves behind a draining wave are skipped.
  function automatic void measure_latency(int k);
    Slot s = waves[k];
    Wave w = s.chosen;
    longint closed;
    longint latency;
    closed = w.draw.taken[beat_of(w.draw, w.close_position)];
    if (closed < 0) return;
    for (int j = k - 1; j >= 0; j--) begin
      if (!waves[j].vertex_seen || waves[j].vertex_done_cycle > closed) return;
      if (waves[j].chosen.tri_count > 0 && (!waves[j].triangle_seen || waves[j].triangle_done_cycle > closed)) return;
    end
    latency = s.vertex_first_cycle - closed;
    latency_measured++;
    if (latency > latency_worst) latency_worst = latency;
    if (latency > 10) note($sformatf("close latency %0d cycles for wave %0d (%s)", latency, k, describe(w)));
  endfunction

  // Vertex channel checks
  function automatic void finish_vertex_wave();
    Slot s;
    Wave w = null;
    int beats;
    bit [31:0] expected;
    if (vertex_pointer == waves.size()) next_wave();
    s = waves[vertex_pointer];
    w = s.chosen;
    if (w == null) begin
      foreach (s.candidate[j]) if (s.candidate[j].vert_count == collect_v && s.candidate[j].tri_count == collect_t) w = s.candidate[j];
      if (w == null) w = s.candidate[0];
    end
    if (collect_v != w.vert_count || collect_t != w.tri_count || collect_first != w.first_tri || collect_end != w.draw_end)
      fail($sformatf("vertex wave %0d header: got vert_count %0d tri_count %0d first_tri %0d draw_end %0d, expected %s",
                     vertex_pointer, collect_v, collect_t, collect_first, collect_end, describe(w)));
    beats = (w.vert_count == 0) ? 1 : (w.vert_count + 7) / 8;
    if (vertex_beats != beats)
      fail($sformatf("vertex wave %0d has %0d beats, expected %0d (%s)", vertex_pointer, vertex_beats, beats, describe(w)));
    for (int i = 0; i < 8 * beats; i++) begin
      expected = (i < w.vert_count) ? w.vertex[i] : 32'h0;
      if (vertex_lane[i] != expected)
        fail($sformatf("vertex wave %0d slot %0d: got %08h, expected %08h (%s)", vertex_pointer, i, vertex_lane[i], expected, describe(w)));
    end
    if (s.chosen == null) resolve(s, w);
    s.vertex_seen = 1'b1;
    s.vertex_first_cycle = collect_cycle;
    s.vertex_done_cycle = core_cycle;
    if (w.vert_count > 0) begin
      expect_waves++;
      expect_vertices += w.vert_count;
    end
    if (latency_on) measure_latency(vertex_pointer);
    vertex_pointer++;
    waves_checked++;
  endfunction

  function automatic void vertex_beat();
    if (vertex_beats == 0) begin
      collect_v = vtx_vert_count;
      collect_t = vtx_tri_count;
      collect_first = vtx_first_tri;
      collect_end = vtx_draw_end;
      collect_cycle = core_cycle;
    end else if (collect_v != vtx_vert_count || collect_t != vtx_tri_count || collect_first != vtx_first_tri || collect_end != vtx_draw_end)
      fail($sformatf("vertex header changed within wave %0d at beat %0d", vertex_pointer, vertex_beats));
    if (vertex_beats >= 8) fail($sformatf("vertex wave %0d runs past eight beats", vertex_pointer));
    for (int n = 0; n < 8; n++) vertex_lane[8 * vertex_beats + n] = vtx_data[32 * n +: 32];
    vertex_beats++;
    if (vtx_last) begin
      finish_vertex_wave();
      vertex_beats = 0;
    end
  endfunction

  // Triangle channel checks
  function automatic void finish_triangle_wave();
    Slot s;
    Wave w = null;
    int seen = 0;
    int beats;
    bit [22:0] expected;
    for (int i = 0; i < 8 * triangle_beats; i++) if (triangle_record[i][22]) seen = i + 1;
    forever begin
      if (triangle_pointer == waves.size()) next_wave();
      s = waves[triangle_pointer];
      if (s.chosen != null && s.chosen.tri_count == 0) triangle_pointer++;
      else break;
    end
    w = s.chosen;
    if (w == null) begin
      foreach (s.candidate[j]) if (s.candidate[j].tri_count == seen) w = s.candidate[j];
      if (w == null) w = s.candidate[0];
    end
    beats = (w.tri_count + 7) / 8;
    if (triangle_beats != beats)
      fail($sformatf("triangle wave %0d has %0d beats, expected %0d (%s)", triangle_pointer, triangle_beats, beats, describe(w)));
    for (int i = 0; i < 8 * beats; i++) begin
      expected = (i < w.tri_count) ? w.record[i] : 23'h0;
      if (triangle_record[i] != expected)
        fail($sformatf("triangle wave %0d record %0d: got %06h, expected %06h (%s)", triangle_pointer, i, triangle_record[i], expected, describe(w)));
    end
    if (s.chosen == null) resolve(s, w);
    s.triangle_seen = 1'b1;
    s.triangle_done_cycle = core_cycle;
    triangle_pointer++;
  endfunction

  function automatic void triangle_beat();
    if (triangle_beats >= 8) fail($sformatf("triangle wave %0d runs past eight beats", triangle_pointer));
    for (int r = 0; r < 8; r++) triangle_record[8 * triangle_beats + r] = tri_data[23 * r +: 23];
    triangle_beats++;
    if (tri_last) begin
      finish_triangle_wave();
      triangle_beats = 0;
    end
  endfunction

  // Source
  function automatic void source_taken();
    source_draw.taken[source_beat] = core_cycle;
    beats_taken++;
    source_beat++;
    if (source_beat == source_draw.count.size()) begin
      source_draw = null;
      draws_sent++;
    end else source_gap = source_draw.gap[source_beat];
  endfunction

  function automatic void source_edge();
    logic [255:0] data;
    if (idx_valid && !idx_ready) return;

    // Start the next draw
    // Keep the null handle test in a statement of its own, because a null test ANDed with a
    // one-bit term is dropped by Verilator 5.046 (seen in the coverage build).
    if (source_draw == null) begin
      if (source_queue.size() > 0) begin
        source_draw = source_queue.pop_front();
        source_beat = 0;
        source_gap = source_draw.gap[0];
        source_pushed = 1'b0;
      end
    end

    // Offer a beat or idle data
    if (source_draw != null && source_gap == 0) begin
      if (!source_pushed) begin
        model_draws.push_back(source_draw);
        source_pushed = 1'b1;
      end
      for (int n = 0; n < 8; n++)
        data[32 * n +: 32] = (n < source_draw.count[source_beat]) ? source_draw.index[source_draw.first[source_beat] + n] : $urandom;
      idx_valid <= 1'b1;
      idx_data <= data;
      idx_count <= 4'(source_draw.count[source_beat]);
      idx_last <= (source_beat == source_draw.count.size() - 1);
    end else begin
      if (source_draw != null) source_gap--;
      for (int n = 0; n < 8; n++) data[32 * n +: 32] = $urandom;
      idx_valid <= 1'b0;
      idx_data <= data;
      idx_count <= 4'($urandom_range(0, 15));
      idx_last <= 1'($urandom);
    end
  endfunction

  // Consumers
  function automatic bit next_ready(int c);
    case (ready_mode[c])
      ReadyAlways: return 1'b1;
      ReadyRandom: return $urandom_range(0, 99) < ready_percent[c];
      ReadyBursts: begin
        if (burst_left[c] == 0) begin
          burst_on[c] = !burst_on[c];
          burst_left[c] = burst_on[c] ? $urandom_range(1, burst_on_max[c]) : $urandom_range(1, burst_off_max[c]);
        end
        burst_left[c]--;
        return burst_on[c];
      end
      default: return 1'b0;
    endcase
  endfunction

  // Core domain monitor, source and consumers
  always @(posedge core_clk) begin
    bit in_take;
    bit vertex_take;
    bit triangle_take;
    core_cycle++;
    if (!core_rst_n) begin
      if (checks_on && (idx_ready || vtx_valid || tri_valid))
        fail($sformatf("idx_ready %0d vtx_valid %0d tri_valid %0d during core reset", idx_ready, vtx_valid, tri_valid));
      idx_valid <= 1'b0;
      vertex_beats = 0;
      triangle_beats = 0;
      vertex_holding = 1'b0;
      triangle_holding = 1'b0;
      if (source_draw != null) begin
        source_beat = 0;
        source_gap = 0;
        source_pushed = 1'b0;
      end
      vtx_ready <= 1'($urandom);
      tri_ready <= 1'($urandom);
    end else begin
      in_take = idx_valid && idx_ready;
      vertex_take = vtx_valid && vtx_ready;
      triangle_take = tri_valid && tri_ready;

      // Check held outputs
      if (checks_on && vertex_holding && (!vtx_valid ||
          vertex_previous != {vtx_data, vtx_last, vtx_vert_count, vtx_tri_count, vtx_first_tri, vtx_draw_end}))
        fail("vertex beat changed or withdrawn before its transfer");
      if (checks_on && triangle_holding && (!tri_valid || triangle_previous != {tri_data, tri_last}))
        fail("triangle beat changed or withdrawn before its transfer");
      vertex_holding = vtx_valid && !vtx_ready;
      triangle_holding = tri_valid && !tri_ready;
      vertex_previous = {vtx_data, vtx_last, vtx_vert_count, vtx_tri_count, vtx_first_tri, vtx_draw_end};
      triangle_previous = {tri_data, tri_last};

      // Count stall cycles
      if (idx_valid && !idx_ready) expect_input_stall++;
      if ((vtx_valid && !vtx_ready) || (tri_valid && !tri_ready)) expect_output_stall++;
      if (tri_valid && !tri_ready) expect_triangle_stall++;
      if (vtx_valid && !vtx_ready) vertex_stall_seen++;
      if (vtx_valid && !vtx_ready && tri_valid && !tri_ready) both_stall_seen++;

      // Take beats
      if (in_take) begin
        if (block_input) fail($sformatf("index beat taken while input must be stopped (%s)", block_reason));
        if (core_cycle <= no_take_until) fail("index beat taken within two edges of the core reset release");
        source_taken();
      end
      if (vertex_take) vertex_beat();
      if (triangle_take) triangle_beat();
      if (record_on && vertex_take) record_vertex.push_back({vtx_data, vtx_last, vtx_vert_count, vtx_tri_count, vtx_first_tri, vtx_draw_end});
      if (record_on && triangle_take) record_triangle.push_back({tri_data, tri_last});
      if (io_log_on && (in_take || vertex_take || triangle_take)) io_cycles.push_back(core_cycle);

      // Check three beats in four cycles
      if (window_on) begin
        window_history = {window_history[6:0], in_take};
        window_valid_run = idx_valid ? window_valid_run + 1 : 0;
        if (in_take) window_beats++;
        if (window_beats >= 16 && window_valid_run >= 8 && $countones(window_history) < 6)
          fail($sformatf("only %0d beats taken in the last 8 cycles while idx_valid was high", $countones(window_history)));
      end

      source_edge();
      vtx_ready <= next_ready(0);
      tri_ready <= next_ready(1);
    end
  end

  // AHB master
  always @(posedge ahb_clk) begin
    bit bus_ready;
    bit reset_waits_ok;
    ahb_cycle++;
    bus_ready = ahb_hready;
    if (trace_bus)
      $display("[ahb cycle %0d] rst_n %0d hsel %0d htrans %0d haddr %03h hwrite %0d hready %0d hreadyout %0d hresp %0d hrdata %08h",
               ahb_cycle, ahb_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    // A transfer issued while ahb_rst_n is low breaks the AHB-Lite reset rule, and the
    // slave may give it up to two wait states before it is ignored.
    reset_waits_ok = 1'b0;
    if (bus_data != null)
      reset_waits_ok = bus_data.waits < 2;
    if (checks_on && !ahb_rst_n && ahb_reset_seen && !ahb_hreadyout && !reset_waits_ok)
      fail($sformatf("ahb_hreadyout low while the AHB reset is asserted (%s)",
                     bus_data != null ? $sformatf("data phase of a transfer to %03h in wait state %0d", bus_data.address, bus_data.waits) : "no data phase"));
    ahb_reset_seen = !ahb_rst_n;
    if (!ahb_rst_n) ahb_release_edges = 0;
    else if (ahb_release_edges < 1000) ahb_release_edges++;

    // Finish or stretch the data phase
    if (bus_data != null) begin
      if (!ahb_rst_n) bus_data.reset_case = 1'b1;
      if (bus_ready) begin
        bus_data.rdata = ahb_hrdata;
        bus_data.response = ahb_hresp;
        bus_data.done = 1'b1;
        if (checks_on && !bus_data.reset_case) bus_check(bus_data);
        bus_data = null;
      end else begin
        bus_data.wait_response.push_back(ahb_hresp);
        bus_data.waits++;
        if (bus_data.waits > 100) fail("AHB wait states do not end");
      end
    end else if (checks_on && ahb_rst_n && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("no data phase in progress but hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));

    // Take the address phase
    // An address phase taken while ahb_rst_n is low, or within three edges after it rises,
    // meets the reset or its synchronizer, so its wait states are judged by the test instead.
    if (bus_address != null && bus_ready) begin
      if (bus_address.select && bus_address.trans[1]) begin
        bus_data = bus_address;
        bus_data.reset_case = !ahb_rst_n || ahb_release_edges <= 3;
      end else bus_address.done = 1'b1;
      bus_address = null;
    end
    if (bus_address == null && bus_queue.size() > 0 && (bus_data == null || bus_queue[0].pipelined)) begin
      bus_address = bus_queue.pop_front();
      ahb_hsel <= bus_address.select;
      ahb_haddr <= bus_address.address;
      ahb_htrans <= bus_address.trans;
      ahb_hwrite <= bus_address.write;
      ahb_hsize <= bus_address.size;
      hready_low_left = bus_address.hold_low;
    end else if (bus_address == null) begin
      ahb_hsel <= 1'($urandom);
      ahb_haddr <= 12'($urandom);
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'($urandom);
      ahb_hsize <= 3'($urandom_range(0, 2));
    end
    if (bus_data != null) ahb_hwdata <= bus_data.wdata;
    else ahb_hwdata <= $urandom;
    hready_low <= (hready_low_left > 0);
    if (hready_low_left > 0) hready_low_left--;
  end

  // Bus access tasks
  function automatic BusOp bus_issue(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size = 3'd2,
                                     bit [1:0] trans = 2'b10, bit select = 1'b1, int hold_low = 0, bit pipelined = 1'b0);
    BusOp op = new;
    op.write = write;
    op.address = address;
    op.wdata = wdata;
    op.size = size;
    op.trans = trans;
    op.select = select;
    op.hold_low = hold_low;
    op.pipelined = pipelined;
    op.done = 1'b0;
    op.waits = 0;
    op.reset_case = 1'b0;
    bus_queue.push_back(op);
    return op;
  endfunction

  task automatic bus_wait(BusOp op);
    int guard = 0;
    while (!op.done) begin
      @(negedge ahb_clk);
      guard++;
      if (guard > 400) fail("AHB transfer never completes");
    end
  endtask

  function automatic bit control_legal(bit [31:0] value);
    return value[14:8] >= 6 && value[14:8] <= 64 && value[22:16] >= 2 && value[22:16] <= 64;
  endfunction

  function automatic string bus_story(BusOp op);
    string text = $sformatf("%0d wait states", op.waits);
    if (op.waits > 0) begin
      text = {text, " with hresp"};
      foreach (op.wait_response[i]) text = {text, $sformatf(" %0d", op.wait_response[i])};
    end
    return {text, $sformatf(", then hresp %0d", op.response)};
  endfunction

  // Check the wait states and response of a finished transfer
  function automatic void bus_check(BusOp op);
    bit control = op.write && op.address[11:2] == AddressControl[11:2];
    bit correct;
    string expected;
    if (!control) begin
      correct = op.waits == 0 && !op.response;
      expected = "OKAY with no wait state";
    end else if (control_legal(op.wdata)) begin
      correct = op.waits == 1 && !op.wait_response[0] && !op.response;
      expected = "one wait state with hresp 0, then OKAY";
    end else begin
      correct = op.waits == 2 && !op.wait_response[0] && op.wait_response[1] && op.response;
      expected = "one wait state with hresp 0, then the two-cycle ERROR";
    end
    if (!correct)
      fail($sformatf("%s %03h%s: %s, expected %s", op.write ? "write to" : "read of", op.address,
                     op.write ? $sformatf(" of %08h", op.wdata) : "", bus_story(op), expected));
  endfunction

  task automatic bus_write(bit [11:0] address, bit [31:0] wdata);
    BusOp op = bus_issue(1'b1, address, wdata);
    bus_wait(op);
  endtask

  task automatic bus_read(bit [11:0] address, output bit [31:0] rdata);
    BusOp op = bus_issue(1'b0, address, 32'h0);
    bus_wait(op);
    rdata = op.rdata;
  endtask

  task automatic bus_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    bus_read(address, value);
    if (value != expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic bus_write_error(bit [11:0] address, bit [31:0] wdata);
    BusOp op = bus_issue(1'b1, address, wdata);
    bus_wait(op);
    if (!op.response) fail($sformatf("write of %08h to %03h completed OKAY, expected ERROR", wdata, address));
  endtask

  // Control register helpers
  function automatic bit [31:0] control_word(int v, int t, bit enable);
    return {9'h0, 7'(t), 1'b0, 7'(v), 7'h0, enable};
  endfunction

  task automatic control_write(int v, int t, bit enable = 1'b1);
    bus_write(AddressControl, control_word(v, t, enable));
    control_value = control_word(v, t, enable);
    limits_written(v, t);
  endtask

  task automatic control_write_bad(int v, int t);
    bus_write_error(AddressControl, control_word(v, t, 1'b1) | 32'hFF80_80FE);
    bus_expect(AddressControl, control_value, $sformatf("CONTROL after a discarded write of VLIMIT %0d TLIMIT %0d", v, t));
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // At start-up no memory test has been requested, so STATUS bits 31:3 must read 0
  task automatic wait_applied(bit no_test = 1'b0);
    bit [31:0] value;
    int guard = 0;
    repeat (16) @(negedge ahb_clk);
    forever begin
      bus_read(AddressStatus, value);
      if (no_test && value[31:3] != 0)
        fail($sformatf("STATUS reads %08h after both resets at start-up, expected MEMORY_TEST_BUSY 0 and bits 31:4 0", value));
      if (value[1]) break;
      guard++;
      if (guard > 200) fail("STATUS.CONTROL_APPLIED never reads 1");
    end
  endtask

  task automatic wait_drained(string what);
    longint start = core_cycle;
    while (!(source_queue.size() == 0 && source_draw == null && model_drained() && vertex_beats == 0 && triangle_beats == 0)) begin
      @(negedge core_clk);
      if (core_cycle - start > 20000)
        fail($sformatf("%s: traffic does not drain (%0d draws queued, %0d waves expected, vertex wave %0d, triangle wave %0d)",
                       what, source_queue.size(), waves.size(), vertex_pointer, triangle_pointer));
    end
  endtask

  task automatic wait_idle(string what);
    bit [31:0] value;
    int guard = 0;
    wait_drained(what);
    forever begin
      bus_read(AddressStatus, value);
      if (value[0] && !value[2]) break;
      guard++;
      if (guard > 200) fail($sformatf("%s: STATUS reads %08h, IDLE never rises", what, value));
    end
    core_cycles(4);
    if (vtx_valid || tri_valid) fail($sformatf("%s: output valid while the packer is idle", what));
    note($sformatf("%s: drained, %0d waves checked", what, waves_checked));
  endtask

  task automatic settle_limits();
    wait_applied();
    wait_idle("limits settle");
    limits_settled();
  endtask

  task automatic set_limits(int v, int t);
    control_write(v, t);
    settle_limits();
    note($sformatf("limits VLIMIT %0d TLIMIT %0d", v, t));
  endtask

  // Snapshot
  task automatic snapshot_read(output bit [31:0] value[10]);
    bit [31:0] status;
    int guard = 0;
    bus_write(AddressSnapshot, $urandom);
    bus_read(AddressSnapshot, status);
    if (!status[0]) fail("SNAPSHOT.BUSY does not read 1 right after the request");
    forever begin
      bus_read(AddressSnapshot, status);
      if (!status[0]) break;
      guard++;
      if (guard > 200) fail("SNAPSHOT.BUSY never clears");
    end
    for (int i = 0; i < 10; i++) bus_read(AddressCounters + 12'(4 * i), value[i]);
  endtask

  // Check BUFFER_WAIT_CYCLES by rule: -1 any value, 0 zero, 1 nonzero
  task automatic snapshot_check(int wait_rule);
    bit [31:0] value[10];
    longint expected[10];
    string name[10] = '{"TRIANGLES_IN", "WAVES_OUT", "VERTICES_OUT", "REUSE_HITS", "DRAWS", "DROPPED_INDICES",
                        "INPUT_STALL_CYCLES", "OUTPUT_STALL_CYCLES", "BUFFER_WAIT_CYCLES", "TRIANGLE_STALL_CYCLES"};
    snapshot_read(value);
    expected = '{expect_triangles, expect_waves, expect_vertices, expect_reuse, expect_draws, expect_dropped,
                 expect_input_stall, expect_output_stall, 0, expect_triangle_stall};
    for (int i = 0; i < 8; i++) begin
      if (i == 6) begin
        if (value[i] > 32'(expected[i]) || value[i] + 32'(input_stall_slack) < 32'(expected[i]))
          fail($sformatf("%s reads %0d, expected %0d (less at most %0d)", name[i], value[i], expected[i], input_stall_slack));
      end else if (value[i] != 32'(expected[i]))
        fail($sformatf("%s reads %0d, expected %0d", name[i], value[i], expected[i]));
    end
    if (wait_rule == 0 && value[8] != 0) fail($sformatf("BUFFER_WAIT_CYCLES reads %0d with ready outputs and long waves", value[8]));
    if (wait_rule == 1 && value[8] == 0) fail("BUFFER_WAIT_CYCLES reads 0 although packing had to wait for buffers");
    if (value[8] > 32'(core_cycle)) fail($sformatf("BUFFER_WAIT_CYCLES reads %0d, more than the cycles run", value[8]));
    if (value[9] != 32'(expected[9])) fail($sformatf("%s reads %0d, expected %0d", name[9], value[9], expected[9]));
    snapshot_value = value;
    note($sformatf("snapshot: triangles %0d waves %0d vertices %0d reuse %0d draws %0d dropped %0d input stall %0d output stall %0d buffer wait %0d triangle stall %0d",
                   value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9]));
  endtask

  // Snapshot after a back-pressure phase and check how far each stall counter moved in it. A
  // phase that stalls both channels must include cycles where both stall at once, because
  // OUTPUT_STALL_CYCLES counts such a cycle only once.
  int stall_phases = 0;

  task automatic stall_check(string what, bit vertex_stalls, bit triangle_stalls);
    longint vertex_count = vertex_stall_seen - phase_start[0];
    longint triangle_count = expect_triangle_stall - phase_start[1];
    longint both_count = both_stall_seen - phase_start[2];
    bit [31:0] output_before = snapshot_value[7];
    bit [31:0] triangle_before = snapshot_value[9];
    bit [31:0] output_change;
    bit [31:0] triangle_change;
    snapshot_check(-1);
    output_change = snapshot_value[7] - output_before;
    triangle_change = snapshot_value[9] - triangle_before;
    note($sformatf("%s: vertex stall %0d, triangle stall %0d, both %0d cycles, OUTPUT_STALL_CYCLES up %0d, TRIANGLE_STALL_CYCLES up %0d",
                   what, vertex_count, triangle_count, both_count, output_change, triangle_change));
    if ((vertex_count > 0) != vertex_stalls || (triangle_count > 0) != triangle_stalls || (both_count > 0) != (vertex_stalls && triangle_stalls))
      fail($sformatf("%s: the phase stalled %0d vertex, %0d triangle and %0d joint cycles, not the case it is meant to reach",
                     what, vertex_count, triangle_count, both_count));
    if (triangle_change != 32'(triangle_count) || output_change != 32'(vertex_count + triangle_count - both_count))
      fail($sformatf("%s: OUTPUT_STALL_CYCLES up %0d and TRIANGLE_STALL_CYCLES up %0d, expected %0d and %0d",
                     what, output_change, triangle_change, vertex_count + triangle_count - both_count, triangle_count));
    phase_start = '{vertex_stall_seen, expect_triangle_stall, both_stall_seen};
    stall_phases++;
  endtask

  // Resets
  task automatic core_reset_pulse(int hold, real fraction);
    @(posedge core_clk);
    #(period_ns * fraction);
    core_rst_n = 1'b0;
    model_reset();

    // Allow for the counters leaving reset a few edges after the pin
    input_stall_slack = 4;
    #0.1;
    if (idx_ready || vtx_valid || tri_valid)
      fail($sformatf("idx_ready %0d vtx_valid %0d tri_valid %0d just after core_rst_n fell", idx_ready, vtx_valid, tri_valid));
    repeat (hold) @(negedge core_clk);
    #(core_high_ns * 0.5);
    core_rst_n = 1'b1;
    no_take_until = core_cycle + 2;
    note($sformatf("core reset released after %0d cycles", hold));
    fork
      begin
        longint released = core_cycle;
        longint taken = beats_taken;
        for (int guard = 0; beats_taken == taken && guard < 5000; guard++) @(negedge core_clk);
        if (beats_taken != taken) note($sformatf("first index beat taken %0d cycles after the release", core_cycle - released));
      end
    join_none
  endtask

  task automatic ahb_reset_assert();
    @(posedge ahb_clk);
    #0.7;
    ahb_rst_n = 1'b0;
    control_value = ControlReset;
    limits_written(64, 64);
  endtask

  task automatic ahb_reset_release();
    @(negedge ahb_clk);
    #0.5;
    ahb_rst_n = 1'b1;
  endtask

  // Memory test status
  task automatic bist_wait_done(output bit [31:0] status, input bit cleared);
    int guard = 0;
    forever begin
      status_busy_read(status, "STATUS while waiting for the memory test to end");
      if (!status[2]) cleared = 1'b1;
      if (status[2] && cleared) break;
      guard++;
      if (guard > 2000) fail($sformatf("BIST_STATUS reads %08h, DONE never rises", status));
    end
  endtask

  task automatic bist_expect_pass(bit [31:0] status, string what);
    if (status[3:0] != 4'b1100 || status[27:16] != 12'h0 || status[31:28] != 4'h0 || status[15:4] != 12'h0)
      fail($sformatf("%s: BIST_STATUS reads %08h, expected DONE and PASS with no failing memory", what, status));
  endtask

  // MEMORY_TEST_BUSY (STATUS bit 3) against BIST_STATUS. STATUS and BIST_STATUS are two
  // transfers and the status copy can be refreshed between them, so each STATUS read is judged
  // by the BIST_STATUS reads right before and right after it, and passes if it matches either.
  // busy_seen counts the STATUS reads whose two neighbours agree on waiting, running or no test.
  int busy_seen[3] = '{0, 0, 0};
  BusOp busy_train[$];

  function automatic void status_busy_check(bit [31:0] status, bit [31:0] earlier, bit [31:0] later, string what);
    bit busy_earlier = earlier[0] || earlier[1];
    bit busy_later = later[0] || later[1];
    if (status[31:4] != 0) fail($sformatf("%s: STATUS reads %08h, bits 31:4 are not 0", what, status));
    if (status[3] != busy_earlier && status[3] != busy_later)
      fail($sformatf("%s: STATUS reads %08h with MEMORY_TEST_BUSY %0d, but BIST_STATUS reads %08h just before it and %08h just after it",
                     what, status, status[3], earlier, later));
    if (earlier[1:0] == later[1:0])
      case (earlier[1:0])
        2'b01: busy_seen[0]++;
        2'b10: busy_seen[1]++;
        2'b00: busy_seen[2]++;
        default: ;
      endcase
  endfunction

  // Queue reads of BIST_STATUS and STATUS in turns, back to back, with a BIST_STATUS read after
  // each STATUS read. The train starts with BIST_STATUS, or with STATUS if status_first is set.
  function automatic void busy_train_issue(int reads, bit status_first);
    busy_train.delete();
    if (!status_first) busy_train.push_back(bus_issue(1'b0, AddressBistStatus, 32'h0));
    for (int i = 0; i < reads; i++) begin
      busy_train.push_back(bus_issue(1'b0, AddressStatus, 32'h0, 3'd2, 2'b10, 1'b1, 0, busy_train.size() > 0));
      busy_train.push_back(bus_issue(1'b0, AddressBistStatus, 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1));
    end
  endfunction

  // Wait for the train and judge every STATUS read that has BIST_STATUS reads on both sides
  task automatic busy_train_check(string what);
    bus_wait(busy_train[$]);
    for (int i = 1; i + 1 < busy_train.size(); i++)
      if (busy_train[i].address == AddressStatus)
        status_busy_check(busy_train[i].rdata, busy_train[i - 1].rdata, busy_train[i + 1].rdata, $sformatf("%s, transfer %0d", what, i));
  endtask

  // Read BIST_STATUS, STATUS and BIST_STATUS, judge STATUS and return the last BIST_STATUS read
  task automatic status_busy_read(output bit [31:0] bist, input string what);
    busy_train_issue(1, 1'b0);
    busy_train_check(what);
    bist = busy_train[2].rdata;
  endtask

  task automatic poll_until(bit [11:0] address, int position, bit level, output bit [31:0] value, input string what);
    int guard = 0;
    forever begin
      bus_read(address, value);
      if (value[position] == level) break;
      guard++;
      if (guard > 2000) fail($sformatf("%s: register %03h reads %08h, bit %0d never reads %0d", what, address, value, position, level));
    end
  endtask

  task automatic wait_source_at(Draw d, int beat);
    longint start = core_cycle;
    while (!(source_draw == d && source_beat == beat)) begin
      @(negedge core_clk);
      if (core_cycle - start > 20000) fail($sformatf("source never reaches beat %0d of draw %0d", beat, d.number));
    end
  endtask

  task automatic wait_source_done(Draw d);
    longint start = core_cycle;
    while (source_draw == d || d.taken[d.taken.size() - 1] < 0) begin
      @(negedge core_clk);
      if (core_cycle - start > 20000) fail($sformatf("draw %0d is never taken to its end", d.number));
    end
  endtask

  // Traffic helpers
  function automatic void queue_draw(Draw d);
    source_queue.push_back(d);
  endfunction

  function automatic void set_ready(int c, int mode, int percent = 100, int on_max = 4, int off_max = 8);
    ready_mode[c] = mode;
    ready_percent[c] = percent;
    burst_on_max[c] = on_max;
    burst_off_max[c] = off_max;
    burst_left[c] = 0;
  endfunction

  function automatic void random_traffic(int draws, int shortest, int longest);
    int pattern;
    int kind;
    for (int i = 0; i < draws; i++) begin
      pattern = $urandom_range(0, 5);
      kind = $urandom_range(0, 2);
      queue_draw(make_draw($urandom_range(shortest, longest), pattern, kind, $urandom_range(0, 30), $urandom_range(1, 12)));
    end
  endfunction

  // Window streams are built against the open wave of the draw so far, packed with limits 64 and 64
  function automatic Wave open_wave(Draw d, ref int wave_start);
    Wave w;
    forever begin
      w = pack_wave(d, wave_start, 64, 64);
      if (w.draw_end) return w;
      wave_start += w.tri_count;
    end
  endfunction

  function automatic bit [31:0] window_corner(Wave w, int offset);
    int s = w.vert_count - tag_depth + offset;
    if (s < 0 || s >= w.vert_count) return fresh_index();
    return w.vertex[s];
  endfunction

  function automatic bit [31:0] recent_corner(Draw d, int back);
    if (d.index.size() < back) return fresh_index();
    return d.index[d.index.size() - back];
  endfunction

  function automatic Draw window_draw(int shape, int triangles, int leftover);
    Draw d = new_draw();
    Wave w;
    int wave_start = 0;
    int offsets[5] = '{0, -1, 1, -2, 0};
    int returns = 0;
    int threshold = (tag_depth + 8 < 56) ? tag_depth + 8 : 56;
    int rotate = $urandom_range(0, 2);
    int filler = 0;
    int probe = 0;
    bit [31:0] a = fresh_index();
    bit [31:0] b = fresh_index();
    bit [31:0] c;
    bit [31:0] hub = fresh_index();
    bit [31:0] corner[3];
    int pick;
    for (int j = 0; j < triangles; j++) begin
      w = open_wave(d, wave_start);
      case (shape)
        WindowStrip: begin
          // Return to slot 0 once the wave holds enough vertices, then around the window edge
          c = fresh_index();
          if (returns == 0 && w.vert_count >= threshold) begin
            c = w.vertex[0];
            returns++;
          end else if (returns > 0 && j % 7 == 0) begin
            c = window_corner(w, offsets[returns % 5]);
            returns++;
          end
          if (j % 2 == 0) add_triangle(d, a, b, c);
          else add_triangle(d, b, a, c);
          a = b;
          b = c;
        end
        WindowFan: begin
          c = fresh_index();
          if (rotate == 0) add_triangle(d, hub, b, c);
          else if (rotate == 1) add_triangle(d, c, hub, b);
          else add_triangle(d, b, c, hub);
          b = c;
        end
        WindowEdge: begin
          if (w.vert_count < tag_depth + 2 || filler > 0) begin
            add_triangle(d, fresh_index(), fresh_index(), fresh_index());
            if (filler > 0) filler--;
          end else begin
            case (probe % 7)
              0: add_triangle(d, window_corner(w, 0), window_corner(w, -1), fresh_index());
              1: begin
                c = window_corner(w, -1);
                add_triangle(d, c, window_corner(w, 0), c);
              end
              2: begin
                c = window_corner(w, 0);
                add_triangle(d, fresh_index(), c, c);
              end
              3: add_triangle(d, window_corner(w, 1), fresh_index(), window_corner(w, -1));
              4: add_triangle(d, window_corner(w, -1), fresh_index(), fresh_index());
              5: add_triangle(d, window_corner(w, 0), recent_corner(d, 3), fresh_index());
              default: add_triangle(d, recent_corner(d, 6), window_corner(w, 0), window_corner(w, -2));
            endcase
            probe++;
            filler = $urandom_range(0, 2);
          end
        end
        default: begin
          for (int k = 0; k < 3; k++) begin
            pick = $urandom_range(0, 99);
            if (pick < 30) corner[k] = fresh_index();
            else if (pick < 55) corner[k] = window_corner(w, int'($urandom_range(0, 5)) - 3);
            else if (pick < 65) corner[k] = recent_corner(d, $urandom_range(1, 3));
            else if (pick < 75) corner[k] = recent_corner(d, $urandom_range(4, 6));
            else if (pick < 90 && w.vert_count > 0) corner[k] = w.vertex[$urandom_range(0, w.vert_count - 1)];
            else corner[k] = pool_index();
          end
          add_triangle(d, corner[0], corner[1], corner[2]);
        end
      endcase
    end
    for (int k = 0; k < leftover; k++) d.index.push_back(fresh_index());
    partition(d, PartitionFull, 0, 1);
    return d;
  endfunction

  function automatic Draw copy_draw(Draw d, bit repartition, int gap_percent, int gap_max);
    Draw copy = new_draw();
    copy.index = d.index;
    if (repartition) partition(copy, PartitionRandom, gap_percent, gap_max);
    else begin
      copy.count = d.count;
      copy.first = d.first;
      foreach (d.count[b]) begin
        copy.gap.push_back(($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, gap_max) : 0);
        copy.taken.push_back(-1);
      end
    end
    return copy;
  endfunction

  function automatic void pause_after_closes(Draw d, int vlimit, int tlimit, int pause);
    int start = 0;
    int b;
    Wave w;
    forever begin
      w = pack_wave(d, start, vlimit, tlimit);
      b = beat_of(d, w.close_position);
      if (b + 1 < d.count.size()) d.gap[b + 1] = pause;
      if (w.draw_end) break;
      start += w.tri_count;
    end
  endfunction

  // Count the corners of a wave packed with limits 64 and 64 that lie near the window edge. The
  // triangle that closed the wave counts only its refusals, and only where a wrong hit would
  // have let it fit.
  function automatic void sweep_count(Wave w);
    int base = 0;
    int pair_base = -1;
    int prior = -1;
    int last = w.tri_count;
    int fresh;
    int j;
    int s[3];
    int distance;
    bit closing;
    bit [31:0] corner[3];
    if (!w.draw_end && w.tri_count < 64) last++;
    for (int i = 0; i < last; i++) begin
      j = w.first_tri + i;
      closing = i == w.tri_count;
      if (j % 2 == 0) begin
        prior = (i > 0) ? base - pair_base : -1;
        pair_base = base;
      end else if (i == 0) prior = -1;

      // Find the newest earlier copy of each corner
      fresh = 0;
      for (int k = 0; k < 3; k++) begin
        corner[k] = w.draw.index[3 * j + k];
        s[k] = -1;
        if ((k >= 1 && corner[k] == corner[0]) || (k == 2 && corner[2] == corner[1])) s[k] = -2;
        else for (int v = base - 1; v >= 0 && s[k] < 0; v--) if (w.vertex[v] == corner[k]) s[k] = v;
        if (s[k] == -1 || (s[k] >= 0 && s[k] + tag_depth < base)) fresh++;
      end

      // Count the lanes near the edge
      if (prior >= 0 && !(closing && base + fresh - 1 > 64))
        for (int k = 0; k < 3; k++) begin
          distance = s[k] + tag_depth - base;
          if (s[k] >= 0 && distance >= -1 && distance <= 8 && !(closing && distance >= 0))
            sweep_hits[s[k] % tag_depth][3 * (j % 2) + k][distance + 1][(j % 2 == 1) ? base - pair_base : 0][prior]++;
        end
      if (!closing) base += w.record[i][18] + w.record[i][19] + w.record[i][20];
    end
  endfunction

  // A sweep target is a tag entry, a lane of the pair, a distance to the window edge, the new
  // vertices of the pair's first triangle and the new vertices of the pair before. Lanes 0 to 2
  // take every growth of the pair before, and lanes 3 to 5 one growth in rotation.
  function automatic bit sweep_wanted(int entry, int lane, int distance, int added, int prior);
    int apex = entry + tag_depth - distance;
    if (apex > 64 || apex - added < 6) return 1'b0;
    if (lane < 3) return added == 0;
    return prior == (entry + 3 * (distance + 1) + 5 * added) % 7;
  endfunction

  // Targets are coded as (((entry * 6 + lane) * 10 + distance + 1) * 4 + added) * 7 + prior and
  // filed under the vertex count at which their pair starts and the growth of the pair before.
  // Fixed arrays hold the files, because Verilator 5.046 mixes up the elements of an array of queues.
  int sweep_file[65][7][160];
  int sweep_filed[65][7];

  // Find the lowest count at or above from where the pair before a pending target can start
  function automatic int sweep_next_launch(int from);
    int best = -1;
    for (int v = from; v <= 64; v++)
      for (int g = 0; g < 7; g++)
        if (sweep_filed[v][g] > 0 && v - g >= from && (best < 0 || v - g < best)) best = v - g;
    return best;
  endfunction

  function automatic bit [5:0] sweep_pick(bit [5:0] allowed, int count);
    bit [5:0] chosen = '0;
    int lane;
    for (int n = 0; n < count && allowed != 0; n++) begin
      do lane = $urandom_range(0, 5); while (!allowed[lane]);
      chosen[lane] = 1'b1;
      allowed[lane] = 1'b0;
    end
    return chosen;
  endfunction

  // Build one draw per wave that walks its vertex count up through the pending targets, one
  // target per pair, with limits 64 and 64 and no leftover indices
  function automatic void sweep_stream(ref Draw stream[$], output int targets);
    int pending = 0;
    int code;
    int entry;
    int lane;
    int distance;
    int added;
    int apex;
    int count;
    int pairs;
    int fixed;
    int most;
    int next;
    int step;
    int prior;
    int options[$];
    int recent[$];
    int pick;
    int start;
    bit target;
    bit closing;
    bit done;
    bit [5:0] fresh_lane;
    bit [31:0] vertex[64];
    bit [31:0] value;
    Draw d;

    // File every wanted target. One flat loop walks the codes, because Verilator unrolls short
    // nested loops into a body that takes the C++ compiler very long.
    foreach (sweep_filed[v, g]) sweep_filed[v][g] = 0;
    for (code = 0; code < 1680 * tag_depth; code++) begin
      prior = code % 7;
      added = (code / 7) % 4;
      distance = (code / 28) % 10 - 1;
      lane = (code / 280) % 6;
      entry = code / 1680;
      if (sweep_wanted(entry, lane, distance, added, prior)) begin
        apex = entry + tag_depth - distance - added;
        sweep_file[apex][prior][sweep_filed[apex][prior]] = code;
        sweep_filed[apex][prior]++;
        pending++;
      end
    end
    targets = pending;

    while (pending > 0) begin
      d = new_draw();
      count = 0;
      pairs = 0;
      prior = -1;
      done = 1'b0;
      while (!done) begin
        // Take a target that starts at this count after this growth
        target = prior >= 0 && sweep_filed[count][prior] > 0;
        closing = 1'b0;
        fresh_lane = '0;
        if (target) begin
          pick = $urandom_range(0, sweep_filed[count][prior] - 1);
          code = sweep_file[count][prior][pick];
          sweep_filed[count][prior]--;
          sweep_file[count][prior][pick] = sweep_file[count][prior][sweep_filed[count][prior]];
          pending--;
          added = (code / 7) % 4;
          distance = (code / 28) % 10 - 1;
          lane = (code / 280) % 6;
          entry = code / 1680;
          apex = entry + tag_depth - distance;
          closing = distance < 0 && apex == 64;
          fixed = (lane >= 3) ? added : 0;
          if (distance < 0) fixed++;
          most = fixed + ((lane >= 3) ? 2 : 5);
          if (closing) most = fixed;
        end else begin
          // Fill toward a target, all new at the start of the wave
          fixed = (count < 6) ? 6 : 0;
          most = 6;
        end

        // Grow so that the next pair finds a target, else climb toward the next pair that can
        options.delete();
        for (int g = fixed; g <= most; g++) if (count + g <= 64 && sweep_filed[count + g][g] > 0) options.push_back(g);
        if (options.size() > 0) step = ($urandom_range(0, 1) == 0) ? options[0] : options[$urandom_range(0, options.size() - 1)];
        else begin
          next = sweep_next_launch(count + ((fixed > 0) ? fixed : 1));
          if (next < 0 && !target) break;
          step = (next < 0 || next - count > most) ? most : next - count;
          if (count + step > 64) step = 64 - count;
          if (step < fixed) step = fixed;
        end

        // Place the new vertices around the probe
        if (!target) fresh_lane = sweep_pick(6'b111111, step);
        else if (lane >= 3) fresh_lane = sweep_pick(6'b000111, added) | sweep_pick(6'b111000 & ~(6'b1 << lane), step - fixed);
        else if (closing) fresh_lane = 6'b111000;
        else fresh_lane = sweep_pick(6'b111111 & ~(6'b1 << lane), step - fixed);

        // Write the pair, reusing recent vertices for the lanes that add none
        for (int t = 0; t < 2; t++) begin
          start = count;
          recent.delete();
          for (int s = start - 1; s >= 0 && s >= start - 6; s--) recent.push_back(s);
          for (int k = 0; k < 3; k++) begin
            if (target && 3 * t + k == lane) value = vertex[entry];
            else if (fresh_lane[3 * t + k]) value = fresh_index();
            else begin
              pick = $urandom_range(0, recent.size() - 1);
              value = vertex[recent[pick]];
              recent.delete(pick);
            end
            d.index.push_back(value);
            if ((target && 3 * t + k == lane && distance < 0) || fresh_lane[3 * t + k]) begin
              if (count < 64) vertex[count] = value;
              count++;
            end
          end
        end
        prior = step;
        pairs++;
        if (closing || pairs == 32 || (count <= 64 && sweep_filed[count][prior] == 0 && sweep_next_launch(count) < 0)) done = 1'b1;
      end
      if (d.index.size() == 0) break;
      partition(d, PartitionFull, 0, 1);
      stream.push_back(d);
    end
  endfunction

  function automatic void check_id(bit [31:0] value, string what);
    int depth = value[15:8];
    if (value[31:16] != IdMark || value[7:0] != id_version)
      fail($sformatf("%s reads %08h, expected %04h in bits 31:16 and %02h in bits 7:0", what, value, IdMark, id_version));
    if (depth < 32 || depth > 64 || depth % 8 != 0)
      fail($sformatf("%s reads %08h, TAG_DEPTH %0d is not one of 32, 40, 48, 56 and 64", what, value, depth));
  endfunction

  // Start-up
  task automatic start_up();
    model_reset();
    limit_v.delete();
    limit_t.delete();
    limits_written(64, 64);
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    #0.2;
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    #20;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    core_cycles(4);
    checks_on = 1'b1;
    wait_applied(1'b1);
    note("reset done");

    // Take the reuse window from ID
    bus_read(AddressId, id_value);
    check_id(id_value, "ID at start-up");
    tag_depth = id_value[15:8];
    note($sformatf("ID %08h, TAG_DEPTH %0d", id_value, tag_depth));
  endtask

  //--------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    Draw d;
    longint cycles;
    real rate;
    int triangles;
    d = make_draw(14400, PatternUnique, PartitionFull, 0, 0);
    triangles = d.index.size() / 3;
    window_on = 1'b1;
    latency_on = 1'b1;
    note($sformatf("one draw of %0d unique indices at full rate", d.index.size()));
    queue_draw(d);
    wait_drained("workload");
    window_on = 1'b0;
    cycles = d.taken[d.taken.size() - 1] - d.taken[0] + 1;
    rate = real'(triangles) / real'(cycles);
    note($sformatf("%0d beats, %0d triangles in %0d cycles, worst close latency %0d over %0d waves",
                   d.count.size(), triangles, cycles, latency_worst, latency_measured));
    $display("FIGURE triangles_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", cycles);
    if (rate < 2.0) fail($sformatf("throughput %0.3f triangles per cycle, below 2.0", rate));
    if (latency_worst > 10) fail($sformatf("close latency %0d cycles, above 10", latency_worst));
    wait_idle("workload");
    snapshot_check(-1);
  endtask

  // Measure each index pattern as the workload run does, over the accepted beats of one long
  // draw, so that start-up and the final drain stay out of the figure.
  task automatic test_patterns();
    string name[6] = '{"unique", "pool", "strip", "fan", "degenerate", "mixed"};
    real rate[6];
    string misses = "";
    Draw d;
    longint cycles;
    int triangles;
    if (control_value != ControlReset) set_limits(64, 64);
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    make_pool(40);
    deadline_ns = $realtime + 20000.0;
    for (int pattern = PatternUnique; pattern <= PatternMixed; pattern++) begin
      d = make_draw(4800, pattern, PartitionFull, 0, 0);
      triangles = d.index.size() / 3;
      queue_draw(d);
      wait_drained($sformatf("%s pattern", name[pattern]));
      cycles = d.taken[d.taken.size() - 1] - d.taken[0] + 1;
      rate[pattern] = real'(triangles) / real'(cycles);
      note($sformatf("%s pattern: %0d beats, %0d triangles in %0d cycles, %0d waves checked so far",
                     name[pattern], d.count.size(), triangles, cycles, waves_checked));
    end

    // Print every figure before the first miss ends the run
    foreach (rate[pattern]) begin
      $display("FIGURE triangles_per_cycle_%s %0.3f", name[pattern], rate[pattern]);
      if (rate[pattern] < 2.0) misses = {misses, $sformatf(" %s %0.3f", name[pattern], rate[pattern])};
    end
    if (misses != "") fail($sformatf("throughput below 2.0 triangles per cycle:%s", misses));
    wait_idle("patterns");
  endtask

  task automatic test_latency();
    Draw d;
    int pause;
    latency_on = 1'b1;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) set_limits(20, 7);
      // Waves closed by a triangle that does not fit and by draw ends
      for (int i = 0; i < 10; i++) begin
        d = make_draw($urandom_range(64, 200), (i % 2 == 0) ? PatternUnique : PatternMixed, $urandom_range(0, 2), 0, 1);
        pause = $urandom_range(25, 45);
        pause_after_closes(d, limit_v[$], limit_t[$], pause);
        d.gap[0] = $urandom_range(25, 45);
        queue_draw(d);
      end
      // Last beat with dropped indices only
      for (int r = 1; r <= 2; r++) begin
        d = new_draw();
        fill_indices(d, 24 + r, PatternMixed);
        partition(d, PartitionFull, 0, 1);
        d.gap[0] = 40;
        queue_draw(d);
        d = new_draw();
        fill_indices(d, 9 + r, PatternUnique);
        d.count = '{3, 3, 3, r};
        d.first = '{0, 3, 6, 9};
        d.gap = '{40, 0, 0, 0};
        d.taken = '{-1, -1, -1, -1};
        queue_draw(d);
      end
      // Draws of one and two indices
      for (int n = 1; n <= 2; n++) begin
        d = make_draw(n, PatternUnique, PartitionFull, 0, 1);
        d.gap[0] = 40;
        queue_draw(d);
      end
      wait_idle($sformatf("latency round %0d", round));
    end
    note($sformatf("close latency measured on %0d waves", latency_measured));
    $display("FIGURE close_latency_cycles %0d", latency_worst);
    if (latency_measured < 20) fail($sformatf("close latency measured on only %0d waves", latency_measured));
    if (latency_worst > 10) fail($sformatf("close latency %0d cycles, above 10", latency_worst));
    snapshot_check(0);
  endtask

  task automatic test_reuse();
    int limits[6][2] = '{'{64, 64}, '{12, 5}, '{9, 3}, '{30, 7}, '{64, 3}, '{7, 64}};
    set_ready(0, ReadyRandom, 90);
    set_ready(1, ReadyRandom, 90);
    for (int i = 0; i < 6; i++) begin
      if (i > 0) set_limits(limits[i][0], limits[i][1]);
      make_pool(10 + 6 * i);
      queue_draw(make_draw($urandom_range(60, 160), PatternStrip, PartitionRandom, 10, 4));
      queue_draw(make_draw($urandom_range(60, 160), PatternFan, PartitionWide, 10, 4));
      queue_draw(make_draw($urandom_range(30, 120), PatternPool, PartitionFull, 10, 4));
      queue_draw(make_draw($urandom_range(30, 120), PatternDegenerate, PartitionRandom, 10, 4));
      queue_draw(make_draw($urandom_range(60, 200), PatternMixed, PartitionRandom, 20, 6));
      queue_draw(make_draw($urandom_range(60, 200), PatternMixed, PartitionFull, 0, 1));
      wait_idle($sformatf("reuse set %0d", i));
    end
    test_reuse_window();
    test_reuse_sweep();
    test_patterns();
    snapshot_check(-1);
  endtask

  // Send each window stream at full rate, then again with input gaps and output stalls
  task automatic test_reuse_window();
    Draw stream[$];
    Draw stalled[$];
    bit [303:0] full_vertex[$];
    bit [184:0] full_triangle[$];
    set_limits(64, 64);
    make_pool(40);
    for (int round = 0; round < 2; round++) begin
      stream.delete();
      stalled.delete();
      stream.push_back(window_draw(WindowStrip, $urandom_range(120, 160), round));
      stream.push_back(window_draw(WindowFan, tag_depth + $urandom_range(2, 5), 0));
      stream.push_back(window_draw(WindowFan, 2 * tag_depth + $urandom_range(4, 12), 2 - round));
      stream.push_back(window_draw(WindowEdge, $urandom_range(140, 180), 0));
      stream.push_back(window_draw(WindowFan, tag_depth + 1, 0));
      stream.push_back(window_draw(WindowRandom, $urandom_range(160, 220), 1));
      stream.push_back(window_draw(WindowEdge, $urandom_range(100, 140), 2));
      stream.push_back(window_draw(WindowStrip, $urandom_range(80, 120), 0));
      stream.push_back(window_draw(WindowRandom, $urandom_range(160, 220), 0));

      // Count the window cases the streams reach
      window_edge_hits = 0;
      window_refusals = 0;
      window_stats_on = 1'b1;
      foreach (stream[i]) begin
        int start = 0;
        Wave w;
        forever begin
          w = pack_wave(stream[i], start, 64, 64);
          if (w.draw_end) break;
          start += w.tri_count;
        end
      end
      window_stats_on = 1'b0;
      note($sformatf("window round %0d: %0d draws, %0d corners reuse the oldest vertex in the window, %0d refused as older",
                     round, stream.size(), window_edge_hits, window_refusals));
      if (tag_depth < 64 && (window_edge_hits < 8 || window_refusals < 8))
        fail($sformatf("window streams reach too few window cases (%0d edge reuses, %0d refusals)", window_edge_hits, window_refusals));

      // Send at full rate
      set_ready(0, ReadyAlways);
      set_ready(1, ReadyAlways);
      record_vertex.delete();
      record_triangle.delete();
      record_on = 1'b1;
      foreach (stream[i]) queue_draw(stream[i]);
      wait_idle($sformatf("window round %0d at full rate", round));
      record_on = 1'b0;
      full_vertex = record_vertex;
      full_triangle = record_triangle;

      // Send again with gaps and stalls, repartitioned in the second round
      foreach (stream[i]) stalled.push_back(copy_draw(stream[i], round == 1, 40, 9));
      set_ready(0, ReadyRandom, 55);
      set_ready(1, ReadyBursts, 100, 4, 10);
      if (round == 1) begin
        set_ready(0, ReadyBursts, 100, 3, 12);
        set_ready(1, ReadyRandom, 45);
      end
      record_vertex.delete();
      record_triangle.delete();
      record_on = 1'b1;
      foreach (stalled[i]) queue_draw(stalled[i]);
      wait_idle($sformatf("window round %0d with stalls", round));
      record_on = 1'b0;

      // Compare beat for beat
      if (record_vertex.size() != full_vertex.size() || record_triangle.size() != full_triangle.size())
        fail($sformatf("window round %0d: %0d vertex and %0d triangle beats with stalls, %0d and %0d at full rate",
                       round, record_vertex.size(), record_triangle.size(), full_vertex.size(), full_triangle.size()));
      foreach (full_vertex[k])
        if (record_vertex[k] != full_vertex[k]) fail($sformatf("window round %0d: vertex beat %0d differs from the full-rate pass", round, k));
      foreach (full_triangle[k])
        if (record_triangle[k] != full_triangle[k]) fail($sformatf("window round %0d: triangle beat %0d differs from the full-rate pass", round, k));
      note($sformatf("window round %0d: %0d vertex and %0d triangle beats equal in both passes", round, full_vertex.size(), full_triangle.size()));
    end
  endtask

  // Probe every tag entry from every lane of the pair at each distance around the window edge.
  // The draws go at full rate so that the ingress pairs triangles 2k and 2k+1 of each draw.
  task automatic test_reuse_sweep();
    Draw stream[$];
    int targets;
    int triangles = 0;
    int cases = 0;
    int reached = 0;
    int hit_count;
    int refusal_count;
    int hit_total = 0;
    int refusal_total = 0;
    int lanes_needed = 0;
    int lanes_covered = 0;
    int entry;
    int lane;
    int distance;
    int added;
    int prior;
    int start;
    longint cycles;
    Wave w;
    set_limits(64, 64);
    sweep_stream(stream, targets);
    foreach (stream[i]) triangles += stream[i].index.size() / 3;
    note($sformatf("window sweep: %0d targets in %0d draws, %0d triangles", targets, stream.size(), triangles));

    // Count the judged corners as the reference packer sees them
    for (int code = 0; code < 1680 * 64; code++) sweep_hits[code / 1680][(code / 280) % 6][(code / 28) % 10][(code / 7) % 4][code % 7] = 0;
    foreach (stream[i]) begin
      start = 0;
      forever begin
        w = pack_wave(stream[i], start, 64, 64);
        sweep_count(w);
        if (w.draw_end) break;
        start += w.tri_count;
      end
    end

    // Require every target, and both sides of the edge for every entry and lane
    for (int code = 0; code < 1680 * tag_depth; code++) begin
      prior = code % 7;
      added = (code / 7) % 4;
      distance = (code / 28) % 10 - 1;
      lane = (code / 280) % 6;
      entry = code / 1680;
      if (code % 280 == 0) begin
        hit_count = 0;
        refusal_count = 0;
      end
      if (distance < 0) refusal_count += sweep_hits[entry][lane][distance + 1][added][prior];
      else hit_count += sweep_hits[entry][lane][distance + 1][added][prior];
      if (sweep_wanted(entry, lane, distance, added, prior)) begin
        cases++;
        if (sweep_hits[entry][lane][distance + 1][added][prior] > 0) reached++;
        else note($sformatf("window sweep misses entry %0d lane %0d distance %0d, %0d new in the first triangle, %0d in the pair before",
                            entry, lane, distance, added, prior));
      end
      if (code % 280 == 279) begin
        hit_total += hit_count;
        refusal_total += refusal_count;
        if (entry + tag_depth + 1 <= 64) begin
          lanes_needed++;
          if (hit_count > 0 && refusal_count > 0) lanes_covered++;
        end
      end
    end
    note($sformatf("window sweep: %0d of %0d cases reached, %0d of %0d entry and lane pairs on both sides, %0d hits and %0d refusals",
                   reached, cases, lanes_covered, lanes_needed, hit_total, refusal_total));
    if (reached != cases || lanes_covered != lanes_needed)
      fail($sformatf("window sweep reaches %0d of %0d cases and %0d of %0d entry and lane pairs", reached, cases, lanes_covered, lanes_needed));

    // Send at full rate, allowing the watchdog one cycle per triangle
    deadline_ns = $realtime + 10000.0 + period_ns * triangles;
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    foreach (stream[i]) queue_draw(stream[i]);
    wait_idle("window sweep");
    cycles = stream[stream.size() - 1].taken[stream[stream.size() - 1].taken.size() - 1] - stream[0].taken[0] + 1;
    note($sformatf("window sweep: %0d triangles taken in %0d cycles", triangles, cycles));
  endtask

  task automatic test_backpressure();
    longint earlier_count;
    make_pool(40);

    note("random vertex stalls");
    set_ready(0, ReadyBursts, 100, 6, 20);
    set_ready(1, ReadyAlways);
    random_traffic(10, 30, 200);
    wait_idle("vertex stalls");
    stall_check("vertex stalls", 1'b1, 1'b0);

    note("random triangle stalls");
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyBursts, 100, 3, 25);
    random_traffic(10, 30, 200);
    wait_idle("triangle stalls");
    stall_check("triangle stalls", 1'b0, 1'b1);

    note("both channels stall");
    set_ready(0, ReadyRandom, 40);
    set_ready(1, ReadyRandom, 30);
    random_traffic(8, 30, 200);
    wait_idle("both stall");
    stall_check("both stall", 1'b1, 1'b1);

    note("no stalls");
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    random_traffic(4, 30, 200);
    wait_idle("no stalls");
    stall_check("no stalls", 1'b0, 1'b0);
    $display("FIGURE triangle_stall_phases %0d", stall_phases);

    note("draws end on full waves while waves wait");
    set_limits(64, 4);
    for (int round = 0; round < 3; round++) begin
      set_ready(0, ReadyHeld);
      set_ready(1, ReadyHeld);
      for (int i = 0; i < 8; i++)
        queue_draw(make_draw(3 * (4 * $urandom_range(1, 3) + (i % 2)), (i % 3 == 0) ? PatternMixed : PatternUnique,
                             $urandom_range(0, 2), 0, 1));
      core_cycles(100);
      earlier_count = beats_taken;
      core_cycles(60);
      if (beats_taken != earlier_count) fail("input still taken after 100 cycles with both outputs stopped");
      if (round == 2) set_ready(0, ReadyBursts, 100, 2, 6);
      else set_ready(0, ReadyAlways);
      set_ready(1, ReadyRandom, 50);
      wait_idle($sformatf("full waves round %0d", round));
    end
    set_limits(12, 64);
    set_ready(0, ReadyHeld);
    set_ready(1, ReadyHeld);
    for (int i = 0; i < 8; i++) queue_draw(make_draw(12 * $urandom_range(1, 3) + 3 * (i % 2), PatternUnique, PartitionRandom, 0, 1));
    core_cycles(150);
    set_ready(0, ReadyRandom, 60);
    set_ready(1, ReadyRandom, 60);
    wait_idle("full vertex waves");
    snapshot_check(1);
  endtask

  // Measure the rate of a stream of equal draws with both outputs ready
  task automatic measure_rate(string name, int v, int t, int draws, int indices);
    Draw d[$];
    longint cycles;
    real rate;
    int triangles = 0;
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    set_limits(v, t);
    for (int i = 0; i < draws; i++) begin
      d.push_back(make_draw(indices, PatternUnique, PartitionFull, 0, 0));
      triangles += indices / 3;
      queue_draw(d[i]);
    end
    wait_drained(name);
    cycles = d[draws - 1].taken[d[draws - 1].taken.size() - 1] - d[0].taken[0] + 1;
    rate = real'(triangles) / real'(cycles);
    note($sformatf("%s: %0d triangles in %0d cycles at VLIMIT %0d TLIMIT %0d", name, triangles, cycles, v, t));
    $display("FIGURE triangles_per_cycle_%s %0.3f", name, rate);
    wait_idle(name);
  endtask

  task automatic test_small_limits();
    int limits[9][2] = '{'{6, 2}, '{6, 64}, '{64, 2}, '{7, 3}, '{17, 5}, '{33, 9}, '{63, 63}, '{8, 2}, '{64, 64}};
    int v;
    int t;

    note("rate of all-unique draws with small waves");
    measure_rate("v15_t5", 15, 5, 1, 1200);
    measure_rate("v12_t4", 12, 4, 1, 1200);
    measure_rate("v9_t3", 9, 3, 1, 1200);
    measure_rate("v6_t64", 6, 64, 1, 1200);
    measure_rate("v64_t2", 64, 2, 1, 1200);

    make_pool(24);
    set_ready(0, ReadyRandom, 80);
    set_ready(1, ReadyRandom, 80);
    for (int i = 0; i < 9; i++) begin
      set_limits(limits[i][0], limits[i][1]);
      random_traffic(3, 20, 120);
      wait_idle($sformatf("limit set %0d", i));
    end

    note("discarded CONTROL writes");
    control_write_bad(5, 10);
    control_write_bad(65, 10);
    control_write_bad(0, 10);
    control_write_bad(127, 10);
    control_write_bad(20, 1);
    control_write_bad(20, 0);
    control_write_bad(20, 65);
    control_write_bad(127, 127);

    note("CONTROL writes while draws are open");
    for (int i = 0; i < 8; i++) begin
      random_traffic(2, 60, 200);
      core_cycles($urandom_range(5, 60));
      v = (i % 2 == 0) ? $urandom_range(6, 16) : $urandom_range(17, 64);
      t = (i % 3 == 0) ? $urandom_range(2, 5) : $urandom_range(6, 64);
      control_write(v, t);
      core_cycles($urandom_range(5, 40));
      if (i % 3 == 1) control_write_bad($urandom_range(0, 5), $urandom_range(2, 64));
    end
    settle_limits();
    random_traffic(3, 40, 120);
    wait_idle("limits changed mid draw");
    snapshot_check(-1);
  endtask

  task automatic test_short_draws();
    Draw d;
    note("rate of draws of two triangles, one beat each");
    measure_rate("two_triangle_draws", 64, 64, 100, 6);

    make_pool(12);
    set_ready(0, ReadyRandom, 80);
    set_ready(1, ReadyRandom, 80);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) set_limits(6, 2);
      for (int n = 1; n <= 20; n++) begin
        d = make_draw(n, (n % 2 == 0) ? PatternMixed : PatternPool, PartitionRandom, 20, 3);
        if (n % 3 == 0) d.gap[0] = 0;
        queue_draw(d);
      end
      for (int i = 0; i < 12; i++) begin
        d = make_draw($urandom_range(1, 2), PatternPool, PartitionRandom, 0, 1);
        queue_draw(d);
      end
      for (int n = 1; n <= 20; n++) queue_draw(make_draw(21 - n, PatternMixed, PartitionRandom, 0, 1));
      wait_idle($sformatf("short draws round %0d", round));
    end
    snapshot_check(-1);
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    Draw d;
    make_pool(30);
    set_limits(40, 12);
    set_ready(0, ReadyRandom, 70);
    set_ready(1, ReadyRandom, 70);

    note("core reset in mid traffic");
    random_traffic(8, 60, 200);
    core_cycles(20);
    for (int guard = 0; !(source_draw != null && source_beat > 1 && (vertex_beats > 0 || triangle_beats > 0)); guard++) begin
      if (guard > 20000) fail("no edge with a draw and a wave both in progress");
      @(negedge core_clk);
    end
    core_reset_pulse(6, 0.3);
    wait_idle("after core reset");
    bus_expect(AddressControl, control_word(40, 12, 1'b1), "CONTROL after a core reset");
    snapshot_check(-1);
    core_reset_counters();

    note("core reset at an edge that would transfer");
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    random_traffic(6, 100, 200);
    for (int guard = 0; !(vtx_valid && idx_valid && idx_ready); guard++) begin
      if (guard > 20000) fail("no edge with both an index and a vertex transfer");
      @(negedge core_clk);
    end
    #(core_high_ns * 0.5);
    core_rst_n = 1'b0;
    model_reset();
    #0.05;
    if (idx_ready || vtx_valid || tri_valid) fail("outputs not low at once after core_rst_n fell");
    core_cycles(3);
    #(core_high_ns * 0.3);
    core_rst_n = 1'b1;
    no_take_until = core_cycle + 2;
    set_ready(0, ReadyRandom, 70);
    set_ready(1, ReadyRandom, 70);
    wait_idle("after reset at a transfer edge");

    note("CONTROL write racing a core reset");
    random_traffic(6, 60, 200);
    core_cycles(100);
    control_write(24, 7);
    core_reset_pulse(4, 0.6);
    limits_settled();
    wait_idle("after racing write");
    random_traffic(4, 60, 150);
    wait_idle("traffic with the raced limits");

    note("core reset aborts a waiting memory test");
    set_ready(0, ReadyHeld);
    set_ready(1, ReadyHeld);
    d = make_draw(200, PatternUnique, PartitionFull, 0, 1);
    d.gap[3] = 400;
    queue_draw(d);
    random_traffic(2, 30, 60);
    wait_source_at(d, 3);
    bus_write(AddressBistControl, 32'h1);
    poll_until(AddressBistStatus, 0, 1'b1, value, "memory test request");
    core_reset_pulse(5, 0.4);
    set_ready(0, ReadyRandom, 80);
    set_ready(1, ReadyRandom, 80);
    core_cycles(60);
    bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS after a core reset during the request");
    wait_idle("after aborted request");
    bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS after traffic following an aborted request");

    note("core reset aborts a running memory test");
    bus_write(AddressBistControl, 32'h1);
    poll_until(AddressBistStatus, 1, 1'b1, value, "memory test start");
    core_reset_busy();
    core_cycles(60);
    bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS after a core reset during the test");
    random_traffic(4, 40, 120);
    wait_idle("after aborted test");

    // Run each of these steps in a process of its own. Inlined into this test, they make its
    // C++ function take about 15 s longer to build.
    note("START at each AHB cycle of a core reset");
    fork start_during_reset(); join

    note("START just before a core reset");
    fork start_before_reset(); join

    note("START once CONTROL_APPLIED reads 1 after a core reset");
    fork start_after_reset(1'b0); join
    core_reset_pulse(4, 0.5);
    wait_applied();
    bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS after a core reset that follows a finished memory test");
    fork start_after_reset(1'b1); join

    note("two CONTROL writes just before a core reset");
    fork control_pair_reset(); join

    note("core reset during a snapshot");
    bus_write(AddressSnapshot, 32'h0);
    core_reset_pulse(4, 0.2);
    poll_until(AddressSnapshot, 0, 1'b0, value, "snapshot across a core reset");
    random_traffic(4, 40, 120);
    wait_idle("after snapshot with reset");
    snapshot_check(-1);

    test_mode_resets();
  endtask

  // Reset the core alone while the memory test runs, with BIST_STATUS and STATUS read in turns
  // from before the release on, so that a STATUS read is taken in the first AHB cycle after it.
  // The status copy can show the aborted test for a few AHB cycles, then shows no test.
  task automatic core_reset_busy();
    bit [31:0] value;
    int first = -1;
    int busy_reads = 0;
    status_busy_read(value, "STATUS while the memory test runs");
    if (value[2:0] != 3'b010) fail($sformatf("bench: BIST_STATUS reads %08h before the core reset, the memory test is not running", value));
    @(posedge core_clk);
    #(period_ns * 0.5);
    core_rst_n = 1'b0;
    model_reset();
    input_stall_slack = 4;
    repeat (3) @(negedge core_clk);

    // Release the pin in the AHB cycle whose address phase is a STATUS read
    busy_train_issue(30, 1'b0);
    while (first < 0) begin
      @(posedge ahb_clk);
      #0.1;
      foreach (busy_train[i]) if (bus_address == busy_train[i] && busy_train[i].address == AddressStatus) first = i;
    end
    @(negedge core_clk);
    #(core_high_ns * 0.5);
    core_rst_n = 1'b1;
    no_take_until = core_cycle + 2;
    busy_train_check("STATUS across a core reset during the memory test");
    for (int i = first; i < busy_train.size(); i += 2) if (busy_train[i].rdata[3]) busy_reads++;
    if (busy_train[$ - 1].rdata[3] || busy_train[$].rdata != 0)
      fail($sformatf("STATUS reads %08h and BIST_STATUS %08h at the end of 30 STATUS reads across a core reset during the memory test, expected no test",
                     busy_train[$ - 1].rdata, busy_train[$].rdata));
    note($sformatf("core reset during the memory test: STATUS read in the first AHB cycle after the release gives %08h, MEMORY_TEST_BUSY 1 in %0d reads after it",
                   busy_train[first].rdata, busy_reads));
  endtask

  // Reset the core alone in mid traffic, with a read of TRIANGLE_STALL_CYCLES in the first AHB
  // cycle after the release. The read returns the last snapshot because the AHB side keeps it,
  // and the next snapshot holds only the stalls counted since the reset.
  task automatic core_reset_counters();
    BusOp op;
    note("TRIANGLE_STALL_CYCLES across a core reset in mid traffic");
    if (snapshot_value[9] == 0) fail("bench: no triangle stall in the snapshot before the core reset, so the clear cannot be seen");
    random_traffic(6, 60, 200);
    for (int guard = 0; !(source_draw != null && source_beat > 1 && triangle_beats > 0); guard++) begin
      if (guard > 20000) fail("no edge with a draw and a triangle wave both in progress");
      @(negedge core_clk);
    end
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    model_reset();
    input_stall_slack = 4;
    repeat (5) @(negedge core_clk);

    // Issue the read so that its address phase is taken at the first AHB edge after the release
    @(negedge ahb_clk);
    op = bus_issue(1'b0, AddressTriangleStall, 32'h0);
    @(posedge ahb_clk);
    @(negedge core_clk);
    #(core_high_ns * 0.5);
    core_rst_n = 1'b1;
    no_take_until = core_cycle + 2;
    bus_wait(op);
    if (op.rdata != snapshot_value[9])
      fail($sformatf("TRIANGLE_STALL_CYCLES read in the first AHB cycle after the core reset returns %0d, expected the last snapshot %0d",
                     op.rdata, snapshot_value[9]));
    wait_idle("after the core reset with a read");
    snapshot_check(-1);
  endtask

  // Core reset edges for the START and CONTROL sweeps. A falling edge is kept clear of the
  // core_clk edges, so that no flip-flop sees it in the same time step as its clock.
  real core_edge_ns = 0.0;

  always @(core_clk) core_edge_ns = $realtime;

  task automatic core_reset_fall();
    real next_edge = core_edge_ns + (core_clk ? core_high_ns : core_low_ns);
    if ($realtime - core_edge_ns < 0.05 || next_edge - $realtime < 0.05) #0.1;
    core_rst_n = 1'b0;
    model_reset();
    input_stall_slack = 4;
  endtask

  task automatic core_reset_rise(int cycles);
    repeat (cycles) @(negedge core_clk);
    #(core_high_ns * 0.5);
    core_rst_n = 1'b1;
    no_take_until = core_cycle + 2;
    abort_release_ns = $realtime;
  endtask

  // Bounds for an aborted START. The core has dropped the request by the time idx_ready rises
  // with the CONTROL resend, and STATUS and BIST_STATUS are at most 9 ahb_clk plus 7 core_clk
  // cycles old (Wave Packer Interface, section Registers), so BIST_STATUS reads 0 from then on.
  // A test that ran would hold idx_ready low for about 400 core cycles, which
  // start_after_reset measures against both core cycle bounds.
  localparam int AbortRiseCycles = 64;
  localparam int AbortReadyWindow = 600;
  localparam int AbortPollReads = 30;

  real abort_rise_ns = 0.0;
  real abort_release_ns = 0.0;
  real abort_stale_worst = 0.0;
  int abort_rise_worst = 0;
  int abort_cases = 0;

  // Read BIST_STATUS and STATUS in turns, back to back, from the START on. BIST_STATUS may show
  // WAITING, or RUNNING where a test could start ahead of the reset, until the status copy
  // reflects the capture of the resend. From then on, and once it has read 0 after the
  // release, it must read 0.
  task automatic abort_poll(string what, bit running_before);
    real first_ns = -1.0;
    real age_ns = 18.0 * ahb_half_ns + 7.0 * period_ns;
    real read_ns;
    bit zero = 1'b0;
    bit [31:0] value;
    string again;
    busy_train_issue(AbortPollReads, 1'b0);
    while (first_ns < 0.0) begin
      @(posedge ahb_clk);
      #0.1;
      if (bus_address == busy_train[0]) first_ns = $realtime - 0.1 + 2.0 * ahb_half_ns;
    end
    busy_train_check(what);
    if (!core_rst_n || abort_rise_ns < abort_release_ns)
      fail($sformatf("bench: %s: the BIST_STATUS reads ended before idx_ready rose after the release", what));

    // Judge each BIST_STATUS read by the time of the edge that took its address phase
    for (int i = 0; i < busy_train.size(); i += 2) begin
      value = busy_train[i].rdata;
      read_ns = first_ns + 2.0 * ahb_half_ns * i;
      if (value[31:3] != 0 || value[2] || (value[1] && !running_before))
        fail($sformatf("%s: BIST_STATUS reads %08h %0.1f ns after the release; a START written during a core reset or before CONTROL_APPLIED reads 1 again must be aborted, so RUNNING and DONE never read",
                       what, value, read_ns - abort_release_ns));
      again = "";
      if (zero) again = ", after it had read 0";
      if (value != 0 && (zero || read_ns > abort_rise_ns + age_ns))
        fail($sformatf("%s: BIST_STATUS reads %08h %0.1f ns after the release and %0.1f ns after idx_ready rose%s; an aborted START must leave no test, so BIST_STATUS reads 0 once the status copy is %0.1f ns newer than the capture of CONTROL",
                       what, value, read_ns - abort_release_ns, read_ns - abort_rise_ns, again, age_ns));
      if (value != 0 && read_ns - abort_rise_ns > abort_stale_worst) abort_stale_worst = read_ns - abort_rise_ns;
      if (value == 0 && read_ns > abort_release_ns) zero = 1'b1;
    end
  endtask

  // After the release idx_ready must rise within AbortRiseCycles and then stay 1 for
  // AbortReadyWindow core cycles, which a memory test would break
  task automatic abort_ready(string what);
    longint released = core_cycle;
    while (!idx_ready) begin
      @(negedge core_clk);
      if (core_cycle - released > AbortRiseCycles)
        fail($sformatf("%s: idx_ready still 0 %0d core cycles after the release; once the core has captured CONTROL after a core reset idx_ready must rise, and an aborted START must not hold it low",
                       what, core_cycle - released));
    end
    abort_rise_ns = $realtime;
    if (core_cycle - released > abort_rise_worst) abort_rise_worst = int'(core_cycle - released);
    released = core_cycle;
    repeat (AbortReadyWindow) begin
      @(negedge core_clk);
      if (!idx_ready)
        fail($sformatf("%s: idx_ready fell %0d core cycles after it rose with the block idle; an aborted START must never start a test",
                       what, core_cycle - released));
    end
  endtask

  // Check the state that every START case starts from
  task automatic start_case_state(string what);
    bit [31:0] value;
    if (source_queue.size() != 0 || source_draw != null || idx_valid) fail($sformatf("bench: index beat offered before %s", what));
    bus_read(AddressStatus, value);
    if (value[1:0] != 2'b11 || value[3]) fail($sformatf("bench: STATUS reads %08h before %s, expected IDLE, CONTROL_APPLIED and no memory test", value, what));
    bus_read(AddressBistStatus, value);
    if (value != 0) fail($sformatf("bench: BIST_STATUS reads %08h before %s", value, what));
  endtask

  // Check what follows an aborted START and count the case
  task automatic start_case_after(string what);
    bit [31:0] value;
    bus_read(AddressBistStatus, value);
    if (value != 0)
      fail($sformatf("%s: BIST_STATUS reads %08h %0.1f ns after the release; a START aborted by a core reset must never run a test",
                     what, value, $realtime - abort_release_ns));
    bus_read(AddressStatus, value);
    if (value[3] || value[1:0] != 2'b11)
      fail($sformatf("%s: STATUS reads %08h long after the release, expected IDLE, CONTROL_APPLIED and MEMORY_TEST_BUSY 0", what, value));
    abort_cases++;
  endtask

  // Write START at each AHB cycle of a core reset of 12 to 16 AHB cycles. The address phase of
  // the write is taken at AHB edge offset + 1 after core_rst_n falls.
  task automatic start_during_reset();
    BusOp op;
    string what;
    int hold;
    deadline_ns = $realtime + 20000.0;
    abort_stale_worst = 0.0;
    abort_rise_worst = 0;
    abort_cases = 0;
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    wait_idle("before START during a core reset");
    for (int offset = 0; offset < 12; offset++) begin
      hold = 12 + (offset * 3) % 5;
      what = $sformatf("START taken at AHB edge %0d of a core reset of %0d AHB cycles", offset + 1, hold);
      start_case_state(what);
      @(negedge ahb_clk);
      if (offset == 0) op = bus_issue(1'b1, AddressBistControl, 32'h1);
      @(posedge ahb_clk);
      #0.7;
      core_reset_fall();
      fork
        begin
          repeat (hold) @(posedge ahb_clk);
          core_reset_rise(1);
          abort_ready(what);
        end
        begin
          if (offset > 0) begin
            repeat (offset) @(negedge ahb_clk);
            op = bus_issue(1'b1, AddressBistControl, 32'h1);
          end
          bus_wait(op);
          if (op.waits != 0 || op.response)
            fail($sformatf("%s: %s, expected OKAY with no wait state", what, bus_story(op)));
          abort_poll(what, 1'b0);
        end
      join
      start_case_after(what);
    end
    note($sformatf("START during a core reset: %0d cases aborted, idx_ready 1 at most %0d core cycles after the release, BIST_STATUS nonzero at most %0.1f ns after that",
                   abort_cases, abort_rise_worst, abort_stale_worst));
  endtask

  // Write START 0 to 9 ns before a core reset of three core cycles. A START far enough ahead can
  // start a test before the reset, and the reset must abort it.
  task automatic start_before_reset();
    BusOp op;
    string what;
    real lead;
    int reached = 0;
    deadline_ns = $realtime + 25000.0;
    abort_stale_worst = 0.0;
    abort_rise_worst = 0;
    abort_cases = 0;
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    for (int step = 0; step <= 18; step++) begin
      lead = 0.1 + 0.5 * step;
      what = $sformatf("START written %0.1f ns before a core reset of 3 core cycles", lead);
      start_case_state(what);

      // Drop the reset lead ns after the edge that ends the write's data phase
      @(negedge ahb_clk);
      op = bus_issue(1'b1, AddressBistControl, 32'h1);
      for (int guard = 0; !op.done; guard++) begin
        if (guard > 8) fail("START write never completes");
        @(posedge ahb_clk);
        #0.01;
      end
      #(lead - 0.01);
      if (!idx_ready) reached++;
      core_reset_fall();
      fork
        begin
          core_reset_rise(3);
          abort_ready(what);
        end
        abort_poll(what, 1'b1);
      join
      start_case_after(what);
    end
    note($sformatf("START before a core reset: %0d leads aborted, the request had reached the core (idx_ready 0) at the fall in %0d, idx_ready 1 at most %0d core cycles after the release, BIST_STATUS nonzero at most %0.1f ns after that",
                   abort_cases, reached, abort_rise_worst, abort_stale_worst));
  endtask

  // Write a START that the core reset aborts, at AHB edge 4 of a reset of 14 AHB cycles or
  // 0.1 ns ahead of a reset of three core cycles, and read STATUS from then on. A second START
  // is written as soon as CONTROL_APPLIED reads 1 after the release, having read 0 since the
  // fall. BIST_STATUS must then show WAITING or RUNNING until DONE, and the test must pass. It
  // must hold idx_ready low for longer than AbortRiseCycles and for less than
  // AbortReadyWindow, so that the abort checks would see a test.
  task automatic start_after_reset(bit short_reset);
    BusOp op;
    bit [31:0] value;
    string trace = "";
    string what = "START once CONTROL_APPLIED reads 1 after a START during a core reset of 14 AHB cycles";
    longint low_cycles = 0;
    bit cleared = 1'b0;
    bit after;
    bit running = 1'b0;
    bit done = 1'b0;
    if (short_reset) what = "START once CONTROL_APPLIED reads 1 after a START 0.1 ns before a core reset of 3 core cycles";
    start_case_state(what);
    if (short_reset) begin
      @(negedge ahb_clk);
      op = bus_issue(1'b1, AddressBistControl, 32'h1);
      for (int guard = 0; !op.done; guard++) begin
        if (guard > 8) fail("START write never completes");
        @(posedge ahb_clk);
        #0.01;
      end
      #0.09;
    end else begin
      @(posedge ahb_clk);
      #0.7;
    end
    core_reset_fall();
    fork
      begin
        if (short_reset) core_reset_rise(3);
        else begin
          repeat (14) @(posedge ahb_clk);
          core_reset_rise(1);
        end
      end
      begin
        if (!short_reset) begin
          repeat (3) @(negedge ahb_clk);
          bus_write(AddressBistControl, 32'h1);
        end
        for (int reads = 0; ; reads++) begin
          after = core_rst_n;
          bus_read(AddressStatus, value);
          trace = {trace, $sformatf(" %0h", value[3:0])};
          if (!value[1]) cleared = 1'b1;
          if (after && cleared && value[1]) break;
          if (reads > 200) fail($sformatf("%s: STATUS.CONTROL_APPLIED does not read 0 and then 1 again across the core reset", what));
        end
      end
    join
    bus_write(AddressBistControl, 32'h1);
    note($sformatf("STATUS from the first START on:%s, second START written %0.1f ns after the release", trace, $realtime - abort_release_ns));

    // Count the core cycles with idx_ready low until DONE reads 1
    fork
      while (!done) begin
        @(negedge core_clk);
        if (!idx_ready) low_cycles++;
      end
      for (int reads = 0; !done; reads++) begin
        status_busy_read(value, what);
        if (value[1]) running = 1'b1;
        if (value[2]) done = 1'b1;
        else if (value[1:0] == 2'b00 || reads > 200)
          fail($sformatf("%s: BIST_STATUS reads %08h %0d reads after the START; a START written once CONTROL_APPLIED reads 1 after a core reset must run a test normally",
                         what, value, reads));
      end
    join
    if (!running) fail($sformatf("%s: BIST_STATUS reads %08h, but RUNNING never read 1", what, value));
    bist_expect_pass(value, what);
    note($sformatf("%s: the test passed, idx_ready low for %0d core cycles", what, low_cycles));
    if (low_cycles <= AbortRiseCycles || low_cycles >= AbortReadyWindow)
      fail($sformatf("bench: the memory test held idx_ready low for %0d core cycles, not between the %0d and %0d cycles that the abort checks assume",
                     low_cycles, AbortRiseCycles, AbortReadyWindow));
  endtask

  // Vertex limit watch for the first draw after a core reset
  int watch_vlimit = 0;
  int watch_waves = 0;
  string watch_what = "";

  always @(posedge core_clk)
    if (watch_vlimit > 0 && core_rst_n && vtx_valid && vtx_ready) begin
      if (vtx_vert_count > watch_vlimit)
        fail($sformatf("%s: vertex wave %0d of the first draw after the release has %0d vertices; the core must first run the CONTROL value held at the resend (VLIMIT %0d), never one sent before or during the reset",
                       watch_what, watch_waves, vtx_vert_count, watch_vlimit));
      if (vtx_last) watch_waves++;
    end

  // Write CONTROL twice back to back, VLIMIT 40 and then VLIMIT 20, and reset the core for a few
  // cycles 0 to 10 ns after the second write completes. The reference model keeps only the
  // second value across the reset, and an all-unique draw closes its waves at 18 vertices.
  task automatic control_pair_reset();
    BusOp second;
    bit [31:0] value;
    real delay;
    int hold;
    deadline_ns = $realtime + 10000.0;
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    for (int step = 0; step <= 20; step++) begin
      delay = 0.1 + 0.5 * step;
      hold = 3 + step % 3;
      watch_what = $sformatf("core reset of %0d core cycles %0.1f ns after two CONTROL writes", hold, delay);
      control_write(64, 64);
      wait_applied();
      limits_settled();

      // Drop the reset delay ns after the edge that ends the second write
      @(negedge ahb_clk);
      void'(bus_issue(1'b1, AddressControl, control_word(40, 64, 1'b1)));
      second = bus_issue(1'b1, AddressControl, control_word(20, 64, 1'b1), 3'd2, 2'b10, 1'b1, 0, 1'b1);
      limits_written(40, 64);
      limits_written(20, 64);
      control_value = control_word(20, 64, 1'b1);
      for (int guard = 0; !second.done; guard++) begin
        if (guard > 12) fail("CONTROL writes never complete");
        @(posedge ahb_clk);
        #0.01;
      end
      #(delay - 0.01);
      core_reset_fall();
      queue_draw(make_draw(120, PatternUnique, PartitionFull, 0, 1));
      watch_vlimit = 20;
      watch_waves = 0;
      core_reset_rise(hold);
      wait_drained(watch_what);
      watch_vlimit = 0;
      if (watch_waves != 7) fail($sformatf("bench: %s: %0d waves in the draw, expected 7", watch_what, watch_waves));
      bus_expect(AddressControl, control_value, watch_what);
      poll_until(AddressStatus, 0, 1'b1, value, watch_what);
    end
    note("two CONTROL writes before a core reset: 21 delays, every wave of the draw after the release built with VLIMIT 20");
  endtask

  // Test mode takes both resets straight from their pins. It also blocks the memory writes,
  // so no index is sent until test_mode is 0 again.
  task automatic test_mode_resets();
    BusOp op;
    longint released;
    int waited;

    note("test mode with both resets released");
    if (source_queue.size() != 0 || source_draw != null) fail("bench: index source not idle before test mode");
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    for (waited = 0; !idx_ready && waited < 8; waited++) @(negedge core_clk);
    if (!idx_ready) fail("idx_ready low while the packer is idle, before test mode");
    test_mode = 1'b1;
    for (waited = 0; !idx_ready && waited < 4; waited++) @(negedge core_clk);
    if (!idx_ready) fail("idx_ready low 4 cycles after test_mode rose with core_rst_n high");
    for (int i = 0; i < 16; i++) begin
      @(negedge core_clk);
      if (!idx_ready) fail("idx_ready fell with test_mode 1 and core_rst_n high");
    end
    op = bus_issue(1'b0, AddressId, 32'h0);
    bus_wait(op);
    if (op.waits != 0 || op.response || op.rdata != id_value)
      fail($sformatf("read of ID with test_mode 1: %s, data %08h, expected OKAY with no wait state and %08h",
                     bus_story(op), op.rdata, id_value));

    // Hold the AHB reset pin low, then read in the first cycle after it rises
    note("AHB reset in test mode");
    ahb_reset_assert();
    for (int i = 0; i < 4; i++) begin
      @(negedge ahb_clk);
      if (!ahb_hreadyout) fail("ahb_hreadyout low while idle with test_mode 1 and ahb_rst_n low");
    end
    op = bus_issue(1'b0, AddressId, 32'h0);
    @(posedge ahb_clk);
    #1.0;
    ahb_rst_n = 1'b1;
    bus_wait(op);
    if (op.waits != 0 || op.response || op.rdata != id_value)
      fail($sformatf("read of ID taken one cycle after ahb_rst_n rose with test_mode 1: %s, data %08h, expected OKAY with no wait state and %08h",
                     bus_story(op), op.rdata, id_value));
    bus_expect(AddressControl, ControlReset, "CONTROL after an AHB reset in test mode");

    // Hold the core reset pin low
    note("core reset in test mode");
    @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b0;
    model_reset();
    input_stall_slack = 4;
    #0.05;
    if (idx_ready || vtx_valid || tri_valid)
      fail($sformatf("idx_ready %0d vtx_valid %0d tri_valid %0d just after core_rst_n fell with test_mode 1", idx_ready, vtx_valid, tri_valid));
    for (int i = 0; i < 6; i++) begin
      @(negedge core_clk);
      if (idx_ready) fail("idx_ready high while core_rst_n is low with test_mode 1");
    end
    #(core_high_ns * 0.5);
    core_rst_n = 1'b1;
    released = core_cycle;
    for (waited = 0; !idx_ready && waited < 300; waited++) @(negedge core_clk);
    if (idx_ready) note($sformatf("idx_ready rose %0d cycles after core_rst_n with test_mode 1", core_cycle - released));
    else note("idx_ready still low 300 cycles after core_rst_n rose with test_mode 1");

    // Return to functional use through a normal core reset
    note("test mode off, normal core reset");
    repeat (4) @(negedge ahb_clk);
    test_mode = 1'b0;
    core_cycles(4);
    core_reset_pulse(4, 0.5);
    set_limits(24, 8);
    set_ready(0, ReadyRandom, 80);
    set_ready(1, ReadyRandom, 80);
    random_traffic(3, 40, 120);
    wait_idle("after test mode");
    snapshot_check(-1);
  endtask

  task automatic test_reset_ahb();
    bit [31:0] value;
    BusOp op;
    longint earlier_count;
    int running;
    make_pool(30);
    set_limits(48, 16);
    set_ready(0, ReadyRandom, 80);
    set_ready(1, ReadyRandom, 80);
    random_traffic(4, 40, 100);
    wait_idle("before the AHB reset");
    snapshot_check(-1);

    note("AHB reset in mid traffic with a write in the first cycle after it");
    random_traffic(10, 80, 200);
    core_cycles(150);
    earlier_count = beats_taken + waves_checked;
    ahb_reset_assert();
    @(negedge ahb_clk);
    op = bus_issue(1'b1, AddressControl, control_word(20, 6, 1'b1));
    bus_wait(op);
    repeat (6) @(negedge ahb_clk);
    op = bus_issue(1'b1, AddressControl, control_word(32, 10, 1'b1));
    @(posedge ahb_clk);
    #1.0;
    ahb_rst_n = 1'b1;
    bus_wait(op);

    // Expect one or two reset wait states, then the checking one, all with OKAY
    if (op.waits < 2 || op.waits > 3 || op.response || op.wait_response.sum() with (int'(item)) != 0)
      fail($sformatf("write in the first cycle after the AHB reset: %s, expected OKAY after one or two reset wait states and one checking wait state",
                     bus_story(op)));
    note($sformatf("write in the first cycle after release took %0d wait states", op.waits));
    control_value = control_word(32, 10, 1'b1);
    limits_written(32, 10);
    if (beats_taken + waves_checked == earlier_count) fail("index and output traffic stopped during the AHB reset");
    bus_expect(AddressControl, control_value, "CONTROL written in the first cycle after the AHB reset");
    bus_expect(AddressSnapshot, 32'h0, "SNAPSHOT after an AHB reset");
    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter register after an AHB reset");
    bus_expect(AddressId, id_value, "ID after an AHB reset");
    settle_limits();
    random_traffic(4, 60, 150);
    wait_idle("traffic after the first AHB reset");
    ahb_reset_counters();

    note("AHB reset alone ignores transfers and restores CONTROL");
    set_limits(40, 30);
    random_traffic(6, 80, 200);
    core_cycles(100);
    ahb_reset_assert();
    @(negedge ahb_clk);
    op = bus_issue(1'b1, AddressControl, control_word(10, 4, 1'b1));
    bus_wait(op);
    repeat (4) @(negedge ahb_clk);
    ahb_reset_release();
    repeat (8) @(negedge ahb_clk);
    bus_expect(AddressControl, ControlReset, "CONTROL after an AHB reset with a write during it");
    settle_limits();
    random_traffic(4, 80, 200);
    wait_idle("traffic with the reset limits");

    note("AHB reset during a CONTROL update");
    set_limits(30, 9);
    random_traffic(6, 80, 200);
    core_cycles(120);
    op = bus_issue(1'b1, AddressControl, control_word(20, 6, 1'b1));
    bus_wait(op);
    limits_written(20, 6);
    #0.2;
    ahb_rst_n = 1'b0;
    control_value = ControlReset;
    limits_written(64, 64);
    repeat (3) @(negedge ahb_clk);
    ahb_reset_release();
    repeat (8) @(negedge ahb_clk);
    bus_expect(AddressControl, ControlReset, "CONTROL after an AHB reset racing a write");
    settle_limits();
    random_traffic(4, 80, 200);
    wait_idle("traffic after the raced write");

    note("AHB reset abandons a snapshot");
    bus_write(AddressSnapshot, 32'h1);
    ahb_reset_assert();
    repeat (3) @(negedge ahb_clk);
    ahb_reset_release();
    repeat (40) @(negedge ahb_clk);
    bus_expect(AddressSnapshot, 32'h0, "SNAPSHOT after an abandoned request");
    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter register after an abandoned snapshot");
    settle_limits();
    snapshot_check(-1);

    note("AHB reset during a memory test");
    bus_write(AddressBistControl, 32'h1);
    poll_until(AddressBistStatus, 1, 1'b1, value, "memory test start");
    ahb_reset_busy(1'b0);
    running = busy_seen[1];
    bist_wait_done(value, 1'b1);
    bist_expect_pass(value, "memory test across an AHB reset");
    if (busy_seen[1] == running)
      fail("no STATUS read between BIST_STATUS reads of RUNNING after the AHB reset, so MEMORY_TEST_BUSY 1 was not seen again");
    settle_limits();
    random_traffic(4, 60, 160);
    wait_idle("traffic after the memory test");
    snapshot_check(-1);

    note("both resets during a memory test");
    bus_write(AddressBistControl, 32'h1);
    poll_until(AddressBistStatus, 1, 1'b1, value, "memory test start");
    ahb_reset_busy(1'b1);
    bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS after both resets during the memory test");
    settle_limits();
    random_traffic(3, 60, 160);
    wait_idle("traffic after both resets");
    snapshot_check(-1);

    note("STATUS after an AHB reset across clock ratios and alignments");
    status_copy_sweep();
    snapshot_check(-1);
  endtask

  // Reset the AHB side, alone or with the core, while the memory test runs. The STATUS read taken
  // in the first AHB cycle after the release must give MEMORY_TEST_BUSY 0, because the reset
  // clears the status copy. BIST_STATUS and STATUS reads follow in turns.
  task automatic ahb_reset_busy(bit with_core);
    string what = with_core ? "both resets" : "an AHB reset";
    bit [31:0] value;
    BusOp op;
    status_busy_read(value, "STATUS while the memory test runs");
    if (value[2:0] != 3'b010) fail($sformatf("bench: BIST_STATUS reads %08h before %s, the memory test is not running", value, what));
    if (with_core) begin
      @(posedge core_clk);
      #(period_ns * 0.4);
      core_rst_n = 1'b0;
      model_reset();
      input_stall_slack = 4;
    end
    ahb_reset_assert();
    repeat (3) @(negedge ahb_clk);
    busy_train_issue(12, 1'b1);
    @(posedge ahb_clk);
    if (with_core) begin
      @(negedge core_clk);
      #(core_high_ns * 0.5);
      core_rst_n = 1'b1;
      no_take_until = core_cycle + 2;
    end else #1.0;
    ahb_rst_n = 1'b1;
    busy_train_check($sformatf("STATUS after %s during the memory test", what));
    op = busy_train[0];
    if (op.waits > 2 || op.response || op.rdata[31:3] != 0)
      fail($sformatf("STATUS read in the first AHB cycle after %s during the memory test: %s, data %08h, expected OKAY and MEMORY_TEST_BUSY 0",
                     what, bus_story(op), op.rdata));
    if (with_core && (busy_train[$ - 1].rdata[3] || busy_train[$].rdata != 0))
      fail($sformatf("STATUS reads %08h and BIST_STATUS %08h at the end of 12 STATUS reads after both resets, expected no memory test",
                     busy_train[$ - 1].rdata, busy_train[$].rdata));
    note($sformatf("%s during the memory test: first STATUS read %08h after %0d wait states, last BIST_STATUS read %08h",
                   what, op.rdata, op.waits, busy_train[$].rdata));
  endtask

  // Load a snapshot, then reset the AHB side alone under traffic with a read of
  // TRIANGLE_STALL_CYCLES in the first cycle after the release. The counter registers must read
  // 0 from then on until the next snapshot, which finds the counts that ran on meanwhile.
  task automatic ahb_reset_counters();
    BusOp op;
    note("counter registers from an AHB reset to the next snapshot");
    snapshot_check(-1);
    if (snapshot_value[9] == 0 || snapshot_value[7] == 0) fail("bench: no stall counted before the AHB reset, so reads of 0 prove nothing");
    set_ready(0, ReadyRandom, 70);
    set_ready(1, ReadyRandom, 50);
    random_traffic(6, 80, 200);
    core_cycles(120);
    ahb_reset_assert();
    repeat (3) @(negedge ahb_clk);
    op = bus_issue(1'b0, AddressTriangleStall, 32'h0);
    @(posedge ahb_clk);
    #1.0;
    ahb_rst_n = 1'b1;
    bus_wait(op);
    if (op.waits < 1 || op.waits > 2 || op.response || op.wait_response.sum() with (int'(item)) != 0 || op.rdata != 0)
      fail($sformatf("read of TRIANGLE_STALL_CYCLES in the first cycle after the AHB reset: %s, data %0d, expected OKAY after one or two wait states and 0",
                     bus_story(op), op.rdata));
    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter register right after an AHB reset under traffic");
    settle_limits();
    set_ready(0, ReadyRandom, 80);
    set_ready(1, ReadyRandom, 80);
    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter register after an AHB reset, before the next snapshot");
    snapshot_check(-1);
  endtask

  // A draw is open when the AHB reset falls and ends while it is held, so the status held in
  // the core still says DRAW_OPEN. After the release STATUS must read its reset value or the
  // core state, never that old word, also in the AHB cycles before the first copy arrives. The
  // clock ratio and the alignment of ahb_clk to core_clk move the first copy request against
  // the core edges that synchronize it.
  task automatic status_copy_sweep();
    real half[3] = '{1.111, 1.25, 1.389};
    real lead[3] = '{0.1, 0.4, 0.7};
    Draw d;
    BusOp read[$];
    bit [31:0] value;
    bit [31:0] status;
    set_limits(64, 64);
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    foreach (half[r]) begin
      foreach (lead[p]) begin
        ahb_half_ns = half[r];
        d = make_draw(120, PatternMixed, PartitionFull, 0, 1);
        d.gap[2] = 150;
        queue_draw(d);
        wait_source_at(d, 2);
        poll_until(AddressStatus, 2, 1'b1, value, "DRAW_OPEN before the AHB reset");

        // Finish the draw under the reset, then release on an aligned edge
        ahb_reset_assert();
        wait_source_done(d);
        wait_drained("draw ended under the AHB reset");
        core_cycles(200);
        ahb_lead_ns = lead[p] * period_ns;
        while (ahb_lead_ns >= 0.0) @(negedge ahb_clk);
        ahb_reset_release();

        // Read STATUS in every AHB cycle from the release on
        read.delete();
        for (int i = 0; i < 16; i++) read.push_back(bus_issue(1'b0, AddressStatus, 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1));
        bus_wait(read[$]);
        foreach (read[i]) begin
          status = read[i].rdata;
          if (status[2] || status[31:3] != 0)
            fail($sformatf("STATUS read %0d after the AHB reset reads %08h, expected DRAW_OPEN 0 because the draw ended over 200 core cycles before the release (AHB period %0.3f ns, lead %0.3f ns)",
                           i, status, 2.0 * half[r], lead[p] * period_ns));
        end
        if (!status[0]) fail($sformatf("STATUS reads %08h 16 AHB cycles after the AHB reset, IDLE is not set", status));
        settle_limits();
      end
      note($sformatf("status copy after the AHB reset checked at AHB period %0.3f ns and %0d alignments", 2.0 * half[r], $size(lead)));
    end
    ahb_half_ns = 1.25;
    repeat (8) @(negedge ahb_clk);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] earlier_count[10];
    bit [31:0] after[10];
    BusOp op;
    BusOp second;
    Draw first_draw;
    Draw next_draw;
    bit [11:0] unmapped[6] = '{12'h018, 12'h01C, 12'h048, 12'h100, 12'h7FC, 12'hFFC};

    note("reset values");
    bus_read(AddressId, value);
    check_id(value, "ID");
    if (value != id_value) fail($sformatf("ID reads %08h, at start-up %08h", value, id_value));
    bus_expect(AddressControl, ControlReset, "CONTROL at reset");
    bus_read(AddressStatus, value);
    if (value[2:0] != 3'b011 || value[31:3] != 0) fail($sformatf("STATUS at reset reads %08h, expected IDLE and CONTROL_APPLIED", value));
    bus_expect(AddressBistControl, 32'h0, "BIST_CONTROL");
    bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS at reset");
    bus_expect(AddressSnapshot, 32'h0, "SNAPSHOT at reset");
    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter at reset");
    for (int i = 0; i < 6; i++) bus_expect(unmapped[i], 32'h0, "unmapped address");

    note("address and size decoding");
    bus_expect(12'h001, id_value, "ID at byte offset 1");
    bus_expect(12'h003, id_value, "ID at byte offset 3");
    op = bus_issue(1'b0, AddressId, 0, 3'd0);
    bus_wait(op);
    if (op.rdata != id_value || op.response) fail("byte-sized read of ID");
    bus_write(AddressId, 32'hFFFF_FFFF);
    bus_expect(AddressId, id_value, "ID after a write");
    for (int i = 0; i < 6; i++) bus_write(unmapped[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 6; i++) bus_expect(unmapped[i], 32'h0, "unmapped address after a write");
    bus_expect(AddressControl, ControlReset, "CONTROL after unmapped writes");
    bus_write(AddressBistControl, 32'h0);
    bus_write(AddressStatus, 32'hFFFF_FFFF);
    bus_write(AddressBistStatus, 32'hFFFF_FFFF);
    for (int i = 0; i < 10; i++) bus_write(AddressCounters + 12'(4 * i), 32'hFFFF_FFFF);
    repeat (20) @(negedge ahb_clk);
    bus_read(AddressStatus, value);
    if (value[31:3] != 0) fail($sformatf("STATUS reads %08h after writes of ones, expected bits 31:3 to read 0", value));
    bus_expect(AddressBistStatus, 32'h0, "BIST_STATUS after writes of 0 to BIST_CONTROL");
    for (int i = 0; i < 10; i++) bus_expect(AddressCounters + 12'(4 * i), 32'h0, "counter after a write");

    note("CONTROL fields");
    bus_write(AddressControl, 32'hFFA0_B0FF);
    control_value = 32'h0020_3001;
    limits_written(48, 32);
    bus_expect(AddressControl, control_value, "CONTROL with unused bits set");
    op = bus_issue(1'b1, AddressControl, control_word(50, 40, 1'b1), 3'd0);
    bus_wait(op);
    if (op.response) fail("byte-sized CONTROL write got ERROR");
    control_value = control_word(50, 40, 1'b1);
    limits_written(50, 40);
    bus_expect(AddressControl, control_value, "CONTROL after a byte-sized write");
    control_write_bad(5, 40);
    control_write_bad(50, 1);
    control_write_bad(65, 65);

    note("transfers that are not taken");
    op = bus_issue(1'b1, AddressControl, control_word(30, 30, 1'b1), 3'd2, 2'b00, 1'b1);
    bus_wait(op);
    op = bus_issue(1'b1, AddressControl, control_word(30, 30, 1'b1), 3'd2, 2'b01, 1'b1);
    bus_wait(op);
    op = bus_issue(1'b1, AddressControl, control_word(30, 30, 1'b1), 3'd2, 2'b10, 1'b0);
    bus_wait(op);
    bus_expect(AddressControl, control_value, "CONTROL after IDLE, BUSY and unselected writes");

    note("sequential, stretched and pipelined transfers");
    op = bus_issue(1'b1, AddressControl, control_word(44, 22, 1'b1), 3'd2, 2'b11);
    bus_wait(op);
    control_value = control_word(44, 22, 1'b1);
    limits_written(44, 22);
    bus_expect(AddressControl, control_value, "CONTROL after a SEQ write");
    op = bus_issue(1'b1, AddressControl, control_word(46, 23, 1'b1), 3'd2, 2'b10, 1'b1, 3);
    bus_wait(op);
    control_value = control_word(46, 23, 1'b1);
    limits_written(46, 23);
    bus_expect(AddressControl, control_value, "CONTROL after a write held by a low HREADY");
    op = bus_issue(1'b1, AddressControl, control_word(62, 31, 1'b1));
    second = bus_issue(1'b0, AddressControl, 0, 3'd2, 2'b10, 1'b1, 0, 1'b1);
    bus_wait(second);
    control_value = control_word(62, 31, 1'b1);
    limits_written(62, 31);
    if (second.rdata != control_value) fail($sformatf("read right behind a CONTROL write returns %08h, expected %08h", second.rdata, control_value));
    op = bus_issue(1'b0, AddressId, 0);
    second = bus_issue(1'b0, AddressControl, 0, 3'd2, 2'b10, 1'b1, 0, 1'b1);
    bus_wait(second);
    if (op.rdata != id_value || second.rdata != control_value) fail("back-to-back reads of ID and CONTROL");
    settle_limits();

    note("STATUS while a draw is open");
    make_pool(20);
    set_ready(0, ReadyRandom, 70);
    set_ready(1, ReadyRandom, 70);
    first_draw = make_draw(120, PatternMixed, PartitionFull, 0, 1);
    first_draw.gap[2] = 150;
    next_draw = make_draw(90, PatternMixed, PartitionRandom, 0, 1);
    next_draw.gap[0] = 0;
    queue_draw(first_draw);
    queue_draw(next_draw);
    wait_source_at(first_draw, 2);
    core_cycles(50);
    bus_read(AddressStatus, value);
    if (value[2:0] != 3'b110) fail($sformatf("STATUS reads %08h with a draw open, expected DRAW_OPEN and CONTROL_APPLIED only", value));

    note("ENABLE cleared while a draw is open");
    control_write(62, 31, 1'b0);
    wait_source_done(first_draw);
    block_input = 1'b1;
    block_reason = "ENABLE is 0";
    core_cycles(200);
    bus_read(AddressStatus, value);
    if (value[2]) fail($sformatf("STATUS reads %08h with input stopped, DRAW_OPEN is set", value));
    if (source_draw != next_draw || next_draw.taken[0] >= 0) fail("the next draw did not wait for ENABLE");
    op = bus_issue(1'b1, AddressControl, control_word(62, 31, 1'b1));
    bus_wait(op);
    block_input = 1'b0;
    control_value = control_word(62, 31, 1'b1);
    wait_idle("after ENABLE returns");

    note("ENABLE cleared while no draw is open");
    control_write(62, 31, 1'b0);
    wait_applied();
    block_input = 1'b1;
    block_reason = "ENABLE is 0";
    next_draw = make_draw(40, PatternMixed, PartitionRandom, 0, 1);
    queue_draw(next_draw);
    core_cycles(100);
    if (next_draw.taken[0] >= 0) fail("a draw started while ENABLE is 0");
    op = bus_issue(1'b1, AddressControl, control_word(62, 31, 1'b1));
    bus_wait(op);
    block_input = 1'b0;
    control_value = control_word(62, 31, 1'b1);
    wait_idle("after ENABLE returns");

    note("counters");
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    for (int i = 0; i < 6; i++) begin
      first_draw = make_draw($urandom_range(150, 300), (i % 2 == 0) ? PatternUnique : PatternMixed, PartitionFull, 0, 1);
      first_draw.gap[0] = $urandom_range(20, 40);
      queue_draw(first_draw);
    end
    wait_idle("counter traffic");
    snapshot_check(-1);
    for (int i = 0; i < 10; i++) bus_read(AddressCounters + 12'(4 * i), earlier_count[i]);
    set_ready(0, ReadyRandom, 60);
    set_ready(1, ReadyRandom, 60);
    random_traffic(3, 40, 100);
    wait_idle("more traffic");
    for (int i = 0; i < 10; i++) begin
      bus_read(AddressCounters + 12'(4 * i), after[i]);
      if (after[i] != earlier_count[i]) fail("counter registers changed without a new snapshot");
    end

    note("counter reads while SNAPSHOT.BUSY is 1");
    snapshot_busy_reads(earlier_count);
    snapshot_check(-1);
  endtask

  // Request a snapshot and read counters in the AHB cycles right behind the request. The
  // SNAPSHOT read that follows them must still see BUSY, so that every read falls within it.
  task automatic snapshot_busy_reads(bit [31:0] previous[10]);
    int order[3] = '{9, 7, 0};
    BusOp read[3];
    BusOp busy;
    BusOp request;
    bit [31:0] status;
    if (32'(expect_triangle_stall) == previous[9] || 32'(expect_output_stall) == previous[7] || 32'(expect_triangles) == previous[0])
      fail("bench: the counters read behind the request did not move since the previous snapshot");
    request = bus_issue(1'b1, AddressSnapshot, $urandom);
    foreach (order[k]) read[k] = bus_issue(1'b0, AddressCounters + 12'(4 * order[k]), 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1);
    busy = bus_issue(1'b0, AddressSnapshot, 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1);
    bus_wait(busy);
    if (!busy.rdata[0]) fail("SNAPSHOT.BUSY reads 0 in the fourth AHB cycle behind the request, so the counter reads cannot be judged");
    foreach (order[k])
      if (read[k].rdata != previous[order[k]])
        fail($sformatf("counter register %03h reads %0d while SNAPSHOT.BUSY is 1, expected the previous snapshot %0d",
                       read[k].address, read[k].rdata, previous[order[k]]));
    note($sformatf("TRIANGLE_STALL_CYCLES %0d, OUTPUT_STALL_CYCLES %0d and TRIANGLES_IN %0d read while BUSY",
                   read[0].rdata, read[1].rdata, read[2].rdata));
    poll_until(AddressSnapshot, 0, 1'b0, status, "snapshot after reads while BUSY");
  endtask

  task automatic test_bist();
    bit [31:0] value;
    Draw open_draw;
    Draw later_draw;
    BusOp status;
    BusOp bist;
    set_limits(64, 8);
    make_pool(20);

    note("memory test requested while waves wait and a draw is open");
    set_ready(0, ReadyHeld);
    set_ready(1, ReadyHeld);
    random_traffic(1, 10, 20);
    open_draw = make_draw(240, PatternMixed, PartitionFull, 0, 1);
    open_draw.gap[6] = 120;
    later_draw = make_draw(120, PatternMixed, PartitionRandom, 0, 1);
    later_draw.gap[0] = 0;
    queue_draw(open_draw);
    queue_draw(later_draw);
    wait_source_at(open_draw, 6);
    core_cycles(20);

    // STATUS and BIST_STATUS in the two transfers right behind the request
    void'(bus_issue(1'b1, AddressBistControl, 32'h1));
    status = bus_issue(1'b0, AddressStatus, 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1);
    bist = bus_issue(1'b0, AddressBistStatus, 32'h0, 3'd2, 2'b10, 1'b1, 0, 1'b1);
    bus_wait(bist);
    if (!status.rdata[3] || status.rdata[31:4] != 0 || bist.rdata[2:0] != 3'b001)
      fail($sformatf("STATUS reads %08h and BIST_STATUS %08h right behind the memory test request, expected MEMORY_TEST_BUSY and WAITING",
                     status.rdata, bist.rdata));
    bus_expect(AddressBistControl, 32'h0, "BIST_CONTROL read");
    repeat (10) @(negedge ahb_clk);
    bus_read(AddressBistStatus, value);
    if (value[2:0] != 3'b001) fail($sformatf("BIST_STATUS reads %08h during the request, expected WAITING", value));
    busy_train_issue(8, 1'b0);
    busy_train_check("STATUS while the memory test waits");
    core_cycles(200);
    set_ready(0, ReadyRandom, 70);
    set_ready(1, ReadyRandom, 70);
    wait_source_done(open_draw);
    block_input = 1'b1;
    block_reason = "memory test requested";
    io_log_on = 1'b1;
    io_cycles.delete();
    bist_first_running = -1;
    forever begin
      status_busy_read(value, "STATUS during the memory test");
      if (value[1]) begin
        if (bist_first_running < 0) bist_first_running = core_cycle;
        bist_last_running = core_cycle;
        block_input = 1'b0;
      end
      if (value[2]) break;
      if (core_cycle - open_draw.taken[open_draw.taken.size() - 1] > 20000) fail("memory test never finishes");
    end
    bist_expect_pass(value, "memory test after waves drained");
    if (bist_first_running < 0) fail("BIST_STATUS.RUNNING never read 1");
    busy_train_issue(4, 1'b0);
    busy_train_check("STATUS after the memory test");
    note($sformatf("MEMORY_TEST_BUSY checked in %0d STATUS reads while waiting, %0d while running and %0d with no test",
                   busy_seen[0], busy_seen[1], busy_seen[2]));
    if (busy_seen[0] < 8 || busy_seen[1] < 8 || busy_seen[2] < 4)
      fail("bench: too few STATUS reads between equal BIST_STATUS reads while the test waited, ran and had ended");
    foreach (io_cycles[i])
      if (io_cycles[i] >= bist_first_running && io_cycles[i] <= bist_last_running - 30)
        fail($sformatf("transfer at core cycle %0d while the memory test ran (RUNNING read at %0d and %0d)",
                       io_cycles[i], bist_first_running, bist_last_running));
    io_log_on = 1'b0;
    block_input = 1'b0;
    note($sformatf("memory test passed, RUNNING seen from cycle %0d to %0d", bist_first_running, bist_last_running));
    wait_idle("traffic after the memory test");

    note("memory test while idle");
    bus_write(AddressBistControl, 32'hFFFF_FFFF);
    bist_wait_done(value, 1'b0);
    bist_expect_pass(value, "memory test while idle");

    note("memory test requested between back-to-back draws");
    set_ready(0, ReadyAlways);
    set_ready(1, ReadyAlways);
    for (int i = 0; i < 6; i++) queue_draw(make_draw($urandom_range(30, 90), PatternMixed, PartitionFull, 0, 1));
    core_cycles(30);
    bus_write(AddressBistControl, 32'h1);
    bist_wait_done(value, 1'b0);
    bist_expect_pass(value, "memory test between draws");
    wait_idle("draws around the memory test");
    snapshot_check(-1);
  endtask

  task automatic test_random();
    int v;
    int t;
    bit [31:0] value[10];
    for (int phase = 0; phase < 8; phase++) begin
      v = ($urandom_range(0, 2) == 0) ? 64 : $urandom_range(6, 64);
      t = ($urandom_range(0, 2) == 0) ? 64 : $urandom_range(2, 64);
      set_limits(v, t);
      make_pool($urandom_range(8, 60));
      set_ready(0, $urandom_range(0, 2), $urandom_range(30, 100), $urandom_range(1, 8), $urandom_range(1, 20));
      set_ready(1, $urandom_range(0, 2), $urandom_range(30, 100), $urandom_range(1, 8), $urandom_range(1, 20));
      random_traffic(5, 1, 160);
      core_cycles($urandom_range(20, 200));
      if (phase % 2 == 1) control_write($urandom_range(6, 64), $urandom_range(2, 64));
      if (phase % 3 == 2) snapshot_read(value);
      random_traffic(3, 1, 100);
      wait_idle($sformatf("random phase %0d", phase));
    end
    snapshot_check(-1);
  endtask

  // Test sequence
  initial begin
    int default_seed;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": default_seed = 11;
      "latency": default_seed = 12;
      "reuse": default_seed = 13;
      "backpressure": default_seed = 14;
      "small_limits": default_seed = 15;
      "short_draws": default_seed = 16;
      "reset_core": default_seed = 17;
      "reset_ahb": default_seed = 18;
      "registers": default_seed = 19;
      "bist": default_seed = 20;
      "patterns": default_seed = 22;
      default: default_seed = 21;
    endcase
    if (!$value$plusargs("seed=%d", seed)) seed = default_seed;
    if ($value$plusargs("id_version=%h", id_version)) $display("wave_packer_tb: expecting ID.VERSION %02h", id_version);
    trace_bus = $test$plusargs("trace_bus");
    void'($urandom(seed));
    index_salt = $urandom;
    $display("wave_packer_tb: test %s, seed %0d", test_name, seed);
    start_up();

    // Run each test in a process of its own. Called directly, Verilator
    // inlines every test into one function whose C++ build takes 20 minutes.
    case (test_name)
      "workload": fork test_workload(); join
      "latency": fork test_latency(); join
      "reuse": fork test_reuse(); join
      "backpressure": fork test_backpressure(); join
      "small_limits": fork test_small_limits(); join
      "short_draws": fork test_short_draws(); join
      "reset_core": fork test_reset_core(); join
      "reset_ahb": fork test_reset_ahb(); join
      "registers": fork test_registers(); join
      "bist": fork test_bist(); join
      "random": fork test_random(); join
      "patterns": fork test_patterns(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle("end");
    note($sformatf("%0d waves, %0d index beats, %0d draws checked", waves_checked, beats_taken, draws_sent));
    $display("BENCH PASS");
    $finish;
  end

endmodule
