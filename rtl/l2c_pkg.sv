// ----------------------------------------------------------------------------
// l2c_pkg.sv  --  Bank sizes, codes and tag entry layout
// ----------------------------------------------------------------------------

package l2c_pkg;

  // --------------------------------------------------------------------------
  // Organization
  // --------------------------------------------------------------------------

  localparam int WAYS         = 8;
  localparam int SETS         = 64;
  localparam int LINE_BYTES   = 64;
  localparam int LINE_BITS    = 512;
  localparam int HALF_BITS    = 256;
  localparam int ADDR_BITS    = 30;
  localparam int SET_BITS     = 6;
  localparam int TAG_BITS     = 23;
  localparam int WAY_BITS     = 3;
  localparam int ENTRY_BITS   = 64;

  // --------------------------------------------------------------------------
  // Queue depths
  // --------------------------------------------------------------------------

  localparam int RSP_DEPTH    = 8;
  localparam int VICTIM_DEPTH = 5;

  // --------------------------------------------------------------------------
  // Request operations and MESI states
  // --------------------------------------------------------------------------

  localparam logic [1:0] OP_READ       = 2'd0;
  localparam logic [1:0] OP_WRITE      = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;
  localparam logic [1:0] OP_DOWNGRADE  = 2'd3;

  localparam logic [1:0] STATE_I       = 2'd0;
  localparam logic [1:0] STATE_S       = 2'd1;
  localparam logic [1:0] STATE_E       = 2'd2;
  localparam logic [1:0] STATE_M       = 2'd3;

  // --------------------------------------------------------------------------
  // Compression codes
  // --------------------------------------------------------------------------

  localparam logic [2:0] CODE_ZERO     = 3'd0;
  localparam logic [2:0] CODE_REP8     = 3'd1;
  localparam logic [2:0] CODE_B8D1     = 3'd2;
  localparam logic [2:0] CODE_B8D2     = 3'd3;
  localparam logic [2:0] CODE_B4D1     = 3'd4;
  localparam logic [2:0] CODE_RAW      = 3'd7;

  // --------------------------------------------------------------------------
  // Tag entry, one per way
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0] code;
    logic       compressed;
    logic [1:0] state;
  } subline_t;

  typedef struct packed {
    logic [28:0]          zero;
    subline_t             line1;
    subline_t             line0;
    logic [TAG_BITS-1:0]  tag;
  } entry_t;

endpackage
