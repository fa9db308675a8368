// Output pixel FIFO with the registers that drive the output stream.
module bru_out_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        push,
  input  logic [29:0] push_data,
  input  logic        push_last,
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic        taken              // a beat left on this edge
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    clear;
  logic [30:0]             storage [DEPTH];
  logic [POINTER_BITS:0]   write_pointer;  // one bit more than the address tells full from empty
  logic [POINTER_BITS:0]   read_pointer;
  logic                    filled;
  logic                    load;
  logic [29:0]             out_data_q;
  logic                    out_valid_q;
  logic                    out_last_q;

  // A halt's flush empties the storage but not the output registers, since a presented beat stays until it is taken.
  assign clear = rst | flush;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer[POINTER_BITS-1:0]] <= {push_last, push_data};
    end
  end

  // out_tready arrives late, so it only selects the next read pointer and the output registers' inputs.
  assign filled = (write_pointer != read_pointer);
  assign load = filled & (!out_valid_q | out_tready) & !flush;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS + 1)'(push);
      read_pointer  <= load ? read_pointer + 1'b1 : read_pointer;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= storage[read_pointer[POINTER_BITS-1:0]][29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last_q <= 1'b0;
    end else if (load) begin
      out_last_q <= storage[read_pointer[POINTER_BITS-1:0]][30];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= (filled & !flush) | (out_valid_q & !out_tready);
    end
  end

  assign out_tdata = {2'b00, out_data_q};
  assign out_tvalid = out_valid_q & !rst;
  assign out_tlast = out_last_q;
  assign taken = out_tvalid & out_tready;

endmodule
