// Proof harness: the map macro wrapper reads and writes the same with its gate's reset term as without it.
module sram_gate_reset (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [7:0]  watch
);

  logic [31:0] term_rdata;
  logic [31:0] plain_rdata;
  logic [7:0]  watch_q;
  logic        watched = 1'b1;
  logic        start = 1'b1;

  // The second copy's gate enable is ce alone, as when the reset term is stuck at 0.
  bru_sram_256x32 u_term (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (term_rdata)
  );

  bru_sram_256x32 u_plain (
    .clk     (clk),
    .rst     (1'b0),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (plain_rdata)
  );

  // WATCHED WORD
  // One word, at an address that the solver picks and then holds, stands for every word. The read data is compared
  // while its last read was of that word.
  always_ff @(posedge clk) begin
    start <= 1'b0;
    watch_q <= watch;
    if (ce && !we) begin
      watched <= (addr == watch);
    end
  end

  // Both copies start alike.
  always_comb begin
    if (start) begin
      assume (u_term.u_ram.mem[watch] == u_plain.u_ram.mem[watch]);
      assume (term_rdata == plain_rdata);
    end else begin
      assume (watch == watch_q);
      assert (u_term.u_ram.mem[watch] == u_plain.u_ram.mem[watch]);
      assert (!watched || term_rdata == plain_rdata);
    end
  end

endmodule
