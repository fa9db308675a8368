// Eight-entry asynchronous FIFO with Gray-coded pointers from the ring clock to the core clock.
module bru_cdc_fifo #(
  parameter int WIDTH = 19
) (
  input  logic             write_clk,
  input  logic             write_rst,        // own reset, synchronised to write_clk
  input  logic             write_rst_other,  // read-side reset, synchronised to write_clk
  input  logic             push,             // only while full is low
  input  logic [WIDTH-1:0] write_data,
  output logic             full,             // also high while either reset holds the FIFO

  input  logic             read_clk,
  input  logic             read_rst,         // own reset, synchronised to read_clk
  input  logic             read_rst_other,   // write-side reset, synchronised to read_clk
  input  logic             pop,              // only while empty is low
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  logic             write_hold;
  logic [3:0]       write_ptr;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_sync;
  logic [3:0]       write_ptr_next;
  logic [WIDTH-1:0] entry [0:7];

  logic             read_hold;
  logic [3:0]       read_ptr;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_sync;
  logic [3:0]       read_ptr_next;

  // WRITE SIDE
  // Both pointers and both pointer synchronisers stay at zero while either reset is active, so a side that
  // resets alone can never see the other side's old pointer and read or overwrite a stale entry.
  assign write_hold = write_rst | write_rst_other;
  assign write_ptr_next = write_ptr + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      entry[write_ptr[2:0]] <= write_data;
    end
  end

  bru_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk      (write_clk),
    .clear    (write_hold),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign full = write_hold | (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  // READ SIDE
  assign read_hold = read_rst | read_rst_other;
  assign read_ptr_next = read_ptr + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  bru_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk      (read_clk),
    .clear    (read_hold),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;
  assign read_data = entry[read_ptr[2:0]];

endmodule
