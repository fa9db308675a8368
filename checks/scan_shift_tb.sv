// Shifts a random pattern through each scan chain of the final netlist and compares what leaves it.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;

  logic clk = 1'b0;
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
    .rst_n          (1'b1),
    .guide_tdata    ('0),
    .guide_tvalid   (1'b0),
    .guide_tready   (),
    .guide_tlast    (1'b0),
    .layer_tdata    ('0),
    .layer_tvalid   (1'b0),
    .layer_tready   (),
    .layer_tlast    (1'b0),
    .out_tdata      (),
    .out_tvalid     (),
    .out_tready     (1'b0),
    .out_tlast      (),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks run together at the shift period of 10 ns.
  always #5 clk = ~clk;

  initial begin
    int total;
    longest = 0;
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
