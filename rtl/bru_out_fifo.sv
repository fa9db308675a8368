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
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    filled;
  logic                    load;
  logic [29:0]             out_data_q;
  logic                    out_valid_q;
  logic                    out_last_q;

  assign clear = rst | flush;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= {push_last, push_data};
    end
  end

  assign filled = (count != '0);
  assign load = filled & (!out_valid_q | out_tready);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer  <= read_pointer + POINTER_BITS'(load);
      count         <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(load);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= storage[read_pointer][29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_last_q <= 1'b0;
    end else if (load) begin
      out_last_q <= storage[read_pointer][30];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= filled | (out_valid_q & !out_tready);
    end
  end

  assign out_tdata = {2'b00, out_data_q};
  assign out_tvalid = out_valid_q & !rst;
  assign out_tlast = out_last_q;
  assign taken = out_tvalid & out_tready;

endmodule
