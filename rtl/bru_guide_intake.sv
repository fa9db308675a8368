// Guide stream intake that frames tiles and writes guide pixels into the first feature memory.
module bru_guide_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        enable,
  input  logic [31:0] guide_tdata,
  input  logic        guide_tvalid,
  output logic        guide_tready,
  input  logic        guide_tlast,
  output logic        guide_we,
  output logic [7:0]  guide_addr,
  output logic [63:0] guide_wdata,
  output logic        feat0_full,
  output logic [8:0]  feat0_count,
  input  logic        feat0_release,
  output logic        guide_early,
  output logic        guide_missing
);

  localparam logic [7:0] LAST_INDEX = 8'd255;

  logic        clear;
  logic        ready_q;
  logic        taken_q;                  // tready at the edge that loaded the pin registers
  logic [31:0] guide_data_q;
  logic        guide_valid_q;
  logic        guide_last_q;
  logic        in_valid;
  logic [7:0]  in_count;                 // index of the beat in the pin registers
  logic        in_end;
  logic        hold_valid;
  logic [31:0] hold_data;
  logic [7:0]  hold_index;
  logic        hold_end;
  logic        hold_keep;
  logic        granted;
  logic        grant_now;
  logic        granted_next;
  logic        write;
  logic        write_end;
  logic        tile_begun;
  logic        end_near;
  logic        ready_next;

  assign clear = rst | flush;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    guide_data_q  <= guide_tdata;
    guide_valid_q <= guide_tvalid;
    guide_last_q  <= guide_tlast;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= guide_tready;
    end
  end

  assign in_valid = guide_valid_q & taken_q;
  assign in_end = guide_last_q | (in_count == LAST_INDEX);

  // TILE FRAMING
  always_ff @(posedge clk) begin
    if (clear) begin
      in_count <= '0;
    end else if (in_valid) begin
      in_count <= in_end ? 8'd0 : in_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      guide_early   <= 1'b0;
      guide_missing <= 1'b0;
    end else begin
      guide_early   <= in_valid & guide_last_q & (in_count != LAST_INDEX);
      guide_missing <= in_valid & !guide_last_q & (in_count == LAST_INDEX);
    end
  end

  // HOLD STAGE
  // A beat that follows an early tlast is already accepted when the tlast is seen, so it waits here until its
  // tile may start.
  assign hold_keep = hold_valid & !granted;

  always_ff @(posedge clk) begin
    if (clear) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_keep | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_keep) begin
      hold_data  <= guide_data_q;
      hold_index <= in_count;
      hold_end   <= in_end;
    end
  end

  // TILE GRANT
  assign write = hold_valid & granted;
  assign write_end = write & hold_end;
  assign grant_now = !granted & !feat0_full & enable;
  assign granted_next = !write_end & (granted | grant_now);

  always_ff @(posedge clk) begin
    if (clear) begin
      granted <= 1'b0;
    end else begin
      granted <= granted_next;
    end
  end

  // FEATURE MEMORY WRITE
  assign guide_we = write;
  assign guide_addr = hold_index;
  assign guide_wdata = {32'd0, hold_data};

  always_ff @(posedge clk) begin
    if (clear) begin
      feat0_full <= 1'b0;
    end else if (write_end) begin
      feat0_full <= 1'b1;
    end else if (feat0_release) begin
      feat0_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      feat0_count <= '0;
    end else if (write_end) begin
      feat0_count <= {1'b0, hold_index} + 9'd1;
    end
  end

  // READY
  // The ready register cannot see the beat of its own cycle, so it drops for the beat after a possible tile end.
  assign tile_begun = (in_count != 8'd0) | in_valid | hold_valid;
  assign end_near = (in_valid & in_end)
                  | (hold_valid & hold_end)
                  | (ready_q & (in_valid ? (in_count == LAST_INDEX - 8'd1) : (in_count == LAST_INDEX)));
  assign ready_next = granted_next & !end_near & (enable | tile_begun);

  always_ff @(posedge clk) begin
    if (clear) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign guide_tready = ready_q & !rst;

endmodule
