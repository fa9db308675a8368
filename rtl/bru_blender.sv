// Blender: layer tile framing, map interpolation, layer blends and the output stream.
module bru_blender (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         enable,
  input  logic         scan_en,
  input  logic [119:0] layer_tdata,     // bits 127:120 of the port are ignored
  input  logic         layer_tvalid,
  output logic         layer_tready,
  input  logic         layer_tlast,
  output logic [31:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,
  input  logic         map_we,
  input  logic         map_sel,
  input  logic [7:0]   map_addr,
  input  logic [31:0]  map_wdata,
  input  logic         map_done,
  input  logic         map_done_sel,
  output logic [1:0]   map_full,
  output logic         map0_ce,
  output logic         map0_we,
  output logic [7:0]   map0_addr,
  output logic [31:0]  map0_wdata,
  input  logic [31:0]  map0_rdata,
  output logic         map1_ce,
  output logic         map1_we,
  output logic [7:0]   map1_addr,
  output logic [31:0]  map1_wdata,
  input  logic [31:0]  map1_rdata,
  output logic         layer_early,
  output logic         layer_missing,
  output logic         tile_done,
  output logic         blend_busy
);

  localparam logic [13:0] LAST_INDEX = 14'd16383;
  localparam int FIFO_DEPTH = 16;

  logic         clear;
  logic         pipe_clk;
  logic         pipe_enable;
  logic         pipe_active;
  // Stage 0
  logic [119:0] layer_q;                 // bit slices at the west pins, sample (L, C) at 10*(3L+C)
  logic         layer_valid_q;
  logic         layer_last_q;
  logic         taken_q;
  logic         in_valid;
  logic [13:0]  in_count;                // index of the beat in stage 0
  logic         in_end;
  logic [6:0]   in_x;
  // Stage 1
  logic         hold_valid;
  logic [119:0] hold_sample;
  logic [2:0]   hold_frac_x;
  logic [2:0]   hold_frac_y;
  logic         hold_load;
  logic         hold_step;
  logic         hold_pop;
  logic         hold_end;
  logic         hold_keep;
  logic         advance;
  logic         tile_end;
  // Stages 2 to 10
  logic [10:2]  stage_valid;
  logic [10:2]  stage_end;
  logic [119:0] sample2;
  logic [119:0] sample3;
  logic [6:0]   weight1_4;
  logic [6:0]   weight2_4;
  logic [6:0]   weight3_4;
  logic signed [7:0] gain4;
  logic [6:0]   weight2_5;
  logic [6:0]   weight2_6;
  logic [6:0]   weight3_5;
  logic [6:0]   weight3_6;
  logic [6:0]   weight3_7;
  logic [6:0]   weight3_8;
  logic [29:0]  pixel10;
  // Flow control
  logic         granted;
  logic         grant_now;
  logic         granted_next;
  logic         missing_now;
  logic         ready_q;
  logic         ready_next;
  logic         tile_begun;
  logic         end_near;
  logic         room;
  logic [4:0]   entered;                 // pixels past stage 0, modulo 32
  logic [4:0]   left;                    // pixels taken at the output, modulo 32
  logic [4:0]   occupancy;               // pixels past stage 0 and not yet taken
  logic         fetch_ready;
  logic [63:0]  column_left;
  logic [63:0]  column_right;
  logic         taken;

  assign clear = rst | flush;

  // CLOCK GATE
  assign pipe_active = in_valid | hold_valid | (stage_valid != '0);
  assign pipe_enable = ready_q | pipe_active | rst | flush;

  bru_clock_gate u_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // STAGE 0
  always_ff @(posedge pipe_clk) begin
    layer_q       <= layer_tdata;
    layer_valid_q <= layer_tvalid;
    layer_last_q  <= layer_tlast;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= layer_tready;
    end
  end

  assign in_valid = layer_valid_q & taken_q;
  assign in_end = layer_last_q | (in_count == LAST_INDEX);
  assign in_x = in_count[6:0];
  assign missing_now = in_valid & !layer_last_q & (in_count == LAST_INDEX);

  always_ff @(posedge clk) begin
    if (clear) begin
      in_count <= '0;
    end else if (in_valid) begin
      in_count <= in_end ? 14'd0 : in_count + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      layer_early   <= 1'b0;
      layer_missing <= 1'b0;
    end else begin
      layer_early   <= in_valid & layer_last_q & (in_count != LAST_INDEX);
      layer_missing <= missing_now;
    end
  end

  // STAGE 1, HOLD
  // A beat that follows an early tlast is already accepted when the tlast is seen, so it waits here until its
  // tile is granted. The column flags follow the clamp of x0 and x1 at the tile edges.
  assign hold_keep = hold_valid & !granted;
  assign advance = hold_valid & granted;
  assign tile_end = advance & hold_end;

  always_ff @(posedge pipe_clk) begin
    if (clear) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_keep | in_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!hold_keep) begin
      hold_sample <= layer_q;
      hold_frac_x <= {!in_x[2], in_x[1:0]};
      hold_frac_y <= {!in_count[9], in_count[8:7]};
      hold_load   <= (in_x == 7'd0);
      hold_step   <= (in_x[2:0] == 3'd4);
      hold_pop    <= (in_x == 7'd0) | ((in_x[2:0] == 3'd4) & (in_x != 7'd124));
      hold_end    <= in_end;
    end
  end

  // TILE GRANT
  assign grant_now = !granted & enable & fetch_ready;
  assign granted_next = !tile_end & (granted | grant_now);

  always_ff @(posedge clk) begin
    if (clear) begin
      granted <= 1'b0;
    end else begin
      granted <= granted_next;
    end
  end

  // READY
  // The ready register cannot see the beat of its own cycle. It therefore drops for the beat after a possible
  // tile end, and asks for room for that beat and the next.
  assign tile_begun = (in_count != 14'd0) | in_valid | hold_valid;
  assign end_near = (in_valid & in_end)
                  | (hold_valid & hold_end)
                  | (ready_q & (in_valid ? (in_count == LAST_INDEX - 14'd1) : (in_count == LAST_INDEX)));
  assign room = ({1'b0, occupancy} + 6'(in_valid) + 6'(ready_q)) <= 6'(FIFO_DEPTH);
  assign ready_next = granted_next & !end_near & room & (enable | tile_begun);

  always_ff @(posedge clk) begin
    if (clear) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign layer_tready = ready_q & !rst;

  // The pixels in flight are the difference of two counters, so the late out_tready only steps its own one. A beat
  // that waits at the output through a flush stays counted until the sink takes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      entered <= '0;
      left    <= '0;
    end else if (flush) begin
      entered <= 5'(out_tvalid);
      left    <= 5'(taken);
    end else begin
      entered <= entered + 5'(in_valid);
      left    <= taken ? left + 5'd1 : left;
    end
  end

  assign occupancy = entered - left;

  // MAP FETCH
  bru_map_fetch u_fetch (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .advance      (advance),
    .column_load  (hold_load),
    .column_step  (hold_step),
    .column_pop   (hold_pop),
    .tile_end     (tile_end),
    .map_we       (map_we),
    .map_sel      (map_sel),
    .map_addr     (map_addr),
    .map_wdata    (map_wdata),
    .map_done     (map_done),
    .map_done_sel (map_done_sel),
    .map_full     (map_full),
    .fetch_ready  (fetch_ready),
    .column_left  (column_left),
    .column_right (column_right),
    .map0_ce      (map0_ce),
    .map0_we      (map0_we),
    .map0_addr    (map0_addr),
    .map0_wdata   (map0_wdata),
    .map0_rdata   (map0_rdata),
    .map1_ce      (map1_ce),
    .map1_we      (map1_we),
    .map1_addr    (map1_addr),
    .map1_wdata   (map1_wdata),
    .map1_rdata   (map1_rdata)
  );

  // VALID AND END FLAGS
  always_ff @(posedge pipe_clk) begin
    if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:2], advance};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_end <= {stage_end[9:2], hold_end};
  end

  // SAMPLES TO THE BLEND STAGES
  always_ff @(posedge pipe_clk) begin
    sample2 <= hold_sample;
    sample3 <= sample2;
  end

  // INTERPOLATION
  bru_interp u_interp (
    .clk          (pipe_clk),
    .frac_x       (hold_frac_x),
    .frac_y       (hold_frac_y),
    .column_left  (column_left),
    .column_right (column_right),
    .weight1      (weight1_4),
    .weight2      (weight2_4),
    .weight3      (weight3_4),
    .gain         (gain4)
  );

  always_ff @(posedge pipe_clk) begin
    weight2_5 <= weight2_4;
    weight2_6 <= weight2_5;
    weight3_5 <= weight3_4;
    weight3_6 <= weight3_5;
    weight3_7 <= weight3_6;
    weight3_8 <= weight3_7;
  end

  // BLEND LANES
  for (genvar c = 0; c < 3; c++) begin : g_lane
    bru_blend_lane u_lane (
      .clk     (pipe_clk),
      .sharp   (sample3[10*c +: 10]),
      .blur1   (sample3[10*(3+c) +: 10]),
      .blur2   (sample3[10*(6+c) +: 10]),
      .blur3   (sample3[10*(9+c) +: 10]),
      .weight1 (weight1_4),
      .weight2 (weight2_6),
      .weight3 (weight3_8),
      .gain    (gain4),
      .result  (pixel10[10*c +: 10])
    );
  end

  // OUTPUT
  bru_out_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .push       (stage_valid[10]),
    .push_data  (pixel10),
    .push_last  (stage_end[10]),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tlast  (out_tlast),
    .taken      (taken)
  );

  // Every taken beat with out_tlast counts, also one taken in the cycle of a flush or one that waited through it.
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= taken & out_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_busy <= 1'b0;
    end else begin
      blend_busy <= tile_begun | (occupancy != 5'd0);
    end
  end

endmodule
