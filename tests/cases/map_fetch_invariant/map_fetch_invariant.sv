// Proof harness: the map fetch issues whenever its read pair is half done.
module map_fetch_invariant (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        advance,
  input  logic        column_load,
  input  logic        column_step,
  input  logic        column_pop,
  input  logic        tile_end,
  input  logic        map_we,
  input  logic        map_sel,
  input  logic [7:0]  map_addr,
  input  logic [31:0] map_wdata,
  input  logic        map_done,
  input  logic        map_done_sel,
  input  logic [31:0] map0_rdata,
  input  logic [31:0] map1_rdata
);

  logic [1:0]  map_full;
  logic        fetch_ready;
  logic [63:0] column_left;
  logic [63:0] column_right;
  logic        map0_ce;
  logic        map0_we;
  logic        map1_ce;
  logic        map1_we;
  logic [7:0]  map0_addr;
  logic [7:0]  map1_addr;
  logic [31:0] map0_wdata;
  logic [31:0] map1_wdata;
  logic        start = 1'b1;

  bru_map_fetch dut (.*);

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  // The first cycle is a reset, as in the block.
  always_comb begin
    if (start) begin
      assume (rst);
    end
  end

  // The fetch position's enable is map_full[parity] whenever fetch_half is high, so an enable stuck high adds nothing.
  always_comb begin
    if (!start) begin
`ifdef WRONG_PARITY
      assert (!dut.fetch_half || dut.map_full[!dut.parity]);
`else
      assert (!dut.fetch_half || dut.map_full[dut.parity]);
`endif
    end
  end

endmodule
