// Requantizer parameters of the 36 output channels, written from the ring and read a row at a time.
module bru_param_table
  import bru_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               par_we,
  input  logic [5:0]                         par_addr,
  input  logic [PARAM_BITS-1:0]              par_data,
  input  logic [3:0]                         row,
  output logic [COLUMNS-1:0][PARAM_BITS-1:0] params
);

  // Entry 4r + c is held in row r and lane c, the lane that requantizes output channel c of each group.
  logic [PARAM_ROWS-1:0][COLUMNS-1:0][PARAM_BITS-1:0] entry_q;

  // Addresses 36 to 63 match no row and are ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_q <= '0;
    end else begin
      for (int r = 0; r < PARAM_ROWS; r++) begin
        if (par_we && par_addr[5:2] == 4'(r)) begin
          entry_q[r][par_addr[1:0]] <= par_data;
        end
      end
    end
  end

  // ROW SELECT
  always_comb begin
    params = '0;
    for (int r = 0; r < PARAM_ROWS; r++) begin
      if (row == 4'(r)) begin
        params = entry_q[r];
      end
    end
  end

endmodule
