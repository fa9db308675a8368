// Core side of the ring crossing: assembles weight words and parameter entries, and holds CTRL and status.
module bru_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_rst_core,     // ring reset, synchronised to clk

  input  logic         fifo_empty,
  input  logic [18:0]  fifo_rdata,        // {kind, address word, ring word}
  output logic         fifo_pop,

  output logic         wt_valid,
  output logic [6:0]   wt_addr,
  output logic [255:0] wt_data,
  input  logic         wt_ready,

  output logic         par_we,
  output logic [5:0]   par_addr,
  output logic [45:0]  par_data,          // {relu, shift, scale, bias}

  output logic         enable,
  output logic         flush,

  input  logic         guide_early,
  input  logic         guide_missing,
  input  logic         layer_early,
  input  logic         layer_missing,
  input  logic         tile_done,

  input  logic         feat0_full,
  input  logic         net_busy,
  input  logic [1:0]   map_full,
  input  logic         blend_busy,

  input  logic         status_req,        // ring toggle, not synchronised
  output logic         status_ack,
  output logic [14:0]  status_sample      // held from one acknowledge to the next request
);

  localparam logic [1:0] KIND_WEIGHT    = 2'd1;
  localparam logic [1:0] KIND_PARAMETER = 2'd2;
  localparam logic [1:0] KIND_CONTROL   = 2'd3;

  localparam logic [7:0] PARAMETER_ENTRIES = 8'd36;

  logic [1:0]  entry_kind;
  logic        entry_address;
  logic [15:0] entry_data;
  logic        take_address;
  logic        weight_word;
  logic        parameter_word;
  logic        control_word;
  logic        control_taken;
  logic        weight_complete;
  logic        parameter_complete;
  logic [3:0]  word_count;
  logic [7:0]  write_addr;               // bit 7 marks a weight address past word 127

  logic        halt;
  logic        halted;
  logic        restart;                  // CLEAR with ENABLE clear: ends a halt and clears the block
  logic        clear;
  logic [4:0]  sticky;                   // {halted, layer_missing, layer_early, guide_missing, guide_early}
  logic [7:0]  tiles;
  logic        busy;

  logic        handshake_hold;
  logic        status_req_sync;

  // FIFO READ
  // The weight word is assembled in wt_data itself, so popping stops while a finished word waits for wt_ready.
  assign fifo_pop = !fifo_empty && !wt_valid;
  assign entry_kind = fifo_rdata[18:17];
  assign entry_address = fifo_rdata[16];
  assign entry_data = fifo_rdata[15:0];

  assign take_address = fifo_pop && entry_address;
  assign weight_word = fifo_pop && !entry_address && (entry_kind == KIND_WEIGHT);
  assign parameter_word = fifo_pop && !entry_address && (entry_kind == KIND_PARAMETER);
  assign control_word = fifo_pop && !entry_address && (entry_kind == KIND_CONTROL);

  // WORD ASSEMBLY
  // Ring word q of a weight word ends in bits 16q+15:16q after sixteen shifts. A parameter entry shifts its
  // three words into the top of the same register.
  always_ff @(posedge clk) begin
    if (weight_word || parameter_word) begin
      wt_data <= {entry_data, wt_data[255:16]};
    end
  end

  assign weight_complete = weight_word && (word_count == 4'd15);
  assign parameter_complete = parameter_word && (word_count == 4'd2);

  // Every packet starts with its address entry, which restarts the count.
  always_ff @(posedge clk) begin
    if (take_address || parameter_complete) begin
      word_count <= 4'd0;
    end else if (weight_word || parameter_word) begin
      word_count <= word_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_address) begin
      if (entry_kind == KIND_WEIGHT) begin
        write_addr <= {1'b0, entry_data[6:0]};
      end else begin
        write_addr <= {2'b00, entry_data[5:0]};
      end
    end else if (par_we || wt_ready) begin
      write_addr <= write_addr + 8'd1;
    end
  end

  assign wt_addr = write_addr[6:0];
  assign par_addr = write_addr[5:0];
  assign par_data = {wt_data[239], wt_data[236:232], wt_data[255:240], wt_data[231:224], wt_data[223:208]};

  // WRITE STROBES
  always_ff @(posedge clk) begin
    if (rst) begin
      wt_valid <= 1'b0;
    end else if (weight_complete) begin
      wt_valid <= !write_addr[7];
    end else if (wt_ready) begin
      wt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      par_we <= 1'b0;
    end else begin
      par_we <= parameter_complete && (write_addr < PARAMETER_ENTRIES);
    end
  end

  // CONTROL AND HALT
  // From the halt's edge until a control word with CLEAR set and ENABLE clear is taken, every control word with
  // ENABLE set is dropped whole. Software sends such words while tiles stream and cannot know that the block has
  // halted, so none of them may restart the block or clear HALTED.
  assign halt = guide_missing || layer_missing;
  assign halted = sticky[4];
  assign control_taken = control_word && !(entry_data[0] && (halt || halted));
  assign clear = control_taken && entry_data[1];
  assign restart = clear && !entry_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (halt) begin
      enable <= 1'b0;
    end else if (control_taken) begin
      enable <= entry_data[0];
    end
  end

  // A restart clears the block as a halt does, so a restart that software sends again on a stale status read
  // discards what the first one let in and the sources can start once more at the same tile.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
    end else begin
      flush <= halt || restart;
    end
  end

  // STATUS
  // An event in the cycle of a clear is kept, because it happened after the clear was written.
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & {5{!clear}}) | {halt, layer_missing, layer_early, guide_missing, guide_early};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles <= '0;
    end else if (tile_done) begin
      tiles <= tiles + 8'd1;
    end
  end

  assign busy = feat0_full || net_busy || (map_full != 2'b00) || blend_busy;

  // STATUS HANDSHAKE
  // A new sample is taken only on a new request and changes together with the acknowledge, so it is stable
  // whenever the ring side reads it.
  assign handshake_hold = rst | ring_rst_core;

  bru_sync u_req_sync (
    .clk      (clk),
    .clear    (handshake_hold),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  always_ff @(posedge clk) begin
    if (handshake_hold) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (status_req_sync != status_ack) begin
      status_sample <= {tiles, sticky, busy, enable};
    end
  end

endmodule
