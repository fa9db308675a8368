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

  // Stage 4
  logic [9:0]         base4;
  logic signed [10:0] diff1_4;             // b1 - s
  logic signed [10:0] rest2_4;             // b2 - s
  logic signed [10:0] rest3_4;             // b3 - s
  // Stage 5
  logic [9:0]         base5;
  logic signed [10:0] rest2_5;
  logic signed [10:0] rest3_5;
  logic signed [10:0] step1;
  logic signed [11:0] residual5;
  // Stage 6
  logic [9:0]         value1_6;
  logic signed [10:0] diff2_6;             // b2 - v1
  logic signed [10:0] rest3_6;             // b3 - v1
  logic signed [11:0] residual6;
  // Stage 7
  logic [9:0]         value1_7;
  logic signed [10:0] rest3_7;
  logic signed [11:0] residual7;
  logic signed [10:0] step2;
  // Stage 8
  logic [9:0]         value2_8;
  logic signed [10:0] diff3_8;             // b3 - v2
  logic signed [11:0] residual8;
  // Stage 9
  logic signed [12:0] adjusted9;
  logic signed [10:0] step3;
  // Stage 10
  logic signed [12:0] total;

  // DIFFERENCES
  always_ff @(posedge clk) begin
    base4   <= sharp;
    diff1_4 <= $signed({1'b0, blur1}) - $signed({1'b0, sharp});
    rest2_4 <= $signed({1'b0, blur2}) - $signed({1'b0, sharp});
    rest3_4 <= $signed({1'b0, blur3}) - $signed({1'b0, sharp});
  end

  // FIRST BLEND AND EDGE PRODUCTS
  // The residual gain multiplies b1 - s instead of s - b1, so its rounding is mirrored: 31 here and a
  // subtraction in stage 9 give exactly the rounded product of s - b1.
  always_ff @(posedge clk) begin
    base5     <= base4;
    rest2_5   <= rest2_4;
    rest3_5   <= rest3_4;
    step1     <= 11'(($signed({1'b0, weight1}) * diff1_4 + 18'sd64) >>> 7);
    residual5 <= 12'((gain * diff1_4 + 18'sd31) >>> 6);
  end

  always_ff @(posedge clk) begin
    value1_6  <= 10'(base5 + step1);
    diff2_6   <= rest2_5 - step1;
    rest3_6   <= rest3_5 - step1;
    residual6 <= residual5;
  end

  // SECOND BLEND
  always_ff @(posedge clk) begin
    value1_7  <= value1_6;
    rest3_7   <= rest3_6;
    residual7 <= residual6;
    step2     <= 11'(($signed({1'b0, weight2}) * diff2_6 + 18'sd64) >>> 7);
  end

  always_ff @(posedge clk) begin
    value2_8  <= 10'(value1_7 + step2);
    diff3_8   <= rest3_7 - step2;
    residual8 <= residual7;
  end

  // THIRD BLEND AND RESIDUAL
  always_ff @(posedge clk) begin
    adjusted9 <= $signed({3'b000, value2_8}) - residual8;
    step3     <= 11'(($signed({1'b0, weight3}) * diff3_8 + 18'sd64) >>> 7);
  end

  assign total = adjusted9 + 13'(step3);

  always_ff @(posedge clk) begin
    if (total < 0) begin
      result <= 10'd0;
    end else if (total > 13'sd1023) begin
      result <= 10'd1023;
    end else begin
      result <= total[9:0];
    end
  end

endmodule
