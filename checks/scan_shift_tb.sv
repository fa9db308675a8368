// Shifts a random pattern through each scan chain of the final netlist and compares what leaves it. Every functional
// input, both resets among them, takes a new random value each cycle of the shift: with scan_en high no flop may load
// its D pin, which the shift mode's timing assumes for the D pins that take data across the two clocks.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic ring_clk;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [31:0] guide_tdata = '0;
  logic [127:0] layer_tdata = '0;
  logic [15:0] ring_in_data = '0;
  logic guide_tvalid = 1'b0, guide_tlast = 1'b0, layer_tvalid = 1'b0, layer_tlast = 1'b0, out_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic scan_en = 1'b1;
  int scan_en_drop = -1;   // +scan_en_drop=N lowers scan_en for cycle N, a bad input that the check must fail on
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int mismatches [CHAINS];
  int compared [CHAINS];
  logic [CHAINS-1:0] pattern [];

  hayward_bru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .guide_tdata    (guide_tdata),
    .guide_tvalid   (guide_tvalid),
    .guide_tready   (),
    .guide_tlast    (guide_tlast),
    .layer_tdata    (layer_tdata),
    .layer_tvalid   (layer_tvalid),
    .layer_tready   (),
    .layer_tlast    (layer_tlast),
    .out_tdata      (),
    .out_tvalid     (),
    .out_tready     (out_tready),
    .out_tlast      (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks come from one waveform at the shift period of 10 ns, as the interface specification gives for shift.
  always #5 clk = ~clk;
  assign ring_clk = clk;

  task automatic randomize_functional_inputs();
    rst_n = 1'($urandom);
    ring_rst_n = 1'($urandom);
    guide_tdata = $urandom;
    for (int word = 0; word < 4; word++) begin
      layer_tdata[32*word +: 32] = $urandom;
    end
    ring_in_data = 16'($urandom);
    {guide_tvalid, guide_tlast, layer_tvalid, layer_tlast, out_tready, ring_in_valid} = 6'($urandom);
  endtask

  initial begin
    int total;
    longest = 0;
    void'($value$plusargs("scan_en_drop=%d", scan_en_drop));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])) begin
        $display("scan chain %0d: no length or inversion given", chain);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    total = longest + EXTRA;
    pattern = new[total];
    for (int cycle = 0; cycle < total; cycle++) begin
      pattern[cycle] = CHAINS'($urandom);
    end

    // A bit driven before rising edge k sits in the last flop of a chain of n after edge k + n - 1.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      randomize_functional_inputs();
      scan_en = (cycle == scan_en_drop) ? 1'b0 : 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - length[chain];
        if (first >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[first][chain] ^ 1'(invert[chain]))) begin
            mismatches[chain]++;
          end
        end
      end
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (compared[chain] < EXTRA || mismatches[chain] > 0) begin
        total++;
      end
    end
    $display("scan_chains_failing %0d", total);
    if (total > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
