// Selects the activation word from the feature memories and zeroes padded taps.
module bru_feature_mux
  import bru_pkg::*;
(
  input  logic        clk,
  input  source_t     read_source,
  input  logic        read_zero,
  input  logic [63:0] feat0_rdata,
  input  logic [63:0] feat1_rdata,
  input  logic [63:0] skip_rdata,
  input  logic [63:0] level2_rdata,
  output logic [63:0] activation
);

  source_t source_s2;
  logic    zero_s2;

  always_ff @(posedge clk) begin
    source_s2 <= read_source;
    zero_s2 <= read_zero;
  end

  // SELECT AND ZERO
  logic [63:0] selected;

  always_comb begin
    case (source_s2)
      SOURCE_FEAT0: selected = feat0_rdata;
      SOURCE_FEAT1: selected = feat1_rdata;
      SOURCE_SKIP:  selected = skip_rdata;
      default:      selected = level2_rdata;
    endcase
  end

  always_ff @(posedge clk) begin
    activation <= zero_s2 ? 64'd0 : selected;
  end

endmodule
