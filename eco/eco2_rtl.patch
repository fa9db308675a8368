diff --git a/rtl/bru_out_fifo.sv b/rtl/bru_out_fifo.sv
--- a/rtl/bru_out_fifo.sv
+++ b/rtl/bru_out_fifo.sv
@@ -29,6 +29,7 @@ module bru_out_fifo #(
   logic                    out_last_q;
   logic                    start_q;        // the beat in the output registers opens a tile
   logic                    cleared_q;      // no beat loaded since a reset or a flush
+  logic                    tile_parity_q;  // parity of the beats with out_tlast taken since the core reset
 
   // A halt's flush empties the storage but not the output registers, since a presented beat stays until it is taken.
   assign clear = rst | flush;
@@ -113,7 +114,19 @@ module bru_out_fifo #(
     end
   end
 
-  assign out_tdata = {1'b0, start_q & out_tvalid, out_data_q};
+  // TILE PARITY
+  // Cleared by the core reset alone, not by a halt's flush, since the sources restart at the oldest tile whose last
+  // beat was not taken and that tile keeps its index. Only a taken last beat moves it, so it stays with a beat that
+  // waits.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tile_parity_q <= 1'b0;
+    end else if (taken & out_last_q) begin
+      tile_parity_q <= !tile_parity_q;
+    end
+  end
+
+  assign out_tdata = {tile_parity_q & out_tvalid, start_q & out_tvalid, out_data_q};
   assign out_tvalid = out_valid_q & !rst;
   assign out_tlast = out_last_q;
   assign taken = out_tvalid & out_tready;
