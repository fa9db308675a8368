// Side-by-side run of release 1.1's RTL and the low-power build's RTL under the unchanged bench.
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

  // RELEASE 1.1
  logic         ref_guide_tready;
  logic         ref_layer_tready;
  logic [31:0]  ref_out_tdata;
  logic         ref_out_tvalid;
  logic         ref_out_tlast;
  logic [15:0]  ref_ring_out_data;
  logic         ref_ring_out_valid;
  logic [7:0]   ref_scan_out;

  rel11_hayward_bru u_rel11 (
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

  // THE LOW-POWER BUILD
  // Its outputs are the bench's.
  lp_hayward_bru u_lp (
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

  function automatic void compare(string port, string clock_name, longint cycle, int width, logic [31:0] rel11,
                                  logic [31:0] lp);
    if (rel11 !== lp) begin
      differences++;
      $display("COMPARE DIFFERENCE port %s, %s cycle %0d, at %s: release 1.1 %s, low-power build %s", port,
               clock_name, cycle, $sformatf("%.3f ns", $realtime), shown(width, rel11), shown(width, lp));
      $display("COMPARE FAIL at the first difference, after %0d clk and %0d ring_clk cycles", clk_cycles,
               ring_cycles);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    clk_cycles++;
    compare("guide_tready", "clk", clk_cycles, 1, $sampled(ref_guide_tready), $sampled(guide_tready));
    compare("layer_tready", "clk", clk_cycles, 1, $sampled(ref_layer_tready), $sampled(layer_tready));
    compare("out_tdata", "clk", clk_cycles, 32, $sampled(ref_out_tdata), $sampled(out_tdata));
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
