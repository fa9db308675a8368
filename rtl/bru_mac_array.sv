// MAC columns with their shared control pipeline and the hand-off of finished sums.
module bru_mac_array
  import bru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    flush,
  input  logic                    scan_en,

  // ITEM FROM THE SEQUENCER
  input  logic                    valid_in,
  input  logic                    first_in,
  input  logic                    last_in,
  input  logic                    weight_select,
  input  logic [3:0]              row_in,
  input  logic [255:0]            wmem0_rdata,
  input  logic [255:0]            wmem1_rdata,
  input  logic [63:0]             activation,

  // HAND-OFF TO THE REQUANTIZER
  output logic                    handoff,
  output logic [3:0]              handoff_row,
  output logic [COLUMNS-1:0][23:0] accumulators
);

  // CONTROL PIPELINE
  // Stage 0 holds the operands, stage 1 the products and stages 2 and 3 the adder tree. The accumulator adds stage 3.
  logic [3:0]      valid_c;
  logic [3:0]      first_c;
  logic [3:0]      last_c;
  logic [3:0][3:0] row_c;
  logic            active;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_c <= 4'b0000;
      handoff <= 1'b0;
    end else begin
      valid_c <= {valid_c[2:0], valid_in};
      handoff <= valid_c[3] && last_c[3];
    end
  end

  always_ff @(posedge clk) begin
    first_c <= {first_c[2:0], first_in};
    last_c <= {last_c[2:0], last_in};
    row_c <= {row_c[2:0], row_in};
    handoff_row <= row_c[3];
  end

  assign active = valid_in || (valid_c != 4'b0000);

  // COLUMNS
  // Each column has its own instance name so that the bit-slice placement finds its registers by query.
  bru_mac_column u_column_0 (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .scan_en       (scan_en),
    .active        (active),
    .weight_select (weight_select),
    .weight_low    (wmem0_rdata[63:0]),
    .weight_high   (wmem1_rdata[63:0]),
    .activation    (activation),
    .accumulate    (valid_c[3]),
    .start         (first_c[3]),
    .accumulator   (accumulators[0])
  );

  bru_mac_column u_column_1 (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .scan_en       (scan_en),
    .active        (active),
    .weight_select (weight_select),
    .weight_low    (wmem0_rdata[127:64]),
    .weight_high   (wmem1_rdata[127:64]),
    .activation    (activation),
    .accumulate    (valid_c[3]),
    .start         (first_c[3]),
    .accumulator   (accumulators[1])
  );

  bru_mac_column u_column_2 (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .scan_en       (scan_en),
    .active        (active),
    .weight_select (weight_select),
    .weight_low    (wmem0_rdata[191:128]),
    .weight_high   (wmem1_rdata[191:128]),
    .activation    (activation),
    .accumulate    (valid_c[3]),
    .start         (first_c[3]),
    .accumulator   (accumulators[2])
  );

  bru_mac_column u_column_3 (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .scan_en       (scan_en),
    .active        (active),
    .weight_select (weight_select),
    .weight_low    (wmem0_rdata[255:192]),
    .weight_high   (wmem1_rdata[255:192]),
    .activation    (activation),
    .accumulate    (valid_c[3]),
    .start         (first_c[3]),
    .accumulator   (accumulators[3])
  );

endmodule
