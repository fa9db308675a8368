// One MAC column: eight INT8 products a cycle, an adder tree and a 24-bit accumulator.
module bru_mac_column (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        active,
  input  logic        weight_select,
  input  logic [63:0] weight_low,     // lane of u_wmem0
  input  logic [63:0] weight_high,    // lane of u_wmem1
  input  logic [63:0] activation,
  input  logic        accumulate,
  input  logic        start,
  output logic [23:0] accumulator
);

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = active || rst || flush;

  bru_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // OPERANDS
  logic [63:0] weight_q;
  logic [63:0] activation_q;

  always_ff @(posedge gated_clk) begin
    weight_q <= weight_select ? weight_high : weight_low;
    activation_q <= activation;
  end

  // PRODUCTS
  logic [7:0][15:0] product;
  logic [7:0][15:0] product_q;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product[k] = 16'($signed(weight_q[8*k +: 8]) * $signed(activation_q[8*k +: 8]));
    end
  end

  always_ff @(posedge gated_clk) begin
    product_q <= product;
  end

  // ADDER TREE
  logic [7:0][17:0] product_wide;
  logic [1:0][17:0] pair_q;
  logic [18:0]      tree_q;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product_wide[k] = {{2{product_q[k][15]}}, product_q[k]};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      pair_q[h] <= product_wide[4*h] + product_wide[4*h + 1] + product_wide[4*h + 2] + product_wide[4*h + 3];
    end
    tree_q <= {pair_q[0][17], pair_q[0]} + {pair_q[1][17], pair_q[1]};
  end

  // ACCUMULATOR
  logic [23:0] accumulator_q;

  always_ff @(posedge gated_clk) begin
    if (accumulate) begin
      if (start) begin
        accumulator_q <= {{5{tree_q[18]}}, tree_q};
      end else begin
        accumulator_q <= accumulator_q + {{5{tree_q[18]}}, tree_q};
      end
    end
  end

  assign accumulator = accumulator_q;

endmodule
