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
    if (aim_pending && ring.words.size() == 0) begin
      aim_restart_word();
    end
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
    if (value[0]) begin
      stopped = 1'b0;
    end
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
  int         guide_hold_at;             // beat of the tile that the source keeps back while set, or -1
  real        guide_release;             // clk edge at which the held beat is to be taken, or 0
  bit         guide_ready_seen;          // guide_tready as sampled on the next clk edge
  real        guide_ready_edge;

  tile_plan_t layer_plans [$];
  tile_plan_t layer_tile;
  bit         layer_loaded;
  int         layer_index;
  bit         layer_taken;
  int         layer_stall_pct;
  bit         layer_flush;

  int         out_stall_pct;
  bit         out_hold;                  // test holds out_tready low
  bit         out_hold_last;             // test holds out_tready low under a beat with out_tlast
  int         halt_release;              // edge after the missing tlast at which out_tready is raised, or 0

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
    guide_ready_seen = guide_tready;
    guide_ready_edge = $realtime + clk_low_ps / 1000.0;
    if (guide_release > 0.0 && guide_ready_edge > guide_release - 0.1 * clk_period_ns) begin
      guide_hold_at = -1;
      guide_release = 0.0;
    end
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
      if (guide_loaded && guide_index != guide_hold_at && $urandom_range(99) >= guide_stall_pct) begin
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
    out_tready = !out_hold && !(out_hold_last && out_tvalid === 1'b1 && out_tlast === 1'b1)
                 && ($urandom_range(99) >= out_stall_pct);
    if (halt_release > 0 && halted && cycle + 1 == halt_cycle + halt_release) begin
      out_tready = 1'b1;
    end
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
  longint      layer_early_cycle;          // cycle of the beat that carried the early tlast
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
  longint      halt_cycle;                 // edge that took the beat without tlast; the halt's edge is two later
  bit          halt_settled;               // from the edge after the halt's edge, which clears the block
  bit          halt_waiting;               // the beat presented in the cycle after the halt's edge still waits
  longint      last_out_taken;
  int          halt_waits;                 // halts that left a beat waiting
  bit          prev_out_waiting;
  logic [31:0] prev_out_data;
  logic        prev_out_last;
  int          unchecked_tiles;
  bit          stopped;                    // a restart word cleared the block outside a halt, until ENABLE is sent
  bit          stop_waiting;               // the beat presented at that clear still waits
  int          restarts_seen;
  int          stops;                      // such clears, and those that left a beat waiting
  int          stop_waits;

  // With keep_head set the next expected beat stays, as the beat that waits at the output through a halt.
  function automatic void epoch_restart(bit keep_head = 1'b0);
    expected_t e;
    bit keep;
    keep = keep_head && expected.size() > 0;
    if (keep) begin
      e = expected.pop_front();
      resolve_held(e);
    end
    guide_count = 0;
    guide_tiles = 0;
    layer_count = 0;
    layer_ended_early = 0;
    layer_tiles = 0;
    for (int i = 0; i < TILES_MAX; i++) begin
      map_ready[i] = 1'b0;
    end
    expected.delete();
    if (keep) begin
      expected.push_back(e);
    end
  endfunction

  // A first beat taken before its map is computed once the map is there.
  function automatic void resolve_held(ref expected_t e);
    int n;
    int y0, y1, fy, x0, x1, fx;
    if (!e.held) begin
      return;
    end
    n = e.tile % TILES_MAX;
    if (!map_ready[n]) begin
      fail($sformatf("tile %0d left the block before its map was complete", e.tile));
    end
    map_position(0, y0, y1, fy);
    map_position(0, x0, x1, fx);
    e.data = blend_pixel(tile_maps[n][16 * y0 + x0], tile_maps[n][16 * y0 + x1], tile_maps[n][16 * y1 + x0],
                         tile_maps[n][16 * y1 + x1], fy, fx, e.layer);
    e.check = tile_checked[n];
    e.held = 1'b0;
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
      halt_waiting = 1'b0;
      setup.halt($realtime, $realtime + 2.0 * clk_period_ns);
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
    if (stopped) begin
      fail("guide beat accepted after a restart word cleared the block");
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
    // Beats taken up to the halt's edge are ordinary ones, and the beat taken in the cycle after it is discarded.
    if (halted && cycle > halt_cycle + 2) begin
      if (halt_settled) begin
        fail("layer beat accepted while halted");
      end
      return;
    end
    if (stopped) begin
      fail("layer beat accepted after a restart word cleared the block");
      return;
    end
    n = layer_tiles % TILES_MAX;
    // After an early tlast the block may take the next tile's first beat and hold it until the tile may start,
    // so the start rules are then checked on the second beat.
    layer_first_held = layer_count == 0 ? layer_ended_early && (layer_tiles >= guide_tiles || !map_ready[n])
                                        : layer_first_held;
    if (layer_count == 0 && layer_first_held && cycle != layer_early_cycle + 1) begin
      fail($sformatf("layer tile %0d: first beat taken before its map, %0d cycles after the early tlast", layer_tiles,
                     cycle - layer_early_cycle));
    end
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
      layer_early_cycle = cycle;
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
    if (out_tvalid && out_tdata[31:30] != 2'b00 && !in_core_reset) begin
      fail($sformatf("out_tdata %h has bits 31:30 set", out_tdata));
    end
    if (prev_out_waiting && !in_core_reset) begin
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
    // After the halt's flush only the beat that waited may still be taken, as an ordinary beat.
    if (halted && halt_settled) begin
      if (!halt_waiting) begin
        fail("output beat taken after the halt's flush with no beat waiting");
        return;
      end
      halt_waiting = 1'b0;
      $display("cycle %0d: the beat that waited through the halt is taken, %0d edges after the missing tlast%s", cycle,
               cycle - halt_cycle, out_tlast ? ", with out_tlast" : "");
    end
    if (stopped) begin
      if (!stop_waiting) begin
        fail("output beat taken after a restart word cleared the block, with no beat waiting");
        return;
      end
      stop_waiting = 1'b0;
      $display("cycle %0d: the beat that waited through the restart's clear is taken%s", cycle,
               out_tlast ? ", with out_tlast" : "");
    end
    if (expected.size() == 0) begin
      fail("output beat without a layer beat behind it");
      return;
    end
    e = expected.pop_front();
    resolve_held(e);
    if (e.check && out_tdata !== e.data) begin
      fail($sformatf("tile %0d pixel (%0d, %0d): out %h, model %h", e.tile, e.beat / 128, e.beat % 128,
                     out_tdata, e.data));
    end
    if (out_tlast !== e.last) begin
      fail($sformatf("tile %0d beat %0d: out_tlast %b, expected %b", e.tile, e.beat, out_tlast, e.last));
    end
    out_beats++;
    last_out_taken = cycle;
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
      if (guide_tready !== 1'b0 || layer_tready !== 1'b0 || out_tvalid !== halt_waiting) begin
        fail($sformatf("halted: guide_tready %b layer_tready %b out_tvalid %b, expected low%s", guide_tready,
                       layer_tready, out_tvalid, halt_waiting ? " but out_tvalid high under the waiting beat" : ""));
      end
    end
    if (stopped && !halted) begin
      if (guide_tready !== 1'b0 || layer_tready !== 1'b0 || out_tvalid !== stop_waiting) begin
        fail($sformatf("cleared by a restart word: guide_tready %b layer_tready %b out_tvalid %b, expected low%s",
                       guide_tready, layer_tready, out_tvalid,
                       stop_waiting ? " but out_tvalid high under the waiting beat" : ""));
      end
    end
  endfunction

  // A restart word outside a halt clears the block somewhere between its data word and the time at which it has
  // surely landed. Beats taken before then are judged as usual, in order, so the sink may see any prefix of the
  // tile in flight. From then on only a beat still presented may leave, and no input beat may enter.
  function automatic void settle_stop();
    stopped = 1'b1;
    stop_waiting = out_tvalid === 1'b1 && out_tready !== 1'b1;
    stops++;
    stop_waits += stop_waiting;
    $display("cycle %0d: restart word landed outside a halt%s", cycle, stop_waiting ? ", a beat waits" : "");
    epoch_restart(stop_waiting);
    if (stop_waiting && expected.size() == 0) begin
      fail("a beat waits through the restart's clear with no layer beat behind it");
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
        halt_settled = 1'b0;
        halt_waiting = 1'b0;
        stopped = 1'b0;
        stop_waiting = 1'b0;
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
    if (halted && !halt_settled && cycle == halt_cycle + 3) begin
      halt_settled = 1'b1;
      halt_waiting = out_tvalid === 1'b1 && out_tready !== 1'b1;
      halt_waits += halt_waiting;
      epoch_restart(halt_waiting);
      if (halt_waiting && expected.size() == 0) begin
        fail("a beat waits through the halt with no layer beat behind it");
      end
    end
    if (rst_n) begin
      setup.apply($realtime);
    end
    if (setup.restarts != restarts_seen) begin
      restarts_seen = setup.restarts;
      if (!halted && !in_core_reset) begin
        settle_stop();
      end
    end
  end

  // RESTART AFTER A HALT
  // Software polls status until HALTED is set with BUSY low, resets both sources, and writes CLEAR with ENABLE low,
  // then ENABLE. The caller offers the oldest tile whose out_tlast beat was not taken, before or after the first
  // write. Until the second write is queued the monitors still judge the block as halted.
  task automatic restart_clear();
    logic [15:0] reply;
    int reads;
    reads = 0;
    do begin
      wait_ring(14);
      status_read(reply);
      reads++;
    end while ((!reply[F_HALTED] || reply[F_BUSY]) && reads < 60);
    if (!reply[F_HALTED] || reply[F_BUSY]) begin
      fail($sformatf("restart: STATUS %h after %0d reads, expected HALTED with BUSY low", reply, reads));
    end
    if (halt_waiting) begin
      fail($sformatf("restart: STATUS %h shows BUSY low while a beat waits at the output", reply));
    end
    guide_flush = 1'b1;
    layer_flush = 1'b1;
    @(posedge clk);
    @(posedge clk);
    control_write(16'h0002);
    wait_landed();
  endtask

  task automatic restart_enable();
    if (stop_waiting) begin
      fail("restart: ENABLE sent while a beat still waits at the output");
    end
    halted = 1'b0;
    halt_settled = 1'b0;
    epoch_restart();
    control_write(16'h0001);
    wait_landed();
  endtask

  task automatic restart_after_halt();
    restart_clear();
    restart_enable();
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

  // OUTPUT HOLDS
  // Holds out_tready low until a beat waits at the output.
  task automatic hold_output();
    out_hold = 1'b1;
    @(posedge clk);
    while (out_tvalid !== 1'b1 || out_tready !== 1'b0) begin
      @(posedge clk);
    end
  endtask

  // Lets the given number of beats go, then holds the next one.
  task automatic hold_output_after(int beats);
    int mark;
    mark = out_beats;
    out_hold = 1'b0;
    while (out_beats < mark + beats) begin
      @(posedge clk);
    end
    hold_output();
  endtask

  task automatic wait_last_waiting();
    while (out_tvalid !== 1'b1 || out_tready !== 1'b0 || out_tlast !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  // HALT CHECKS
  // A status read that shows the halt, at least 14 ring cycles after the state that it must show. TILES is
  // checked unless negative.
  task automatic expect_halted(string scenario, bit busy, int tiles, output logic [15:0] reply);
    wait_ring(14);
    status_read(reply);
    if (!reply[F_HALTED] || reply[F_ENABLE] || reply[F_BUSY] !== busy || (tiles >= 0 && reply[15:8] != 8'(tiles))) begin
      fail($sformatf("%s: STATUS %h, expected HALTED, ENABLE low, BUSY %b%s", scenario, reply, busy,
                     (tiles >= 0) ? $sformatf(" and TILES %0d", tiles) : ""));
    end
  endtask

  task automatic halt_on_guide_tile();
    guide_push(256, -1, 0);
    wait (halted && halt_settled);
  endtask

  // CONTROL WRITE AROUND THE HALT'S EDGE
  // A control write goes out on a ring_clk edge, and the last beat of a guide tile without tlast is offered so
  // that the edge that takes it lies offset clk cycles after the write's data word. With set_early a one-beat guide
  // tile first sets GUIDE_EARLY, and its state after the halt shows on which side of the halt's edge the write
  // reached CTRL: CLEAR clears it before the edge and is ignored from the edge on. The next guide tile is offered
  // throughout the halt and must not be taken.
  task automatic halt_write_step(logic [15:0] value, int offset, bit set_early, output bit early_kept);
    logic [15:0] reply;
    real ring_edge;
    real data_time;
    int mark;
    string scenario;
    scenario = $sformatf("control write %h, beat without tlast %0d cycles after its data word", value, offset);
    if (set_early) begin
      mark = guide_tiles;
      guide_push(1, 0);
      wait (guide_tiles == mark + 1);
    end
    guide_hold_at = 255;
    guide_push(256, -1, 0);
    wait (guide_count == 255);
    ring_drain();
    @(posedge ring_clk);
    ring_edge = $realtime;
    control_write(value);
    // The header leaves on the next falling ring_clk edge and the data word two ring cycles after it.
    data_time = ring_edge + 2.5 * ring_period_ns;
    while ($realtime < data_time + (offset - 1) * clk_period_ns) begin
      @(posedge clk);
    end
    guide_hold_at = -1;
    wait (halted && halt_settled);
    guide_push();
    wait_landed();
    wait_cycles(100);
    expect_halted(scenario, 1'b0, -1, reply);
    if (!reply[F_GUIDE_MISSING]) begin
      fail($sformatf("%s: STATUS %h without GUIDE_MISSING", scenario, reply));
    end
    early_kept = reply[F_GUIDE_EARLY];
    if (verbose || set_early) begin
      $display("cycle %0d: %s, halt's edge %.1f cycles after the data word, GUIDE_EARLY %s", cycle, scenario,
               ($realtime - data_time) / clk_period_ns - (cycle - halt_cycle - 2), early_kept ? "kept" : "cleared");
    end
    restart_after_halt();
  endtask

  // The edge between a CLEAR that lands before the halt's edge and one that lands on it or later is found by
  // bisection and swept a cycle at a time. Writes of ENABLE alone are then swept from that edge to a dozen cycles
  // after it. Tiles after the last restart are compared.
  task automatic halt_write_sweep();
    int low;
    int high;
    int middle;
    int kept_steps;
    int cleared_steps;
    bit kept;
    $display("cycle %0d: control writes around the halt's edge", cycle);
    kept_steps = 0;
    cleared_steps = 0;
    low = -10;
    high = 80;
    halt_write_step(16'h0003, low, 1'b1, kept);
    if (!kept) begin
      fail("a CLEAR that reached the block well after the halt's edge cleared GUIDE_EARLY");
    end
    halt_write_step(16'h0003, high, 1'b1, kept);
    if (kept) begin
      fail("a CLEAR that reached the block well before the halt's edge left GUIDE_EARLY set");
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      halt_write_step(16'h0003, middle, 1'b1, kept);
      if (kept) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    for (int offset = low - 2; offset <= high + 2; offset++) begin
      halt_write_step(16'h0003, offset, 1'b1, kept);
      kept_steps += kept;
      cleared_steps += !kept;
    end
    if (kept_steps == 0 || cleared_steps == 0) begin
      fail($sformatf("sweep across the halt's edge: CLEAR ignored %0d times and taken %0d times", kept_steps,
                     cleared_steps));
    end
    for (int offset = high - 12; offset <= high + 1; offset++) begin
      halt_write_step(16'h0001, offset, 1'b0, kept);
    end
    $display("cycle %0d: sweep done, outcome changes between offsets %0d and %0d; %0d words ignored in a halt, %0d unsure",
             cycle, low, high, setup.ignored_writes, setup.unsure_writes);
    guide_push();
    guide_push();
    layer_push_short(300);
    layer_push_short(300);
    wait_out_tiles(out_tiles_run + 2);
    wait_drained();
  endtask

  // CONTROL WRITES LONG AFTER THE HALT'S EDGE
  // Both sources keep offering while the block halts in mid-tile. ENABLE, then ENABLE with CLEAR, then a word with
  // ENABLE low and no CLEAR reach CTRL: the first two are ignored and the third leaves the halt in place.
  task automatic halt_write_late();
    logic [15:0] reply;
    int out_mark;
    string scenario;
    scenario = "control writes long after the halt's edge";
    $display("cycle %0d: %s", cycle, scenario);
    out_mark = out_tiles_run;
    guide_push();
    layer_push_short(3000);
    layer_push_short(300);
    wait (layer_count > 500);
    halt_on_guide_tile();
    guide_push();
    wait_cycles(500);
    control_write(16'h0001);
    wait_landed();
    wait_cycles(300);
    expect_halted({scenario, ", ENABLE"}, 1'b0, -1, reply);
    wait_cycles(2000);
    control_write(16'h0003);
    wait_landed();
    wait_cycles(300);
    expect_halted({scenario, ", ENABLE with CLEAR"}, 1'b0, -1, reply);
    if (!reply[F_GUIDE_MISSING]) begin
      fail($sformatf("%s: STATUS %h, GUIDE_MISSING cleared by an ignored CLEAR", scenario, reply));
    end
    control_write(16'h0000);
    wait_landed();
    wait_cycles(300);
    expect_halted({scenario, ", ENABLE low"}, 1'b0, -1, reply);
    if (layer_tvalid !== 1'b1 || guide_tvalid !== 1'b1) begin
      fail($sformatf("%s: the sources stopped offering", scenario));
    end
    restart_after_halt();
    guide_push();
    layer_push_short(500);
    wait_out_tiles(out_mark + 1);
    wait_drained();
  endtask

  // STALE GUIDE TILE
  // The guide source runs ahead with tiles 0 to 3, layer tile 0 ends on an early tlast and layer tile 1 reaches its
  // count without tlast. The control write leaves about ten layer beats before that count, so it reaches CTRL after the
  // halt's edge. The layer source goes on to tile 2. After the restart at tile 1 each output tile must be that of
  // the guide tile sent with it again, not of a guide tile left over from before the halt.
  task automatic halt_stale_guide(logic [15:0] value);
    logic [15:0] reply;
    int out_mark;
    int tile_mark;
    string scenario;
    scenario = $sformatf("control write %h ten beats before a missing layer tlast", value);
    $display("cycle %0d: %s", cycle, scenario);
    out_mark = out_tiles_run;
    tile_mark = layer_tiles;
    for (int i = 0; i < 4; i++) begin
      guide_push();
    end
    layer_push_short(2000);
    layer_push(16384, -1, 0);
    layer_push();
    wait (layer_tiles == tile_mark + 1 && layer_count >= 16384 - 10);
    control_write(value);
    wait (halted && halt_settled);
    wait_landed();
    wait_cycles(3000);
    expect_halted(scenario, 1'b0, -1, reply);
    if (!reply[F_LAYER_MISSING]) begin
      fail($sformatf("%s: STATUS %h without LAYER_MISSING", scenario, reply));
    end
    if (out_tiles_run != out_mark + 1) begin
      fail($sformatf("%s: %0d output tiles ended before the halt, expected 1", scenario, out_tiles_run - out_mark));
    end

    // restart at tile 1 with the sources offered before ENABLE
    restart_clear();
    for (int i = 0; i < 3; i++) begin
      guide_push();
    end
    layer_push_short(2000);
    layer_push_short(2000);
    wait_cycles(600);
    restart_enable();
    wait_out_tiles(out_mark + 3);
    wait_drained();
  endtask

  // ROUTINE CLEARS
  // Software writes ENABLE with CLEAR every few dozen ring cycles while tiles stream with stalls on every stream,
  // before, across and after a halt, until it reads HALTED.
  bit routine_clears;

  task automatic halt_routine_clear();
    logic [15:0] reply;
    int out_mark;
    string scenario;
    scenario = "routine CLEAR writes across a halt";
    $display("cycle %0d: %s", cycle, scenario);
    out_mark = out_tiles_run;
    guide_stall_pct = 10;
    layer_stall_pct = 20;
    out_stall_pct = 40;
    routine_clears = 1'b1;
    fork
      while (routine_clears) begin
        control_write(16'h0003);
        wait_ring(12 + $urandom_range(30));
      end
    join_none
    guide_push();
    guide_push();
    layer_push_short(1500);
    layer_push_short(1500);
    wait_out_tiles(out_mark + 1);
    wait (layer_count > 300);
    halt_on_guide_tile();
    guide_push();
    wait_cycles(4000);
    do begin
      wait_ring(14);
      status_read(reply);
    end while (!reply[F_HALTED]);
    routine_clears = 1'b0;
    wait_ring(50);
    wait_landed();
    expect_halted(scenario, 1'b0, -1, reply);
    restart_after_halt();
    guide_push();
    layer_push_short(800);
    wait_out_tiles(out_mark + 2);
    wait_drained();
    guide_stall_pct = 0;
    layer_stall_pct = 0;
    out_stall_pct = 0;
  endtask

  // BEAT WAITING THROUGH A HALT
  // The sink holds out_tready low under a beat in mid-tile, or under tile n's out_tlast beat with last set, when a
  // guide tile without tlast halts the block. The beat stays presented with its data and out_tlast, keeps BUSY high
  // and, once taken, counts in TILES like any beat. The restart is at tile n when the beat was in mid-tile and at
  // tile n+1 after an out_tlast beat.
  task automatic halt_waiting_beat(bit last);
    logic [15:0] reply;
    int out_mark;
    int tiles;
    string scenario;
    scenario = last ? "out_tlast beat waiting through a halt" : "beat in mid-tile waiting through a halt";
    $display("cycle %0d: %s", cycle, scenario);
    out_mark = out_tiles_run;
    tiles = out_tiles;
    guide_push();
    if (last) begin
      out_hold_last = 1'b1;
      layer_push_short(150);
      wait_last_waiting();
    end else begin
      layer_push_short(2000);
      hold_output_after(300);
    end
    wait_cycles(300);
    halt_on_guide_tile();
    if (!halt_waiting || out_tlast !== last) begin
      fail($sformatf("%s: no beat waits after the halt's flush", scenario));
    end
    wait_cycles(2000);
    expect_halted({scenario, ", beat waiting"}, 1'b1, tiles, reply);
    out_hold = 1'b0;
    out_hold_last = 1'b0;
    wait (!halt_waiting);
    expect_halted({scenario, ", beat taken"}, 1'b0, tiles + int'(last), reply);
    if (out_tiles_run != out_mark + int'(last)) begin
      fail($sformatf("%s: %0d output tiles ended", scenario, out_tiles_run - out_mark));
    end
    restart_after_halt();
    guide_push();
    layer_push_short(400);
    wait_out_tiles(out_mark + 1 + int'(last));
    wait_drained();
  endtask

  // BEAT TAKEN NEAR THE HALT'S EDGE
  // A beat waits under out_tready low, out_tlast with last set, and out_tready rises for the single edge that is
  // release edges after the missing tlast. Edges 1 and 2 come before the halt's edge and edge 3 is the cycle after
  // it: the beat is taken as an ordinary one, and in mid-tile the next beat may then be the one presented in the
  // cycle after the halt's edge, which waits. From edge 4 on the beat has waited through the flush. Every taken
  // out_tlast beat counts in TILES. The tile behind the halt is the next call's first tile.
  task automatic halt_edge_release(bit last, int release_edge);
    logic [15:0] reply;
    int out_mark;
    int tiles;
    string scenario;
    scenario = $sformatf("%s taken on edge %0d after the missing tlast", last ? "out_tlast beat" : "beat in mid-tile",
                         release_edge);
    $display("cycle %0d: %s", cycle, scenario);
    out_mark = out_tiles_run;
    tiles = out_tiles;
    guide_push();
    if (last) begin
      out_hold_last = 1'b1;
      layer_push_short(60);
      wait_last_waiting();
    end else begin
      layer_push_short(600);
      hold_output_after(100);
    end
    wait_cycles(100);
    halt_release = release_edge;
    halt_on_guide_tile();
    if (release_edge > 3) begin
      if (!halt_waiting) begin
        fail($sformatf("%s: no beat waits after the halt's flush", scenario));
      end
      wait (!halt_waiting);
    end
    halt_release = 0;
    if (last_out_taken != halt_cycle + release_edge) begin
      fail($sformatf("%s: the held beat was taken %0d edges after the missing tlast", scenario,
                     last_out_taken - halt_cycle));
    end
    wait_cycles(50);
    expect_halted(scenario, halt_waiting, tiles + int'(last), reply);
    out_hold = 1'b0;
    out_hold_last = 1'b0;
    wait (!halt_waiting);
    expect_halted(scenario, 1'b0, tiles + int'(last), reply);
    restart_after_halt();
  endtask

  // RESTART SENT TWICE
  // After a halt and the restart, tiles stream again with stalls at the output, and software restarts a second time
  // on a status read older than the first restart. It resets both sources, sends CLEAR with ENABLE low and, once
  // that has landed, starts the sources at the oldest tile whose out_tlast beat the sink has not taken and sends
  // ENABLE. The clear lands while the output streams, so the sink sees a prefix of the tile in flight.
  task automatic halt_repeat_restart();
    logic [15:0] reply;
    int out_mark;
    int beat_mark;
    string scenario;
    scenario = "restart sent twice";
    $display("cycle %0d: %s", cycle, scenario);
    out_mark = out_tiles_run;
    guide_push();
    layer_push_short(2000);
    wait (layer_count > 400);
    halt_on_guide_tile();
    restart_clear();
    guide_push();
    guide_push();
    layer_push_short(2000);
    layer_push_short(1200);
    restart_enable();
    out_stall_pct = 30;
    beat_mark = out_beats + 500 + $urandom_range(500);
    wait (out_beats > beat_mark);

    // second restart while the output streams
    guide_flush = 1'b1;
    layer_flush = 1'b1;
    @(posedge clk);
    @(posedge clk);
    beat_mark = out_beats;
    control_write(16'h0002);
    wait_landed();
    if (!stopped) begin
      fail($sformatf("%s: the second CLEAR did not settle as a clear of the block", scenario));
    end
    wait (!stop_waiting);
    $display("cycle %0d: %0d beats of the tile in flight taken after the second restart was sent", cycle,
             out_beats - beat_mark);
    wait_ring(14);
    status_read(reply);
    if (reply[F_ENABLE] || reply[F_BUSY] || reply[F_HALTED]) begin
      fail($sformatf("%s: STATUS %h after the second CLEAR, expected ENABLE, BUSY and HALTED low", scenario, reply));
    end
    guide_push();
    guide_push();
    layer_push_short(2000);
    layer_push_short(1200);
    restart_enable();
    wait_out_tiles(out_mark + 2);
    wait_drained();
    out_stall_pct = 0;
  endtask

  // RESTART WORD WHILE TILES STREAM
  // A word with ENABLE low and no CLEAR, sent while layer tile 0 streams, must keep every held tile. Outside a halt,
  // CLEAR with ENABLE low stops the block and discards every held tile: guide tile 2 in the network, the map of
  // tile 1 and layer tile 1 in flight. The sink holds a beat of tile 1, which must wait through the
  // clear with BUSY high and leave BUSY low once taken. The sources then restart at tile 1 and every tile compares.
  task automatic stop_while_streaming();
    logic [15:0] reply;
    int out_mark;
    int tile_mark;
    string scenario;
    scenario = "CLEAR with ENABLE low while tiles stream";
    $display("cycle %0d: %s", cycle, scenario);
    out_mark = out_tiles_run;
    tile_mark = layer_tiles;
    for (int i = 0; i < 3; i++) begin
      guide_push();
    end
    layer_push_short(1500);
    layer_push_short(3000);

    // ENABLE low without CLEAR keeps every held tile
    wait (layer_tiles == tile_mark && layer_count > 300);
    control_write(16'h0000);
    wait_landed();
    wait_cycles(200);
    control_write(16'h0001);
    wait_landed();

    wait (layer_tiles == tile_mark + 1 && layer_count > 600);
    hold_output();
    control_write(16'h0002);
    wait_landed();
    if (!stopped || !stop_waiting) begin
      fail($sformatf("%s: no beat waits after the clear", scenario));
    end
    wait_cycles(300);
    wait_ring(14);
    status_read(reply);
    if (reply[F_ENABLE] || !reply[F_BUSY] || reply[F_HALTED]) begin
      fail($sformatf("%s, beat waiting: STATUS %h, expected ENABLE low, BUSY high, HALTED low", scenario, reply));
    end
    out_hold = 1'b0;
    wait (!stop_waiting);
    wait_ring(14);
    status_read(reply);
    if (reply[F_ENABLE] || reply[F_BUSY]) begin
      fail($sformatf("%s, beat taken: STATUS %h, expected ENABLE and BUSY low", scenario, reply));
    end
    if (out_tiles_run != out_mark + 1) begin
      fail($sformatf("%s: %0d output tiles ended, expected 1", scenario, out_tiles_run - out_mark));
    end

    // restart at tile 1
    guide_flush = 1'b1;
    layer_flush = 1'b1;
    @(posedge clk);
    @(posedge clk);
    guide_push();
    guide_push();
    layer_push_short(800);
    layer_push_short(800);
    restart_enable();
    wait_out_tiles(out_mark + 3);
    wait_drained();
  endtask

  // RESTART WORD ON THE HALT'S EDGE
  // CLEAR with ENABLE low reaches CTRL on the third or fourth clk edge after the ring_clk edge that follows the one
  // that samples its data word. The beat without tlast is offered so that those two edges lie ahead edges after the
  // one that takes it, whose halt's edge is two edges later. With ahead 1 the word lands before or on the halt's
  // edge and HALTED must stay set, with ahead 3 it lands after it and ends the halt, and ahead 2 may do either.
  // While the source holds the last beat, guide_tready is high on every other edge, so the word goes out on the
  // first ring_clk edge that puts the aimed edge on a high one. At 833 ps a ring cycle is 6.0024 clk cycles, so the
  // parity of that edge changes only about every 420 ring cycles, and the search allows 1000.
  int     aim_ahead;
  bit     aim_pending;
  int     aim_tries;
  real    aim_take;

  // Runs in the ring driver on a falling ring_clk edge with the ring idle, so that the header leaves on this edge.
  function automatic void aim_restart_word();
    real sample;
    real first;
    real take;
    int  edges;
    // data word on the third falling edge, sampled half a ring cycle later, then the next rising edge
    sample = $realtime + 3.5 * ring_period_ns;
    first = guide_ready_edge + ($rtoi((sample - guide_ready_edge) / clk_period_ns) + 1) * clk_period_ns;
    take = first + (2 - aim_ahead) * clk_period_ns;
    edges = $rtoi((take - guide_ready_edge) / clk_period_ns + 0.5);
    aim_tries++;
    if ((guide_ready_seen ^ (edges % 2 == 1)) || aim_tries > 1000) begin
      if (aim_tries > 1000) begin
        fail("no ring_clk edge put the beat without tlast on an edge with guide_tready high");
      end
      control_write(16'h0002);
      aim_take = take;
      guide_release = take;
      aim_pending = 1'b0;
    end
  endfunction

  task automatic halt_clear_step(int ahead);
    logic [15:0] reply;
    string scenario;
    scenario = $sformatf("restart word landing %0d or %0d edges after the beat without tlast", ahead, ahead + 1);
    guide_hold_at = 255;
    guide_push(256, -1, 0);
    wait (guide_count == 255);
    ring_drain();
    wait_cycles(20);
    aim_ahead = ahead;
    aim_tries = 0;
    aim_pending = 1'b1;
    wait (!aim_pending);
    wait (halted && halt_settled);
    if (setup.halt_start < aim_take - 0.1 * clk_period_ns || setup.halt_start > aim_take + 0.1 * clk_period_ns) begin
      fail($sformatf("%s: the beat was taken at %.3f ns, not at %.3f ns", scenario, setup.halt_start, aim_take));
    end
    wait_landed();
    wait_cycles(100);
    wait_ring(14);
    status_read(reply);
    $display("cycle %0d: %s, STATUS %h", cycle, scenario, reply);
    if (reply[F_ENABLE] || reply[F_HALTED] !== reply[F_GUIDE_MISSING]) begin
      fail($sformatf("%s: STATUS %h, expected ENABLE low and GUIDE_MISSING equal to HALTED", scenario, reply));
    end
    if (ahead <= 1 && !reply[F_HALTED]) begin
      fail($sformatf("%s: STATUS %h, HALTED cleared by a word that landed before or on the halt's edge", scenario,
                     reply));
    end
    if (ahead >= 3 && reply[F_HALTED]) begin
      fail($sformatf("%s: STATUS %h, HALTED kept after a word that landed after the halt's edge", scenario, reply));
    end
    if (reply[F_HALTED]) begin
      restart_after_halt();
    end else begin
      setup.end_halt();
      void'(history_push(F_HALTED, $realtime, $realtime, 0));
      void'(history_push(F_GUIDE_MISSING, $realtime, $realtime, 0));
      guide_flush = 1'b1;
      @(posedge clk);
      @(posedge clk);
      restart_enable();
    end
  endtask

  task automatic halt_clear_edge();
    $display("cycle %0d: restart word around the halt's edge", cycle);
    for (int ahead = 1; ahead <= 3; ahead++) begin
      halt_clear_step(ahead);
    end
    guide_push();
    layer_push_short(300);
    wait_out_tiles(out_tiles_run + 1);
    wait_drained();
  endtask

  task automatic run_halt();
    string name;
    name = "";
    void'($value$plusargs("case=%s", name));
    wait_landed();
    if (!setup.ctrl_value[0]) begin
      set_enable(1'b1);
    end
    if (name == "" || name == "sweep") halt_write_sweep();
    if (name == "" || name == "late") halt_write_late();
    // ENABLE alone runs on request, since ENABLE with CLEAR reopens the same path and also tests HALTED
    if (name == "stale1") halt_stale_guide(16'h0001);
    if (name == "" || name == "stale3") halt_stale_guide(16'h0003);
    if (name == "" || name == "routine") halt_routine_clear();
    if (name == "" || name == "waiting") halt_waiting_beat(1'b0);
    if (name == "" || name == "waiting_last") halt_waiting_beat(1'b1);
    if (name == "" || name == "edge") begin
      halt_edge_release(1'b1, 2);
      halt_edge_release(1'b1, 3);
      halt_edge_release(1'b1, 4);
      halt_edge_release(1'b0, 2);
      halt_edge_release(1'b0, 3);
      guide_push();
      layer_push_short(300);
      wait_out_tiles(out_tiles_run + 1);
      wait_drained();
    end
    if (name == "" || name == "repeat") halt_repeat_restart();
    if (name == "" || name == "stop") stop_while_streaming();
    if (name == "" || name == "clear_edge") halt_clear_edge();
    $display("%0d halts left a beat waiting, %0d control words ignored in a halt, %0d unsure of the halt's edge",
             halt_waits, setup.ignored_writes, setup.unsure_writes);
    $display("%0d restart words cleared the block outside a halt, %0d of them left a beat waiting", stops, stop_waits);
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
    guide_hold_at = -1;
    guide_release = 0.0;
    guide_ready_seen = 1'b0;
    guide_ready_edge = 0.0;
    aim_pending = 1'b0;
    layer_loaded = 1'b0;
    layer_index = 0;
    layer_taken = 1'b0;
    layer_stall_pct = 0;
    layer_flush = 1'b0;
    out_stall_pct = 0;
    out_hold = 1'b0;
    out_hold_last = 1'b0;
    halt_release = 0;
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
    halt_waiting = 1'b0;
    last_out_taken = -10;
    routine_clears = 1'b0;
    halt_waits = 0;
    stopped = 1'b0;
    stop_waiting = 1'b0;
    restarts_seen = 0;
    stops = 0;
    stop_waits = 0;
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
      "framing":  timeout_cycles = 2000000;
      "halt":     timeout_cycles = 1600000;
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
      "framing":  begin
        run_framing();
        run_halt();
      end
      "halt":     run_halt();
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
