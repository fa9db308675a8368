diff --git a/rtl/bru_out_fifo.sv b/rtl/bru_out_fifo.sv
--- a/rtl/bru_out_fifo.sv
+++ b/rtl/bru_out_fifo.sv
@@ -26,6 +26,8 @@ module bru_out_fifo #(
   logic [29:0]             out_data_q;
   logic                    out_valid_q;
   logic                    out_last_q;
+  logic                    start_q;        // the beat in the output registers opens a tile
+  logic                    cleared_q;      // no beat loaded since a reset or a flush
 
   // A halt's flush empties the storage but not the output registers, since a presented beat stays until it is taken.
   assign clear = rst | flush;
@@ -74,7 +76,26 @@ module bru_out_fifo #(
     end
   end
 
-  assign out_tdata = {2'b00, out_data_q};
+  // START OF TILE
+  // A beat opens a tile when the beat loaded before it carried out_tlast, or when none was loaded since a reset or a
+  // halt's flush. The flag is loaded with its beat, so a beat that waits through a flush keeps it.
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      cleared_q <= 1'b1;
+    end else if (load) begin
+      cleared_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      start_q <= 1'b1;
+    end else if (load) begin
+      start_q <= out_last_q | cleared_q;
+    end
+  end
+
+  assign out_tdata = {1'b0, start_q & out_tvalid, out_data_q};
   assign out_tvalid = out_valid_q & !rst;
   assign out_tlast = out_last_q;
   assign taken = out_tvalid & out_tready;
