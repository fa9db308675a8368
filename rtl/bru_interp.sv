// Bilinear interpolation of the four map channels at eighth-pixel steps.
module bru_interp (
  input  logic              clk,
  input  logic [2:0]        frac_x,        // stage 1
  input  logic [2:0]        frac_y,        // stage 1
  input  logic [63:0]       column_left,   // stage 2
  input  logic [63:0]       column_right,  // stage 2
  output logic [6:0]        weight1,       // stage 4
  output logic [6:0]        weight2,       // stage 4
  output logic [6:0]        weight3,       // stage 4
  output logic signed [7:0] gain           // stage 4
);

  logic [3:0]         left_x;
  logic [3:0]         upper_y;
  logic [6:0]         corner [4];          // stage 2, in the order y0x0, y0x1, y1x0, y1x1
  logic [31:0]        corner_word [4];
  logic signed [14:0] product [4][4];      // stage 3, by channel and corner
  logic signed [14:0] sum [4];
  logic signed [7:0]  mean [4];

  // CORNER WEIGHTS
  assign left_x = 4'd8 - {1'b0, frac_x};
  assign upper_y = 4'd8 - {1'b0, frac_y};

  always_ff @(posedge clk) begin
    corner[0] <= 7'(upper_y * left_x);
    corner[1] <= 7'(upper_y * frac_x);
    corner[2] <= 7'(frac_y * left_x);
    corner[3] <= 7'(frac_y * frac_x);
  end

  // PRODUCTS
  assign corner_word[0] = column_left[31:0];
  assign corner_word[1] = column_right[31:0];
  assign corner_word[2] = column_left[63:32];
  assign corner_word[3] = column_right[63:32];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        product[k][j] <= 15'($signed({1'b0, corner[j]}) * $signed(corner_word[j][8*k +: 8]));
      end
    end
  end

  // SUM AND ROUNDING
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum[k] = product[k][0] + product[k][1] + product[k][2] + product[k][3] + 15'sd32;
      mean[k] = sum[k][13:6];
    end
  end

  always_ff @(posedge clk) begin
    weight1 <= mean[0][7] ? 7'd0 : mean[0][6:0];
    weight2 <= mean[1][7] ? 7'd0 : mean[1][6:0];
    weight3 <= mean[2][7] ? 7'd0 : mean[2][6:0];
    gain    <= mean[3];
  end

endmodule
