// ============================================================================
// iag_pkg.sv    Shared sizes, status operations and result types
// ============================================================================

package iag_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TARGETS     = 12;
  localparam int N_LINE      = 2048;
  localparam int N_GROUP     = 8;
  localparam int GROUP_LINES = 256;
  localparam int N_BANK      = 4;
  localparam int N_ENTRY     = 4;
  localparam int LINE_W      = 11;
  localparam int TGT_W       = 5;
  localparam int ADDR_W      = 48;
  localparam int DQ_ADDR_W   = 6;

  // Deferred region of one router, in line numbers (two per queue word)
  function automatic int region_lines(input int n_target);
    int lines;
    lines = 1;
    while (lines * 2 <= 1024 / n_target)
      lines = lines * 2;
    return lines;
  endfunction

  // ---------------------------------------------------------------- config word
  localparam int CFG_TARGET_LO = 32;
  localparam int CFG_ENABLE    = 40;
  localparam int CFG_LEVEL     = 41;
  localparam int CFG_POLARITY  = 42;

  // ---------------------------------------------------------------- status word
  localparam int ST_PENDING = 7;
  localparam int ST_ACTIVE  = 6;
  localparam int ST_LEVEL   = 5;

  // ---------------------------------------------------------------- status ops
  typedef enum logic [2:0] {
    OP_CLASSIFY = 3'd0,
    OP_RECHECK  = 3'd1,
    OP_CFG      = 3'd2,
    OP_PARK     = 3'd3,
    OP_SWEEP    = 3'd4,
    OP_RELEASE  = 3'd5
  } status_op_e;

  typedef struct packed {
    status_op_e         op;
    logic [LINE_W-1:0]  line;
    logic               disabled;
    logic               level_mode;
    logic               polarity;
    logic               target_match;
    logic               park;
    logic               has_router;
    logic [TGT_W-1:0]   router;
    logic [1:0]         entry;
  } status_req_t;

  typedef enum logic [1:0] {
    RES_NOEVENT = 2'd0,
    RES_EVENT   = 2'd1,
    RES_PARKED  = 2'd2,
    RES_SWEEP   = 2'd3
  } result_e;

  typedef struct packed {
    result_e            kind;
    logic               has_router;
    logic [TGT_W-1:0]   router;
    logic [1:0]         entry;
    logic [LINE_W-1:0]  line;
    logic [4:0]         count;
    logic [7:0]         abits;
  } status_res_t;

  // ---------------------------------------------------------------- router requests
  typedef enum logic [1:0] {
    RC_RECHECK = 2'd0,
    RC_PARK    = 2'd1,
    RC_SWEEP   = 2'd2
  } recheck_op_e;

endpackage
