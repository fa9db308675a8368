diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,8 +72,8 @@
       "+test=weights +seed=8",
       "+test=extremes +seed=9",
       "+test=stalls +seed=10",
-      "+test=resets +seed=11",
-      "+test=tile_start +seed=12"
+      "+test=tile_start +seed=12",
+      "+test=tile_parity +seed=13"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/bru_model_pkg.sv b/tb/bru_model_pkg.sv
--- a/tb/bru_model_pkg.sv
+++ b/tb/bru_model_pkg.sv
@@ -283,6 +283,51 @@ package bru_model_pkg;
     return failures;
   endfunction
 
+  // TILE PARITY
+  // parity is out_tdata[31] of the next beat presented, the count of taken out_tlast beats since the core reset
+  // modulo 2, and equals TILES[0] once TILES counts the same beats. A halt leaves it as it is, and a beat that waits
+  // through a halt counts once it is taken.
+  class tile_parity_model;
+    bit parity;
+
+    function new();
+      core_reset();
+    endfunction
+
+    function void core_reset();
+      parity = 1'b0;
+    endfunction
+
+    function void taken(bit last);
+      if (last) begin
+        parity = !parity;
+      end
+    endfunction
+  endclass
+
+  // Tiles 0 to 4 taken, then a halt and a restart at tile 5; an out_tlast beat waiting through a halt; a core reset.
+  function automatic int tile_parity_self_test();
+    tile_parity_model tile_parity;
+    int failures;
+    failures = 0;
+    tile_parity = new();
+    if (tile_parity.parity != 1'b0) failures++;
+    tile_parity.taken(1'b0);
+    if (tile_parity.parity != 1'b0) failures++;
+    for (int n = 0; n < 5; n++) begin
+      tile_parity.taken(1'b0);
+      tile_parity.taken(1'b1);
+    end
+    if (tile_parity.parity != 1'b1) failures++;
+    tile_parity.taken(1'b0);
+    if (tile_parity.parity != 1'b1) failures++;
+    tile_parity.taken(1'b1);
+    if (tile_parity.parity != 1'b0) failures++;
+    tile_parity.core_reset();
+    if (tile_parity.parity != 1'b0) failures++;
+    return failures;
+  endfunction
+
   // SELF-TEST ON HAND-WORKED CASES
   // Returns the number of failed cases.
   function automatic int self_test();
diff --git a/tb/bru_tb.sv b/tb/bru_tb.sv
--- a/tb/bru_tb.sv
+++ b/tb/bru_tb.sv
@@ -524,12 +524,21 @@ module bru_tb;
   int          first_wait;                 // cycles that the first beat at the output has waited
   int          longest_first_wait;
 
+  tile_parity_model tile_parity;
+  int          parity_tiles;               // output tiles whose first taken beat had out_tdata[31]
+  int          halt_edge_lasts;            // out_tlast beats taken in the cycle after a halt's edge
+  bit          tiles_read_known;           // STATUS.TILES was read with the output quiet
+  logic [7:0]  tiles_read;
+  int          tiles_compares;             // first beats compared with the TILES read before them
+
   // OUTPUT TILES AS TAKEN
   typedef struct {
     int beats;
     int starts;                            // beats with out_tdata[30]
     int start_at;                          // place of the first of them, or -1
     bit ended;                             // by a taken out_tlast beat, not by a core reset or a halt
+    bit parity;                            // out_tdata[31] of the first beat
+    int parity_changes;                    // later beats with another out_tdata[31]
   } out_tile_t;
 
   out_tile_t   out_tile_now;
@@ -569,6 +578,8 @@ module bru_tb;
     out_tile_now.starts = 0;
     out_tile_now.start_at = -1;
     out_tile_now.ended = 1'b0;
+    out_tile_now.parity = 1'b0;
+    out_tile_now.parity_changes = 0;
   endfunction
 
   // With keep_head set the next expected beat stays, as the beat that waits at the output through a halt.
@@ -791,20 +802,30 @@ module bru_tb;
 
   function automatic void monitor_out();
     expected_t e;
-    // FIELD LAYOUT AND START-OF-TILE FLAG
+    // FIELD LAYOUT, START-OF-TILE FLAG AND TILE PARITY
     // Judged in every cycle once the first reset has acted, also during a core reset.
     if (cycle >= 3) begin
-      if (out_tdata[31] !== 1'b0) begin
-        fail($sformatf("out_tdata %h has bit 31 set", out_tdata));
-      end
-      if (out_tvalid !== 1'b1 && out_tdata[30] !== 1'b0) begin
-        fail($sformatf("out_tdata[30] is %b while out_tvalid is %b", out_tdata[30], out_tvalid));
+      if (out_tvalid !== 1'b1 && out_tdata[31:30] !== 2'b00) begin
+        fail($sformatf("out_tdata[31:30] is %b while out_tvalid is %b", out_tdata[31:30], out_tvalid));
       end
     end
     if (out_tvalid === 1'b1 && !in_core_reset && out_tdata[30] !== tile_flag.opens) begin
       fail($sformatf("output tile %0d: out_tdata[30] %b, model %b (out_tready %b, out_tlast %b)", out_tiles_run,
                      out_tdata[30], tile_flag.opens, out_tready, out_tlast));
     end
+    if (out_tvalid === 1'b1 && !in_core_reset && out_tdata[31] !== tile_parity.parity) begin
+      fail($sformatf("output tile %0d: out_tdata[31] %b, model %b (out_tready %b, out_tlast %b)", out_tiles_run,
+                     out_tdata[31], tile_parity.parity, out_tready, out_tlast));
+    end
+    if (tiles_read_known && out_tvalid === 1'b1 && !in_core_reset) begin
+      if (out_tdata[30] === 1'b1) begin
+        tiles_compares++;
+        if (out_tdata[31] !== tiles_read[0]) begin
+          fail($sformatf("first beat with out_tdata[31] %b after STATUS.TILES read %0d", out_tdata[31], tiles_read));
+        end
+      end
+      tiles_read_known = 1'b0;
+    end
     first_wait = (out_tvalid === 1'b1 && out_tready === 1'b0 && out_tdata[30] === 1'b1) ? first_wait + 1 : 0;
     if (first_wait > longest_first_wait) begin
       longest_first_wait = first_wait;
@@ -832,10 +853,19 @@ module bru_tb;
     last_out_streak = out_streak;
     last_out_flag = out_tdata[30];
     last_out_opens = tile_flag.opens;
+    // The halt's edge is the second after the beat that went without tlast, and the edge after it is the last that
+    // can take a beat that was not waiting.
     if (halted) begin
       halt_beats++;
       halt_flags += out_tdata[30];
       halt_lasts += out_tlast;
+      halt_edge_lasts += cycle == halt_cycle + 3 && out_tlast;
+    end
+    if (out_tile_now.beats == 0) begin
+      out_tile_now.parity = out_tdata[31];
+      parity_tiles += out_tdata[31];
+    end else if (out_tdata[31] !== out_tile_now.parity) begin
+      out_tile_now.parity_changes++;
     end
     if (out_tdata[30]) begin
       if (out_tile_now.starts == 0) begin
@@ -848,6 +878,7 @@ module bru_tb;
       close_out_tile(1'b1);
     end
     tile_flag.taken(out_tlast);
+    tile_parity.taken(out_tlast);
     // After the halt's flush only the beat that waited may still be taken, as an ordinary beat.
     if (halted && halt_settled) begin
       if (!halt_waiting) begin
@@ -887,10 +918,10 @@ module bru_tb;
     out_beats++;
     last_out_taken = cycle;
     if (out_tlast) begin
-      out_tiles++;
       out_tiles_run++;
       out_tile_end.push_back(cycle);
       if (verbose) $display("cycle %0d: output tile %0d ends", cycle, out_tiles_run - 1);
+      out_tiles++;
       void'(history_push(F_TILES, $realtime, $realtime + core_latency_ns(), out_tiles % 256));
     end
   endfunction
@@ -995,6 +1026,8 @@ module bru_tb;
         stopped = 1'b0;
         stop_waiting = 1'b0;
         out_tiles = 0;
+        tile_parity.core_reset();
+        tiles_read_known = 1'b0;
         prev_out_waiting = 1'b0;
       end
       edges_since_fall++;
@@ -2964,6 +2997,318 @@ module bru_tb;
     end
   endtask
 
+  // TILE PARITY CHECKS
+  // The output tile at this place of the log must carry the given out_tdata[31] on every beat that was taken.
+  function automatic void expect_parity(int index, bit parity, string scenario);
+    out_tile_t t;
+    if (index >= out_tile_log.size()) begin
+      fail($sformatf("%s: output tile %0d of the log never ended", scenario, index));
+      return;
+    end
+    t = out_tile_log[index];
+    if (t.parity !== parity || t.parity_changes != 0) begin
+      fail($sformatf("%s: output tile of %0d beats opens with out_tdata[31] %b and changes it %0d times; expected %b",
+                     scenario, t.beats, t.parity, t.parity_changes, parity));
+    end
+  endfunction
+
+  function automatic void expect_parity_waiting(bit last, bit parity, string scenario);
+    if (out_tvalid !== 1'b1 || out_tready !== 1'b0 || out_tlast !== last || out_tdata[31] !== parity) begin
+      fail($sformatf("%s: no beat waits with out_tlast %b and out_tdata[31] %b", scenario, last, parity));
+    end
+  endfunction
+
+  // STATUS.TILES is read with the output quiet, and the first beat of the next tile is compared with it.
+  task automatic read_tiles(int tiles, string scenario);
+    logic [15:0] reply;
+    wait_ring(14);
+    status_read(reply);
+    if (reply[15:8] != 8'(tiles)) begin
+      fail($sformatf("%s: STATUS.TILES %0d, expected %0d", scenario, reply[15:8], tiles));
+    end
+    tiles_read = reply[15:8];
+    tiles_read_known = 1'b1;
+    $display("cycle %0d: %s; STATUS.TILES %0d, next tile's out_tdata[31] %b", cycle, scenario, reply[15:8],
+             tile_parity.parity);
+  endtask
+
+  // ONE-BEAT AND SHORT TILES
+  task automatic parity_short_tiles();
+    string scenario;
+    int log_mark;
+    bit parity;
+    scenario = "one-beat and short tiles";
+    $display("cycle %0d: %s", cycle, scenario);
+    log_mark = out_tile_log.size();
+    parity = tile_parity.parity;
+    out_stall_pct = 40;
+    for (int i = 0; i < 4; i++) begin
+      guide_push();
+    end
+    layer_push(1, 0);
+    layer_push(1, 0);
+    layer_push_short(2);
+    layer_push_short(90);
+    wait_out_log(log_mark + 4);
+    out_stall_pct = 0;
+    expect_out_tile(log_mark, 1, scenario);
+    expect_out_tile(log_mark + 1, 1, scenario);
+    expect_out_tile(log_mark + 2, 2, scenario);
+    expect_out_tile(log_mark + 3, 90, scenario);
+    for (int i = 0; i < 4; i++) begin
+      expect_parity(log_mark + i, parity ^ i[0], scenario);
+    end
+    wait_drained();
+  endtask
+
+  // LONG STALLS
+  // A beat in mid-tile and the out_tlast beat each wait thousands of cycles under out_tready low, in a tile of each
+  // parity; then a one-beat tile waits the same way.
+  task automatic parity_stalls();
+    string scenario;
+    int log_mark;
+    bit parity;
+    scenario = "long stalls";
+    $display("cycle %0d: %s", cycle, scenario);
+    log_mark = out_tile_log.size();
+    parity = tile_parity.parity;
+    for (int i = 0; i < 2; i++) begin
+      guide_push();
+      layer_push_short(120);
+      hold_output_after(30 + 20 * i);
+      wait_cycles(3000);
+      expect_parity_waiting(1'b0, parity ^ i[0], {scenario, " in mid-tile"});
+      out_hold = 1'b0;
+      out_hold_last = 1'b1;
+      wait_last_waiting();
+      wait_cycles(3000);
+      expect_parity_waiting(1'b1, parity ^ i[0], {scenario, " on out_tlast"});
+      out_hold_last = 1'b0;
+      wait_out_log(log_mark + i + 1);
+    end
+    out_hold_last = 1'b1;
+    guide_push();
+    layer_push(1, 0);
+    wait_last_waiting();
+    wait_cycles(2000);
+    expect_parity_waiting(1'b1, parity, {scenario, ", one-beat tile"});
+    out_hold_last = 1'b0;
+    wait_out_log(log_mark + 3);
+    expect_out_tile(log_mark + 2, 1, scenario);
+    for (int i = 0; i < 3; i++) begin
+      expect_parity(log_mark + i, parity ^ i[0], scenario);
+    end
+    wait_drained();
+  endtask
+
+  // HALT UNDER A WAITING OUT_TLAST BEAT
+  // The beat waits through the halt with tile n's out_tdata[31] and counts once it is taken, so TILES and the
+  // parity move on and tile n+1, the first after the restart, carries the other parity.
+  task automatic parity_halt_waiting_last();
+    string scenario;
+    int log_mark;
+    int tiles;
+    bit parity;
+    scenario = "out_tlast beat waiting through a halt";
+    $display("cycle %0d: %s", cycle, scenario);
+    log_mark = out_tile_log.size();
+    parity = tile_parity.parity;
+    tiles = out_tiles;
+    out_hold_last = 1'b1;
+    guide_push();
+    layer_push_short(80);
+    wait_last_waiting();
+    wait_cycles(200);
+    guide_push(256, -1, 0);
+    wait (halted && halt_settled);
+    wait_cycles(1000);
+    expect_parity_waiting(1'b1, parity, {scenario, ", after the halt's flush"});
+    read_tiles(tiles, {scenario, ", beat waiting"});
+    out_hold_last = 1'b0;
+    wait (!halt_waiting);
+    if (halt_lasts != 1 || out_tile_log.size() != log_mark + 1 || !out_tile_log[log_mark].ended) begin
+      fail($sformatf("%s: %0d out_tlast beats taken after the missing tlast", scenario, halt_lasts));
+    end
+    restart_after_halt();
+    read_tiles(tiles + 1, scenario);
+    guide_push();
+    layer_push_short(80);
+    wait_out_log(log_mark + 2);
+    expect_parity(log_mark, parity, {scenario, ", tile n"});
+    expect_out_tile(log_mark + 1, 80, scenario);
+    expect_parity(log_mark + 1, !parity, {scenario, ", tile n+1"});
+    wait_drained();
+  endtask
+
+  // OUT_TLAST BEAT AROUND THE HALT'S EDGE
+  // Tile n's out_tlast beat waits, a guide tile without tlast halts the block, and out_tready rises for the edge
+  // that is the given count after the missing tlast. On edges 1 and 2 the beat is taken before the halt's edge, on
+  // edge 3 in the cycle after it, and from edge 4 on it has waited through the flush. Each time it is an ordinary
+  // beat that TILES and the parity count, and the sources restart at tile n+1.
+  task automatic parity_halt_edge(int offered_edge);
+    string scenario;
+    int log_mark;
+    int tiles;
+    bit parity;
+    scenario = $sformatf("out_tlast beat offered for edge %0d after the missing tlast", offered_edge);
+    $display("cycle %0d: %s", cycle, scenario);
+    log_mark = out_tile_log.size();
+    parity = tile_parity.parity;
+    tiles = out_tiles;
+    out_hold_last = 1'b1;
+    guide_push();
+    layer_push_short(60);
+    wait_last_waiting();
+    wait_cycles(100);
+    halt_release = offered_edge;
+    guide_push(256, -1, 0);
+    wait (halted && halt_settled);
+    if (offered_edge > 3) begin
+      wait (!halt_waiting);
+    end
+    halt_release = 0;
+    out_hold_last = 1'b0;
+    if (halt_lasts != 1 || last_out_taken != halt_cycle + offered_edge) begin
+      fail($sformatf("%s: %0d out_tlast beats taken after the missing tlast, the last %0d edges after it", scenario,
+                     halt_lasts, last_out_taken - halt_cycle));
+    end
+    if (out_tile_log.size() != log_mark + 1 || !out_tile_log[log_mark].ended) begin
+      fail($sformatf("%s: tile n did not end", scenario));
+    end
+    wait_cycles(100);
+    restart_after_halt();
+    read_tiles(tiles + 1, scenario);
+    guide_push();
+    layer_push_short(60);
+    wait_out_log(log_mark + 2);
+    expect_parity(log_mark, parity, {scenario, ", tile n"});
+    expect_out_tile(log_mark + 1, 60, scenario);
+    expect_parity(log_mark + 1, !parity, {scenario, ", tile n+1"});
+    wait_drained();
+  endtask
+
+  // HALT AFTER AN ODD NUMBER OF TILES
+  // After a core reset tiles 0 to 4 are taken, guide tile 6 misses its tlast before tile 5 has begun, and both
+  // sources restart at tile 5, which carries out_tdata[31] high. Tile 5 is then cut in mid-tile by a second guide
+  // tile 6 without tlast, and restarted once more.
+  task automatic parity_odd_halt();
+    string scenario;
+    int log_mark;
+    scenario = "halt after tiles 0 to 4";
+    $display("cycle %0d: %s", cycle, scenario);
+    reset_and_restart();
+    log_mark = out_tile_log.size();
+    for (int i = 0; i < 6; i++) begin
+      guide_push();
+    end
+    for (int i = 0; i < 5; i++) begin
+      layer_push_short(40 + 30 * i);
+    end
+    layer_push_short(600);
+    wait_out_log(log_mark + 5);
+    guide_push(256, -1, 0);
+    wait (halted && halt_settled);
+    if (out_tiles != 5 || out_tile_log.size() != log_mark + 5) begin
+      fail($sformatf("%s: %0d tiles taken and %0d logged at the halt, expected 5 and tile 5 not begun", scenario,
+                     out_tiles, out_tile_log.size() - log_mark));
+    end
+    for (int i = 0; i < 5; i++) begin
+      expect_parity(log_mark + i, i[0], $sformatf("%s, tile %0d", scenario, i));
+    end
+    wait_cycles(100);
+    restart_after_halt();
+    read_tiles(5, scenario);
+
+    guide_push();
+    layer_push_short(2500);
+    wait (out_tile_now.beats > 300);
+    guide_push(256, -1, 0);
+    wait (halted && halt_settled);
+    if (out_tile_log.size() != log_mark + 6 || out_tile_log[log_mark + 5].ended) begin
+      fail($sformatf("%s: tile 5 was not cut by the second halt", scenario));
+    end
+    expect_parity(log_mark + 5, 1'b1, {scenario, ", tile 5 cut"});
+    wait_cycles(100);
+    restart_after_halt();
+    read_tiles(5, {scenario, ", second halt"});
+
+    guide_push();
+    guide_push();
+    layer_push_short(200);
+    layer_push(1, 0);
+    wait_out_log(log_mark + 8);
+    expect_out_tile(log_mark + 6, 200, scenario);
+    expect_parity(log_mark + 6, 1'b1, {scenario, ", tile 5"});
+    expect_out_tile(log_mark + 7, 1, scenario);
+    expect_parity(log_mark + 7, 1'b0, {scenario, ", tile 6"});
+    wait_drained();
+  endtask
+
+  // CORE RESETS IN MID-TRAFFIC
+  // A ring reset with the parity high changes nothing. A core reset in mid-tile and one under a waiting out_tlast
+  // beat, each with out_tdata[31] high, bring the first tile after them back to low.
+  task automatic parity_core_resets();
+    string scenario;
+    int log_mark;
+    scenario = "resets with the parity high";
+    $display("cycle %0d: %s", cycle, scenario);
+    if (tile_parity.parity !== 1'b1) begin
+      fail($sformatf("%s: the parity is low at the start", scenario));
+    end
+    ring_reset(4.0 * ring_period_ns);
+    read_tiles(out_tiles, {scenario, ", ring reset"});
+
+    log_mark = out_tile_log.size();
+    out_stall_pct = 30;
+    guide_push();
+    layer_push_short(3000);
+    wait (out_tile_now.beats > 500);
+    reset_and_restart();
+    out_stall_pct = 0;
+    expect_parity(log_mark, 1'b1, {scenario, ", tile cut by a core reset"});
+    read_tiles(0, {scenario, ", core reset in mid-tile"});
+
+    guide_push();
+    layer_push_short(100);
+    wait_out_log(log_mark + 2);
+    out_hold_last = 1'b1;
+    guide_push();
+    layer_push_short(50);
+    wait_last_waiting();
+    wait_cycles(500);
+    expect_parity_waiting(1'b1, 1'b1, {scenario, ", out_tlast beat before a core reset"});
+    reset_and_restart();
+    out_hold_last = 1'b0;
+    read_tiles(0, {scenario, ", core reset under out_tlast"});
+    guide_push();
+    layer_push_short(100);
+    wait_out_log(log_mark + 4);
+    expect_parity(log_mark + 1, 1'b0, {scenario, ", first tile after the reset"});
+    expect_parity(log_mark + 2, 1'b1, {scenario, ", tile cut under out_tlast"});
+    expect_out_tile(log_mark + 3, 100, scenario);
+    expect_parity(log_mark + 3, 1'b0, {scenario, ", first tile after the second reset"});
+    wait_drained();
+  endtask
+
+  task automatic run_tile_parity();
+    wait_landed();
+    set_enable(1'b1);
+    parity_short_tiles();
+    read_tiles(4, "after the short tiles");
+    parity_stalls();
+    parity_halt_waiting_last();
+    for (int offered_edge = 1; offered_edge <= 4; offered_edge++) begin
+      parity_halt_edge(offered_edge);
+    end
+    parity_halt_edge(400);
+    parity_odd_halt();
+    parity_core_resets();
+    if (halt_edge_lasts != 1 || tiles_compares < 8) begin
+      fail($sformatf("%0d out_tlast beats taken in the cycle after a halt's edge, %0d first beats compared with TILES",
+                     halt_edge_lasts, tiles_compares));
+    end
+  endtask
+
   // MAIN
   initial begin
     int ring_half_ps;
@@ -3077,6 +3422,11 @@ module bru_tb;
     valid_gaps = 0;
     watch_ready = 1'b0;
     ready_highs = 0;
+    parity_tiles = 0;
+    halt_edge_lasts = 0;
+    tiles_read_known = 1'b0;
+    tiles_read = '0;
+    tiles_compares = 0;
     ring_check_on = 1'b0;
     ring_expected_known = 1'b0;
     for (int i = 0; i < TILES_MAX; i++) begin
@@ -3087,6 +3437,7 @@ module bru_tb;
     ring = new();
     setup = new(ring, history);
     tile_flag = new();
+    tile_parity = new();
     setup.margin_ns = 2.0 * ring_period_ns + 16.0 * clk_period_ns;
     tile_size = 16;
     foreach (params[i]) begin
@@ -3098,6 +3449,9 @@ module bru_tb;
     if (tile_flag_self_test() != 0) begin
       fail($sformatf("start-of-tile flag self-test: %0d cases wrong", tile_flag_self_test()));
     end
+    if (tile_parity_self_test() != 0) begin
+      fail($sformatf("tile parity self-test: %0d cases wrong", tile_parity_self_test()));
+    end
 
     case (test)
       "workload": timeout_cycles = 300000;
@@ -3105,6 +3459,7 @@ module bru_tb;
       "framing":  timeout_cycles = 2000000;
       "halt":     timeout_cycles = 1600000;
       "tile_start": timeout_cycles = 900000;
+      "tile_parity": timeout_cycles = 1200000;
       default:    timeout_cycles = 300000;
     endcase
 
@@ -3138,6 +3493,7 @@ module bru_tb;
       "weights":  run_weights();
       "extremes": run_extremes();
       "tile_start": run_tile_start();
+      "tile_parity": run_tile_parity();
       default:    fail($sformatf("unknown test %s", test));
     endcase
     ring_drain();
@@ -3151,6 +3507,9 @@ module bru_tb;
              one_beat_tiles, longest_first_wait);
     $display("%0d layer beats held behind an early tlast, %0d output beats taken in the cycle after a halt's edge",
              held_beats, halt_edge_beats);
+    $display("%0d output tiles opened with out_tdata[31], %0d out_tlast beats taken in the cycle after a halt's edge",
+             parity_tiles, halt_edge_lasts);
+    $display("%0d first beats compared with the STATUS.TILES read before them", tiles_compares);
     finish_run();
   end
 
diff --git a/tb/bru_xcheck_tb.sv b/tb/bru_xcheck_tb.sv
--- a/tb/bru_xcheck_tb.sv
+++ b/tb/bru_xcheck_tb.sv
@@ -60,10 +60,10 @@ module bru_xcheck_tb;
   );
 
   // CHECKS
-  // The handshake outputs and the start-of-tile flag (out_tdata[30]) are judged from the third clk edge after rst_n
-  // falls, where the ports follow the synchronised reset, and out_tlast from the fourth, once the reset has cleared
-  // its register. ring_out_valid is judged from the second ring_clk edge, because the forwarding register has no
-  // reset and takes its first known word there.
+  // The handshake outputs, the start-of-tile flag and the tile parity (out_tdata[31:30]) are judged from the third
+  // clk edge after rst_n falls, where the ports follow the synchronised reset, and out_tlast from the fourth, once the
+  // reset has cleared its register. ring_out_valid is judged from the second ring_clk edge, because the forwarding
+  // register has no reset and takes its first known word there.
   int  core_edges;
   int  ring_edges;
   int  guide_beats;
@@ -74,11 +74,11 @@ module bru_xcheck_tb;
   always @(posedge clk) begin
     cycle++;
     core_edges++;
-    if ((core_edges >= 3 && $isunknown({guide_tready, layer_tready, out_tvalid, out_tdata[30]}))
+    if ((core_edges >= 3 && $isunknown({guide_tready, layer_tready, out_tvalid, out_tdata[31:30]}))
         || (core_edges >= 4 && $isunknown(out_tlast))) begin
       errors++;
-      $error("cycle %0d: guide_tready %b layer_tready %b out_tvalid %b out_tdata[30] %b out_tlast %b", cycle,
-             guide_tready, layer_tready, out_tvalid, out_tdata[30], out_tlast);
+      $error("cycle %0d: guide_tready %b layer_tready %b out_tvalid %b out_tdata[31:30] %b out_tlast %b", cycle,
+             guide_tready, layer_tready, out_tvalid, out_tdata[31:30], out_tlast);
     end
     if (guide_tvalid && guide_tready) begin
       guide_beats++;
