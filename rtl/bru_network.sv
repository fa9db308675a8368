// Convolutional network that turns a guide tile into a four-channel blend map.
module bru_network
  import bru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  enable,
  input  logic                  scan_en,

  // GUIDE INTAKE
  input  logic                  guide_we,
  input  logic [7:0]            guide_addr,
  input  logic [63:0]           guide_wdata,
  input  logic                  feat0_full,
  input  logic [8:0]            feat0_count,
  output logic                  feat0_release,

  // FEATURE MEMORIES
  output logic                  feat0_ce,
  output logic                  feat0_we,
  output logic [7:0]            feat0_addr,
  output logic [63:0]           feat0_wdata,
  input  logic [63:0]           feat0_rdata,
  output logic                  feat1_ce,
  output logic                  feat1_we,
  output logic [7:0]            feat1_addr,
  output logic [63:0]           feat1_wdata,
  input  logic [63:0]           feat1_rdata,
  output logic                  skip_ce,
  output logic                  skip_we,
  output logic [7:0]            skip_addr,
  output logic [63:0]           skip_wdata,
  input  logic [63:0]           skip_rdata,
  output logic                  level2_ce,
  output logic                  level2_we,
  output logic [6:0]            level2_addr,
  output logic [63:0]           level2_wdata,
  input  logic [63:0]           level2_rdata,

  // WEIGHT MEMORIES
  output logic                  wmem0_ce,
  output logic                  wmem0_we,
  output logic [5:0]            wmem0_addr,
  output logic [255:0]          wmem0_wdata,
  input  logic [255:0]          wmem0_rdata,
  output logic                  wmem1_ce,
  output logic                  wmem1_we,
  output logic [5:0]            wmem1_addr,
  output logic [255:0]          wmem1_wdata,
  input  logic [255:0]          wmem1_rdata,

  // CONFIGURATION WRITES
  input  logic                  wt_valid,
  input  logic [6:0]            wt_addr,
  input  logic [255:0]          wt_data,
  output logic                  wt_ready,
  input  logic                  par_we,
  input  logic [5:0]            par_addr,
  input  logic [PARAM_BITS-1:0] par_data,

  // BLEND MAP
  output logic                  map_we,
  output logic                  map_sel,
  output logic [7:0]            map_addr,
  output logic [31:0]           map_wdata,
  output logic                  map_done,
  output logic                  map_done_sel,
  input  logic [1:0]            map_full,
  output logic                  net_busy
);

  layer_t     layer;
  logic       parity;
  logic       layer_done;
  logic [3:0] read_ce;
  logic [7:0] read_addr;
  source_t    read_source;
  logic       read_zero;
  logic       mac_valid;
  logic       mac_first;
  logic       mac_last;
  logic       mac_weight_select;
  logic [3:0] mac_row;

  // SEQUENCER
  bru_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .enable            (enable),
    .feat0_full        (feat0_full),
    .feat0_count       (feat0_count),
    .feat0_release     (feat0_release),
    .map_full          (map_full),
    .layer_done        (layer_done),
    .layer             (layer),
    .parity            (parity),
    .net_busy          (net_busy),
    .wt_valid          (wt_valid),
    .wt_addr           (wt_addr),
    .wt_ready          (wt_ready),
    .wmem0_ce          (wmem0_ce),
    .wmem0_we          (wmem0_we),
    .wmem0_addr        (wmem0_addr),
    .wmem1_ce          (wmem1_ce),
    .wmem1_we          (wmem1_we),
    .wmem1_addr        (wmem1_addr),
    .read_ce           (read_ce),
    .read_addr         (read_addr),
    .read_source       (read_source),
    .read_zero         (read_zero),
    .mac_valid         (mac_valid),
    .mac_first         (mac_first),
    .mac_last          (mac_last),
    .mac_weight_select (mac_weight_select),
    .mac_row           (mac_row)
  );

  assign wmem0_wdata = wt_data;
  assign wmem1_wdata = wt_data;

  // FEATURE MUX
  logic [63:0] activation;

  bru_feature_mux u_feature_mux (
    .clk          (clk),
    .read_source  (read_source),
    .read_zero    (read_zero),
    .feat0_rdata  (feat0_rdata),
    .feat1_rdata  (feat1_rdata),
    .skip_rdata   (skip_rdata),
    .level2_rdata (level2_rdata),
    .activation   (activation)
  );

  // MAC ARRAY
  logic                     handoff;
  logic [3:0]               handoff_row;
  logic [COLUMNS-1:0][23:0] accumulators;

  bru_mac_array u_mac_array (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .scan_en       (scan_en),
    .valid_in      (mac_valid),
    .first_in      (mac_first),
    .last_in       (mac_last),
    .weight_select (mac_weight_select),
    .row_in        (mac_row),
    .wmem0_rdata   (wmem0_rdata),
    .wmem1_rdata   (wmem1_rdata),
    .activation    (activation),
    .handoff       (handoff),
    .handoff_row   (handoff_row),
    .accumulators  (accumulators)
  );

  // REQUANTIZER
  logic [COLUMNS-1:0][PARAM_BITS-1:0] params;
  logic                               result_valid;
  logic [COLUMNS-1:0][7:0]            result;

  bru_param_table u_param_table (
    .clk      (clk),
    .rst      (rst),
    .par_we   (par_we),
    .par_addr (par_addr),
    .par_data (par_data),
    .row      (handoff_row),
    .params   (params)
  );

  bru_requant u_requant (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .load         (handoff),
    .accumulators (accumulators),
    .params       (params),
    .result_valid (result_valid),
    .result       (result)
  );

  // WRITE-BACK
  logic        skip_write;
  logic [7:0]  skip_write_addr;
  logic        feat1_write;
  logic [7:0]  feat1_write_addr;
  logic        level2_write;
  logic [6:0]  level2_write_addr;

  bru_writeback u_writeback (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .layer        (layer),
    .parity       (parity),
    .result_valid (result_valid),
    .result       (result),
    .skip_we      (skip_write),
    .skip_addr    (skip_write_addr),
    .skip_wdata   (skip_wdata),
    .feat1_we     (feat1_write),
    .feat1_addr   (feat1_write_addr),
    .feat1_wdata  (feat1_wdata),
    .level2_we    (level2_write),
    .level2_addr  (level2_write_addr),
    .level2_wdata (level2_wdata),
    .map_we       (map_we),
    .map_sel      (map_sel),
    .map_addr     (map_addr),
    .map_wdata    (map_wdata),
    .map_done     (map_done),
    .map_done_sel (map_done_sel),
    .layer_done   (layer_done)
  );

  // FEATURE MEMORY PORTS
  // A layer reads one set of memories and writes another, and layers do not overlap, so a port never sees a read
  // and a write together. The guide intake writes u_feat0 only while it holds no tile for L1.
  assign feat0_ce = guide_we || read_ce[SOURCE_FEAT0];
  assign feat0_we = guide_we;
  assign feat0_addr = guide_we ? guide_addr : read_addr;
  assign feat0_wdata = guide_wdata;

  assign feat1_ce = feat1_write || read_ce[SOURCE_FEAT1];
  assign feat1_we = feat1_write;
  assign feat1_addr = feat1_write ? feat1_write_addr : read_addr;

  assign skip_ce = skip_write || read_ce[SOURCE_SKIP];
  assign skip_we = skip_write;
  assign skip_addr = skip_write ? skip_write_addr : read_addr;

  assign level2_ce = level2_write || read_ce[SOURCE_LEVEL2];
  assign level2_we = level2_write;
  assign level2_addr = level2_write ? level2_write_addr : read_addr[6:0];

endmodule
