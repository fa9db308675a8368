// Register ring stop: forwards every ring word, decodes packets for this block and answers status reads.
module bru_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,          // ring reset, synchronised to ring_clk
  input  logic        core_rst_ring,     // core reset, synchronised to ring_clk

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  output logic        fifo_push,
  output logic [18:0] fifo_wdata,        // {kind, address word, ring word}
  input  logic        fifo_full,

  output logic        status_req,        // toggles to ask the core for a new sample
  input  logic        status_ack,        // core toggle, not synchronised
  input  logic [14:0] status_sample      // core sample, held while status_ack crosses
);

  localparam logic [3:0] BLOCK_ID = 4'hB;

  localparam logic [1:0] WAIT_IDLE = 2'd0;
  localparam logic [1:0] HEADER    = 2'd1;
  localparam logic [1:0] ADDRESS   = 2'd2;
  localparam logic [1:0] DATA      = 2'd3;

  localparam logic [1:0] KIND_STATUS  = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd3;

  logic [1:0]  state;
  logic [1:0]  kind;                     // command bits 1:0, which is 0 for a status read
  logic [7:0]  remaining;                // data words still to come
  logic        command_known;
  logic        in_packet;
  logic        write_word;
  logic        dropped_word;
  logic        placeholder;
  logic        ring_dropped;

  logic        handshake_hold;
  logic        status_ack_sync;
  logic        primed;
  logic        status_load;
  logic [14:0] status_copy;

  // FORWARDING
  // The forwarding register has no reset, so a ring reset never cuts a packet for a block further down.
  // The placeholder select comes from decoder registers only, because the word behind the header is
  // still in the input register while the placeholder arrives.
  assign placeholder = (state == ADDRESS) && (kind == KIND_STATUS) && (remaining != 8'd0)
                       && ring_out_valid && ring_in_valid;

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    if (placeholder) begin
      ring_out_data <= {status_copy[14:6], ring_dropped, status_copy[5:0]};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // PACKET DECODER
  // Command 1 to 3 are writes and 4 a status read. The word under decode is the one in the forwarding register.
  assign command_known = (ring_out_data[15:12] == BLOCK_ID) && !ring_out_data[11]
                         && (ring_out_data[10] ? (ring_out_data[9:8] == 2'd0) : (ring_out_data[9:8] != 2'd0));
  assign in_packet = (state == ADDRESS) || (state == DATA);
  assign write_word = ring_out_valid && in_packet && (kind != KIND_STATUS);
  assign dropped_word = write_word && fifo_full;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= WAIT_IDLE;
    end else if (!ring_out_valid) begin
      state <= HEADER;
    end else if (dropped_word) begin
      state <= WAIT_IDLE;
    end else begin
      case (state)
        HEADER:  state <= command_known ? ADDRESS : WAIT_IDLE;
        ADDRESS: state <= (remaining == 8'd0) ? WAIT_IDLE : DATA;
        DATA:    state <= (remaining == 8'd1) ? WAIT_IDLE : DATA;
        default: state <= WAIT_IDLE;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == HEADER) begin
      kind <= ring_out_data[9:8];
      remaining <= ring_out_data[7:0];
    end else if (state == DATA) begin
      remaining <= remaining - 8'd1;
    end
  end

  assign fifo_push = write_word && !fifo_full;
  assign fifo_wdata = {kind, state == ADDRESS, ring_out_data};

  // DROPPED WORDS
  // Once a word is lost the rest of its packet is skipped, so the core never sees data without its address.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_dropped <= 1'b0;
    end else if (dropped_word) begin
      ring_dropped <= 1'b1;
    end else if (fifo_push && (state == DATA) && (kind == KIND_CONTROL) && ring_out_data[1]) begin
      ring_dropped <= 1'b0;
    end
  end

  // STATUS COPY
  // Request and acknowledge toggles. The core samples status and toggles the acknowledge, and holds the sample
  // until the next request, which this side sends only after it has taken the sample.
  assign handshake_hold = ring_rst | core_rst_ring;

  bru_sync u_ack_sync (
    .clk      (ring_clk),
    .clear    (handshake_hold),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  assign status_load = primed && (status_ack_sync == status_req);

  always_ff @(posedge ring_clk) begin
    if (handshake_hold) begin
      primed <= 1'b0;
      status_req <= 1'b0;
    end else if (!primed || status_load) begin
      primed <= 1'b1;
      status_req <= !status_req;
    end
  end

  // A core in reset reads as its reset value, which is zero in every core field.
  always_ff @(posedge ring_clk) begin
    if (handshake_hold) begin
      status_copy <= '0;
    end else if (status_load) begin
      status_copy <= status_sample;
    end
  end

endmodule
