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
--- a/tb/bru_model_pkg.sv
+++ b/tb/bru_model_pkg.sv
@@ -240,6 +240,48 @@
     endcase
   endfunction
 
+  // START-OF-TILE FLAG
+  // opens is out_tdata[30] of the next beat presented. A core reset or a halt opens a tile, whether or not the tile
+  // that it cut short had reached out_tlast, and so does a taken beat with out_tlast. A withdrawn beat counts for
+  // nothing.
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
--- a/tb/bru_tb.sv
+++ b/tb/bru_tb.sv
@@ -488,6 +488,11 @@
   logic [31:0] prev_out_data;
   logic        prev_out_last;
   int          unchecked_tiles;
+  tile_flag_model tile_flag;
+  int          first_beats;                // beats taken with the start-of-tile flag
+  int          one_beat_tiles;             // of those, beats that carried out_tlast too
+  int          first_wait;                 // cycles that the first beat at the output has waited
+  int          longest_first_wait;
 
   function automatic void epoch_restart();
     guide_count = 0;
@@ -499,6 +504,9 @@
       map_ready[i] = 1'b0;
     end
     expected.delete();
+    // The flag restarts only here, once the output is quiet, because a beat that a halt still lets through is an
+    // ordinary beat of its tile.
+    tile_flag.restart();
   endfunction
 
   function automatic bit enable_surely_low();
@@ -654,8 +662,23 @@
     expected_t e;
     int n;
     int y0, y1, fy, x0, x1, fx;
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
     if (prev_out_waiting && !in_core_reset && !halted) begin
       if (!out_tvalid) begin
@@ -673,6 +696,11 @@
     if (in_core_reset) begin
       return;
     end
+    if (out_tdata[30]) begin
+      first_beats++;
+      one_beat_tiles += out_tlast;
+    end
+    tile_flag.taken(out_tlast);
     if (halted && halt_settled) begin
       fail("output beat presented while halted");
       return;
@@ -695,7 +723,7 @@
                            tile_maps[n][16 * y1 + x1], fy, fx, e.layer);
       e.check = tile_checked[n];
     end
-    if (e.check && out_tdata !== e.data) begin
+    if (e.check && out_tdata[29:0] !== e.data[29:0]) begin
       fail($sformatf("tile %0d pixel (%0d, %0d): out %h, model %h", e.tile, e.beat / 128, e.beat % 128,
                      out_tdata, e.data));
     end
@@ -1667,6 +1695,129 @@
     wait_drained();
   endtask
 
+  // OUTPUT HOLDS
+  // Holds out_tready low until a beat waits at the output.
+  task automatic hold_output();
+    out_hold = 1'b1;
+    @(posedge clk);
+    while (out_tvalid !== 1'b1 || out_tready !== 1'b0) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Lets the given number of beats go, then holds the next one.
+  task automatic hold_output_after(int beats);
+    int mark;
+    mark = out_beats;
+    out_hold = 1'b0;
+    while (out_beats < mark + beats) begin
+      @(posedge clk);
+    end
+    hold_output();
+  endtask
+
+  function automatic void expect_waiting(bit opens, string scenario);
+    if (out_tvalid !== 1'b1 || out_tready !== 1'b0 || out_tdata[30] !== opens || tile_flag.opens !== opens) begin
+      fail($sformatf("%s: no %s beat waits at the output", scenario, opens ? "first" : "later"));
+    end
+  endfunction
+
+  // A guide tile without tlast halts the block, which is then restarted; out_tready is left as it is.
+  task automatic halt_on_guide();
+    guide_push(256, -1, 0);
+    wait (halted && halt_settled);
+    wait_cycles(100);
+    restart_after_halt();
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
+    // a first beat behind out_tlast waits, then a missing guide tlast halts the block and withdraws it
+    out_hold = 1'b1;
+    guide_push();
+    layer_push_short(40);
+    hold_output();
+    wait_cycles(2000);
+    expect_waiting(1'b1, "halt");
+    halt_on_guide();
+
+    // the first beat after the restart waits too; then a halt withdraws a later beat of the tile
+    guide_push();
+    layer_push_short(300);
+    hold_output();
+    expect_waiting(1'b1, "restart");
+    wait_cycles(200);
+    hold_output_after(20);
+    wait_cycles(50);
+    expect_waiting(1'b0, "halt in mid-tile");
+    halt_on_guide();
+
+    // core reset with a later beat waiting under out_tready low
+    guide_push();
+    layer_push_short(200);
+    hold_output();
+    expect_waiting(1'b1, "second restart");
+    hold_output_after(50);
+    wait_cycles(50);
+    expect_waiting(1'b0, "core reset in mid-tile");
+    core_reset(core_reset_min_ns());
+    wait_cycles(50);
+    guide_flush = 1'b1;
+    layer_flush = 1'b1;
+    wait_cycles(2);
+    random_params();
+    load_params();
+    wait_landed();
+    set_enable(1'b1);
+
+    // core reset with a one-beat tile waiting, which is first and last
+    guide_push();
+    guide_push();
+    layer_push(1, 0);
+    layer_push_short(100);
+    hold_output();
+    expect_waiting(1'b1, "one-beat tile before a core reset");
+    wait_cycles(1000);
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
+    guide_push();
+    layer_push_short(100);
+    wait_out_tiles(out_tiles_run + 1);
+    wait_drained();
+  endtask
+
   // MAIN
   initial begin
     int ring_half_ps;
@@ -1736,6 +1887,10 @@
     halt_settled = 1'b0;
     prev_out_waiting = 1'b0;
     unchecked_tiles = 0;
+    first_beats = 0;
+    one_beat_tiles = 0;
+    first_wait = 0;
+    longest_first_wait = 0;
     ring_check_on = 1'b0;
     ring_expected_known = 1'b0;
     for (int i = 0; i < TILES_MAX; i++) begin
@@ -1745,6 +1900,7 @@
     history = new();
     ring = new();
     setup = new(ring, history);
+    tile_flag = new();
     setup.margin_ns = 2.0 * ring_period_ns + 16.0 * clk_period_ns;
     tile_size = 16;
     foreach (params[i]) begin
@@ -1753,11 +1909,15 @@
     if (self_test() != 0) begin
       fail($sformatf("reference model self-test: %0d cases wrong", self_test()));
     end
+    if (tile_flag_self_test() != 0) begin
+      fail($sformatf("start-of-tile flag self-test: %0d cases wrong", tile_flag_self_test()));
+    end
 
     case (test)
       "workload": timeout_cycles = 300000;
       "lockstep": timeout_cycles = 300000;
       "framing":  timeout_cycles = 400000;
+      "tile_start": timeout_cycles = 400000;
       default:    timeout_cycles = 300000;
     endcase
 
@@ -1786,6 +1946,7 @@
       "lockstep": run_lockstep();
       "weights":  run_weights();
       "extremes": run_extremes();
+      "tile_start": run_tile_start();
       default:    fail($sformatf("unknown test %s", test));
     endcase
     ring_drain();
@@ -1795,6 +1956,8 @@
     end
     $display("%0d output tiles, %0d output beats, %0d tiles not compared, %0d ring words, %0d cycles",
              out_tiles_run, out_beats, unchecked_tiles, ring.words_driven, cycle);
+    $display("%0d first beats, %0d of them with out_tlast, longest wait of a first beat %0d cycles", first_beats,
+             one_beat_tiles, longest_first_wait);
     finish_run();
   end
 
--- a/tb/bru_xcheck_tb.sv
+++ b/tb/bru_xcheck_tb.sv
@@ -60,10 +60,10 @@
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
@@ -74,11 +74,11 @@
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
