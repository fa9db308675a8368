// Walks layer, pixel, output group, input group and tap, and issues the network's memory reads.
module bru_sequencer
  import bru_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       flush,
  input  logic       enable,

  // TILE HAND-OVER
  input  logic       feat0_full,
  input  logic [8:0] feat0_count,
  output logic       feat0_release,
  input  logic [1:0] map_full,
  input  logic       layer_done,
  output layer_t     layer,
  output logic       parity,
  output logic       net_busy,

  // WEIGHT PORT
  input  logic       wt_valid,
  input  logic [6:0] wt_addr,
  output logic       wt_ready,
  output logic       wmem0_ce,
  output logic       wmem0_we,
  output logic [5:0] wmem0_addr,
  output logic       wmem1_ce,
  output logic       wmem1_we,
  output logic [5:0] wmem1_addr,

  // FEATURE READS
  output logic [3:0] read_ce,            // one bit for each source_t
  output logic [7:0] read_addr,
  output source_t    read_source,
  output logic       read_zero,

  // MAC CONTROL
  output logic       mac_valid,
  output logic       mac_first,
  output logic       mac_last,
  output logic       mac_weight_select,  // read data from u_wmem1
  output logic [3:0] mac_row
);

  typedef enum logic [1:0] {
    STATE_IDLE     = 2'd0,
    STATE_RUN      = 2'd1,
    STATE_DRAIN    = 2'd2,
    STATE_WAIT_MAP = 2'd3
  } state_t;

  // LAYER SHAPES
  function automatic logic [6:0] weight_base(layer_t shape);
    case (shape)
      LAYER_1: weight_base = 7'd0;
      LAYER_2: weight_base = 7'd18;
      LAYER_3: weight_base = 7'd54;
      default: weight_base = 7'd108;
    endcase
  endfunction

  function automatic logic [3:0] row_base(layer_t shape);
    case (shape)
      LAYER_1: row_base = 4'd0;
      LAYER_2: row_base = 4'd2;
      LAYER_3: row_base = 4'd6;
      default: row_base = 4'd8;
    endcase
  endfunction

  function automatic logic [1:0] last_group_index(layer_t shape);
    case (shape)
      LAYER_2: last_group_index = 2'd3;
      LAYER_4: last_group_index = 2'd0;
      default: last_group_index = 2'd1;
    endcase
  endfunction

  // The 1x1 layer holds its tap at the centre, so the tap offset is zero.
  function automatic logic [1:0] tap_start(layer_t shape);
    tap_start = (shape == LAYER_4) ? 2'd1 : 2'd0;
  endfunction

  state_t     state;
  logic [7:0] pixel;
  logic [1:0] group;
  logic [1:0] part;                    // input group
  logic [1:0] tap_y;
  logic [1:0] tap_x;
  logic [6:0] weight_addr;

  // WEIGHT WRITE SLOT
  // A write from the ring takes this cycle's issue slot, which reaches the weight port two cycles later.
  logic take;
  logic reserve_s1;
  logic write_slot;
  logic advance;

  assign take = wt_valid && !reserve_s1 && !write_slot;
  assign advance = (state == STATE_RUN) && !take;

  // LOOP POSITION
  logic   pointwise;
  logic   last_tap;
  logic   last_part;
  logic   last_group;
  logic   last_pixel;
  logic   first_item;
  logic   last_item;
  logic   end_of_pixel;
  logic   end_of_layer;
  logic   start_layer;
  layer_t next_layer;

  always_comb begin
    pointwise = (layer == LAYER_4);
    last_tap = pointwise || (tap_y == 2'd2 && tap_x == 2'd2);
    last_part = (layer != LAYER_3) || (part == 2'd2);
    last_group = (group == last_group_index(layer));
    last_pixel = (layer == LAYER_2) ? (pixel == 8'd63) : (pixel == 8'd255);
    first_item = (part == 2'd0) && (pointwise || (tap_y == 2'd0 && tap_x == 2'd0));
    last_item = last_part && last_tap;
    end_of_pixel = last_item && last_group;
    end_of_layer = end_of_pixel && last_pixel;
  end

  assign start_layer = (state == STATE_IDLE && enable && feat0_full)
                    || (state == STATE_DRAIN && layer_done && layer != LAYER_4);
  assign next_layer = (state == STATE_IDLE) ? LAYER_1 : layer_t'(layer + 2'd1);

  // STATE
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= STATE_IDLE;
      layer <= LAYER_1;
      parity <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_layer) begin
            state <= STATE_RUN;
            layer <= next_layer;
          end
        end
        STATE_RUN: begin
          if (advance && end_of_layer) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (layer_done && layer == LAYER_4) begin
            state <= STATE_IDLE;
            parity <= !parity;
          end else if (start_layer) begin
            layer <= next_layer;
            if (next_layer == LAYER_4 && map_full[parity]) begin
              state <= STATE_WAIT_MAP;
            end else begin
              state <= STATE_RUN;
            end
          end
        end
        default: begin
          if (!map_full[parity]) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  assign net_busy = (state != STATE_IDLE);

  // LOOP COUNTERS
  always_ff @(posedge clk) begin
    if (start_layer) begin
      pixel <= 8'd0;
      group <= 2'd0;
      part <= 2'd0;
      tap_y <= tap_start(next_layer);
      tap_x <= tap_start(next_layer);
      weight_addr <= weight_base(next_layer);
    end else if (advance) begin
      weight_addr <= end_of_pixel ? weight_base(layer) : weight_addr + 7'd1;
      if (last_tap) begin
        tap_y <= tap_start(layer);
        tap_x <= tap_start(layer);
        if (last_part) begin
          part <= 2'd0;
          if (last_group) begin
            group <= 2'd0;
            pixel <= pixel + 8'd1;
          end else begin
            group <= group + 2'd1;
          end
        end else begin
          part <= part + 2'd1;
        end
      end else if (tap_x == 2'd2) begin
        tap_x <= 2'd0;
        tap_y <= tap_y + 2'd1;
      end else begin
        tap_x <= tap_x + 2'd1;
      end
    end
  end

  // FEATURE ADDRESS
  // Pixels of L1 are visited in 2x2 quads, so pixel bits 0 and 1 are the offsets within the quad.
  logic [3:0] pixel_y;
  logic [3:0] pixel_x;
  logic [5:0] tap_row;
  logic [5:0] tap_column;
  logic       in_map;
  logic       beyond_count;
  logic [7:0] address;
  source_t    source;
  logic       zero;

  always_comb begin
    case (layer)
      LAYER_1: begin
        pixel_y = {pixel[7:5], pixel[1]};
        pixel_x = {pixel[4:2], pixel[0]};
      end
      LAYER_2: begin
        pixel_y = {1'b0, pixel[5:3]};
        pixel_x = {1'b0, pixel[2:0]};
      end
      default: begin
        pixel_y = pixel[7:4];
        pixel_x = pixel[3:0];
      end
    endcase

    // a tap above or left of the map wraps to 63 and fails the bound
    tap_row = {2'b00, pixel_y} + {4'b0000, tap_y} - 6'd1;
    tap_column = {2'b00, pixel_x} + {4'b0000, tap_x} - 6'd1;
    if (layer == LAYER_2) begin
      in_map = (tap_row < 6'd8) && (tap_column < 6'd8);
    end else begin
      in_map = (tap_row < 6'd16) && (tap_column < 6'd16);
    end
    beyond_count = ({1'b0, tap_row[3:0], tap_column[3:0]} >= feat0_count);

    case (layer)
      LAYER_1: begin
        source = SOURCE_FEAT0;
        address = {tap_row[3:0], tap_column[3:0]};
      end
      LAYER_2: begin
        source = SOURCE_FEAT1;
        address = {2'b00, tap_row[2:0], tap_column[2:0]};
      end
      LAYER_3: begin
        if (part == 2'd2) begin
          source = SOURCE_SKIP;
          address = {tap_row[3:0], tap_column[3:0]};
        end else begin
          source = SOURCE_LEVEL2;
          address = {1'b0, tap_row[3:1], tap_column[3:1], part[0]};
        end
      end
      default: begin
        source = SOURCE_FEAT1;
        address = {tap_row[3:0], tap_column[3:0]};
      end
    endcase

    zero = !in_map || (layer == LAYER_1 && beyond_count);
  end

  // ISSUE STAGE
  logic release_s1;
  logic valid_s1;
  logic first_s1;
  logic last_s1;
  logic [3:0] row_s1;
  logic [6:0] weight_addr_s1;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_s1 <= 1'b0;
      reserve_s1 <= 1'b0;
      release_s1 <= 1'b0;
      read_ce <= 4'b0000;
    end else begin
      valid_s1 <= advance;
      reserve_s1 <= take;
      release_s1 <= advance && end_of_layer && layer == LAYER_1;
      read_ce <= (advance && !zero) ? (4'b0001 << source) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    first_s1 <= first_item;
    last_s1 <= last_item;
    row_s1 <= row_base(layer) + {2'b00, group};
    weight_addr_s1 <= weight_addr;
    read_addr <= address;
    read_source <= source;
    read_zero <= zero;
  end

  // WEIGHT READ STAGE
  logic valid_s2;
  logic first_s2;
  logic last_s2;
  logic [3:0] row_s2;
  logic [6:0] weight_addr_s2;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_s2 <= 1'b0;
      write_slot <= 1'b0;
      feat0_release <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      write_slot <= reserve_s1;
      feat0_release <= release_s1;
    end
  end

  always_ff @(posedge clk) begin
    first_s2 <= first_s1;
    last_s2 <= last_s1;
    row_s2 <= row_s1;
    weight_addr_s2 <= weight_addr_s1;
  end

  assign wt_ready = write_slot;
  assign wmem0_ce = (valid_s2 && !weight_addr_s2[6]) || (write_slot && !wt_addr[6]);
  assign wmem1_ce = (valid_s2 && weight_addr_s2[6]) || (write_slot && wt_addr[6]);
  assign wmem0_we = write_slot;
  assign wmem1_we = write_slot;
  assign wmem0_addr = write_slot ? wt_addr[5:0] : weight_addr_s2[5:0];
  assign wmem1_addr = write_slot ? wt_addr[5:0] : weight_addr_s2[5:0];

  // MAC CONTROL STAGE
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      mac_valid <= 1'b0;
    end else begin
      mac_valid <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    mac_first <= first_s2;
    mac_last <= last_s2;
    mac_row <= row_s2;
    mac_weight_select <= weight_addr_s2[6];
  end

endmodule
