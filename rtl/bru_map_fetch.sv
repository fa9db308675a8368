// Blend map buffers: full flags, the network's writes, and column reads ahead of the pixels that use them.
module bru_map_fetch (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        advance,           // a pixel leaves the hold stage
  input  logic        column_load,       // its columns start a row
  input  logic        column_step,       // its right column becomes the left one
  input  logic        column_pop,        // it takes the next column from the queue
  input  logic        tile_end,          // the pixel that leaves ends the tile
  input  logic        map_we,
  input  logic        map_sel,
  input  logic [7:0]  map_addr,
  input  logic [31:0] map_wdata,
  input  logic        map_done,
  input  logic        map_done_sel,
  output logic [1:0]  map_full,
  output logic        fetch_ready,
  output logic [63:0] column_left,       // {map row y1, map row y0} at column x0
  output logic [63:0] column_right,      // {map row y1, map row y0} at column x1
  output logic        map0_ce,
  output logic        map0_we,
  output logic [7:0]  map0_addr,
  output logic [31:0] map0_wdata,
  input  logic [31:0] map0_rdata,
  output logic        map1_ce,
  output logic        map1_we,
  output logic [7:0]  map1_addr,
  output logic [31:0] map1_wdata,
  input  logic [31:0] map1_rdata
);

  // Two columns cover the densest use, x0 and x1 of a row start four pixels apart, and a column comes back
  // five cycles after the pixel that frees its entry.
  localparam int QUEUE_DEPTH = 2;

  logic        clear;
  logic        restart;
  logic        parity;                   // map buffer of the tile in the blender
  logic [10:0] fetch_position;           // {pixel row, map column}
  logic [6:2]  fetch_row;
  logic [3:0]  fetch_column;
  logic        fetch_half;               // 0 reads map row y0, 1 reads map row y1
  logic [1:0]  reserved;                 // queue entries filled or being read
  logic        issue;
  logic [4:0]  row_upper;                // map row y1 before the clamp
  logic [3:0]  map_row;
  logic [7:0]  read_addr;
  logic        read_valid;
  logic        read_half;
  logic [31:0] word_q;                   // map read register beside the macros
  logic        word_valid;
  logic        word_half;
  logic [63:0] queue [QUEUE_DEPTH];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        take;
  logic [63:0] queue_head;
  logic        write0;
  logic        write1;

  assign clear = rst | flush;
  assign restart = clear | tile_end;

  // FULL FLAGS AND PARITY
  always_ff @(posedge clk) begin
    if (clear) begin
      parity <= 1'b0;
    end else if (tile_end) begin
      parity <= !parity;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      map_full <= 2'b00;
    end else begin
      if (tile_end) begin
        map_full[parity] <= 1'b0;
      end
      if (map_done) begin
        map_full[map_done_sel] <= 1'b1;
      end
    end
  end

  // READ SEQUENCE
  // Every pixel row reads the 16 columns of its two map rows in order, two reads a column. Reads past the last
  // row fill the queue with columns that the end of the tile discards.
  assign issue = map_full[parity] & (fetch_half | (reserved < 2'(QUEUE_DEPTH)));

  always_ff @(posedge clk) begin
    if (restart) begin
      fetch_position <= '0;
      fetch_half     <= 1'b0;
    end else if (issue) begin
      fetch_half     <= !fetch_half;
      fetch_position <= fetch_position + 11'(fetch_half);
    end
  end

  assign fetch_row = fetch_position[10:6];
  assign fetch_column = fetch_position[3:0];

  assign take = advance & column_pop;

  always_ff @(posedge clk) begin
    if (restart) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(issue & !fetch_half) - 2'(take);
    end
  end

  // Row y1 is (Y + 4) / 8 and row y0 the one above it, both clamped to 0..15.
  assign row_upper = 5'(fetch_row[6:3]) + 5'(fetch_row[2]);

  always_comb begin
    if (fetch_half) begin
      map_row = row_upper[4] ? 4'd15 : row_upper[3:0];
    end else begin
      map_row = (row_upper == 5'd0) ? 4'd0 : 4'(row_upper - 5'd1);
    end
  end

  assign read_addr = {map_row, fetch_column};

  // MACRO PORTS
  // The network writes a buffer only while its full flag is low, and this unit reads only the full one.
  assign write0 = map_we & !map_sel;
  assign write1 = map_we & map_sel;

  assign map0_ce = write0 | (issue & !parity);
  assign map0_we = write0;
  assign map0_addr = write0 ? map_addr : read_addr;
  assign map0_wdata = map_wdata;

  assign map1_ce = write1 | (issue & parity);
  assign map1_we = write1;
  assign map1_addr = write1 ? map_addr : read_addr;
  assign map1_wdata = map_wdata;

  // READ DATA
  always_ff @(posedge clk) begin
    if (restart) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= fetch_half;
    word_half <= read_half;
    word_q    <= parity ? map1_rdata : map0_rdata;
  end

  // COLUMN QUEUE
  assign queue_push = word_valid & word_half;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (word_half) begin
        queue[queue_write][63:32] <= word_q;
      end else begin
        queue[queue_write][31:0] <= word_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write ^ queue_push;
      queue_read  <= queue_read ^ take;
      queue_count <= queue_count + 2'(queue_push) - 2'(take);
    end
  end

  assign queue_head = queue[queue_read];
  assign fetch_ready = (queue_count == 2'(QUEUE_DEPTH));

  // COLUMNS OF THE PIXEL IN STAGE 2
  always_ff @(posedge clk) begin
    if (advance & column_load) begin
      column_left <= queue_head;
    end else if (advance & column_step) begin
      column_left <= column_right;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      column_right <= queue_head;
    end
  end

endmodule
