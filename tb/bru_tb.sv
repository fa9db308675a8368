`timescale 1ns/1ps

module bru_tb;

  import bru_model_pkg::*;
  import bru_bench_pkg::*;

  localparam int TILES_MAX = 32;
  localparam logic [15:0] PLACEHOLDER = 16'hC35A;

  // Cycles that the core is allowed to take to show a port event in STATUS or to halt.
  localparam int CORE_LATENCY = 8;

  // CLOCKS
  real    clk_period_ns;
  real    ring_period_ns;
  int     clk_high_ps;
  int     clk_low_ps;
  logic   clk;
  logic   ring_clk;
  longint cycle;
  longint ring_cycle;
  int     seed;
  string  test;
  bit     verbose;

  // DUT PORTS
  logic         rst_n;
  logic [31:0]  guide_tdata;
  logic         guide_tvalid;
  logic         guide_tready;
  logic         guide_tlast;
  logic [127:0] layer_tdata;
  logic         layer_tvalid;
  logic         layer_tready;
  logic         layer_tlast;
  logic [31:0]  out_tdata;
  logic         out_tvalid;
  logic         out_tready;
  logic         out_tlast;
  logic         ring_rst_n;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hayward_bru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .guide_tdata    (guide_tdata),
    .guide_tvalid   (guide_tvalid),
    .guide_tready   (guide_tready),
    .guide_tlast    (guide_tlast),
    .layer_tdata    (layer_tdata),
    .layer_tvalid   (layer_tvalid),
    .layer_tready   (layer_tready),
    .layer_tlast    (layer_tlast),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tlast      (out_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d ring %0d: %s", cycle, ring_cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // STATUS HISTORY
  status_history history;
  ring_traffic   ring;
  config_writer  setup;

  function automatic int history_push(int field, real t_lo, real t_hi, int value);
    return history.push(field, t_lo, t_hi, value);
  endfunction

  function automatic real core_latency_ns();
    return CORE_LATENCY * clk_period_ns;
  endfunction

  // RING DRIVER
  ring_word_t ring_driven;
  ring_word_t ring_expected;
  bit         ring_expected_known;

  always @(negedge ring_clk) begin
    ring_driven = ring.next($realtime);
    ring_in_data = ring_driven.data;
    ring_in_valid = ring_driven.valid;
  end

  function automatic void ring_idle(int count);
    ring.idle(count);
  endfunction

  function automatic int ring_packet(logic [15:0] header, logic [15:0] address, logic [15:0] data [$],
                                     bit status_read = 1'b0, int idle = 1);
    return ring.packet(header, address, data, status_read, idle);
  endfunction

  function automatic bit packet_done(int id);
    return ring.done(id);
  endfunction

  task automatic ring_drain();
    while (ring.words.size() > 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  // RING MONITOR
  // Every word comes out one ring_clk later, except the placeholder of a status read for this block.
  bit ring_check_on;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_check_on && ring_expected_known) begin
      if (ring_out_valid !== ring_expected.valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expected.valid));
      end else if (ring_expected.valid && ring_expected.placeholder) begin
        ring.take_reply(ring_expected.packet, ring_out_data, $realtime);
      end else if (ring_expected.valid && ring_out_data !== ring_expected.data) begin
        fail($sformatf("ring_out_data %h, expected %h forwarded", ring_out_data, ring_expected.data));
      end
    end
    ring_expected = ring_driven;
    ring_expected_known = 1'b1;
  end

  // CONFIGURATION WRITES
  function automatic void weight_write(int address, int words, bit drop = 1'b0, int idle = 1, int extra = 0,
                                      int kept = -1);
    setup.weight_write(address, words, drop, idle, extra, kept);
  endfunction

  function automatic void param_write(int entry, int entries, bit drop = 1'b0, int idle = 1, int extra = 0,
                                     int kept = -1);
    setup.param_write(entry, entries, drop, idle, extra, kept);
  endfunction

  function automatic void control_write(logic [15:0] value, bit drop = 1'b0, int idle = 1);
    void'(setup.control_write(value, drop, idle));
  endfunction

  task automatic wait_landed();
    while (setup.pending.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic set_enable(bit enable);
    control_write({15'd0, enable});
    wait_landed();
  endtask

  // STATUS READ
  // Returns the reply, and checks it against the history unless told not to.
  task automatic status_read(output logic [15:0] reply, input bit check = 1'b1);
    logic [15:0] data [$];
    int id;
    real t;
    data.push_back(PLACEHOLDER);
    id = ring_packet({4'hB, 4'h4, 8'd1}, 16'h0000, data, 1'b1);
    while (!ring.reply_seen[id % PACKETS]) begin
      @(posedge ring_clk);
    end
    reply = ring.reply[id % PACKETS];
    t = ring.reply_time[id % PACKETS];
    if (check) begin
      check_status(reply, t);
    end
  endtask

  function automatic void check_status(logic [15:0] reply, real t);
    real a;
    a = t - 13.0 * ring_period_ns;
    for (int f = 0; f < 8; f++) begin
      if (f != F_BUSY && !history.allows(f, a, t, int'(reply[f]))) begin
        fail($sformatf("STATUS %h: bit %0d reads %b, not a value of the sampling window", reply, f, reply[f]));
        if (verbose) history.dump(f, a, t);
      end
    end
    if (!history.allows(F_TILES, a, t, int'(reply[15:8]))) begin
      fail($sformatf("STATUS %h: TILES reads %0d, not a value of the sampling window", reply, reply[15:8]));
      if (verbose) history.dump(F_TILES, a, t);
    end
  endfunction

  // The status sample may be 12 ring cycles old, so the state must have held that long.
  task automatic expect_busy(bit value);
    logic [15:0] reply;
    wait_ring(14);
    status_read(reply);
    if (reply[F_BUSY] !== value) begin
      fail($sformatf("STATUS %h: BUSY is %b, expected %b", reply, reply[F_BUSY], value));
    end
  endtask

  // RESETS
  real core_reset_fall;
  real core_reset_rise;
  real ring_reset_fall;
  real ring_reset_rise;

  function automatic real core_reset_min_ns();
    real by_core;
    real by_ring;
    by_core = 32.0 * clk_period_ns;
    by_ring = 4.0 * ring_period_ns;
    return (by_core > by_ring) ? by_core : by_ring;
  endfunction

  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    core_reset_rise = NEVER;
    #(length_ns);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  task automatic ring_reset(real length_ns);
    ring_rst_n = 1'b0;
    ring_reset_fall = $realtime;
    ring_reset_rise = NEVER;
    void'(history_push(F_RING_DROPPED, $realtime, $realtime + 3.0 * ring_period_ns, 0));
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_reset_rise = $realtime;
  endtask

  // Both resets fall together; each rises after its own length.
  task automatic both_resets(real core_ns, real ring_ns);
    void'(history_push(F_RING_DROPPED, $realtime, $realtime + 3.0 * ring_period_ns, 0));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_fall = $realtime;
    ring_reset_fall = $realtime;
    core_reset_rise = NEVER;
    ring_reset_rise = NEVER;
    if (core_ns < ring_ns) begin
      #(core_ns);
      rst_n = 1'b1;
      core_reset_rise = $realtime;
      #(ring_ns - core_ns);
      ring_rst_n = 1'b1;
      ring_reset_rise = $realtime;
    end else begin
      #(ring_ns);
      ring_rst_n = 1'b1;
      ring_reset_rise = $realtime;
      #(core_ns - ring_ns);
      rst_n = 1'b1;
      core_reset_rise = $realtime;
    end
  endtask

  // STREAM SOURCES
  typedef struct {
    int beats;
    int last_at;                         // beat index that carries tlast, or -1
    int mode;
  } tile_plan_t;

  tile_plan_t guide_plans [$];
  tile_plan_t guide_tile;
  bit         guide_loaded;
  int         guide_index;
  bit         guide_taken;
  int         guide_stall_pct;
  bit         guide_flush;

  tile_plan_t layer_plans [$];
  tile_plan_t layer_tile;
  bit         layer_loaded;
  int         layer_index;
  bit         layer_taken;
  int         layer_stall_pct;
  bit         layer_flush;

  int         out_stall_pct;
  bit         out_hold;                  // test holds out_tready low

  function automatic logic [31:0] guide_beat(int mode);
    logic [31:0] beat;
    beat = $urandom;
    case (mode)
      1: beat = 32'h8080_8080;
      2: beat = 32'h7F7F_7F7F;
      3: begin
        for (int k = 0; k < 4; k++) begin
          case ($urandom_range(4))
            0: beat[8 * k +: 8] = 8'h80;
            1: beat[8 * k +: 8] = 8'h7F;
            2: beat[8 * k +: 8] = 8'h00;
            default: ;
          endcase
        end
      end
      default: ;
    endcase
    return beat;
  endfunction

  function automatic logic [127:0] layer_beat(int mode);
    logic [127:0] beat;
    logic [9:0] high;
    logic [9:0] low;
    for (int i = 0; i < 4; i++) begin
      beat[32 * i +: 32] = $urandom;
    end
    for (int s = 0; s < 12; s++) begin
      case (mode)
        0: beat[10 * s +: 10] = 10'($urandom_range(1023));
        1: beat[10 * s +: 10] = $urandom_range(1) ? 10'd1023 : 10'd0;
        default: ;
      endcase
    end
    if (mode == 2) begin
      high = 10'd1023;
      low = 10'd0;
      for (int c = 0; c < 3; c++) begin
        if ($urandom_range(1)) begin
          beat[10 * c +: 10] = high;
          beat[10 * (3 + c) +: 10] = low;
        end else begin
          beat[10 * c +: 10] = low;
          beat[10 * (3 + c) +: 10] = high;
        end
      end
    end
    return beat;
  endfunction

  always @(negedge clk) begin
    if (guide_flush) begin
      guide_plans.delete();
      guide_loaded = 1'b0;
      guide_tvalid = 1'b0;
      guide_flush = 1'b0;
      guide_taken = 1'b0;
    end else if (guide_taken || !guide_tvalid) begin
      guide_taken = 1'b0;
      if (!guide_loaded && guide_plans.size() > 0) begin
        guide_tile = guide_plans.pop_front();
        guide_loaded = 1'b1;
        guide_index = 0;
      end
      if (guide_loaded && $urandom_range(99) >= guide_stall_pct) begin
        guide_tdata = guide_beat(guide_tile.mode);
        guide_tlast = (guide_index == guide_tile.last_at);
        guide_tvalid = 1'b1;
        guide_index++;
        if (guide_index == guide_tile.beats) begin
          guide_loaded = 1'b0;
        end
      end else begin
        guide_tvalid = 1'b0;
        guide_tdata = $urandom;
        guide_tlast = $urandom_range(1);
      end
    end
  end

  always @(negedge clk) begin
    if (layer_flush) begin
      layer_plans.delete();
      layer_loaded = 1'b0;
      layer_tvalid = 1'b0;
      layer_flush = 1'b0;
      layer_taken = 1'b0;
    end else if (layer_taken || !layer_tvalid) begin
      layer_taken = 1'b0;
      if (!layer_loaded && layer_plans.size() > 0) begin
        layer_tile = layer_plans.pop_front();
        layer_loaded = 1'b1;
        layer_index = 0;
      end
      if (layer_loaded && $urandom_range(99) >= layer_stall_pct) begin
        layer_tdata = layer_beat(layer_tile.mode);
        layer_tlast = (layer_index == layer_tile.last_at);
        layer_tvalid = 1'b1;
        layer_index++;
        if (layer_index == layer_tile.beats) begin
          layer_loaded = 1'b0;
        end
      end else begin
        layer_tvalid = 1'b0;
        layer_tlast = $urandom_range(1);
      end
    end
  end

  always @(negedge clk) begin
    out_tready = !out_hold && ($urandom_range(99) >= out_stall_pct);
  end

  function automatic void guide_push(int beats = 256, int last_at = 255, int mode = 0);
    tile_plan_t t;
    t.beats = beats;
    t.last_at = last_at;
    t.mode = mode;
    guide_plans.push_back(t);
  endfunction

  function automatic void layer_push(int beats = 16384, int last_at = 16383, int mode = 0);
    tile_plan_t t;
    t.beats = beats;
    t.last_at = last_at;
    t.mode = mode;
    layer_plans.push_back(t);
  endfunction

  // Short layer tiles end on an early tlast to keep runs short.
  function automatic void layer_push_short(int beats, int mode = 0);
    layer_push(beats, beats - 1, mode);
  endfunction

  // PORT MONITORS
  typedef struct {
    logic [31:0] data;
    bit          last;
    bit          check;
    int          tile;
    int          beat;
    bit          held;                     // first beat taken before its map, computed when it leaves
    logic [127:0] layer;
  } expected_t;

  expected_t   expected [$];

  int          guide_count;
  int          guide_tiles;                // guide tiles completed since the last reset or restart
  logic [31:0] guide_pixels [256];
  logic [31:0] tile_maps [TILES_MAX][256];
  bit          map_ready [TILES_MAX];
  real         guide_done_time [TILES_MAX];
  bit          tile_checked [TILES_MAX];

  int          layer_count;
  int          layer_tiles;
  bit          layer_ended_early;          // the last layer tile ended on an early tlast
  bit          layer_first_held;           // this tile's first beat came before the tile could start
  int          out_tiles;                  // output tiles since the last core reset
  int          out_tiles_run;              // output tiles in the whole run
  int          out_beats;
  longint      out_tile_end [$];
  longint      guide_tile_end [$];
  longint      layer_tile_start [$];

  int          edges_since_fall;
  int          edges_since_rise;
  bit          in_core_reset;              // monitors ignore beats from the fall until the ports are quiet
  bit          halted;
  longint      halt_cycle;
  bit          halt_settled;
  bit          prev_out_waiting;
  logic [31:0] prev_out_data;
  logic        prev_out_last;
  int          unchecked_tiles;

  function automatic void epoch_restart();
    guide_count = 0;
    guide_tiles = 0;
    layer_count = 0;
    layer_ended_early = 0;
    layer_tiles = 0;
    for (int i = 0; i < TILES_MAX; i++) begin
      map_ready[i] = 1'b0;
    end
    expected.delete();
  endfunction

  function automatic bit enable_surely_low();
    return history.certain(F_ENABLE, $realtime) == 0;
  endfunction

  function automatic void halt_event(int field);
    if (!halted) begin
      $display("cycle %0d: halt expected on status bit %0d", cycle, field);
      halted = 1'b1;
      halt_cycle = cycle;
      halt_settled = 1'b0;
      void'(history_push(F_ENABLE, $realtime, $realtime + core_latency_ns(), 0));
      void'(history_push(F_HALTED, $realtime, $realtime + core_latency_ns(), 1));
    end
    void'(history_push(field, $realtime, $realtime + core_latency_ns(), 1));
  endfunction

  function automatic void finish_guide_tile();
    logic [31:0] pixels [256];
    logic [31:0] map [256];
    int n;
    n = guide_tiles % TILES_MAX;
    for (int i = 0; i < 256; i++) begin
      pixels[i] = (i < guide_count) ? guide_pixels[i] : 32'd0;
    end
    network(pixels, map);
    tile_maps[n] = map;
    map_ready[n] = 1'b1;
    guide_done_time[n] = $realtime;
    guide_tiles++;
    guide_tile_end.push_back(cycle);
    if (verbose) begin
      int zero;
      int saturated;
      int negative;
      zero = 0;
      saturated = 0;
      negative = 0;
      for (int i = 0; i < 256; i++) begin
        for (int k = 0; k < 4; k++) begin
          zero += (map[i][8 * k +: 8] == 8'h00);
          saturated += (map[i][8 * k +: 8] == 8'h7F || map[i][8 * k +: 8] == 8'h80);
          negative += map[i][8 * k + 7];
        end
      end
      $display("cycle %0d: guide tile %0d complete, %0d beats; map of 1024 values: %0d zero, %0d saturated, %0d negative",
               cycle, guide_tiles - 1, guide_count, zero, saturated, negative);
    end
    guide_count = 0;
  endfunction

  function automatic void monitor_guide();
    if (!(guide_tvalid && guide_tready)) begin
      return;
    end
    if (in_core_reset) begin
      return;
    end
    if (halted) begin
      if (halt_settled) begin
        fail("guide beat accepted while halted");
      end
      return;
    end
    if (guide_count == 0 && enable_surely_low()) begin
      fail("guide tile started while CTRL.ENABLE is low");
    end
    guide_pixels[guide_count] = guide_tdata;
    guide_count++;
    if (guide_tlast) begin
      if (guide_count < 256) begin
        void'(history_push(F_GUIDE_EARLY, $realtime, $realtime + core_latency_ns(), 1));
      end
      finish_guide_tile();
    end else if (guide_count == 256) begin
      halt_event(F_GUIDE_MISSING);
    end
  endfunction

  function automatic void monitor_layer();
    int n;
    int pixel;
    int y0, y1, fy, x0, x1, fx;
    expected_t e;
    bit overlap;
    if (!(layer_tvalid && layer_tready)) begin
      return;
    end
    if (in_core_reset) begin
      return;
    end
    if (halted) begin
      if (halt_settled) begin
        fail("layer beat accepted while halted");
      end
      return;
    end
    n = layer_tiles % TILES_MAX;
    // After an early tlast the block may take the next tile's first beat and hold it until the tile may start,
    // so the start rules are then checked on the second beat.
    layer_first_held = layer_count == 0 ? layer_ended_early && (layer_tiles >= guide_tiles || !map_ready[n])
                                        : layer_first_held;
    if (layer_count == (layer_first_held ? 1 : 0)) begin
      if (enable_surely_low() && !layer_first_held) begin
        fail("layer tile started while CTRL.ENABLE is low");
      end
      if (layer_tiles >= guide_tiles || !map_ready[n]) begin
        fail($sformatf("layer tile %0d accepted before guide tile %0d was complete", layer_tiles, layer_tiles));
      end
      overlap = setup.overlaps(guide_done_time[n], $realtime);
      tile_checked[n] = !overlap;
      if (overlap) begin
        unchecked_tiles++;
      end
      layer_tile_start.push_back(cycle);
      if (verbose) $display("cycle %0d: layer tile %0d starts", cycle, layer_tiles);
    end
    pixel = layer_count;
    e.held = layer_first_held && layer_count == 0;
    e.layer = layer_tdata;
    if (!e.held) begin
      map_position(pixel / 128, y0, y1, fy);
      map_position(pixel % 128, x0, x1, fx);
      e.data = blend_pixel(tile_maps[n][16 * y0 + x0], tile_maps[n][16 * y0 + x1], tile_maps[n][16 * y1 + x0],
                           tile_maps[n][16 * y1 + x1], fy, fx, layer_tdata);
    end
    e.check = tile_checked[n];
    e.tile = layer_tiles;
    e.beat = layer_count;
    layer_count++;
    e.last = layer_tlast || layer_count == 16384;
    if (layer_tlast || layer_count == 16384) begin
      if (layer_tlast && layer_count < 16384) begin
        void'(history_push(F_LAYER_EARLY, $realtime, $realtime + core_latency_ns(), 1));
      end
      layer_ended_early = layer_tlast && layer_count < 16384;
      layer_tiles++;
      layer_count = 0;
    end
    expected.push_back(e);
    if (!layer_tlast && e.last) begin
      halt_event(F_LAYER_MISSING);
    end
  endfunction

  function automatic void monitor_out();
    expected_t e;
    int n;
    int y0, y1, fy, x0, x1, fx;
    if (out_tvalid && out_tdata[31:30] != 2'b00 && !in_core_reset) begin
      fail($sformatf("out_tdata %h has bits 31:30 set", out_tdata));
    end
    if (prev_out_waiting && !in_core_reset && !halted) begin
      if (!out_tvalid) begin
        fail("out_tvalid fell before the beat was taken");
      end else if (out_tdata !== prev_out_data || out_tlast !== prev_out_last) begin
        fail("out_tdata or out_tlast changed before the beat was taken");
      end
    end
    prev_out_waiting = out_tvalid && !out_tready;
    prev_out_data = out_tdata;
    prev_out_last = out_tlast;
    if (!(out_tvalid && out_tready)) begin
      return;
    end
    if (in_core_reset) begin
      return;
    end
    if (halted && halt_settled) begin
      fail("output beat presented while halted");
      return;
    end
    if (expected.size() == 0) begin
      if (!halted) begin
        fail("output beat without a layer beat behind it");
      end
      return;
    end
    e = expected.pop_front();
    if (e.held) begin
      n = e.tile % TILES_MAX;
      if (!map_ready[n]) begin
        fail($sformatf("tile %0d left the block before its map was complete", e.tile));
      end
      map_position(0, y0, y1, fy);
      map_position(0, x0, x1, fx);
      e.data = blend_pixel(tile_maps[n][16 * y0 + x0], tile_maps[n][16 * y0 + x1], tile_maps[n][16 * y1 + x0],
                           tile_maps[n][16 * y1 + x1], fy, fx, e.layer);
      e.check = tile_checked[n];
    end
    if (e.check && out_tdata !== e.data) begin
      fail($sformatf("tile %0d pixel (%0d, %0d): out %h, model %h", e.tile, e.beat / 128, e.beat % 128,
                     out_tdata, e.data));
    end
    if (out_tlast !== e.last) begin
      fail($sformatf("tile %0d beat %0d: out_tlast %b, expected %b", e.tile, e.beat, out_tlast, e.last));
    end
    out_beats++;
    if (out_tlast) begin
      out_tiles++;
      out_tiles_run++;
      out_tile_end.push_back(cycle);
      if (verbose) $display("cycle %0d: output tile %0d ends", cycle, out_tiles_run - 1);
      void'(history_push(F_TILES, $realtime, $realtime + core_latency_ns(), out_tiles % 256));
    end
  endfunction

  // Ports during and right after a core reset, and while halted.
  function automatic void check_quiet();
    bit quiet;
    quiet = (!rst_n && edges_since_fall >= 3) || (rst_n && edges_since_rise <= 2 && edges_since_fall >= 3);
    if (quiet) begin
      if (guide_tready !== 1'b0 || layer_tready !== 1'b0 || out_tvalid !== 1'b0) begin
        fail($sformatf("core reset: guide_tready %b layer_tready %b out_tvalid %b, expected low", guide_tready,
                       layer_tready, out_tvalid));
      end
    end
    if (halted && halt_settled) begin
      if (guide_tready !== 1'b0 || layer_tready !== 1'b0 || out_tvalid !== 1'b0) begin
        fail($sformatf("halted: guide_tready %b layer_tready %b out_tvalid %b, expected low", guide_tready,
                       layer_tready, out_tvalid));
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (edges_since_fall == 0) begin
        in_core_reset = 1'b1;
        for (int f = 0; f < FIELDS; f++) begin
          if (f != F_RING_DROPPED && f != F_BUSY) begin
            void'(history_push(f, core_reset_fall, $realtime + 3.0 * clk_period_ns, 0));
          end
        end
        setup.core_reset();
        halted = 1'b0;
        out_tiles = 0;
        prev_out_waiting = 1'b0;
      end
      edges_since_fall++;
      edges_since_rise = 0;
    end else if (edges_since_fall > 0) begin
      edges_since_rise++;
      if (edges_since_rise == 3) begin
        edges_since_fall = 0;
        in_core_reset = 1'b0;
        epoch_restart();
        prev_out_waiting = 1'b0;
      end
    end
    guide_taken = guide_tvalid && guide_tready;
    layer_taken = layer_tvalid && layer_tready;
    check_quiet();
    monitor_guide();
    monitor_layer();
    monitor_out();
    if (halted && !halt_settled && cycle >= halt_cycle + CORE_LATENCY) begin
      halt_settled = 1'b1;
      epoch_restart();
      prev_out_waiting = 1'b0;
    end
    if (rst_n) begin
      setup.apply($realtime);
    end
  end

  // Restart after a halt: the sources start again at the same tile and software sets ENABLE.
  task automatic restart_after_halt();
    guide_flush = 1'b1;
    layer_flush = 1'b1;
    @(posedge clk);
    @(posedge clk);
    halted = 1'b0;
    epoch_restart();
    control_write(16'h0003);
    wait_landed();
  endtask

  // CLOCK PERIOD
  // The new period applies from the next clk edge, with the margins that depend on it.
  task automatic set_clk_period(real period_ns);
    @(posedge clk);
    clk_period_ns = period_ns;
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    setup.margin_ns = 2.0 * ring_period_ns + 16.0 * clk_period_ns;
    $display("cycle %0d: clk period %.3f ns", cycle, clk_period_ns);
  endtask

  // WAITS
  longint timeout_cycles;

  always @(posedge clk) begin
    if (timeout_cycles > 0 && cycle > timeout_cycles) begin
      fail($sformatf("watchdog: run did not finish in %0d cycles", timeout_cycles));
      $display("state: ring queue %0d, pending writes %0d, guide tiles %0d (beat %0d), layer tiles %0d (beat %0d)",
               ring.words.size(), setup.pending.size(), guide_tiles, guide_count, layer_tiles, layer_count);
      $display("state: output tiles %0d, expected beats %0d, halted %b, guide_tready %b, layer_tready %b",
               out_tiles_run, expected.size(), halted, guide_tready, layer_tready);
      finish_run();
    end
    if (errors >= 20) begin
      finish_run();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_out_tiles(int count);
    while (out_tiles_run < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_guide_tiles(int count);
    while (guide_tiles < count) begin
      @(posedge clk);
    end
  endtask

  // Waits until every queued beat has gone out and no output is expected.
  task automatic wait_drained();
    while (guide_plans.size() > 0 || guide_loaded || guide_tvalid || layer_plans.size() > 0 || layer_loaded
           || layer_tvalid || expected.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // CONFIGURATION CONTENT
  function automatic void random_weights();
    setup.random_weights();
  endfunction

  function automatic void random_params();
    setup.random_params();
  endfunction

  // Loads the whole weight memory in packets of 15 words.
  task automatic load_weights();
    for (int a = 0; a < 128; a += 15) begin
      weight_write(a, (a + 15 <= 128) ? 15 : 128 - a);
    end
  endtask

  task automatic load_params();
    param_write(0, 36);
  endtask

  // One entry a packet in a random order, so a write that leaks into another entry shows.
  function automatic void param_order(output int order [36]);
    int pick;
    int swap;
    for (int i = 0; i < 36; i++) begin
      order[i] = i;
    end
    for (int i = 35; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
  endfunction

  task automatic load_params_shuffled();
    int order [36];
    param_order(order);
    for (int i = 0; i < 36; i++) begin
      param_write(order[i], 1);
    end
  endtask

  // START OF EVERY RUN
  task automatic bring_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_fall = 0.0;
    ring_reset_fall = 0.0;
    #(core_reset_min_ns() + 2.0 * ring_period_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_rise = $realtime;
    ring_reset_rise = $realtime;
    wait_ring(4);
    ring_check_on = 1'b1;
    random_weights();
    random_params();
    load_weights();
    load_params();
  endtask

  // FOREIGN TRAFFIC
  // Packets for other blocks, and commands that this block ignores.
  function automatic void foreign_packet(int words, int idle = 1, bit decoys = 1'b0);
    logic [15:0] data [$];
    logic [3:0] block;
    logic [3:0] command;
    for (int i = 0; i < words; i++) begin
      case (decoys ? i % 6 : 5)
        0: data.push_back(16'hB301);
        1: data.push_back(16'h0000);
        2: data.push_back(16'h0001);
        3: data.push_back(16'hB110);
        4: data.push_back(16'h0000);
        default: data.push_back(16'($urandom));
      endcase
    end
    if ($urandom_range(3) == 0 && !decoys) begin
      block = 4'hB;
      command = 4'($urandom_range(5, 15));
      if ($urandom_range(1)) begin
        command = 4'h0;
      end
    end else begin
      block = 4'($urandom_range(10));
      command = 4'($urandom);
    end
    void'(ring_packet({block, command, 8'(words)}, 16'($urandom), data, 1'b0, idle));
  endfunction

  // RUNS
  task automatic run_workload();
    int tiles;
    longint span;
    tiles = 5;
    wait_landed();
    set_enable(1'b1);
    for (int i = 0; i < tiles; i++) begin
      guide_push();
      layer_push();
    end
    wait_out_tiles(tiles);
    span = out_tile_end[tiles - 1] - out_tile_end[1];
    $display("FIGURE tile_cycles %0d", span / (tiles - 2));
    for (int i = 0; i < tiles; i++) begin
      $display("tile %0d: guide done %0d, layer start %0d, output end %0d", i, guide_tile_end[i],
               layer_tile_start[i], out_tile_end[i]);
    end
    wait_drained();
    expect_busy(1'b0);
  endtask

  task automatic run_stalls();
    guide_stall_pct = 20 + $urandom_range(40);
    layer_stall_pct = 20 + $urandom_range(40);
    out_stall_pct = 20 + $urandom_range(50);
    $display("stall percentages: guide %0d, layer %0d, output %0d", guide_stall_pct, layer_stall_pct,
             out_stall_pct);
    wait_landed();
    set_enable(1'b1);
    guide_push();
    layer_push_short(3000);
    guide_push(256, 255, 3);
    layer_push_short(2000 + $urandom_range(1000));
    guide_push();
    layer_push_short(1500);
    wait_out_tiles(2);
    // long output stalls fill the output FIFO and must hold the layer stream back
    out_stall_pct = 90;
    wait_out_tiles(3);

    // the layer stream is offered a tile ahead of a late guide tile
    out_stall_pct = 30;
    layer_push_short(1200);
    wait_cycles(6000);
    guide_push();
    wait_out_tiles(4);
    wait_drained();
  endtask

  task automatic run_ring();
    logic [15:0] reply;
    int order [36];
    wait_landed();

    // every weight word and parameter entry again, in back-to-back shortest packets with commands between
    random_weights();
    random_params();
    param_order(order);
    for (int a = 0; a < 128; a++) begin
      weight_write(a, 1);
      if (a < 36) begin
        param_write(order[a], 1);
      end
      if (a % 16 == 5) begin
        foreign_packet(1 + $urandom_range(3));
        control_write(16'h0000);
      end
    end
    // leftover words of a weight packet and of a parameter packet are dropped
    weight_write(20, 1, 1'b0, 1, 15);
    param_write(3, 1, 1'b0, 1, 2);
    // packets for this block with no data words change nothing
    begin
      logic [15:0] none [$];
      void'(ring_packet({4'hB, 4'h1, 8'd0}, 16'd7, none));
      void'(ring_packet({4'hB, 4'h2, 8'd0}, 16'd7, none));
      param_write(5, 1);
      void'(ring_packet({4'hB, 4'h1, 8'd0}, 16'd9, none));
      weight_write(9, 1);
    end
    // entries past 35 are ignored
    begin
      logic [15:0] data [$];
      for (int i = 0; i < 6; i++) begin
        data.push_back(16'hFFFF);
      end
      void'(ring_packet({4'hB, 4'h2, 8'd6}, 16'd36, data));
    end
    ring_drain();
    wait_landed();

    // status right after ENABLE, after a CLEAR, and between
    control_write(16'h0001);
    status_read(reply);
    status_read(reply);
    wait_ring(14);
    status_read(reply);
    if (!reply[F_ENABLE]) begin
      fail("STATUS.ENABLE is low after the control write landed");
    end

    guide_push();
    layer_push_short(600);
    guide_push(120, 119, 0);
    wait_guide_tiles(1);
    status_read(reply);
    wait_out_tiles(1);
    status_read(reply);
    wait_guide_tiles(2);
    layer_push_short(800);
    wait_out_tiles(2);
    status_read(reply);
    wait_ring(14);
    status_read(reply);
    if (!reply[F_GUIDE_EARLY] || !reply[F_LAYER_EARLY] || reply[15:8] != 8'd2) begin
      fail($sformatf("STATUS %h after two short tiles", reply));
    end
    control_write(16'h0003);
    status_read(reply);
    wait_ring(14);
    status_read(reply);
    if (reply[7:2] != 6'd0) begin
      fail($sformatf("STATUS %h after CLEAR", reply));
    end

    // foreign traffic at full ring rate between own packets
    for (int i = 0; i < 40; i++) begin
      foreign_packet(1 + $urandom_range(20), 1 + $urandom_range(1));
      if (i % 8 == 0) begin
        status_read(reply);
      end
    end
    ring_drain();
    guide_push();
    layer_push_short(500);
    wait_out_tiles(3);
    wait_drained();
    ring_overrun();
  endtask

  // With clk at 40 ns the core cannot pop a word within the eight ring cycles that fill the crossing FIFO, so the
  // ninth FIFO word of a packet, its data word 7, is the first that finds it full. The packet is dropped from there
  // on: no word of a long weight packet lands, and of a parameter packet only entries 0 and 1.
  task automatic ring_overrun();
    logic [15:0] reply;
    real period;
    real sent;
    int address;
    int entry;
    int tile;
    period = clk_period_ns;
    set_enable(1'b0);
    ring_drain();
    wait_landed();
    set_clk_period(40.0);
    wait_ring(8);

    sent = $realtime;
    address = $urandom_range(94);
    for (int a = address; a < address + 15; a++) begin
      for (int k = 0; k < 8; k++) begin
        setup.shadow_weights[a][32 * k +: 32] = $urandom;
      end
    end
    weight_write(address, 15, 1'b0, 200, 0, 0);
    entry = $urandom_range(24);
    for (int o = entry; o < entry + 12; o++) begin
      setup.shadow_params[o] = setup.random_param((o < 8) ? 0 : (o < 24) ? 1 : (o < 32) ? 2 : 3);
    end
    param_write(entry, 12, 1'b0, 200, 0, 2);
    ring_drain();
    void'(history_push(F_RING_DROPPED, sent, $realtime, 1));
    wait_landed();
    setup.resync();

    set_clk_period(period);
    wait_ring(14);
    status_read(reply);
    if (!reply[F_RING_DROPPED]) begin
      fail($sformatf("STATUS %h: words lost to a full crossing FIFO were not flagged", reply));
    end

    // a tile on what the block should hold, then CLEAR
    tile = layer_tiles;
    set_enable(1'b1);
    guide_push();
    layer_push();
    wait_out_tiles(out_tiles_run + 1);
    wait_drained();
    if (!tile_checked[tile % TILES_MAX]) begin
      fail("the tile after the overrun was not compared");
    end
    control_write(16'h0002);
    wait_landed();
    wait_ring(14);
    status_read(reply);
    if (reply[F_RING_DROPPED]) begin
      fail($sformatf("STATUS %h: RING_DROPPED still set after CLEAR", reply));
    end
  endtask

  task automatic run_lead();
    wait_landed();
    set_enable(1'b1);

    // layer stream offered before the guide stream after reset
    layer_push_short(400);
    wait_cycles(3000);
    if (layer_tiles != 0 || layer_count != 0) begin
      fail("layer stream accepted before any guide tile");
    end
    guide_push();

    // guide source two tiles ahead of the layer source; the layer source waits long enough for L4 of tile 3
    // to find both map buffers full
    guide_push();
    guide_push(256, 255, 3);
    guide_push();
    wait_guide_tiles(4);
    wait_cycles(24000);
    layer_push_short(400);
    layer_push_short(400);
    layer_push_short(400);

    // layer tile offered long before its guide tile in steady state
    layer_push_short(700);
    wait_out_tiles(4);
    wait_cycles(2000);
    guide_push();
    wait_out_tiles(5);
    wait_drained();

    // one-beat layer tiles behind an early tlast: the first is the held beat and waits for its map, and the
    // second is offered while its guide tile is still to come
    guide_push();
    layer_push_short(200);
    layer_push(1, 0);
    layer_push(1, 0);
    layer_push_short(300);
    wait_out_tiles(6);
    wait_cycles(3000);
    guide_push();
    wait_out_tiles(7);
    wait_cycles(3000);
    guide_push();
    wait_out_tiles(8);
    guide_push();
    wait_out_tiles(9);
    wait_drained();
    expect_busy(1'b0);
  endtask

  task automatic run_lockstep();
    int tiles;
    longint span;
    tiles = 3;
    wait_landed();
    set_enable(1'b1);
    for (int i = 0; i < tiles; i++) begin
      guide_push();
      layer_push();
      wait_out_tiles(i + 1);
    end
    span = out_tile_end[tiles - 1] - out_tile_end[0];
    $display("FIGURE lockstep_tile_cycles %0d", span / (tiles - 1));
    wait_drained();
  endtask

  task automatic run_weights();
    wait_landed();
    set_enable(1'b1);

    // tile 0 with the loaded weights
    guide_push();
    layer_push_short(500);
    wait_out_tiles(1);
    wait_drained();

    // ENABLE low with nothing offered, new weights, then tile 1
    set_enable(1'b0);
    expect_busy(1'b0);
    random_weights();
    load_weights();
    random_params();
    load_params_shuffled();
    wait_landed();
    set_enable(1'b1);
    guide_push();
    layer_push_short(500);
    wait_out_tiles(2);

    // ENABLE low while both sources offer the next tile: nothing may start
    set_enable(1'b0);
    guide_push();
    layer_push_short(500);
    wait_cycles(500);
    if (guide_count != 0 || guide_tiles != 2) begin
      fail("guide stream started a tile with ENABLE low");
    end
    random_weights();
    load_weights();
    wait_landed();
    set_enable(1'b1);
    wait_out_tiles(3);

    // weights written with ENABLE high while tile 3 runs; only tiles from some point on may change
    guide_push();
    layer_push_short(400);
    wait_guide_tiles(4);
    wait_cycles(3000);
    random_weights();
    for (int a = 0; a < 109; a += 3) begin
      weight_write(a, 1);
    end
    wait_landed();
    guide_push();
    layer_push_short(400);
    wait_out_tiles(5);
    if (!tile_checked[4 % TILES_MAX]) begin
      fail("tile 4 was not compared");
    end

    // a guide tile held in u_feat0 with ENABLE low keeps BUSY high
    set_enable(1'b0);
    wait_drained();
    set_enable(1'b1);
    guide_push();
    wait_guide_tiles(6);
    set_enable(1'b0);
    wait_cycles(200);
    expect_busy(1'b1);
    set_enable(1'b1);
    layer_push_short(300);
    wait_out_tiles(6);
    wait_drained();
  endtask

  task automatic run_extremes();
    logic [15:0] reply;
    wait_landed();

    // all weights -128 and guide -128 give the largest sums; shift 31, bias extremes, rounding on halves
    foreach (setup.shadow_weights[i]) begin
      setup.shadow_weights[i] = {32{8'h80}};
    end
    for (int o = 0; o < 36; o++) begin
      setup.shadow_params[o].bias = (o % 3 == 0) ? 24'h800000 : (o % 3 == 1) ? 24'h7FFFFF : 24'd0;
      setup.shadow_params[o].scale = (o % 2) ? 16'hFFFF : 16'h0001;
      setup.shadow_params[o].shift = (o % 4 == 0) ? 5'd31 : (o % 4 == 1) ? 5'd0 : 5'd16;
      setup.shadow_params[o].relu = o[2];
    end
    load_weights();
    load_params();
    wait_landed();
    set_enable(1'b1);
    guide_push(256, 255, 1);
    layer_push_short(1024, 1);
    wait_out_tiles(1);

    // weights +127 against guide +127
    foreach (setup.shadow_weights[i]) begin
      setup.shadow_weights[i] = {32{8'h7F}};
    end
    set_enable(1'b0);
    wait_drained();
    load_weights();
    wait_landed();
    set_enable(1'b1);
    guide_push(256, 255, 2);
    layer_push_short(1024, 2);
    wait_out_tiles(2);

    // mixed extremes with parameters that land on exact halves
    set_enable(1'b0);
    wait_drained();
    foreach (setup.shadow_weights[i]) begin
      for (int b = 0; b < 32; b++) begin
        case ($urandom_range(3))
          0: setup.shadow_weights[i][8 * b +: 8] = 8'h80;
          1: setup.shadow_weights[i][8 * b +: 8] = 8'h7F;
          default: setup.shadow_weights[i][8 * b +: 8] = 8'($urandom);
        endcase
      end
    end
    random_params();
    for (int o = 0; o < 36; o += 5) begin
      setup.shadow_params[o].shift = 5'd1;
      setup.shadow_params[o].scale = 16'd1;
    end
    setup.shadow_params[32].relu = 1'b0;
    setup.shadow_params[35].relu = 1'b0;
    load_weights();
    load_params();
    wait_landed();
    set_enable(1'b1);
    guide_push(256, 255, 3);
    layer_push(16384, 16383, 2);
    wait_out_tiles(3);

    // every bit of every parameter entry at random
    set_enable(1'b0);
    wait_drained();
    random_weights();
    for (int o = 0; o < 36; o++) begin
      setup.shadow_params[o] = param_t'({$urandom, $urandom});
      if (o >= 32 || $urandom_range(1)) begin
        setup.shadow_params[o].shift = 5'(16 + $urandom_range(15));
      end
    end
    load_weights();
    load_params();
    wait_landed();
    set_enable(1'b1);
    guide_push();
    layer_push_short(2048);
    wait_out_tiles(4);

    // the complement, so every bit of the table has held both values, written one entry at a time from the top
    set_enable(1'b0);
    wait_drained();
    for (int o = 35; o >= 0; o--) begin
      setup.shadow_params[o] = ~setup.shadow_params[o];
      param_write(o, 1);
    end
    wait_landed();
    set_enable(1'b1);
    guide_push();
    layer_push_short(2048);
    wait_out_tiles(5);
    wait_drained();
  endtask

  task automatic run_framing();
    logic [15:0] reply;
    int guide_mark;
    wait_landed();
    set_enable(1'b1);

    // early tlast on the layer stream, then on the guide stream
    guide_push();
    layer_push_short(300);
    wait_out_tiles(1);
    status_read(reply);
    guide_push(100, 99, 0);
    layer_push_short(200);
    wait_out_tiles(2);
    wait_ring(14);
    status_read(reply);
    if (!reply[F_GUIDE_EARLY] || !reply[F_LAYER_EARLY]) begin
      fail($sformatf("STATUS %h after early tlast on both streams", reply));
    end

    // missing tlast on the guide stream halts the block while a layer tile is in flight
    guide_push();
    layer_push_short(3000);
    wait (layer_count > 1000);
    guide_push(300, -1, 0);
    wait (halted && halt_settled);
    status_read(reply);
    wait_ring(14);
    status_read(reply);
    if (!reply[F_HALTED] || !reply[F_GUIDE_MISSING] || reply[F_ENABLE]) begin
      fail($sformatf("STATUS %h after a missing guide tlast", reply));
    end
    wait_cycles(300);

    // late guide tlast: the block halts at the count and never sees it
    restart_after_halt();
    guide_push(257, 256, 0);
    wait (halted && halt_settled);
    wait_cycles(100);

    // late layer tlast, then a layer tile with no tlast at all
    restart_after_halt();
    guide_push();
    layer_push(16390, 16384, 0);
    wait (halted && halt_settled);
    wait_ring(14);
    status_read(reply);
    if (!reply[F_LAYER_MISSING] || !reply[F_HALTED]) begin
      fail($sformatf("STATUS %h after a late layer tlast", reply));
    end
    restart_after_halt();
    guide_push();
    layer_push(16384, -1, 1);
    wait (halted && halt_settled);
    wait_cycles(100);

    // core reset in mid-tile with both sources running on, guide tile 2 and layer tile 0 part-way in
    restart_after_halt();
    guide_push();
    guide_push();
    guide_push();
    layer_push();
    wait_guide_tiles(2);
    guide_mark = 50 + $urandom_range(150);
    wait (guide_count > guide_mark);
    $display("cycle %0d: core reset at guide beat %0d of tile 2 and layer beat %0d of tile 0", cycle, guide_count,
             layer_count);
    core_reset(core_reset_min_ns() + $urandom_range(1000) / 1000.0);
    wait_cycles(200);
    guide_flush = 1'b1;
    layer_flush = 1'b1;
    wait_cycles(2);
    load_params();
    wait_landed();
    set_enable(1'b1);
    guide_push();
    guide_push();
    layer_push_short(700);
    layer_push_short(700);
    wait_out_tiles(out_tiles_run + 2);
    wait_drained();
  endtask

  // Core resets at the minimum length, stepped one clk cycle at a time across the crossing of a control word
  // that sets ENABLE. With rise set, the reset ends there instead of starting there. Whether the word lands is
  // free, but it may never survive a reset that starts after it, and a word that is lost must be flagged. The
  // weight packet ahead of it rewrites a word that the block already holds, so a torn write shows in later tiles.
  task automatic reset_sweep_core(int first, int last, bit rise);
    logic [15:0] reply;
    real data_time;
    real offset;
    for (int s = first; s <= last; s++) begin
      control_write(16'h0002);
      ring_drain();
      wait_landed();
      @(posedge ring_clk);
      ring_idle(3);
      weight_write($urandom_range(108), 1, 1'b0, 1);
      // the header goes out on the next falling edge after the idle words and the weight packet
      data_time = $realtime + (ring_period_ns - (ring_period_ns / 2.0)) + (3 + 19 + 2) * ring_period_ns;
      control_write(16'h0001, 1'b1);
      offset = s * clk_period_ns;
      if (rise) begin
        #(data_time + offset - core_reset_min_ns() - $realtime);
      end else begin
        #(data_time + offset - $realtime);
      end
      core_reset(core_reset_min_ns());
      ring_drain();
      wait_landed();
      wait_ring(14);
      status_read(reply, 1'b0);
      if (!rise && reply[F_ENABLE]) begin
        fail($sformatf("STATUS %h: ENABLE written before a core reset survived it (step %0d)", reply, s));
      end
      if (!rise && offset < -4.0 * ring_period_ns && !reply[F_RING_DROPPED]) begin
        fail($sformatf("STATUS %h: a word sent during a core reset was not flagged (step %0d)", reply, s));
      end
      if (rise && !reply[F_ENABLE] && !reply[F_RING_DROPPED]) begin
        fail($sformatf("STATUS %h: a word at the end of a core reset was neither taken nor flagged (step %0d)",
                       reply, s));
      end
      void'(history_push(F_ENABLE, 0.0, $realtime, UNKNOWN));
      void'(history_push(F_RING_DROPPED, 0.0, $realtime, UNKNOWN));
    end
    control_write(16'h0002);
    wait_landed();
  endtask

  // A ring reset at the minimum length, at each word of a passing packet and of a write packet for this block.
  // The passing packet carries words that look like headers for this block.
  task automatic reset_sweep_ring();
    logic [15:0] reply;
    for (int s = 0; s < 20; s++) begin
      ring_drain();
      foreign_packet(18, 1, 1'b1);
      while (!ring.started(ring.packets_made - 1)) begin
        @(posedge ring_clk);
      end
      wait_ring(s);
      ring_reset(4.0 * ring_period_ns);
      ring_drain();
      wait_ring(14);
      status_read(reply);
    end
    for (int s = 0; s < 20; s++) begin
      weight_write($urandom_range(108), 1, 1'b0, 0);
      foreign_packet(40, 1, 1'b1);
      while (!ring.started(ring.packets_made - 2)) begin
        @(posedge ring_clk);
      end
      wait_ring(s);
      ring_reset(4.0 * ring_period_ns);
      ring_drain();
      wait_ring(14);
      status_read(reply);
    end

    // a status read whose header arrives in the first ring cycle after the reset; it may be answered or passed
    // on unchanged, and a control write right behind it must land
    for (int s = 0; s < 4; s++) begin
      logic [15:0] data [$];
      int id;
      ring_drain();
      ring_reset(4.0 * ring_period_ns + s * clk_period_ns);
      data.push_back(PLACEHOLDER);
      id = ring_packet({4'hB, 4'h4, 8'd1}, 16'h0000, data, 1'b1);
      control_write((s % 2 == 0) ? 16'h0001 : 16'h0000);
      while (!ring.reply_seen[id % PACKETS]) begin
        @(posedge ring_clk);
      end
      if (ring.reply[id % PACKETS] != PLACEHOLDER) begin
        check_status(ring.reply[id % PACKETS], ring.reply_time[id % PACKETS]);
      end
      wait_landed();
      wait_ring(14);
      status_read(reply);
    end
  endtask

  // Words superseded before a ring reset must not come back: the last values written are the ones that hold.
  task automatic stale_sweep_ring();
    logic [15:0] reply;
    int entry;
    int last_id;
    for (int s = 0; s < 12; s++) begin
      entry = $urandom_range(35);
      setup.shadow_params[entry] = setup.random_param(2);
      param_write(entry, 1);
      setup.shadow_params[entry] = setup.random_param(2);
      param_write(entry, 1);
      control_write(16'h0001);
      control_write(16'h0000);
      last_id = ring.packets_made - 1;
      foreign_packet(255, 1, 1'b1);
      while (!packet_done(last_id)) begin
        @(posedge ring_clk);
      end
      wait_ring(4 + s % 6);
      ring_reset(4.0 * ring_period_ns);
      ring_drain();
      wait_ring(14);
      status_read(reply);
      if (reply[F_ENABLE]) begin
        fail($sformatf("STATUS %h: a stale ENABLE took effect after a ring reset (step %0d)", reply, s));
      end
    end
  endtask

  task automatic run_resets();
    logic [15:0] reply;
    wait_landed();
    set_enable(1'b1);

    // ring reset alone in mid-traffic: tiles go on and the ring keeps forwarding
    guide_push();
    guide_push();
    layer_push_short(2500);
    layer_push_short(600);
    wait (layer_count > 300);
    foreign_packet(30, 0);
    wait_ring(8);
    ring_reset(4.0 * ring_period_ns);
    // the first words after the reset are part of a passing packet; an idle then opens the decoder
    foreign_packet(18, 1, 1'b1);
    wait_ring(20);
    status_read(reply);
    wait_out_tiles(2);
    wait_drained();

    // core reset alone in mid-traffic; parameters are cleared, so the next tile is the sharp image
    guide_push();
    guide_push();
    layer_push_short(3000);
    wait_guide_tiles(1);
    wait (layer_count > 1000);
    #($urandom_range(1000) / 1000.0);
    core_reset(core_reset_min_ns());
    guide_flush = 1'b1;
    layer_flush = 1'b1;
    wait_cycles(4);
    status_read(reply);
    wait_ring(14);
    status_read(reply);
    if (reply[F_ENABLE] || reply[15:8] != 0 || reply[7:2] != 0) begin
      fail($sformatf("STATUS %h after a core reset", reply));
    end

    // the sources offer at once; ENABLE in the first ring cycle after the reset
    guide_push();
    layer_push_short(500);
    core_reset(core_reset_min_ns());
    control_write(16'h0001, 1'b1);
    wait_cycles(400);
    status_read(reply, 1'b0);
    if (!reply[F_ENABLE] && !reply[F_RING_DROPPED]) begin
      fail($sformatf("STATUS %h: ENABLE written at the end of a core reset was neither taken nor flagged", reply));
    end
    void'(history_push(F_RING_DROPPED, 0.0, $realtime, UNKNOWN));
    void'(history_push(F_ENABLE, 0.0, $realtime, UNKNOWN));
    set_enable(1'b1);
    wait_out_tiles(out_tiles_run + 1);
    wait_drained();

    // core reset in each cycle of a ring-to-core transfer, at its start and at its end
    reset_sweep_core(-25, -23, 1'b0);
    reset_sweep_core(-6, 12, 1'b0);
    reset_sweep_core(-6, 12, 1'b1);

    // ring reset in each word of an own packet
    reset_sweep_ring();

    // stale words after a ring reset with ring words every cycle, then a tile on what should hold; the weights
    // have been rewritten across every reset of the sweeps, so a torn word shows here too
    random_params();
    load_params();
    stale_sweep_ring();
    set_enable(1'b1);
    guide_push();
    layer_push_short(600);
    wait_out_tiles(out_tiles_run + 1);
    wait_drained();

    // both resets together, then an access in the first cycle after; weights are kept and parameters cleared
    guide_push();
    layer_push_short(400);
    both_resets(core_reset_min_ns(), 4.0 * ring_period_ns + $urandom_range(10000) / 1000.0);
    foreign_packet(6, 1);
    random_params();
    load_params();
    ring_drain();
    wait_landed();
    wait_ring(14);
    status_read(reply);
    set_enable(1'b1);
    wait_out_tiles(out_tiles_run + 1);
    guide_push();
    layer_push_short(400);
    wait_out_tiles(out_tiles_run + 1);
    wait_drained();
  endtask

  // MAIN
  initial begin
    int ring_half_ps;
    int ring_low_ps;
    int ring_phase_ps;
    clk_period_ns = 0.909;
    ring_period_ns = 5.0;
    seed = 1;
    test = "workload";
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %.3f ns, ring_clk %.3f ns", test, seed, clk_period_ns, ring_period_ns);

    clk_high_ps = int'(clk_period_ns * 1000.0) / 2;
    clk_low_ps = int'(clk_period_ns * 1000.0) - clk_high_ps;
    ring_half_ps = int'(ring_period_ns * 1000.0) / 2;
    ring_low_ps = int'(ring_period_ns * 1000.0) - ring_half_ps;
    ring_phase_ps = $urandom_range(ring_half_ps);

    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    guide_tvalid = 1'b0;
    guide_tdata = '0;
    guide_tlast = 1'b0;
    layer_tvalid = 1'b0;
    layer_tdata = '0;
    layer_tlast = 1'b0;
    out_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    guide_loaded = 1'b0;
    guide_index = 0;
    guide_taken = 1'b0;
    guide_stall_pct = 0;
    guide_flush = 1'b0;
    layer_loaded = 1'b0;
    layer_index = 0;
    layer_taken = 1'b0;
    layer_stall_pct = 0;
    layer_flush = 1'b0;
    out_stall_pct = 0;
    out_hold = 1'b0;
    guide_count = 0;
    guide_tiles = 0;
    layer_count = 0;
    layer_ended_early = 0;
    layer_tiles = 0;
    out_tiles = 0;
    out_tiles_run = 0;
    out_beats = 0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    in_core_reset = 1'b1;
    halted = 1'b0;
    halt_cycle = 0;
    halt_settled = 1'b0;
    prev_out_waiting = 1'b0;
    unchecked_tiles = 0;
    ring_check_on = 1'b0;
    ring_expected_known = 1'b0;
    for (int i = 0; i < TILES_MAX; i++) begin
      map_ready[i] = 1'b0;
      tile_checked[i] = 1'b0;
    end
    history = new();
    ring = new();
    setup = new(ring, history);
    setup.margin_ns = 2.0 * ring_period_ns + 16.0 * clk_period_ns;
    tile_size = 16;
    foreach (params[i]) begin
      params[i] = '0;
    end
    if (self_test() != 0) begin
      fail($sformatf("reference model self-test: %0d cases wrong", self_test()));
    end

    case (test)
      "workload": timeout_cycles = 300000;
      "lockstep": timeout_cycles = 300000;
      "framing":  timeout_cycles = 400000;
      default:    timeout_cycles = 300000;
    endcase

    fork
      forever begin
        #(clk_low_ps / 1000.0) clk = 1'b1;
        #(clk_high_ps / 1000.0) clk = 1'b0;
      end
      begin
        #(ring_phase_ps / 1000.0);
        forever begin
          #(ring_half_ps / 1000.0) ring_clk = 1'b1;
          #(ring_low_ps / 1000.0) ring_clk = 1'b0;
        end
      end
    join_none

    bring_up();
    case (test)
      "workload": run_workload();
      "stalls":   run_stalls();
      "ring":     run_ring();
      "resets":   run_resets();
      "framing":  run_framing();
      "lead":     run_lead();
      "lockstep": run_lockstep();
      "weights":  run_weights();
      "extremes": run_extremes();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    ring_drain();
    wait_landed();
    if (expected.size() != 0) begin
      fail($sformatf("%0d output beats never came", expected.size()));
    end
    $display("%0d output tiles, %0d output beats, %0d tiles not compared, %0d ring words, %0d cycles",
             out_tiles_run, out_beats, unchecked_tiles, ring.words_driven, cycle);
    finish_run();
  end

endmodule
