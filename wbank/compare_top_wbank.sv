// Side-by-side run of release 2.3's RTL and the two-bank derivative's RTL under the derivative's bench.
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

  // RELEASE 2.3
  logic         ref_guide_tready;
  logic         ref_layer_tready;
  logic [31:0]  ref_out_tdata;
  logic         ref_out_tvalid;
  logic         ref_out_tlast;
  logic [15:0]  ref_ring_out_data;
  logic         ref_ring_out_valid;
  logic [7:0]   ref_scan_out;

  rel23_hayward_bru u_release (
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

  // TWO-BANK DERIVATIVE
  // Its outputs are the bench's.
  wbank_hayward_bru u_wbank (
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
  bit     excluded;

  initial begin
    clk_cycles = 0;
    ring_cycles = 0;
    differences = 0;
    excluded = 1'b0;
  end

  // Vectors are passed zero-extended and printed at their own width, in hexadecimal where it has whole digits and no
  // unknown bit, else in binary.
  function automatic string shown(int width, logic [31:0] value);
    string text;
    if (width % 4 == 0 && !$isunknown(value)) begin
      text = $sformatf("%h", value);
      return $sformatf("%0d'h%s", width, text.substr(8 - width / 4, 7));
    end
    text = $sformatf("%b", value);
    return $sformatf("%0d'b%s", width, text.substr(32 - width, 31));
  endfunction

  function automatic void compare(string port, string clock_name, longint cycle, int width, logic [31:0] release23,
                                  logic [31:0] derivative);
    if (release23 !== derivative) begin
      differences++;
      $display("COMPARE DIFFERENCE port %s, %s cycle %0d, at %s: release 2.3 %s, two-bank derivative %s", port,
               clock_name, cycle, $sformatf("%.3f ns", $realtime), shown(width, release23), shown(width, derivative));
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

  // BANK TRAFFIC
  // The two designs may differ by specification once a packet for this block sets address bit 7 of a weight or
  // parameter write, sets CTRL.WBANK or reads a second status word, so the run ends at the first such ring word.
  // Packets are framed by idle words alone, as the block frames them, so a data word that looks like a header is
  // never taken for one. Control data words past N are left out, because both designs ignore them.
  bit          ring_last_valid;
  int          packet_word;                // place of the word in its packet, 0 for the header
  logic [15:0] packet_header;

  initial begin
    ring_last_valid = 1'b0;
    packet_word = 0;
    packet_header = '0;
  end

  function automatic string bank_use(bit valid, logic [15:0] word);
    string found;
    found = "";
    if (valid) begin
      packet_word = ring_last_valid ? packet_word + 1 : 0;
      if (packet_word == 0) begin
        packet_header = word;
      end
      if (packet_header[15:12] === 4'hB) begin
        if (packet_word == 0 && packet_header[11:8] === 4'h4 && packet_header[7:0] >= 8'd2) begin
          found = $sformatf("status read with N of %0d", packet_header[7:0]);
        end
        if (packet_word == 1 && packet_header[11:8] === 4'h1 && word[7] === 1'b1) begin
          found = $sformatf("weight write to address 16'h%h, address bit 7 set", word);
        end
        if (packet_word == 1 && packet_header[11:8] === 4'h2 && word[7] === 1'b1) begin
          found = $sformatf("parameter write to address 16'h%h, address bit 7 set", word);
        end
        if (packet_word >= 2 && packet_word <= int'(packet_header[7:0]) + 1 && packet_header[11:8] === 4'h3
            && word[2] === 1'b1) begin
          found = $sformatf("control write of 16'h%h, WBANK set", word);
        end
      end
    end
    ring_last_valid = valid;
    return found;
  endfunction

  always @(posedge ring_clk) begin
    string found;
    ring_cycles++;
    compare("ring_out_data", "ring_clk", ring_cycles, 16, $sampled(ref_ring_out_data), $sampled(ring_out_data));
    compare("ring_out_valid", "ring_clk", ring_cycles, 1, $sampled(ref_ring_out_valid), $sampled(ring_out_valid));
    found = bank_use($sampled(ring_in_valid) === 1'b1, $sampled(ring_in_data));
    if (found != "" && differences == 0) begin
      excluded = 1'b1;
      $display("COMPARE EXCLUDED ring_clk cycle %0d, at %s: %s (header 16'h%h), the run ends after %0d clk cycles",
               ring_cycles, $sformatf("%.3f ns", $realtime), found, packet_header, clk_cycles);
      $finish;
    end
  end

  final begin
    if (differences == 0 && !excluded) begin
      $display("COMPARE PASS %0d clk cycles and %0d ring_clk cycles compared, no difference", clk_cycles,
               ring_cycles);
    end
  end

endmodule
