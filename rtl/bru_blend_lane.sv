// One colour of the three chained layer blends and the depth-edge residual, saturated to 10 bits.
module bru_blend_lane (
  input  logic              clk,
  input  logic [9:0]        sharp,         // stage 3
  input  logic [9:0]        blur1,         // stage 3
  input  logic [9:0]        blur2,         // stage 3
  input  logic [9:0]        blur3,         // stage 3
  input  logic [6:0]        weight1,       // stage 4
  input  logic [6:0]        weight2,       // stage 6
  input  logic [6:0]        weight3,       // stage 8
  input  logic signed [7:0] gain,          // stage 4
  output logic [9:0]        result         // stage 10
);

  // Each product is split at bit 4 of its weight or gain. The two short products take one stage, and the next
  // stage adds them together with the rounding constant and the value that the rounded product updates.

  // Stage 4
  logic [9:0]         base4;
  logic signed [10:0] diff1_4;             // b1 - s
  logic signed [10:0] rest2_4;             // b2 - s
  logic signed [10:0] rest3_4;             // b3 - s
  // Stage 5
  logic [9:0]         base5;
  logic signed [10:0] rest2_5;
  logic signed [10:0] rest3_5;
  logic signed [13:0] high1;               // w1[6:4] * d1
  logic signed [14:0] low1;                // w1[3:0] * d1
  logic signed [14:0] edge_high;           // g[7:4] * d1, signed
  logic signed [14:0] edge_low;            // g[3:0] * d1
  // Stage 6
  logic [9:0]         value1_6;
  logic signed [10:0] diff2_6;             // b2 - v1
  logic signed [10:0] rest3_6;             // b3 - v1
  logic signed [11:0] residual6;
  // Stage 7
  logic [9:0]         value1_7;
  logic signed [10:0] rest3_7;
  logic signed [11:0] residual7;
  logic signed [13:0] high2;
  logic signed [14:0] low2;
  // Stage 8
  logic [9:0]         value2_8;
  logic signed [10:0] diff3_8;             // b3 - v2
  logic signed [11:0] residual8;
  // Stage 9
  logic signed [12:0] adjusted9;
  logic signed [13:0] high3;
  logic signed [14:0] low3;
  // Sums
  logic signed [19:0] product1;
  logic signed [19:0] product2;
  logic signed [19:0] product3;
  logic signed [19:0] edge_product;
  logic signed [19:0] total;

  // DIFFERENCES
  always_ff @(posedge clk) begin
    base4   <= sharp;
    diff1_4 <= $signed({1'b0, blur1}) - $signed({1'b0, sharp});
    rest2_4 <= $signed({1'b0, blur2}) - $signed({1'b0, sharp});
    rest3_4 <= $signed({1'b0, blur3}) - $signed({1'b0, sharp});
  end

  // FIRST BLEND AND EDGE PRODUCTS
  always_ff @(posedge clk) begin
    base5     <= base4;
    rest2_5   <= rest2_4;
    rest3_5   <= rest3_4;
    high1     <= 14'($signed({1'b0, weight1[6:4]}) * diff1_4);
    low1      <= 15'($signed({1'b0, weight1[3:0]}) * diff1_4);
    edge_high <= 15'($signed(gain[7:4]) * diff1_4);
    edge_low  <= 15'($signed({1'b0, gain[3:0]}) * diff1_4);
  end

  // Here v1 = (128 s + w1 d1 + 64) >> 7, and b - v1 = (128 (b - s) - w1 d1 + 63) >> 7 with the same rounding.
  // The gain multiplies b1 - s instead of s - b1, so its rounding is mirrored: 31 here and a subtraction in
  // stage 9 give exactly the rounded product of s - b1.
  assign product1 = (20'(high1) <<< 4) + 20'(low1);
  assign edge_product = (20'(edge_high) <<< 4) + 20'(edge_low);

  always_ff @(posedge clk) begin
    value1_6  <= 10'(($signed({3'b000, base5, 7'd0}) + product1 + 20'sd64) >>> 7);
    diff2_6   <= 11'(((20'(rest2_5) <<< 7) - product1 + 20'sd63) >>> 7);
    rest3_6   <= 11'(((20'(rest3_5) <<< 7) - product1 + 20'sd63) >>> 7);
    residual6 <= 12'((edge_product + 20'sd31) >>> 6);
  end

  // SECOND BLEND
  always_ff @(posedge clk) begin
    value1_7  <= value1_6;
    rest3_7   <= rest3_6;
    residual7 <= residual6;
    high2     <= 14'($signed({1'b0, weight2[6:4]}) * diff2_6);
    low2      <= 15'($signed({1'b0, weight2[3:0]}) * diff2_6);
  end

  assign product2 = (20'(high2) <<< 4) + 20'(low2);

  always_ff @(posedge clk) begin
    value2_8  <= 10'(($signed({3'b000, value1_7, 7'd0}) + product2 + 20'sd64) >>> 7);
    diff3_8   <= 11'(((20'(rest3_7) <<< 7) - product2 + 20'sd63) >>> 7);
    residual8 <= residual7;
  end

  // THIRD BLEND AND RESIDUAL
  always_ff @(posedge clk) begin
    adjusted9 <= $signed({3'b000, value2_8}) - residual8;
    high3     <= 14'($signed({1'b0, weight3[6:4]}) * diff3_8);
    low3      <= 15'($signed({1'b0, weight3[3:0]}) * diff3_8);
  end

  assign product3 = (20'(high3) <<< 4) + 20'(low3);
  assign total = ((20'(adjusted9) <<< 7) + product3 + 20'sd64) >>> 7;

  always_ff @(posedge clk) begin
    if (total < 0) begin
      result <= 10'd0;
    end else if (total > 20'sd1023) begin
      result <= 10'd1023;
    end else begin
      result <= total[9:0];
    end
  end

endmodule
