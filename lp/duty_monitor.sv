// Counts the cycles in which each SRAM enable and each register bank's load condition is high during a bench run.
module bru_duty_monitor
  import bru_pkg::*;
#(
  parameter int TILE = 2                       // output tile, counted from 0, whose cycles form the tile window
) (
  input logic       clk,
  input logic       ring_clk,
  input logic       rst,

  // OUTPUT STREAM
  input logic       out_tvalid,
  input logic       out_tready,
  input logic       out_tlast,

  // MACRO ENABLES
  input logic       wmem0_ce,
  input logic       wmem1_ce,
  input logic       feat0_ce,
  input logic       feat1_ce,
  input logic       skip_ce,
  input logic       level2_ce,
  input logic       map0_ce,
  input logic       map1_ce,

  // CONFIGURATION
  input logic       weight_word,
  input logic       parameter_word,
  input logic       par_we,
  input logic [5:0] par_addr,

  // GUIDE INTAKE
  input logic       guide_in_valid,
  input logic       guide_hold_keep,

  // NETWORK
  input logic       start_layer,
  input logic       advance,
  input logic [3:0] column_gate_enable,      // one bit for each MAC column
  input logic       accumulate,
  input logic       requant_load,
  input logic [4:0] requant_valid,
  input logic       result_valid,
  input logic [1:0] result_group,
  input logic       word_ready,
  input logic [1:0] writeback_layer,

  // BLENDER
  input logic       pipe_enable,
  input logic       blender_in_valid,
  input logic       blender_hold_keep,
  input logic       fetch_advance,
  input logic       column_load,
  input logic       column_step,
  input logic       column_take,
  input logic       read_valid,
  input logic       word_valid,
  input logic       word_half,
  input logic       queue_write,
  input logic       output_push,
  input logic [4:0] output_write_pointer,
  input logic       output_load,

  // RING CROSSING
  input logic       crossing_push,
  input logic [3:0] crossing_write_pointer
);

  localparam int CORE = 0;
  localparam int RING = 1;
  localparam int ITEMS = 160;

  // COUNTERS
  int     slot [2];
  int     items [2];
  longint cycles [2];
  longint tile_cycles [2];
  logic   in_tile [2];
  longint tile_ends;
  longint tile_first;
  longint tile_last;
  string  kind [2][ITEMS];
  string  name [2][ITEMS];
  int     flops [2][ITEMS];
  string  condition [2][ITEMS];
  longint high [2][ITEMS];
  longint tile_high [2][ITEMS];
  longint unknown [2][ITEMS];
  longint unknown_last [2][ITEMS];         // last cycle with an unknown condition

  initial begin
    tile_ends = 0;
    tile_first = 0;
    tile_last = 0;
    for (int domain = 0; domain < 2; domain++) begin
      items[domain] = 0;
      cycles[domain] = 0;
      tile_cycles[domain] = 0;
      for (int index = 0; index < ITEMS; index++) begin
        high[domain][index] = 0;
        tile_high[domain][index] = 0;
        unknown[domain][index] = 0;
        unknown_last[domain][index] = 0;
      end
    end
  end

  // One call a cycle for each item, in a fixed order, so the slot number names the item. A gated item counts the
  // enable of an existing clock gate, a behind item its own load condition in the gated cycles, and a valid item
  // the cycles in which a free-running bank takes new data.
  function automatic void item(int domain, string item_kind, string item_name, int item_flops, string text,
                               logic value);
    int index;
    index = slot[domain];
    kind[domain][index] = item_kind;
    name[domain][index] = item_name;
    flops[domain][index] = item_flops;
    condition[domain][index] = text;
    if (value === 1'b1) begin
      high[domain][index]++;
      if (in_tile[domain]) begin
        tile_high[domain][index]++;
      end
    end else if (value !== 1'b0) begin
      unknown[domain][index]++;
      unknown_last[domain][index] = cycles[domain];
    end
    slot[domain] = index + 1;
  endfunction

  function automatic void start_cycle(int domain);
    slot[domain] = 0;
    cycles[domain]++;
    in_tile[domain] = (tile_ends == TILE);
    if (in_tile[domain]) begin
      tile_cycles[domain]++;
    end
  endfunction

  // CORE CLOCK
  always @(posedge clk) begin
    start_cycle(CORE);
    if (in_tile[CORE] && tile_first == 0) begin
      tile_first = cycles[CORE];
    end

    // MACROS
    item(CORE, "macro", "u_wmem0", 0, "wmem0_ce", wmem0_ce);
    item(CORE, "macro", "u_wmem1", 0, "wmem1_ce", wmem1_ce);
    item(CORE, "macro", "u_feat0", 0, "feat0_ce", feat0_ce);
    item(CORE, "macro", "u_feat1", 0, "feat1_ce", feat1_ce);
    item(CORE, "macro", "u_skip", 0, "skip_ce", skip_ce);
    item(CORE, "macro", "u_level2", 0, "level2_ce", level2_ce);
    item(CORE, "macro", "u_map0", 0, "map0_ce", map0_ce);
    item(CORE, "macro", "u_map1", 0, "map1_ce", map1_ce);

    // CONFIGURATION
    item(CORE, "bank", "u_config.wt_data", 256, "weight_word || parameter_word", weight_word || parameter_word);

    // PARAMETER TABLE
    item(CORE, "bank", "u_network.u_param_table.entry_q[0][0]", 46, "rst || (par_we && par_addr == 0)",
         rst || (par_we && par_addr == 6'd0));
    item(CORE, "bank", "u_network.u_param_table.entry_q[0][1]", 46, "rst || (par_we && par_addr == 1)",
         rst || (par_we && par_addr == 6'd1));
    item(CORE, "bank", "u_network.u_param_table.entry_q[0][2]", 46, "rst || (par_we && par_addr == 2)",
         rst || (par_we && par_addr == 6'd2));
    item(CORE, "bank", "u_network.u_param_table.entry_q[0][3]", 46, "rst || (par_we && par_addr == 3)",
         rst || (par_we && par_addr == 6'd3));
    item(CORE, "bank", "u_network.u_param_table.entry_q[1][0]", 46, "rst || (par_we && par_addr == 4)",
         rst || (par_we && par_addr == 6'd4));
    item(CORE, "bank", "u_network.u_param_table.entry_q[1][1]", 46, "rst || (par_we && par_addr == 5)",
         rst || (par_we && par_addr == 6'd5));
    item(CORE, "bank", "u_network.u_param_table.entry_q[1][2]", 46, "rst || (par_we && par_addr == 6)",
         rst || (par_we && par_addr == 6'd6));
    item(CORE, "bank", "u_network.u_param_table.entry_q[1][3]", 46, "rst || (par_we && par_addr == 7)",
         rst || (par_we && par_addr == 6'd7));
    item(CORE, "bank", "u_network.u_param_table.entry_q[2][0]", 46, "rst || (par_we && par_addr == 8)",
         rst || (par_we && par_addr == 6'd8));
    item(CORE, "bank", "u_network.u_param_table.entry_q[2][1]", 46, "rst || (par_we && par_addr == 9)",
         rst || (par_we && par_addr == 6'd9));
    item(CORE, "bank", "u_network.u_param_table.entry_q[2][2]", 46, "rst || (par_we && par_addr == 10)",
         rst || (par_we && par_addr == 6'd10));
    item(CORE, "bank", "u_network.u_param_table.entry_q[2][3]", 46, "rst || (par_we && par_addr == 11)",
         rst || (par_we && par_addr == 6'd11));
    item(CORE, "bank", "u_network.u_param_table.entry_q[3][0]", 46, "rst || (par_we && par_addr == 12)",
         rst || (par_we && par_addr == 6'd12));
    item(CORE, "bank", "u_network.u_param_table.entry_q[3][1]", 46, "rst || (par_we && par_addr == 13)",
         rst || (par_we && par_addr == 6'd13));
    item(CORE, "bank", "u_network.u_param_table.entry_q[3][2]", 46, "rst || (par_we && par_addr == 14)",
         rst || (par_we && par_addr == 6'd14));
    item(CORE, "bank", "u_network.u_param_table.entry_q[3][3]", 46, "rst || (par_we && par_addr == 15)",
         rst || (par_we && par_addr == 6'd15));
    item(CORE, "bank", "u_network.u_param_table.entry_q[4][0]", 46, "rst || (par_we && par_addr == 16)",
         rst || (par_we && par_addr == 6'd16));
    item(CORE, "bank", "u_network.u_param_table.entry_q[4][1]", 46, "rst || (par_we && par_addr == 17)",
         rst || (par_we && par_addr == 6'd17));
    item(CORE, "bank", "u_network.u_param_table.entry_q[4][2]", 46, "rst || (par_we && par_addr == 18)",
         rst || (par_we && par_addr == 6'd18));
    item(CORE, "bank", "u_network.u_param_table.entry_q[4][3]", 46, "rst || (par_we && par_addr == 19)",
         rst || (par_we && par_addr == 6'd19));
    item(CORE, "bank", "u_network.u_param_table.entry_q[5][0]", 46, "rst || (par_we && par_addr == 20)",
         rst || (par_we && par_addr == 6'd20));
    item(CORE, "bank", "u_network.u_param_table.entry_q[5][1]", 46, "rst || (par_we && par_addr == 21)",
         rst || (par_we && par_addr == 6'd21));
    item(CORE, "bank", "u_network.u_param_table.entry_q[5][2]", 46, "rst || (par_we && par_addr == 22)",
         rst || (par_we && par_addr == 6'd22));
    item(CORE, "bank", "u_network.u_param_table.entry_q[5][3]", 46, "rst || (par_we && par_addr == 23)",
         rst || (par_we && par_addr == 6'd23));
    item(CORE, "bank", "u_network.u_param_table.entry_q[6][0]", 46, "rst || (par_we && par_addr == 24)",
         rst || (par_we && par_addr == 6'd24));
    item(CORE, "bank", "u_network.u_param_table.entry_q[6][1]", 46, "rst || (par_we && par_addr == 25)",
         rst || (par_we && par_addr == 6'd25));
    item(CORE, "bank", "u_network.u_param_table.entry_q[6][2]", 46, "rst || (par_we && par_addr == 26)",
         rst || (par_we && par_addr == 6'd26));
    item(CORE, "bank", "u_network.u_param_table.entry_q[6][3]", 46, "rst || (par_we && par_addr == 27)",
         rst || (par_we && par_addr == 6'd27));
    item(CORE, "bank", "u_network.u_param_table.entry_q[7][0]", 46, "rst || (par_we && par_addr == 28)",
         rst || (par_we && par_addr == 6'd28));
    item(CORE, "bank", "u_network.u_param_table.entry_q[7][1]", 46, "rst || (par_we && par_addr == 29)",
         rst || (par_we && par_addr == 6'd29));
    item(CORE, "bank", "u_network.u_param_table.entry_q[7][2]", 46, "rst || (par_we && par_addr == 30)",
         rst || (par_we && par_addr == 6'd30));
    item(CORE, "bank", "u_network.u_param_table.entry_q[7][3]", 46, "rst || (par_we && par_addr == 31)",
         rst || (par_we && par_addr == 6'd31));
    item(CORE, "bank", "u_network.u_param_table.entry_q[8][0]", 46, "rst || (par_we && par_addr == 32)",
         rst || (par_we && par_addr == 6'd32));
    item(CORE, "bank", "u_network.u_param_table.entry_q[8][1]", 46, "rst || (par_we && par_addr == 33)",
         rst || (par_we && par_addr == 6'd33));
    item(CORE, "bank", "u_network.u_param_table.entry_q[8][2]", 46, "rst || (par_we && par_addr == 34)",
         rst || (par_we && par_addr == 6'd34));
    item(CORE, "bank", "u_network.u_param_table.entry_q[8][3]", 46, "rst || (par_we && par_addr == 35)",
         rst || (par_we && par_addr == 6'd35));

    // GUIDE INTAKE
    item(CORE, "bank", "u_guide.{guide_data_q, guide_valid_q, guide_last_q}", 34, "every cycle", 1'b1);
    item(CORE, "bank", "u_guide.{hold_data, hold_index, hold_end}", 41, "!hold_keep", !guide_hold_keep);
    item(CORE, "valid", "u_guide.{hold_data, hold_index, hold_end}", 41, "in_valid && !hold_keep",
         guide_in_valid && !guide_hold_keep);

    // SEQUENCER
    item(CORE, "bank", "u_network.u_sequencer.{pixel, group, part, tap_y, tap_x, weight_addr}", 23,
         "start_layer || advance", start_layer || advance);
    item(CORE, "bank",
         "u_network.u_sequencer.{first_s1, last_s1, row_s1, weight_addr_s1, read_addr, read_source, read_zero}", 24,
         "every cycle", 1'b1);

    // FEATURE MUX AND MAC ARRAY
    item(CORE, "bank", "u_network.u_feature_mux.activation", 64, "every cycle", 1'b1);
    item(CORE, "bank", "u_network.u_mac_array.{first_c, last_c, row_c, handoff_row}", 28, "every cycle", 1'b1);
    item(CORE, "gated", "u_network.u_mac_array.u_column_0.{weight_q, activation_q, product_q, pair_q, tree_q}", 311,
         "active || rst || flush", column_gate_enable[0]);
    item(CORE, "gated", "u_network.u_mac_array.u_column_1.{weight_q, activation_q, product_q, pair_q, tree_q}", 311,
         "active || rst || flush", column_gate_enable[1]);
    item(CORE, "gated", "u_network.u_mac_array.u_column_2.{weight_q, activation_q, product_q, pair_q, tree_q}", 311,
         "active || rst || flush", column_gate_enable[2]);
    item(CORE, "gated", "u_network.u_mac_array.u_column_3.{weight_q, activation_q, product_q, pair_q, tree_q}", 311,
         "active || rst || flush", column_gate_enable[3]);
    item(CORE, "behind", "u_network.u_mac_array.u_column_0.accumulator_q", 24, "accumulate",
         column_gate_enable[0] && accumulate);
    item(CORE, "behind", "u_network.u_mac_array.u_column_1.accumulator_q", 24, "accumulate",
         column_gate_enable[1] && accumulate);
    item(CORE, "behind", "u_network.u_mac_array.u_column_2.accumulator_q", 24, "accumulate",
         column_gate_enable[2] && accumulate);
    item(CORE, "behind", "u_network.u_mac_array.u_column_3.accumulator_q", 24, "accumulate",
         column_gate_enable[3] && accumulate);

    // REQUANTIZER
    // The stages after the capture run freely. The valid bit beside each says when its data is new.
    item(CORE, "bank", "u_network.u_requant.lanes[0:3].{sum_in_q, param_q}", 280, "load", requant_load);
    item(CORE, "bank", "u_network.u_requant.lanes[0:3].{biased_q, scale_r1, shift_r1, relu_r1}", 188, "every cycle",
         1'b1);
    item(CORE, "valid", "u_network.u_requant.lanes[0:3].{biased_q, scale_r1, shift_r1, relu_r1}", 188, "valid_r[0]",
         requant_valid[0]);
    item(CORE, "bank", "u_network.u_requant.lanes[0:3].{high_q, low_q, shift_r2, relu_r2}", 296, "every cycle", 1'b1);
    item(CORE, "valid", "u_network.u_requant.lanes[0:3].{high_q, low_q, shift_r2, relu_r2}", 296, "valid_r[1]",
         requant_valid[1]);
    item(CORE, "bank", "u_network.u_requant.lanes[0:3].{scaled_q, shift_r3, relu_r3}", 192, "every cycle", 1'b1);
    item(CORE, "valid", "u_network.u_requant.lanes[0:3].{scaled_q, shift_r3, relu_r3}", 192, "valid_r[2]",
         requant_valid[2]);
    item(CORE, "bank", "u_network.u_requant.lanes[0:3].{shifted_q, relu_r4}", 176, "every cycle", 1'b1);
    item(CORE, "valid", "u_network.u_requant.lanes[0:3].{shifted_q, relu_r4}", 176, "valid_r[3]", requant_valid[3]);
    item(CORE, "bank", "u_network.u_requant.result", 32, "every cycle", 1'b1);
    item(CORE, "valid", "u_network.u_requant.result", 32, "valid_r[4]", requant_valid[4]);

    // WRITE-BACK
    item(CORE, "bank", "u_network.u_writeback.low_q", 32, "result_valid && !group[0]",
         result_valid && !result_group[0]);
    item(CORE, "bank", "u_network.u_writeback.{word_q, address_q, pool_address_q, map_sel}", 79, "word_ready",
         word_ready);
    item(CORE, "bank", "u_network.u_writeback.pool_q", 64, "word_ready && layer == LAYER_1",
         word_ready && writeback_layer == LAYER_1);

    // MAP FETCH
    item(CORE, "bank", "u_blender.u_fetch.column_left", 64, "(advance & column_load) || (advance & column_step)",
         (fetch_advance & column_load) || (fetch_advance & column_step));
    item(CORE, "bank", "u_blender.u_fetch.column_right", 64, "take", column_take);
    item(CORE, "bank", "u_blender.u_fetch.queue[0][31:0]", 32, "word_valid && !word_half && queue_write == 0",
         word_valid && !word_half && queue_write == 1'b0);
    item(CORE, "bank", "u_blender.u_fetch.queue[0][63:32]", 32, "word_valid && word_half && queue_write == 0",
         word_valid && word_half && queue_write == 1'b0);
    item(CORE, "bank", "u_blender.u_fetch.queue[1][31:0]", 32, "word_valid && !word_half && queue_write == 1",
         word_valid && !word_half && queue_write == 1'b1);
    item(CORE, "bank", "u_blender.u_fetch.queue[1][63:32]", 32, "word_valid && word_half && queue_write == 1",
         word_valid && word_half && queue_write == 1'b1);
    item(CORE, "bank", "u_blender.u_fetch.{read_half, word_half, word_q}", 34, "every cycle", 1'b1);
    item(CORE, "valid", "u_blender.u_fetch.{read_half, word_half, word_q}", 34, "read_valid", read_valid);

    // OUTPUT FIFO
    item(CORE, "bank", "u_blender.u_fifo.storage[0]", 31, "push && write_pointer[3:0] == 0",
         output_push && output_write_pointer[3:0] == 4'd0);
    item(CORE, "bank", "u_blender.u_fifo.storage[1]", 31, "push && write_pointer[3:0] == 1",
         output_push && output_write_pointer[3:0] == 4'd1);
    item(CORE, "bank", "u_blender.u_fifo.storage[2]", 31, "push && write_pointer[3:0] == 2",
         output_push && output_write_pointer[3:0] == 4'd2);
    item(CORE, "bank", "u_blender.u_fifo.storage[3]", 31, "push && write_pointer[3:0] == 3",
         output_push && output_write_pointer[3:0] == 4'd3);
    item(CORE, "bank", "u_blender.u_fifo.storage[4]", 31, "push && write_pointer[3:0] == 4",
         output_push && output_write_pointer[3:0] == 4'd4);
    item(CORE, "bank", "u_blender.u_fifo.storage[5]", 31, "push && write_pointer[3:0] == 5",
         output_push && output_write_pointer[3:0] == 4'd5);
    item(CORE, "bank", "u_blender.u_fifo.storage[6]", 31, "push && write_pointer[3:0] == 6",
         output_push && output_write_pointer[3:0] == 4'd6);
    item(CORE, "bank", "u_blender.u_fifo.storage[7]", 31, "push && write_pointer[3:0] == 7",
         output_push && output_write_pointer[3:0] == 4'd7);
    item(CORE, "bank", "u_blender.u_fifo.storage[8]", 31, "push && write_pointer[3:0] == 8",
         output_push && output_write_pointer[3:0] == 4'd8);
    item(CORE, "bank", "u_blender.u_fifo.storage[9]", 31, "push && write_pointer[3:0] == 9",
         output_push && output_write_pointer[3:0] == 4'd9);
    item(CORE, "bank", "u_blender.u_fifo.storage[10]", 31, "push && write_pointer[3:0] == 10",
         output_push && output_write_pointer[3:0] == 4'd10);
    item(CORE, "bank", "u_blender.u_fifo.storage[11]", 31, "push && write_pointer[3:0] == 11",
         output_push && output_write_pointer[3:0] == 4'd11);
    item(CORE, "bank", "u_blender.u_fifo.storage[12]", 31, "push && write_pointer[3:0] == 12",
         output_push && output_write_pointer[3:0] == 4'd12);
    item(CORE, "bank", "u_blender.u_fifo.storage[13]", 31, "push && write_pointer[3:0] == 13",
         output_push && output_write_pointer[3:0] == 4'd13);
    item(CORE, "bank", "u_blender.u_fifo.storage[14]", 31, "push && write_pointer[3:0] == 14",
         output_push && output_write_pointer[3:0] == 4'd14);
    item(CORE, "bank", "u_blender.u_fifo.storage[15]", 31, "push && write_pointer[3:0] == 15",
         output_push && output_write_pointer[3:0] == 4'd15);
    item(CORE, "bank", "u_blender.u_fifo.out_data_q", 30, "load", output_load);

    // BLENDER BEHIND ITS GATE
    item(CORE, "gated", "u_blender.{layer_q, layer_valid_q, layer_last_q}", 122, "pipe_enable", pipe_enable);
    item(CORE, "behind", "u_blender.{hold_sample, hold_frac_x, hold_frac_y, hold_load, hold_step, hold_pop, hold_end}",
         130, "!hold_keep", pipe_enable && !blender_hold_keep);
    item(CORE, "valid", "u_blender.{hold_sample, hold_frac_x, hold_frac_y, hold_load, hold_step, hold_pop, hold_end}",
         130, "in_valid && !hold_keep", blender_in_valid && !blender_hold_keep);
    item(CORE, "gated", "u_blender.{sample2, sample3}", 240, "pipe_enable", pipe_enable);
    item(CORE, "gated", "u_blender.{weight2_5, weight2_6, weight3_5, weight3_6, weight3_7, weight3_8}", 42,
         "pipe_enable", pipe_enable);
    item(CORE, "gated", "u_blender.u_interp", 297, "pipe_enable", pipe_enable);
    item(CORE, "gated", "u_blender.g_lane[0].u_lane", 325, "pipe_enable", pipe_enable);
    item(CORE, "gated", "u_blender.g_lane[1].u_lane", 325, "pipe_enable", pipe_enable);
    item(CORE, "gated", "u_blender.g_lane[2].u_lane", 325, "pipe_enable", pipe_enable);

    items[CORE] = slot[CORE];

    // TILE WINDOW
    if (in_tile[CORE]) begin
      tile_last = cycles[CORE];
    end
    if (out_tvalid === 1'b1 && out_tready === 1'b1 && out_tlast === 1'b1) begin
      tile_ends++;
    end
  end

  // RING CLOCK
  always @(posedge ring_clk) begin
    start_cycle(RING);

    // CROSSING FIFO
    item(RING, "bank", "u_cfifo.entry[0]", 19, "push && write_ptr[2:0] == 0",
         crossing_push && crossing_write_pointer[2:0] == 3'd0);
    item(RING, "bank", "u_cfifo.entry[1]", 19, "push && write_ptr[2:0] == 1",
         crossing_push && crossing_write_pointer[2:0] == 3'd1);
    item(RING, "bank", "u_cfifo.entry[2]", 19, "push && write_ptr[2:0] == 2",
         crossing_push && crossing_write_pointer[2:0] == 3'd2);
    item(RING, "bank", "u_cfifo.entry[3]", 19, "push && write_ptr[2:0] == 3",
         crossing_push && crossing_write_pointer[2:0] == 3'd3);
    item(RING, "bank", "u_cfifo.entry[4]", 19, "push && write_ptr[2:0] == 4",
         crossing_push && crossing_write_pointer[2:0] == 3'd4);
    item(RING, "bank", "u_cfifo.entry[5]", 19, "push && write_ptr[2:0] == 5",
         crossing_push && crossing_write_pointer[2:0] == 3'd5);
    item(RING, "bank", "u_cfifo.entry[6]", 19, "push && write_ptr[2:0] == 6",
         crossing_push && crossing_write_pointer[2:0] == 3'd6);
    item(RING, "bank", "u_cfifo.entry[7]", 19, "push && write_ptr[2:0] == 7",
         crossing_push && crossing_write_pointer[2:0] == 3'd7);

    // RING STOP
    item(RING, "bank", "u_ring.{ring_out_valid, ring_out_data}", 17, "every cycle", 1'b1);

    items[RING] = slot[RING];
  end

  // REPORT
  // One line for each item: clock, kind, name, flops, condition, then the high and total cycles of the run and of
  // the tile window, the output tiles of the run, and the count and last of the cycles with an unknown condition.
  final begin
    $display("DUTY_WINDOW\t%0d\t%0d\t%0d\t%0d", TILE, tile_first, tile_last, tile_ends);
    for (int domain = 0; domain < 2; domain++) begin
      for (int index = 0; index < items[domain]; index++) begin
        $display("DUTY\t%s\t%s\t%s\t%0d\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d",
                 domain == CORE ? "clk" : "ring_clk", kind[domain][index], name[domain][index], flops[domain][index],
                 condition[domain][index], high[domain][index], cycles[domain], tile_high[domain][index],
                 tile_cycles[domain], tile_ends, unknown[domain][index], unknown_last[domain][index]);
      end
    end
  end

endmodule

// The ports take the units' own nets and no register or gate, so a copy with more clock gates binds the same way.
bind hayward_bru bru_duty_monitor u_duty_monitor (
  .clk                    (clk),
  .ring_clk               (ring_clk),
  .rst                    (rst),
  .out_tvalid             (out_tvalid),
  .out_tready             (out_tready),
  .out_tlast              (out_tlast),
  .wmem0_ce               (wmem0_ce),
  .wmem1_ce               (wmem1_ce),
  .feat0_ce               (feat0_ce),
  .feat1_ce               (feat1_ce),
  .skip_ce                (skip_ce),
  .level2_ce              (level2_ce),
  .map0_ce                (map0_ce),
  .map1_ce                (map1_ce),
  .weight_word            (u_config.weight_word),
  .parameter_word         (u_config.parameter_word),
  .par_we                 (par_we),
  .par_addr               (par_addr),
  .guide_in_valid         (u_guide.in_valid),
  .guide_hold_keep        (u_guide.hold_keep),
  .start_layer            (u_network.u_sequencer.start_layer),
  .advance                (u_network.u_sequencer.advance),
  .column_gate_enable     ({u_network.u_mac_array.u_column_3.gate_enable,
                            u_network.u_mac_array.u_column_2.gate_enable,
                            u_network.u_mac_array.u_column_1.gate_enable,
                            u_network.u_mac_array.u_column_0.gate_enable}),
  .accumulate             (u_network.u_mac_array.u_column_0.accumulate),
  .requant_load           (u_network.u_requant.load),
  .requant_valid          (u_network.u_requant.valid_r),
  .result_valid           (u_network.u_writeback.result_valid),
  .result_group           (u_network.u_writeback.group),
  .word_ready             (u_network.u_writeback.word_ready),
  .writeback_layer        (u_network.u_writeback.layer),
  .pipe_enable            (u_blender.pipe_enable),
  .blender_in_valid       (u_blender.in_valid),
  .blender_hold_keep      (u_blender.hold_keep),
  .fetch_advance          (u_blender.u_fetch.advance),
  .column_load            (u_blender.u_fetch.column_load),
  .column_step            (u_blender.u_fetch.column_step),
  .column_take            (u_blender.u_fetch.take),
  .read_valid             (u_blender.u_fetch.read_valid),
  .word_valid             (u_blender.u_fetch.word_valid),
  .word_half              (u_blender.u_fetch.word_half),
  .queue_write            (u_blender.u_fetch.queue_write),
  .output_push            (u_blender.u_fifo.push),
  .output_write_pointer   (u_blender.u_fifo.write_pointer),
  .output_load            (u_blender.u_fifo.load),
  .crossing_push          (u_cfifo.push),
  .crossing_write_pointer (u_cfifo.write_ptr)
);
