`timescale 1ns/1ps

module bru_xcheck_tb;

  // CLOCKS
  real    clk_period_ns;
  logic   clk;
  logic   ring_clk;
  longint cycle;
  int     seed;
  int     errors;

  // DUT PORTS
  logic         rst_n;
  logic [31:0]  guide_tdata;
  logic         guide_tvalid;
  logic         guide_tready;
  logic         guide_tlast;
  logic [127:0] layer_tdata;
  logic         layer_tvalid;
  logic         layer_tready;
  logic         layer_tlast;
  logic [31:0]  out_tdata;
  logic         out_tvalid;
  logic         out_tready;
  logic         out_tlast;
  logic         ring_rst_n;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hayward_bru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .guide_tdata    (guide_tdata),
    .guide_tvalid   (guide_tvalid),
    .guide_tready   (guide_tready),
    .guide_tlast    (guide_tlast),
    .layer_tdata    (layer_tdata),
    .layer_tvalid   (layer_tvalid),
    .layer_tready   (layer_tready),
    .layer_tlast    (layer_tlast),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tlast      (out_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHECKS
  // The handshake outputs are judged from the third clk edge after rst_n falls, where the ports follow the
  // synchronised reset, and out_tlast from the fourth, once the reset has cleared its register. ring_out_valid
  // is judged from the second ring_clk edge, because the forwarding register has no reset and takes its first
  // known word there.
  int  core_edges;
  int  ring_edges;
  int  guide_beats;
  int  layer_beats;
  int  out_beats;
  int  out_tiles;

  always @(posedge clk) begin
    cycle++;
    core_edges++;
    if ((core_edges >= 3 && $isunknown({guide_tready, layer_tready, out_tvalid}))
        || (core_edges >= 4 && $isunknown(out_tlast))) begin
      errors++;
      $error("cycle %0d: guide_tready %b layer_tready %b out_tvalid %b out_tlast %b", cycle, guide_tready,
             layer_tready, out_tvalid, out_tlast);
    end
    if (guide_tvalid && guide_tready) begin
      guide_beats++;
    end
    if (layer_tvalid && layer_tready) begin
      layer_beats++;
    end
    if (out_tvalid && out_tready) begin
      out_beats++;
      if (out_tlast) begin
        out_tiles++;
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= 2 && $isunknown(ring_out_valid)) begin
      errors++;
      $error("ring cycle %0d: ring_out_valid %b", ring_edges, ring_out_valid);
    end
  end

  // STIMULUS
  task automatic ring_word(logic [15:0] data, logic valid);
    @(negedge ring_clk);
    ring_in_data = data;
    ring_in_valid = valid;
  endtask

  // Enable on, then a status read, then idle.
  task automatic ring_enable();
    ring_word(16'hB301, 1'b1);
    ring_word(16'h0000, 1'b1);
    ring_word(16'h0001, 1'b1);
    ring_word(16'h0000, 1'b0);
    ring_word(16'hB401, 1'b1);
    ring_word(16'h0000, 1'b1);
    ring_word(16'h0000, 1'b1);
    ring_word(16'h0000, 1'b0);
  endtask

  always @(negedge clk) begin
    if (!guide_tvalid || guide_tready) begin
      guide_tvalid = (guide_beats < 256) && ($urandom_range(3) != 0);
      guide_tdata = $urandom;
      guide_tlast = (guide_beats == 255);
    end
    if (!layer_tvalid || layer_tready) begin
      layer_tvalid = (layer_beats < 64) && ($urandom_range(3) != 0);
      for (int i = 0; i < 4; i++) begin
        layer_tdata[32 * i +: 32] = $urandom;
      end
      layer_tlast = (layer_beats == 63);
    end
    out_tready = $urandom_range(3) != 0;
  end

  initial begin
    clk_period_ns = 0.909;
    seed = 1;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    core_edges = 0;
    ring_edges = 0;
    guide_beats = 0;
    layer_beats = 0;
    out_beats = 0;
    out_tiles = 0;
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    guide_tvalid = 1'b0;
    guide_tdata = '0;
    guide_tlast = 1'b0;
    layer_tvalid = 1'b0;
    layer_tdata = '0;
    layer_tlast = 1'b0;
    out_tready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;

    fork
      forever begin
        #(clk_period_ns / 2.0) clk = ~clk;
      end
      forever begin
        #2.5 ring_clk = ~ring_clk;
      end
    join_none

    // both resets at their minimum lengths
    #30.0;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_enable();

    // one guide tile and a short layer tile through the network and the blender
    while (out_tiles < 1 && cycle < 60000) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);

    // a core reset and a ring reset in mid-traffic
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b0;
    #20.0;
    ring_rst_n = 1'b1;
    repeat (200) @(posedge clk);

    if (out_tiles < 1) begin
      errors++;
      $error("no output tile in %0d cycles", cycle);
    end
    $display("%0d guide beats, %0d layer beats, %0d output beats, %0d cycles", guide_beats, layer_beats, out_beats,
             cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
