// Requantizer lanes: bias, scale, rounding shift, ReLU and INT8 saturation, one lane a MAC column.
module bru_requant
  import bru_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              flush,
  input  logic                              load,
  input  logic [COLUMNS-1:0][23:0]          accumulators,
  input  logic [COLUMNS-1:0][PARAM_BITS-1:0] params,
  output logic                              result_valid,
  output logic [COLUMNS-1:0][7:0]           result
);

  // VALID PIPELINE
  // Only the capture stage has an enable. The later stages run freely and settle once their input holds.
  logic [4:0] valid_r;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_r <= 5'b00000;
      result_valid <= 1'b0;
    end else begin
      valid_r <= {valid_r[3:0], load};
      result_valid <= valid_r[4];
    end
  end

  for (genvar lane = 0; lane < COLUMNS; lane++) begin : lanes

    // CAPTURE
    logic [23:0]           sum_in_q;
    logic [PARAM_BITS-1:0] param_q;

    always_ff @(posedge clk) begin
      if (load) begin
        sum_in_q <= accumulators[lane];
        param_q <= params[lane];
      end
    end

    // BIAS
    logic signed [24:0] biased_q;
    logic [15:0]        scale_r1;
    logic [4:0]         shift_r1;
    logic               relu_r1;

    always_ff @(posedge clk) begin
      biased_q <= $signed({sum_in_q[23], sum_in_q}) + $signed({param_q[23], param_q[23:0]});
      scale_r1 <= param_q[39:24];
      shift_r1 <= param_q[44:40];
      relu_r1 <= param_q[45];
    end

    // SCALE, TWO HALF PRODUCTS
    logic signed [33:0] high_q;
    logic signed [33:0] low_q;
    logic [4:0]         shift_r2;
    logic               relu_r2;

    always_ff @(posedge clk) begin
      high_q <= biased_q * $signed({1'b0, scale_r1[15:8]});
      low_q <= biased_q * $signed({1'b0, scale_r1[7:0]});
      shift_r2 <= shift_r1;
      relu_r2 <= relu_r1;
    end

    // SCALE, SUM
    logic signed [41:0] scaled_q;
    logic [4:0]         shift_r3;
    logic               relu_r3;

    always_ff @(posedge clk) begin
      scaled_q <= $signed({high_q, 8'd0}) + $signed({{8{low_q[33]}}, low_q});
      shift_r3 <= shift_r2;
      relu_r3 <= relu_r2;
    end

    // ROUND HALF UP
    // Shifting twice the value and then halving with the dropped bit added back rounds half up like adding half an
    // output step before the shift, and needs no special case for a zero shift. The add waits for the next stage.
    logic signed [42:0] doubled;
    logic signed [42:0] shifted_q;
    logic               relu_r4;

    assign doubled = {scaled_q, 1'b0};

    always_ff @(posedge clk) begin
      shifted_q <= doubled >>> shift_r3;
      relu_r4 <= relu_r3;
    end

    // RELU AND SATURATION
    logic signed [41:0] rounded;
    logic               negative;
    logic               above;
    logic               below;

    always_comb begin
      rounded = shifted_q[42:1] + {41'd0, shifted_q[0]};
      negative = rounded[41];
      above = !negative && (rounded[40:7] != 34'd0);
      below = negative && (rounded[40:7] != {34{1'b1}});
    end

    always_ff @(posedge clk) begin
      if (negative && relu_r4) begin
        result[lane] <= 8'd0;
      end else if (above) begin
        result[lane] <= 8'd127;
      end else if (below) begin
        result[lane] <= 8'd128;
      end else begin
        result[lane] <= rounded[7:0];
      end
    end

  end

endmodule
