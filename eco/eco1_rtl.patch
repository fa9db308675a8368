--- a/rtl/bru_out_fifo.sv
+++ b/rtl/bru_out_fifo.sv
@@ -26,6 +26,7 @@
   logic [29:0]             out_data_q;
   logic                    out_valid_q;
   logic                    out_last_q;
+  logic                    start_q;        // the beat in the output registers opens a tile
 
   assign clear = rst | flush;
 
@@ -73,7 +74,18 @@
     end
   end
 
-  assign out_tdata = {2'b00, out_data_q};
+  // START OF TILE
+  // Set by a reset or a halt's flush, so that the first beat after either opens a tile. Only a taken beat moves it,
+  // so it stays with a beat that waits.
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      start_q <= 1'b1;
+    end else if (taken) begin
+      start_q <= out_last_q;
+    end
+  end
+
+  assign out_tdata = {1'b0, start_q & out_tvalid, out_data_q};
   assign out_tvalid = out_valid_q & !rst;
   assign out_tlast = out_last_q;
   assign taken = out_tvalid & out_tready;
