diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=weights +seed=8",
       "+test=extremes +seed=9",
       "+test=stalls +seed=10",
-      "+test=resets +seed=11"
+      "+test=resets +seed=11",
+      "+test=tile_start +seed=12"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/bru_model_pkg.sv b/tb/bru_model_pkg.sv
--- a/tb/bru_model_pkg.sv
+++ b/tb/bru_model_pkg.sv
@@ -240,6 +240,49 @@ package bru_model_pkg;
     endcase
   endfunction
 
+  // START-OF-TILE FLAG
+  // opens is out_tdata[30] of the next beat presented. A core reset or a halt opens a tile, whether or not the tile
+  // that it cut short had reached out_tlast, and so does a taken beat with out_tlast. A beat that a core reset
+  // withdraws counts for nothing. A beat that waits through a halt is taken as an ordinary beat, and the halt opens
+  // the tile after it.
+  class tile_flag_model;
+    bit opens;
+
+    function new();
+      opens = 1'b1;
+    endfunction
+
+    function void restart();
+      opens = 1'b1;
+    endfunction
+
+    function void taken(bit last);
+      opens = last;
+    endfunction
+  endclass
+
+  // Two one-beat tiles, a tile of three beats and a restart in mid-tile. This is kept apart from self_test, because
+  // a class method called from a function that is kept out of line does not build in Verilator.
+  function automatic int tile_flag_self_test();
+    tile_flag_model flag;
+    int failures;
+    failures = 0;
+    flag = new();
+    if (flag.opens != 1'b1) failures++;
+    flag.taken(1'b1);
+    if (flag.opens != 1'b1) failures++;
+    flag.taken(1'b1);
+    flag.taken(1'b0);
+    if (flag.opens != 1'b0) failures++;
+    flag.taken(1'b0);
+    if (flag.opens != 1'b0) failures++;
+    flag.taken(1'b1);
+    flag.taken(1'b0);
+    flag.restart();
+    if (flag.opens != 1'b1) failures++;
+    return failures;
+  endfunction
+
   // SELF-TEST ON HAND-WORKED CASES
   // Returns the number of failed cases.
   function automatic int self_test();
diff --git a/tb/bru_tb.sv b/tb/bru_tb.sv
--- a/tb/bru_tb.sv
+++ b/tb/bru_tb.sv
@@ -518,6 +518,58 @@ module bru_tb;
   int          restarts_seen;
   int          stops;                      // such clears, and those that left a beat waiting
   int          stop_waits;
+  tile_flag_model tile_flag;
+  int          first_beats;                // beats taken with the start-of-tile flag
+  int          one_beat_tiles;             // of those, beats that carried out_tlast too
+  int          first_wait;                 // cycles that the first beat at the output has waited
+  int          longest_first_wait;
+
+  // OUTPUT TILES AS TAKEN
+  typedef struct {
+    int beats;
+    int starts;                            // beats with out_tdata[30]
+    int start_at;                          // place of the first of them, or -1
+    bit ended;                             // by a taken out_tlast beat, not by a core reset or a halt
+  } out_tile_t;
+
+  out_tile_t   out_tile_now;
+  out_tile_t   out_tile_log [$];
+
+  // HELD LAYER BEATS AND HALT WINDOW
+  int          held_beats;                 // layer beats taken behind an early tlast before their tile could start
+  longint      held_cycle;
+  bit          held_last;                  // the last of them carried tlast
+  int          halt_field;
+  bit          halt_tlast_waiting;         // a beat with out_tlast waited at the output as the tlast went missing
+  int          halt_beats;                 // output beats taken from the missing tlast to the restart
+  int          halt_flags;                 // of those, beats with out_tdata[30]
+  int          halt_lasts;                 // of those, beats with out_tlast
+  int          halt_edge_beats;            // beats taken in the cycle after the halt's edge
+  bit          halt_edge_flag;             // out_tdata[30] of the last of them
+  bit          halt_edge_opens;            // the flag model for it
+  int          layer_streak;               // cycles in a row with a layer beat taken
+  int          out_streak;
+  longint      last_layer_taken;
+  int          last_layer_streak;
+  bit          layer_refused;              // a layer beat was offered and refused right after the last one taken
+  int          last_out_streak;
+  bit          last_out_flag;
+  bit          last_out_opens;
+  bit          watch_valid;                // scenario watches layer_tvalid, which must stay high
+  int          valid_gaps;
+  bit          watch_ready;                // scenario watches layer_tready, which must stay low
+  int          ready_highs;
+
+  function automatic void close_out_tile(bit ended);
+    if (out_tile_now.beats > 0) begin
+      out_tile_now.ended = ended;
+      out_tile_log.push_back(out_tile_now);
+    end
+    out_tile_now.beats = 0;
+    out_tile_now.starts = 0;
+    out_tile_now.start_at = -1;
+    out_tile_now.ended = 1'b0;
+  endfunction
 
   // With keep_head set the next expected beat stays, as the beat that waits at the output through a halt.
   function automatic void epoch_restart(bit keep_head = 1'b0);
@@ -537,8 +589,13 @@ module bru_tb;
       map_ready[i] = 1'b0;
     end
     expected.delete();
+    // The flag restarts only once the output is quiet. A beat that waits through a halt is an ordinary beat of its
+    // tile, so the flag restarts after it has been taken.
     if (keep) begin
       expected.push_back(e);
+    end else begin
+      tile_flag.restart();
+      close_out_tile(1'b0);
     end
   endfunction
 
@@ -573,6 +630,11 @@ module bru_tb;
       halt_settled = 1'b0;
       halt_waiting = 1'b0;
       setup.halt($realtime, $realtime + 2.0 * clk_period_ns);
+      halt_field = field;
+      halt_tlast_waiting = out_tvalid === 1'b1 && out_tready === 1'b0 && out_tlast === 1'b1;
+      halt_beats = 0;
+      halt_flags = 0;
+      halt_lasts = 0;
       void'(history_push(F_ENABLE, $realtime, $realtime + core_latency_ns(), 0));
       void'(history_push(F_HALTED, $realtime, $realtime + core_latency_ns(), 1));
     end
@@ -677,6 +739,11 @@ module bru_tb;
       fail($sformatf("layer tile %0d: first beat taken before its map, %0d cycles after the early tlast", layer_tiles,
                      cycle - layer_early_cycle));
     end
+    if (layer_count == 0 && layer_first_held) begin
+      held_beats++;
+      held_cycle = cycle;
+      held_last = layer_tlast;
+    end
     if (layer_count == (layer_first_held ? 1 : 0)) begin
       if (enable_surely_low() && !layer_first_held) begin
         fail("layer tile started while CTRL.ENABLE is low");
@@ -710,7 +777,8 @@ module bru_tb;
       if (layer_tlast && layer_count < 16384) begin
         void'(history_push(F_LAYER_EARLY, $realtime, $realtime + core_latency_ns(), 1));
       end
-      layer_ended_early = layer_tlast && layer_count < 16384;
+      // A held beat that ends its own tile keeps the ready low, so no beat may follow it on the next edge.
+      layer_ended_early = layer_tlast && layer_count < 16384 && !e.held;
       layer_early_cycle = cycle;
       layer_tiles++;
       layer_count = 0;
@@ -723,8 +791,23 @@ module bru_tb;
 
   function automatic void monitor_out();
     expected_t e;
-    if (out_tvalid && out_tdata[31:30] != 2'b00 && !in_core_reset) begin
-      fail($sformatf("out_tdata %h has bits 31:30 set", out_tdata));
+    // FIELD LAYOUT AND START-OF-TILE FLAG
+    // Judged in every cycle once the first reset has acted, also during a core reset.
+    if (cycle >= 3) begin
+      if (out_tdata[31] !== 1'b0) begin
+        fail($sformatf("out_tdata %h has bit 31 set", out_tdata));
+      end
+      if (out_tvalid !== 1'b1 && out_tdata[30] !== 1'b0) begin
+        fail($sformatf("out_tdata[30] is %b while out_tvalid is %b", out_tdata[30], out_tvalid));
+      end
+    end
+    if (out_tvalid === 1'b1 && !in_core_reset && out_tdata[30] !== tile_flag.opens) begin
+      fail($sformatf("output tile %0d: out_tdata[30] %b, model %b (out_tready %b, out_tlast %b)", out_tiles_run,
+                     out_tdata[30], tile_flag.opens, out_tready, out_tlast));
+    end
+    first_wait = (out_tvalid === 1'b1 && out_tready === 1'b0 && out_tdata[30] === 1'b1) ? first_wait + 1 : 0;
+    if (first_wait > longest_first_wait) begin
+      longest_first_wait = first_wait;
     end
     if (prev_out_waiting && !in_core_reset) begin
       if (!out_tvalid) begin
@@ -742,6 +825,29 @@ module bru_tb;
     if (in_core_reset) begin
       return;
     end
+    if (out_tdata[30]) begin
+      first_beats++;
+      one_beat_tiles += out_tlast;
+    end
+    last_out_streak = out_streak;
+    last_out_flag = out_tdata[30];
+    last_out_opens = tile_flag.opens;
+    if (halted) begin
+      halt_beats++;
+      halt_flags += out_tdata[30];
+      halt_lasts += out_tlast;
+    end
+    if (out_tdata[30]) begin
+      if (out_tile_now.starts == 0) begin
+        out_tile_now.start_at = out_tile_now.beats;
+      end
+      out_tile_now.starts++;
+    end
+    out_tile_now.beats++;
+    if (out_tlast) begin
+      close_out_tile(1'b1);
+    end
+    tile_flag.taken(out_tlast);
     // After the halt's flush only the beat that waited may still be taken, as an ordinary beat.
     if (halted && halt_settled) begin
       if (!halt_waiting) begin
@@ -767,13 +873,17 @@ module bru_tb;
     end
     e = expected.pop_front();
     resolve_held(e);
-    if (e.check && out_tdata !== e.data) begin
+    if (e.check && out_tdata[29:0] !== e.data[29:0]) begin
       fail($sformatf("tile %0d pixel (%0d, %0d): out %h, model %h", e.tile, e.beat / 128, e.beat % 128,
                      out_tdata, e.data));
     end
     if (out_tlast !== e.last) begin
       fail($sformatf("tile %0d beat %0d: out_tlast %b, expected %b", e.tile, e.beat, out_tlast, e.last));
     end
+    if (out_tdata[30] !== (e.beat == 0)) begin
+      fail($sformatf("tile %0d beat %0d: out_tdata[30] %b, by its place in the tile %b", e.tile, e.beat, out_tdata[30],
+                     e.beat == 0));
+    end
     out_beats++;
     last_out_taken = cycle;
     if (out_tlast) begin
@@ -825,6 +935,49 @@ module bru_tb;
     end
   endfunction
 
+  // STREAMS IN A ROW
+  function automatic void track_streams();
+    if (layer_tvalid === 1'b1 && layer_tready === 1'b1) begin
+      last_layer_taken = cycle;
+      last_layer_streak = layer_streak;
+      layer_refused = 1'b0;
+      layer_streak++;
+    end else begin
+      if (cycle == last_layer_taken + 1) begin
+        layer_refused = layer_tvalid === 1'b1;
+      end
+      layer_streak = 0;
+    end
+    out_streak = (out_tvalid === 1'b1 && out_tready === 1'b1) ? out_streak + 1 : 0;
+    if (watch_valid && layer_tvalid !== 1'b1) begin
+      valid_gaps++;
+    end
+    if (watch_ready && held_cycle >= 0 && cycle > held_cycle && layer_tready !== 1'b0) begin
+      ready_highs++;
+    end
+    if (verbose && halted && !halt_settled) begin
+      $display("cycle %0d: halt window, layer valid %b ready %b, out valid %b ready %b last %b flag %b", cycle,
+               layer_tvalid, layer_tready, out_tvalid, out_tready, out_tlast, out_tdata[30]);
+    end
+  endfunction
+
+  // The halt's flush clears the output on the edge after the halt's edge. With a beat taken in every cycle before
+  // it and the layer stream still taken on the edge before, beats were still on their way, so out_tvalid fell there
+  // because of the flush, and the last beat was taken in the cycle after the halt's edge.
+  function automatic void judge_halt_edge();
+    $display("cycle %0d: halt settled; missing tlast %0d, last beats taken: layer %0d (%0d in a row), output %0d (%0d)",
+             cycle, halt_cycle, last_layer_taken, last_layer_streak + 1, last_out_taken, last_out_streak + 1);
+    if (halt_field == F_GUIDE_MISSING && last_out_taken >= halt_cycle && last_out_streak >= 8
+        && last_layer_taken + 1 >= last_out_taken && last_layer_taken <= last_out_taken && last_layer_streak >= 8
+        && layer_refused) begin
+      halt_edge_beats++;
+      halt_edge_flag = last_out_flag;
+      halt_edge_opens = last_out_opens;
+      $display("cycle %0d: beat taken in the cycle after the halt's edge, out_tdata[30] %b", last_out_taken,
+               last_out_flag);
+    end
+  endfunction
+
   always @(posedge clk) begin
     cycle++;
     if (!rst_n) begin
@@ -861,6 +1014,7 @@ module bru_tb;
     monitor_guide();
     monitor_layer();
     monitor_out();
+    track_streams();
     if (halted && !halt_settled && cycle == halt_cycle + 3) begin
       halt_settled = 1'b1;
       halt_waiting = out_tvalid === 1'b1 && out_tready !== 1'b1;
@@ -870,6 +1024,9 @@ module bru_tb;
         fail("a beat waits through the halt with no layer beat behind it");
       end
     end
+    if (halted && halt_settled && cycle == halt_cycle + CORE_LATENCY) begin
+      judge_halt_edge();
+    end
     if (rst_n) begin
       setup.apply($realtime);
     end
@@ -2430,6 +2587,383 @@ module bru_tb;
     $display("%0d restart words cleared the block outside a halt, %0d of them left a beat waiting", stops, stop_waits);
   endtask
 
+  function automatic void expect_waiting(bit opens, string scenario);
+    if (out_tvalid !== 1'b1 || out_tready !== 1'b0 || out_tdata[30] !== opens || tile_flag.opens !== opens) begin
+      fail($sformatf("%s: no %s beat waits at the output", scenario, opens ? "first" : "later"));
+    end
+  endfunction
+
+  // A guide tile without tlast halts the block under a beat that waits with out_tready low. The beat keeps its flag
+  // through the flush and is taken once out_tready rises, and the block is then restarted.
+  task automatic halt_on_guide(bit opens, string scenario);
+    guide_push(256, -1, 0);
+    wait (halted && halt_settled);
+    wait_cycles(100);
+    expect_waiting(opens, {scenario, ", after the halt's flush"});
+    out_hold = 1'b0;
+    wait (!halt_waiting);
+    restart_after_halt();
+  endtask
+
+  // Core reset at its minimum length, then the sources restart at the same tile once ENABLE is set again.
+  task automatic reset_and_restart();
+    core_reset(core_reset_min_ns());
+    out_hold = 1'b0;
+    wait_cycles(50);
+    guide_flush = 1'b1;
+    layer_flush = 1'b1;
+    wait_cycles(2);
+    random_params();
+    load_params();
+    wait_landed();
+    set_enable(1'b1);
+  endtask
+
+  // OUTPUT TILE CHECKS
+  // The output tile at this place of the log must have the given beats, opened by exactly one flagged beat.
+  function automatic void expect_out_tile(int index, int beats, string scenario);
+    out_tile_t t;
+    if (index >= out_tile_log.size()) begin
+      fail($sformatf("%s: output tile %0d of the log never ended", scenario, index));
+      return;
+    end
+    t = out_tile_log[index];
+    if (!t.ended || t.beats != beats || t.starts != 1 || t.start_at != 0) begin
+      fail($sformatf("%s: output tile of %0d beats (%s), %0d flagged, the first at beat %0d; expected %0d beats",
+                     scenario, t.beats, t.ended ? "out_tlast" : "cut", t.starts, t.start_at, beats));
+    end
+  endfunction
+
+  task automatic wait_out_log(int size);
+    while (out_tile_log.size() < size) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // One layer beat must have been held since the mark, the next tile's first, and it must not have left.
+  function automatic void expect_held(int mark, bit last, string scenario);
+    if (held_beats != mark + 1 || held_last != last) begin
+      fail($sformatf("%s: %0d layer beats held behind the early tlast%s", scenario, held_beats - mark,
+                     last ? " with tlast" : ""));
+    end
+    if (layer_tready !== 1'b0 || out_tile_now.beats != 0 || layer_count != (last ? 0 : 1)) begin
+      fail($sformatf("%s: the held beat is not waiting (layer_tready %b, %0d beats out, layer beat %0d)", scenario,
+                     layer_tready, out_tile_now.beats, layer_count));
+    end
+  endfunction
+
+  // HELD BEAT AND RESTART
+  // A layer beat held behind an early tlast, then a missing guide tlast, or a core reset with reset set. The held
+  // beat is discarded, and both sources restart at its tile.
+  task automatic held_beat_restart(bit reset);
+    string scenario;
+    int held_mark;
+    int log_mark;
+    scenario = reset ? "held beat and core reset" : "held beat and halt";
+    $display("cycle %0d: %s", cycle, scenario);
+    held_mark = held_beats;
+    guide_push();
+    layer_push_short(300);
+    layer_push_short(200);
+    wait_out_tiles(out_tiles_run + 1);
+    wait_cycles(500);
+    expect_held(held_mark, 1'b0, scenario);
+    if (reset) begin
+      reset_and_restart();
+    end else begin
+      guide_push(256, -1, 0);
+      wait (halted && halt_settled);
+      if (halt_beats != 0) begin
+        fail($sformatf("%s: %0d output beats taken after the missing tlast", scenario, halt_beats));
+      end
+      wait_cycles(100);
+      restart_after_halt();
+    end
+    log_mark = out_tile_log.size();
+    guide_push();
+    layer_push_short(200);
+    wait_out_log(log_mark + 1);
+    expect_out_tile(log_mark, 200, scenario);
+    wait_drained();
+  endtask
+
+  // ONE-BEAT TILE HELD
+  // Tile n ends on an early tlast and the held beat carries tlast too, with layer_tvalid high throughout. The
+  // ready stays low while the beat is held and until tile n+2 may start.
+  task automatic one_beat_held();
+    string scenario;
+    int held_mark;
+    int log_mark;
+    int tile_mark;
+    scenario = "one-beat tile held";
+    $display("cycle %0d: %s", cycle, scenario);
+    held_mark = held_beats;
+    log_mark = out_tile_log.size();
+    tile_mark = layer_tiles;
+    held_cycle = -1;
+    guide_push();
+    layer_push_short(300);
+    layer_push(1, 0);
+    layer_push_short(250);
+    @(negedge clk);
+    valid_gaps = 0;
+    ready_highs = 0;
+    watch_valid = 1'b1;
+    watch_ready = 1'b1;
+    wait (layer_tiles == tile_mark + 1);
+    wait_cycles(2000);
+    expect_held(held_mark, 1'b1, scenario);
+    if (out_tile_log.size() != log_mark + 1) begin
+      fail($sformatf("%s: tile n did not end before the held beat", scenario));
+    end
+    guide_push();
+    wait_out_log(log_mark + 2);
+    wait_cycles(3000);
+    guide_push();
+    watch_ready = 1'b0;
+    wait (layer_tiles == tile_mark + 2 && layer_count > 0);
+    watch_valid = 1'b0;
+    wait_out_log(log_mark + 3);
+    expect_out_tile(log_mark, 300, {scenario, ", tile n"});
+    expect_out_tile(log_mark + 1, 1, {scenario, ", tile n+1"});
+    expect_out_tile(log_mark + 2, 250, {scenario, ", tile n+2"});
+    if (ready_highs != 0 || valid_gaps != 0) begin
+      fail($sformatf("%s: layer_tready high in %0d cycles while held, layer_tvalid low in %0d", scenario, ready_highs,
+                     valid_gaps));
+    end
+    wait_drained();
+  endtask
+
+  // HALT UNDER A WAITING OUT_TLAST
+  // Tile n's out_tlast beat waits through the halt with its flag low and is taken after the flush. Tile n is then
+  // complete and counts in TILES, and the sources restart at tile n+1, whose first beat carries the flag.
+  task automatic halt_under_tlast();
+    string scenario;
+    logic [15:0] reply;
+    int log_mark;
+    int taken;
+    scenario = "halt under a waiting out_tlast";
+    $display("cycle %0d: %s", cycle, scenario);
+    out_hold_last = 1'b1;
+    guide_push();
+    layer_push_short(150);
+    wait_last_waiting();
+    wait_cycles(300);
+    taken = out_tiles;
+    log_mark = out_tile_log.size();
+    guide_push(256, -1, 0);
+    wait (halted && halt_settled);
+    if (!halt_tlast_waiting || !halt_waiting || out_tlast !== 1'b1 || out_tdata[30] !== 1'b0) begin
+      fail($sformatf("%s: out_tlast beat %s at the missing tlast, %s after the flush", scenario,
+                     halt_tlast_waiting ? "waiting" : "not waiting", halt_waiting ? "waiting" : "gone"));
+    end
+    wait_cycles(500);
+    out_hold_last = 1'b0;
+    wait (!halt_waiting);
+    if (halt_lasts != 1 || out_tiles != taken + 1) begin
+      fail($sformatf("%s: %0d out_tlast beats taken after the missing tlast", scenario, halt_lasts));
+    end
+    expect_out_tile(log_mark, 150, {scenario, ", tile n"});
+    restart_after_halt();
+    wait_ring(14);
+    status_read(reply);
+    if (reply[15:8] != 8'(out_tiles)) begin
+      fail($sformatf("%s: STATUS %h, TILES %0d after the halt, %0d out_tlast beats taken", scenario, reply,
+                     reply[15:8], out_tiles));
+    end
+    log_mark = out_tile_log.size();
+    guide_push();
+    layer_push_short(150);
+    hold_output();
+    expect_waiting(1'b1, {scenario, ", first beat of tile n+1"});
+    out_hold = 1'b0;
+    wait_out_log(log_mark + 1);
+    expect_out_tile(log_mark, 150, {scenario, ", tile n+1"});
+    wait_ring(14);
+    status_read(reply);
+    if (reply[15:8] != 8'(out_tiles)) begin
+      fail($sformatf("%s: STATUS %h, TILES %0d after the restarted tile, %0d out_tlast beats taken", scenario, reply,
+                     reply[15:8], out_tiles));
+    end
+    wait_drained();
+  endtask
+
+  // HALT WITH THE OUTPUT ALWAYS READY
+  // A guide halt in mid-tile with both streams flowing; the beat that the halt lets through keeps its place.
+  task automatic halt_in_flow();
+    string scenario;
+    int edge_mark;
+    int log_mark;
+    scenario = "halt with out_tready high";
+    $display("cycle %0d: %s", cycle, scenario);
+    edge_mark = halt_edge_beats;
+    guide_push();
+    layer_push_short(3000);
+    wait (layer_count > 500);
+    guide_push(256, -1, 0);
+    wait (halted && halt_settled);
+    wait_cycles(CORE_LATENCY);
+    if (halt_edge_beats != edge_mark + 1) begin
+      fail($sformatf("%s: no beat taken in the cycle after the halt's edge", scenario));
+    end else if (halt_edge_flag !== 1'b0 || halt_edge_opens !== 1'b0) begin
+      fail($sformatf("%s: the beat after the halt's edge has out_tdata[30] %b in mid-tile", scenario, halt_edge_flag));
+    end
+    if (halt_beats == 0 || halt_flags != 0 || halt_lasts != 0) begin
+      fail($sformatf("%s: %0d beats taken after the missing tlast, %0d with out_tdata[30], %0d with out_tlast",
+                     scenario, halt_beats, halt_flags, halt_lasts));
+    end
+    wait_cycles(100);
+    restart_after_halt();
+    log_mark = out_tile_log.size();
+    guide_push();
+    layer_push_short(300);
+    wait_out_log(log_mark + 1);
+    expect_out_tile(log_mark, 300, scenario);
+    wait_drained();
+  endtask
+
+  // HALT ON A MISSING LAYER TLAST
+  // The cut tile never shows out_tlast, and the first beat after the restart is flagged.
+  task automatic halt_on_layer();
+    string scenario;
+    logic [15:0] reply;
+    int log_mark;
+    int taken;
+    scenario = "halt on a missing layer tlast";
+    $display("cycle %0d: %s", cycle, scenario);
+    taken = out_tiles;
+    log_mark = out_tile_log.size();
+    guide_push();
+    layer_push(16384, -1, 0);
+    wait (halted && halt_settled);
+    if (halt_field != F_LAYER_MISSING || last_out_taken + 4 < halt_cycle) begin
+      fail($sformatf("%s: halt on status bit %0d, last output beat %0d cycles before it", scenario, halt_field,
+                     halt_cycle - last_out_taken));
+    end
+    if (halt_lasts != 0 || out_tiles != taken || out_tile_log.size() != log_mark + 1
+        || out_tile_log[log_mark].ended) begin
+      fail($sformatf("%s: the cut tile ended with out_tlast", scenario));
+    end
+    wait_ring(14);
+    status_read(reply);
+    if (!reply[F_LAYER_MISSING] || !reply[F_HALTED]) begin
+      fail($sformatf("%s: STATUS %h", scenario, reply));
+    end
+    wait_cycles(100);
+    restart_after_halt();
+    log_mark = out_tile_log.size();
+    guide_push();
+    layer_push_short(400);
+    wait_out_log(log_mark + 1);
+    expect_out_tile(log_mark, 400, scenario);
+    wait_drained();
+  endtask
+
+  task automatic run_tile_start();
+    wait_landed();
+    set_enable(1'b1);
+
+    // first tile after the reset is one beat long, and waits with out_tlast under out_tready low; a second
+    // one-beat tile and a short tile follow it
+    out_hold = 1'b1;
+    guide_push();
+    guide_push();
+    guide_push();
+    layer_push(1, 0);
+    layer_push(1, 0);
+    layer_push_short(60);
+    hold_output();
+    expect_waiting(1'b1, "one-beat tile after the reset");
+    wait_cycles(2500);
+    if (out_tlast !== 1'b1) begin
+      fail("the one-beat tile's beat waits without out_tlast");
+    end
+    out_hold = 1'b0;
+    wait_out_tiles(3);
+    if (one_beat_tiles < 2 || longest_first_wait < 2500) begin
+      fail($sformatf("%0d one-beat tiles seen, longest wait of a first beat %0d cycles", one_beat_tiles,
+                     longest_first_wait));
+    end
+
+    // a first beat behind out_tlast waits, and a missing guide tlast halts the block; the beat keeps its flag
+    // through the halt, and the sources restart at its tile
+    out_hold = 1'b1;
+    guide_push();
+    layer_push_short(40);
+    hold_output();
+    wait_cycles(2000);
+    expect_waiting(1'b1, "halt");
+    halt_on_guide(1'b1, "first beat waiting through a halt");
+
+    // the first beat after the restart waits too; then a later beat of the tile waits through a halt
+    guide_push();
+    layer_push_short(300);
+    hold_output();
+    expect_waiting(1'b1, "restart");
+    wait_cycles(200);
+    hold_output_after(20);
+    wait_cycles(50);
+    expect_waiting(1'b0, "halt in mid-tile");
+    halt_on_guide(1'b0, "later beat waiting through a halt");
+
+    // the beat after it is the first of the restarted tile; then a one-beat tile waits through a halt, and the
+    // first beat of the next tile follows it
+    guide_push();
+    layer_push(1, 0);
+    hold_output();
+    expect_waiting(1'b1, "restart after a later beat");
+    out_hold = 1'b0;
+    wait_out_tiles(out_tiles_run + 1);
+    out_hold = 1'b1;
+    guide_push();
+    layer_push(1, 0);
+    hold_output();
+    expect_waiting(1'b1, "one-beat tile");
+    halt_on_guide(1'b1, "one-beat tile waiting through a halt");
+    out_hold = 1'b1;
+    guide_push();
+    layer_push_short(50);
+    hold_output();
+    expect_waiting(1'b1, "restart after a one-beat tile");
+    out_hold = 1'b0;
+    wait_out_tiles(out_tiles_run + 1);
+
+    // core reset with a later beat waiting under out_tready low
+    guide_push();
+    layer_push_short(200);
+    hold_output();
+    expect_waiting(1'b1, "second restart");
+    hold_output_after(50);
+    wait_cycles(50);
+    expect_waiting(1'b0, "core reset in mid-tile");
+    reset_and_restart();
+
+    // core reset with a one-beat tile waiting, which is first and last
+    guide_push();
+    guide_push();
+    layer_push(1, 0);
+    layer_push_short(100);
+    hold_output();
+    expect_waiting(1'b1, "one-beat tile before a core reset");
+    wait_cycles(1000);
+    reset_and_restart();
+    guide_push();
+    layer_push_short(100);
+    wait_out_tiles(out_tiles_run + 1);
+    wait_drained();
+
+    // held beats, the waiting out_tlast and the halts with the output always ready
+    held_beat_restart(1'b0);
+    held_beat_restart(1'b1);
+    one_beat_held();
+    halt_under_tlast();
+    halt_in_flow();
+    halt_on_layer();
+    if (halt_edge_beats == 0) begin
+      fail("no output beat was taken in the cycle after a halt's edge");
+    end
+  endtask
+
   // MAIN
   initial begin
     int ring_half_ps;
@@ -2515,6 +3049,34 @@ module bru_tb;
     stop_waits = 0;
     prev_out_waiting = 1'b0;
     unchecked_tiles = 0;
+    first_beats = 0;
+    one_beat_tiles = 0;
+    first_wait = 0;
+    longest_first_wait = 0;
+    close_out_tile(1'b0);
+    held_beats = 0;
+    held_cycle = -1;
+    held_last = 1'b0;
+    halt_field = -1;
+    halt_tlast_waiting = 1'b0;
+    halt_beats = 0;
+    halt_flags = 0;
+    halt_lasts = 0;
+    halt_edge_beats = 0;
+    halt_edge_flag = 1'b0;
+    halt_edge_opens = 1'b0;
+    layer_streak = 0;
+    out_streak = 0;
+    last_layer_taken = -10;
+    last_layer_streak = 0;
+    layer_refused = 1'b0;
+    last_out_streak = 0;
+    last_out_flag = 1'b0;
+    last_out_opens = 1'b0;
+    watch_valid = 1'b0;
+    valid_gaps = 0;
+    watch_ready = 1'b0;
+    ready_highs = 0;
     ring_check_on = 1'b0;
     ring_expected_known = 1'b0;
     for (int i = 0; i < TILES_MAX; i++) begin
@@ -2524,6 +3086,7 @@ module bru_tb;
     history = new();
     ring = new();
     setup = new(ring, history);
+    tile_flag = new();
     setup.margin_ns = 2.0 * ring_period_ns + 16.0 * clk_period_ns;
     tile_size = 16;
     foreach (params[i]) begin
@@ -2532,12 +3095,16 @@ module bru_tb;
     if (self_test() != 0) begin
       fail($sformatf("reference model self-test: %0d cases wrong", self_test()));
     end
+    if (tile_flag_self_test() != 0) begin
+      fail($sformatf("start-of-tile flag self-test: %0d cases wrong", tile_flag_self_test()));
+    end
 
     case (test)
       "workload": timeout_cycles = 300000;
       "lockstep": timeout_cycles = 300000;
       "framing":  timeout_cycles = 2000000;
       "halt":     timeout_cycles = 1600000;
+      "tile_start": timeout_cycles = 900000;
       default:    timeout_cycles = 300000;
     endcase
 
@@ -2570,6 +3137,7 @@ module bru_tb;
       "lockstep": run_lockstep();
       "weights":  run_weights();
       "extremes": run_extremes();
+      "tile_start": run_tile_start();
       default:    fail($sformatf("unknown test %s", test));
     endcase
     ring_drain();
@@ -2579,6 +3147,10 @@ module bru_tb;
     end
     $display("%0d output tiles, %0d output beats, %0d tiles not compared, %0d ring words, %0d cycles",
              out_tiles_run, out_beats, unchecked_tiles, ring.words_driven, cycle);
+    $display("%0d first beats, %0d of them with out_tlast, longest wait of a first beat %0d cycles", first_beats,
+             one_beat_tiles, longest_first_wait);
+    $display("%0d layer beats held behind an early tlast, %0d output beats taken in the cycle after a halt's edge",
+             held_beats, halt_edge_beats);
     finish_run();
   end
 
diff --git a/tb/bru_xcheck_tb.sv b/tb/bru_xcheck_tb.sv
--- a/tb/bru_xcheck_tb.sv
+++ b/tb/bru_xcheck_tb.sv
@@ -60,10 +60,10 @@ module bru_xcheck_tb;
   );
 
   // CHECKS
-  // The handshake outputs are judged from the third clk edge after rst_n falls, where the ports follow the
-  // synchronised reset, and out_tlast from the fourth, once the reset has cleared its register. ring_out_valid
-  // is judged from the second ring_clk edge, because the forwarding register has no reset and takes its first
-  // known word there.
+  // The handshake outputs and the start-of-tile flag (out_tdata[30]) are judged from the third clk edge after rst_n
+  // falls, where the ports follow the synchronised reset, and out_tlast from the fourth, once the reset has cleared
+  // its register. ring_out_valid is judged from the second ring_clk edge, because the forwarding register has no
+  // reset and takes its first known word there.
   int  core_edges;
   int  ring_edges;
   int  guide_beats;
@@ -74,11 +74,11 @@ module bru_xcheck_tb;
   always @(posedge clk) begin
     cycle++;
     core_edges++;
-    if ((core_edges >= 3 && $isunknown({guide_tready, layer_tready, out_tvalid}))
+    if ((core_edges >= 3 && $isunknown({guide_tready, layer_tready, out_tvalid, out_tdata[30]}))
         || (core_edges >= 4 && $isunknown(out_tlast))) begin
       errors++;
-      $error("cycle %0d: guide_tready %b layer_tready %b out_tvalid %b out_tlast %b", cycle, guide_tready,
-             layer_tready, out_tvalid, out_tlast);
+      $error("cycle %0d: guide_tready %b layer_tready %b out_tvalid %b out_tdata[30] %b out_tlast %b", cycle,
+             guide_tready, layer_tready, out_tvalid, out_tdata[30], out_tlast);
     end
     if (guide_tvalid && guide_tready) begin
       guide_beats++;
