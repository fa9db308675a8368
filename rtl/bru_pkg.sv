// Constants and types shared by the network units.
package bru_pkg;

  localparam int COLUMNS = 4;
  localparam int PARAM_BITS = 46;  // {relu, shift[4:0], scale[15:0], bias[23:0]}
  localparam int PARAM_ROWS = 9;   // one row of COLUMNS entries for each output group

  typedef enum logic [1:0] {
    LAYER_1 = 2'd0,
    LAYER_2 = 2'd1,
    LAYER_3 = 2'd2,
    LAYER_4 = 2'd3
  } layer_t;

  typedef enum logic [1:0] {
    SOURCE_FEAT0  = 2'd0,
    SOURCE_FEAT1  = 2'd1,
    SOURCE_SKIP   = 2'd2,
    SOURCE_LEVEL2 = 2'd3
  } source_t;

endpackage
