// Hayward-BRU neural bokeh refinement unit: network, blender, register ring and memories.
module hayward_bru (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  guide_tdata,
  input  logic         guide_tvalid,
  output logic         guide_tready,
  input  logic         guide_tlast,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] layer_tdata,      // bits 127:120 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         layer_tvalid,
  output logic         layer_tready,
  input  logic         layer_tlast,

  output logic [31:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,          // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESET SYNCHRONISERS
  // Each reset is synchronised into both domains. The crossing FIFO and the status handshake hold on either.
  logic rst_n_core;
  logic ring_rst_n_ring;
  logic rst_n_ring;
  logic ring_rst_n_core;
  logic rst;
  logic ring_rst;
  logic core_rst_ring;
  logic ring_rst_core;

  bru_sync u_rst_sync (
    .clk      (clk),
    .clear    (1'b0),
    .async_in (rst_n),
    .sync_out (rst_n_core)
  );

  bru_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .clear    (1'b0),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_n_ring)
  );

  bru_sync u_rst_ring_sync (
    .clk      (ring_clk),
    .clear    (1'b0),
    .async_in (rst_n),
    .sync_out (rst_n_ring)
  );

  bru_sync u_ring_rst_core_sync (
    .clk      (clk),
    .clear    (1'b0),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_n_core)
  );

  assign rst = !rst_n_core;
  assign ring_rst = !ring_rst_n_ring;
  assign core_rst_ring = !rst_n_ring;
  assign ring_rst_core = !ring_rst_n_core;

  // NETS BETWEEN UNITS
  logic           flush;
  logic           enable;

  logic           guide_we;
  logic [7:0]     guide_addr;
  logic [63:0]    guide_wdata;
  logic           feat0_full;
  logic [8:0]     feat0_count;
  logic           feat0_release;
  logic           guide_early;
  logic           guide_missing;

  logic           wt_valid;
  logic [6:0]     wt_addr;
  logic [255:0]   wt_data;
  logic           wt_ready;
  logic           par_we;
  logic [5:0]     par_addr;
  logic [45:0]    par_data;

  logic           map_we;
  logic           map_sel;
  logic [7:0]     map_addr;
  logic [31:0]    map_wdata;
  logic           map_done;
  logic           map_done_sel;
  logic [1:0]     map_full;
  logic           net_busy;

  logic           layer_early;
  logic           layer_missing;
  logic           tile_done;
  logic           blend_busy;

  logic           fifo_push;
  logic [18:0]    fifo_wdata;
  logic           fifo_full;
  logic           fifo_pop;
  logic [18:0]    fifo_rdata;
  logic           fifo_empty;
  logic           status_req;
  logic           status_ack;
  logic [14:0]    status_sample;

  // MEMORY PORTS
  logic           wmem0_ce;
  logic           wmem0_we;
  logic [5:0]     wmem0_addr;
  logic [255:0]   wmem0_wdata;
  logic [255:0]   wmem0_rdata;
  logic           wmem1_ce;
  logic           wmem1_we;
  logic [5:0]     wmem1_addr;
  logic [255:0]   wmem1_wdata;
  logic [255:0]   wmem1_rdata;
  logic           feat0_ce;
  logic           feat0_we;
  logic [7:0]     feat0_addr;
  logic [63:0]    feat0_wdata;
  logic [63:0]    feat0_rdata;
  logic           feat1_ce;
  logic           feat1_we;
  logic [7:0]     feat1_addr;
  logic [63:0]    feat1_wdata;
  logic [63:0]    feat1_rdata;
  logic           skip_ce;
  logic           skip_we;
  logic [7:0]     skip_addr;
  logic [63:0]    skip_wdata;
  logic [63:0]    skip_rdata;
  logic           level2_ce;
  logic           level2_we;
  logic [6:0]     level2_addr;
  logic [63:0]    level2_wdata;
  logic [63:0]    level2_rdata;
  logic           map0_ce;
  logic           map0_we;
  logic [7:0]     map0_addr;
  logic [31:0]    map0_wdata;
  logic [31:0]    map0_rdata;
  logic           map1_ce;
  logic           map1_we;
  logic [7:0]     map1_addr;
  logic [31:0]    map1_wdata;
  logic [31:0]    map1_rdata;

  // GUIDE INTAKE
  bru_guide_intake u_guide (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .enable        (enable),
    .guide_tdata   (guide_tdata),
    .guide_tvalid  (guide_tvalid),
    .guide_tready  (guide_tready),
    .guide_tlast   (guide_tlast),
    .guide_we      (guide_we),
    .guide_addr    (guide_addr),
    .guide_wdata   (guide_wdata),
    .feat0_full    (feat0_full),
    .feat0_count   (feat0_count),
    .feat0_release (feat0_release),
    .guide_early   (guide_early),
    .guide_missing (guide_missing)
  );

  // NETWORK
  bru_network u_network (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .enable        (enable),
    .scan_en       (scan_en),
    .guide_we      (guide_we),
    .guide_addr    (guide_addr),
    .guide_wdata   (guide_wdata),
    .feat0_full    (feat0_full),
    .feat0_count   (feat0_count),
    .feat0_release (feat0_release),
    .feat0_ce      (feat0_ce),
    .feat0_we      (feat0_we),
    .feat0_addr    (feat0_addr),
    .feat0_wdata   (feat0_wdata),
    .feat0_rdata   (feat0_rdata),
    .feat1_ce      (feat1_ce),
    .feat1_we      (feat1_we),
    .feat1_addr    (feat1_addr),
    .feat1_wdata   (feat1_wdata),
    .feat1_rdata   (feat1_rdata),
    .skip_ce       (skip_ce),
    .skip_we       (skip_we),
    .skip_addr     (skip_addr),
    .skip_wdata    (skip_wdata),
    .skip_rdata    (skip_rdata),
    .level2_ce     (level2_ce),
    .level2_we     (level2_we),
    .level2_addr   (level2_addr),
    .level2_wdata  (level2_wdata),
    .level2_rdata  (level2_rdata),
    .wmem0_ce      (wmem0_ce),
    .wmem0_we      (wmem0_we),
    .wmem0_addr    (wmem0_addr),
    .wmem0_wdata   (wmem0_wdata),
    .wmem0_rdata   (wmem0_rdata),
    .wmem1_ce      (wmem1_ce),
    .wmem1_we      (wmem1_we),
    .wmem1_addr    (wmem1_addr),
    .wmem1_wdata   (wmem1_wdata),
    .wmem1_rdata   (wmem1_rdata),
    .wt_valid      (wt_valid),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .wt_ready      (wt_ready),
    .par_we        (par_we),
    .par_addr      (par_addr),
    .par_data      (par_data),
    .map_we        (map_we),
    .map_sel       (map_sel),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .map_done      (map_done),
    .map_done_sel  (map_done_sel),
    .map_full      (map_full),
    .net_busy      (net_busy)
  );

  // BLENDER
  bru_blender u_blender (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .enable        (enable),
    .scan_en       (scan_en),
    .layer_tdata   (layer_tdata[119:0]),
    .layer_tvalid  (layer_tvalid),
    .layer_tready  (layer_tready),
    .layer_tlast   (layer_tlast),
    .out_tdata     (out_tdata),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .out_tlast     (out_tlast),
    .map_we        (map_we),
    .map_sel       (map_sel),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .map_done      (map_done),
    .map_done_sel  (map_done_sel),
    .map_full      (map_full),
    .map0_ce       (map0_ce),
    .map0_we       (map0_we),
    .map0_addr     (map0_addr),
    .map0_wdata    (map0_wdata),
    .map0_rdata    (map0_rdata),
    .map1_ce       (map1_ce),
    .map1_we       (map1_we),
    .map1_addr     (map1_addr),
    .map1_wdata    (map1_wdata),
    .map1_rdata    (map1_rdata),
    .layer_early   (layer_early),
    .layer_missing (layer_missing),
    .tile_done     (tile_done),
    .blend_busy    (blend_busy)
  );

  // CONFIGURATION
  bru_config u_config (
    .clk           (clk),
    .rst           (rst),
    .ring_rst_core (ring_rst_core),
    .fifo_empty    (fifo_empty),
    .fifo_rdata    (fifo_rdata),
    .fifo_pop      (fifo_pop),
    .wt_valid      (wt_valid),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .wt_ready      (wt_ready),
    .par_we        (par_we),
    .par_addr      (par_addr),
    .par_data      (par_data),
    .enable        (enable),
    .flush         (flush),
    .guide_early   (guide_early),
    .guide_missing (guide_missing),
    .layer_early   (layer_early),
    .layer_missing (layer_missing),
    .tile_done     (tile_done),
    .feat0_full    (feat0_full),
    .net_busy      (net_busy),
    .map_full      (map_full),
    .blend_busy    (blend_busy),
    .status_req    (status_req),
    .status_ack    (status_ack),
    .status_sample (status_sample)
  );

  // REGISTER RING
  bru_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_rst_ring  (core_rst_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .fifo_push      (fifo_push),
    .fifo_wdata     (fifo_wdata),
    .fifo_full      (fifo_full),
    .status_req     (status_req),
    .status_ack     (status_ack),
    .status_sample  (status_sample)
  );

  bru_cdc_fifo u_cfifo (
    .write_clk       (ring_clk),
    .write_rst       (ring_rst),
    .write_rst_other (core_rst_ring),
    .push            (fifo_push),
    .write_data      (fifo_wdata),
    .full            (fifo_full),
    .read_clk        (clk),
    .read_rst        (rst),
    .read_rst_other  (ring_rst_core),
    .pop             (fifo_pop),
    .read_data       (fifo_rdata),
    .empty           (fifo_empty)
  );

  // WEIGHT MEMORIES
  bru_sram_64x256 u_wmem0 (
    .clk   (clk),
    .ce    (wmem0_ce),
    .we    (wmem0_we),
    .addr  (wmem0_addr),
    .wdata (wmem0_wdata),
    .rdata (wmem0_rdata)
  );

  bru_sram_64x256 u_wmem1 (
    .clk   (clk),
    .ce    (wmem1_ce),
    .we    (wmem1_we),
    .addr  (wmem1_addr),
    .wdata (wmem1_wdata),
    .rdata (wmem1_rdata)
  );

  // FEATURE MEMORIES
  bru_sram_256x64 u_feat0 (
    .clk   (clk),
    .ce    (feat0_ce),
    .we    (feat0_we),
    .addr  (feat0_addr),
    .wdata (feat0_wdata),
    .rdata (feat0_rdata)
  );

  bru_sram_256x64 u_feat1 (
    .clk   (clk),
    .ce    (feat1_ce),
    .we    (feat1_we),
    .addr  (feat1_addr),
    .wdata (feat1_wdata),
    .rdata (feat1_rdata)
  );

  bru_sram_256x64 u_skip (
    .clk   (clk),
    .ce    (skip_ce),
    .we    (skip_we),
    .addr  (skip_addr),
    .wdata (skip_wdata),
    .rdata (skip_rdata)
  );

  bru_sram_128x64 u_level2 (
    .clk   (clk),
    .ce    (level2_ce),
    .we    (level2_we),
    .addr  (level2_addr),
    .wdata (level2_wdata),
    .rdata (level2_rdata)
  );

  // BLEND MAPS
  bru_sram_256x32 u_map0 (
    .clk   (clk),
    .ce    (map0_ce),
    .we    (map0_we),
    .addr  (map0_addr),
    .wdata (map0_wdata),
    .rdata (map0_rdata)
  );

  bru_sram_256x32 u_map1 (
    .clk   (clk),
    .ce    (map1_ce),
    .we    (map1_we),
    .addr  (map1_addr),
    .wdata (map1_wdata),
    .rdata (map1_rdata)
  );

  // SCAN
  // The chains are stitched after placement, which replaces this tie.
  assign scan_out = '0;

endmodule
