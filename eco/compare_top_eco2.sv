// Side-by-side run of the compact derivative's RTL and ECO 2's RTL under ECO 2's bench.
module hayward_bru (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  guide_tdata,
  input  logic         guide_tvalid,
  output logic         guide_tready,
  input  logic         guide_tlast,

  input  logic [127:0] layer_tdata,
  input  logic         layer_tvalid,
  output logic         layer_tready,
  input  logic         layer_tlast,

  output logic [31:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // COMPACT DERIVATIVE
  logic         ref_guide_tready;
  logic         ref_layer_tready;
  logic [31:0]  ref_out_tdata;
  logic         ref_out_tvalid;
  logic         ref_out_tlast;
  logic [15:0]  ref_ring_out_data;
  logic         ref_ring_out_valid;
  logic [7:0]   ref_scan_out;

  compact_hayward_bru u_compact (
    .clk            (clk),
    .rst_n          (rst_n),
    .guide_tdata    (guide_tdata),
    .guide_tvalid   (guide_tvalid),
    .guide_tready   (ref_guide_tready),
    .guide_tlast    (guide_tlast),
    .layer_tdata    (layer_tdata),
    .layer_tvalid   (layer_tvalid),
    .layer_tready   (ref_layer_tready),
    .layer_tlast    (layer_tlast),
    .out_tdata      (ref_out_tdata),
    .out_tvalid     (ref_out_tvalid),
    .out_tready     (out_tready),
    .out_tlast      (ref_out_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ref_ring_out_data),
    .ring_out_valid (ref_ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (ref_scan_out)
  );

  // ECO 2
  // Its outputs are the bench's, which judges out_tdata[31] on them.
  eco2_hayward_bru u_eco2 (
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

  // COMPARISON
  longint clk_cycles;
  longint ring_cycles;
  longint differences;

  initial begin
    clk_cycles = 0;
    ring_cycles = 0;
    differences = 0;
  end

  // Vectors are passed zero-extended and printed at their own width, in hexadecimal where it has whole digits.
  function automatic string shown(int width, logic [31:0] value);
    string text;
    if (width % 4 == 0) begin
      text = $sformatf("%h", value);
      return $sformatf("%0d'h%s", width, text.substr(8 - width / 4, 7));
    end
    text = $sformatf("%b", value);
    return $sformatf("%0d'b%s", width, text.substr(32 - width, 31));
  endfunction

  function automatic void compare(string port, string clock_name, longint cycle, int width, logic [31:0] compact,
                                  logic [31:0] eco2);
    if (compact !== eco2) begin
      differences++;
      $display("COMPARE DIFFERENCE port %s, %s cycle %0d, at %s: compact derivative %s, ECO 2 %s", port,
               clock_name, cycle, $sformatf("%.3f ns", $realtime), shown(width, compact), shown(width, eco2));
      $display("COMPARE FAIL at the first difference, after %0d clk and %0d ring_clk cycles", clk_cycles,
               ring_cycles);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    clk_cycles++;
    compare("guide_tready", "clk", clk_cycles, 1, $sampled(ref_guide_tready), $sampled(guide_tready));
    compare("layer_tready", "clk", clk_cycles, 1, $sampled(ref_layer_tready), $sampled(layer_tready));
    // Bit 31 is left out, because ECO 2 defines it as the tile parity and the derivative drives it low.
    compare("out_tdata[30:0]", "clk", clk_cycles, 31, $sampled(ref_out_tdata[30:0]), $sampled(out_tdata[30:0]));
    compare("out_tvalid", "clk", clk_cycles, 1, $sampled(ref_out_tvalid), $sampled(out_tvalid));
    compare("out_tlast", "clk", clk_cycles, 1, $sampled(ref_out_tlast), $sampled(out_tlast));
    compare("scan_out", "clk", clk_cycles, 8, $sampled(ref_scan_out), $sampled(scan_out));
  end

  always @(posedge ring_clk) begin
    ring_cycles++;
    compare("ring_out_data", "ring_clk", ring_cycles, 16, $sampled(ref_ring_out_data), $sampled(ring_out_data));
    compare("ring_out_valid", "ring_clk", ring_cycles, 1, $sampled(ref_ring_out_valid), $sampled(ring_out_valid));
  end

  final begin
    if (differences == 0) begin
      $display("COMPARE PASS %0d clk cycles and %0d ring_clk cycles compared, no difference", clk_cycles,
               ring_cycles);
    end
  end

endmodule
