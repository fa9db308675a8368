// Packs requantized lanes into feature words, pools L1 and writes features and the blend map.
module bru_writeback
  import bru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    flush,
  input  layer_t                  layer,
  input  logic                    parity,
  input  logic                    result_valid,
  input  logic [COLUMNS-1:0][7:0] result,

  // FEATURE WRITES
  output logic                    skip_we,
  output logic [7:0]              skip_addr,
  output logic [63:0]             skip_wdata,
  output logic                    feat1_we,
  output logic [7:0]              feat1_addr,
  output logic [63:0]             feat1_wdata,
  output logic                    level2_we,
  output logic [6:0]              level2_addr,
  output logic [63:0]             level2_wdata,

  // BLEND MAP
  output logic                    map_we,
  output logic                    map_sel,
  output logic [7:0]              map_addr,
  output logic [31:0]             map_wdata,
  output logic                    map_done,
  output logic                    map_done_sel,

  output logic                    layer_done
);

  // RESULT ORDER
  // Results arrive in the sequencer's order, so the pixel and group are counted here rather than carried.
  logic [7:0] pixel;
  logic [1:0] group;
  logic       last_group;
  logic       last_pixel;
  logic       word_ready;
  logic       last_word;

  always_comb begin
    case (layer)
      LAYER_2: last_group = (group == 2'd3);
      LAYER_4: last_group = 1'b1;
      default: last_group = (group == 2'd1);
    endcase
    last_pixel = (layer == LAYER_2) ? (pixel == 8'd63) : (pixel == 8'd255);
    word_ready = result_valid && (group[0] || layer == LAYER_4);
    last_word = result_valid && last_group && last_pixel;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pixel <= 8'd0;
      group <= 2'd0;
    end else if (result_valid) begin
      if (last_group) begin
        group <= 2'd0;
        pixel <= last_pixel ? 8'd0 : pixel + 8'd1;
      end else begin
        group <= group + 2'd1;
      end
    end
  end

  // PACKING
  // An even group fills channels 0 to 3 of the word and the odd group after it channels 4 to 7.
  logic [31:0] low_q;
  logic [63:0] word;
  logic [63:0] pooled;
  logic [63:0] word_q;
  logic [63:0] pool_q;

  assign word = {result, low_q};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if ($signed(word[8*k +: 8]) > $signed(pool_q[8*k +: 8])) begin
        pooled[8*k +: 8] = word[8*k +: 8];
      end else begin
        pooled[8*k +: 8] = pool_q[8*k +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && !group[0]) begin
      low_q <= result;
    end
    if (word_ready) begin
      word_q <= word;
    end
    if (word_ready && layer == LAYER_1) begin
      pool_q <= (pixel[1:0] == 2'd0) ? word : pooled;
    end
  end

  // WRITE ADDRESSES
  // L1 pixels come in 2x2 quads: pixel bits 0 and 1 are the offsets within the quad.
  logic [7:0] address_q;
  logic [5:0] pool_address_q;

  always_ff @(posedge clk) begin
    if (word_ready) begin
      case (layer)
        LAYER_1: address_q <= {pixel[7:5], pixel[1], pixel[4:2], pixel[0]};
        LAYER_2: address_q <= {1'b0, pixel[5:0], group[1]};
        default: address_q <= pixel;
      endcase
      pool_address_q <= {pixel[7:5], pixel[4:2]};
    end
  end

  // WRITE ENABLES
  logic last_write;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      skip_we <= 1'b0;
      feat1_we <= 1'b0;
      level2_we <= 1'b0;
      map_we <= 1'b0;
      last_write <= 1'b0;
      layer_done <= 1'b0;
      map_done <= 1'b0;
    end else begin
      skip_we <= word_ready && layer == LAYER_1;
      feat1_we <= word_ready && ((layer == LAYER_1 && pixel[1:0] == 2'd3) || layer == LAYER_3);
      level2_we <= word_ready && layer == LAYER_2;
      map_we <= word_ready && layer == LAYER_4;
      last_write <= last_word;
      layer_done <= last_write;
      map_done <= last_write && layer == LAYER_4;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      map_sel <= parity;
    end
    if (last_write) begin
      map_done_sel <= map_sel;
    end
  end

  assign skip_addr = address_q;
  assign skip_wdata = word_q;
  assign feat1_addr = (layer == LAYER_1) ? {2'b00, pool_address_q} : address_q;
  assign feat1_wdata = (layer == LAYER_1) ? pool_q : word_q;
  assign level2_addr = address_q[6:0];
  assign level2_wdata = word_q;
  assign map_addr = address_q;
  assign map_wdata = word_q[63:32];

endmodule
