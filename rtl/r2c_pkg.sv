// ============================================================================
// r2c_pkg.sv : shared types of the converter
// ============================================================================

package r2c_pkg;

  // Sizes
  localparam int NUM_LANES  = 4;
  localparam int MAX_LEAVES = 8;
  localparam int MAX_DEPTH  = 4;

  localparam logic [5:0] STEP_ARRAY = 6'd63;

  // Walker output items
  typedef enum logic [1:0] {
    ITEM_VALUE   = 2'd0,
    ITEM_VALID   = 2'd1,
    ITEM_COUNT   = 2'd2,
    ITEM_ROW_END = 2'd3
  } item_kind_t;

  // index is the leaf for ITEM_VALUE and the level for ITEM_VALID and ITEM_COUNT
  typedef struct packed {
    item_kind_t  kind;
    logic [2:0]  index;
    logic        present;
    logic        error;
    logic [63:0] data;
  } item_t;

  // One pass of sibling leaves
  typedef struct packed {
    logic [5:0]      first_column;
    logic [3:0]      leaves;
    logic [2:0]      depth;
    logic [2:0][5:0] step;
    logic [7:0][5:0] leaf_step;
    logic [7:0][1:0] leaf_width;
    logic            last;
  } pass_t;

endpackage
