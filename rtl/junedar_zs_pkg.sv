// Shared sizes, codes and records of the depth/stencil unit.
package junedar_zs_pkg;

  // SIZES
  localparam int LANES        = 16;  // test lanes; a quad takes 32/LANES cycles
  localparam int LATE_SLOTS   = 8;   // open late reservations
  localparam int BANKS        = 8;   // macros per tile buffer
  localparam int QUAD_SAMPLES = 16;  // 4 pixels x 4 sample slots
  localparam int DEPTH_BITS   = 24;
  localparam int SAMPLE_BITS  = 32;  // stencil in 31:24, depth in 23:0
  localparam int WORD_BITS    = 64;  // one bank word holds two samples
  localparam int QUAD_ADDR_BITS = 8; // y*16 + x
  localparam int STATES       = 16;
  localparam int REGIONS      = 16;  // 8x8-pixel regions of a tile
  localparam int TILE_BITS    = 12;
  localparam int L2_ADDR_BITS = 40;
  localparam int L2_DATA_BITS = 128;
  localparam int TAG_BITS     = 3;

  // RASTERIZER TRANSFER KINDS
  localparam logic [1:0] KIND_EARLY   = 2'd0;
  localparam logic [1:0] KIND_LATE    = 2'd1;
  localparam logic [1:0] KIND_PREPARE = 2'd2;
  localparam logic [1:0] KIND_END     = 2'd3;

  // COMPARE FUNCTIONS
  localparam logic [2:0] CMP_NEVER         = 3'd0;
  localparam logic [2:0] CMP_LESS          = 3'd1;
  localparam logic [2:0] CMP_EQUAL         = 3'd2;
  localparam logic [2:0] CMP_LESS_EQUAL    = 3'd3;
  localparam logic [2:0] CMP_GREATER       = 3'd4;
  localparam logic [2:0] CMP_NOT_EQUAL     = 3'd5;
  localparam logic [2:0] CMP_GREATER_EQUAL = 3'd6;
  localparam logic [2:0] CMP_ALWAYS        = 3'd7;

  // STENCIL OPERATIONS
  localparam logic [2:0] OP_KEEP      = 3'd0;
  localparam logic [2:0] OP_ZERO      = 3'd1;
  localparam logic [2:0] OP_REPLACE   = 3'd2;
  localparam logic [2:0] OP_INCR_SAT  = 3'd3;
  localparam logic [2:0] OP_DECR_SAT  = 3'd4;
  localparam logic [2:0] OP_INVERT    = 3'd5;
  localparam logic [2:0] OP_INCR_WRAP = 3'd6;
  localparam logic [2:0] OP_DECR_WRAP = 3'd7;

  // SAMPLE COUNTS
  localparam logic [1:0] SAMPLES_1 = 2'd0;
  localparam logic [1:0] SAMPLES_2 = 2'd1;
  localparam logic [1:0] SAMPLES_4 = 2'd2;

  // TILE END OPERATIONS
  localparam logic [1:0] END_DISCARD = 2'd0;
  localparam logic [1:0] END_FLUSH   = 2'd1;
  localparam logic [1:0] END_RESOLVE = 2'd2;

  // RESOLVE SELECTS
  localparam logic [1:0] RESOLVE_SAMPLE0 = 2'd0;
  localparam logic [1:0] RESOLVE_MIN     = 2'd1;
  localparam logic [1:0] RESOLVE_MAX     = 2'd2;

  // STATE TABLE ENTRY
  typedef struct packed {
    logic [2:0] back_pass_op;
    logic [2:0] back_depth_fail_op;
    logic [2:0] back_fail_op;
    logic [2:0] front_pass_op;
    logic [2:0] front_depth_fail_op;
    logic [2:0] front_fail_op;
    logic [7:0] stencil_write_mask;
    logic [7:0] stencil_read_mask;
    logic [7:0] stencil_ref;
    logic [2:0] stencil_func;
    logic       stencil_test;
    logic [2:0] depth_func;
    logic       depth_write;
    logic       depth_test;
  } state_entry_t;

  localparam int STATE_BITS = $bits(state_entry_t);

  // SUMMARY HELPERS
  // Region of a quad address {y, x}, (y/4)*4 + x/4.
  function automatic logic [3:0] quad_region(input logic [QUAD_ADDR_BITS-1:0] addr);
    return {addr[7:6], addr[3:2]};
  endfunction

  // Whether a test with these settings can lower a stored depth.
  function automatic logic can_lower(input logic depth_test, input logic depth_write, input logic [2:0] depth_func);
    return depth_test & depth_write & ((depth_func == CMP_LESS) | (depth_func == CMP_LESS_EQUAL)
                                       | (depth_func == CMP_NOT_EQUAL) | (depth_func == CMP_ALWAYS));
  endfunction

  // Whether a test with these settings can raise a stored depth.
  function automatic logic can_raise(input logic depth_test, input logic depth_write, input logic [2:0] depth_func);
    return depth_test & depth_write & ((depth_func == CMP_GREATER) | (depth_func == CMP_GREATER_EQUAL)
                                       | (depth_func == CMP_NOT_EQUAL) | (depth_func == CMP_ALWAYS));
  endfunction

  // PASS CONFIGURATION, COPIED AT TILE PREPARE
  typedef struct packed {
    logic [L2_ADDR_BITS-1:0] resolve_base;
    logic [L2_ADDR_BITS-1:0] depth_base;
    logic [7:0]              clear_stencil;
    logic [DEPTH_BITS-1:0]   clear_depth;
    logic [1:0]              resolve_select;
    logic [1:0]              end_op;
    logic                    format_d16;
    logic [1:0]              samples;
  } pass_config_t;

  // ISSUE RECORD, FROM THE ORDERING CHECK TO THE TILE STORE
  typedef struct packed {
    logic                                 valid;
    logic                                 zread;     // depth read, not a test
    logic                                 late;      // result goes to the shader core
    logic [TAG_BITS-1:0]                  tag;
    logic                                 buffer;
    logic [QUAD_ADDR_BITS-1:0]            addr;
    logic [1:0]                           sample;    // depth read only
    logic [QUAD_SAMPLES-1:0]              coverage;  // already masked by the sample count
    logic                                 front;
    logic                                 format_d16;
    state_entry_t                         state;
    logic [QUAD_SAMPLES*DEPTH_BITS-1:0]   depth;
  } issue_t;

  // LANE CONTROL, FROM THE TILE STORE TO EVERY TEST LANE
  // D16 is folded in at issue: the depth is truncated and the stencil test is off.
  typedef struct packed {
    logic       depth_test;
    logic       depth_write;
    logic [2:0] depth_func;
    logic       stencil_test;
    logic [2:0] stencil_func;
    logic [7:0] stencil_ref;
    logic [7:0] stencil_read_mask;
    logic [7:0] stencil_write_mask;
    logic [2:0] fail_op;          // face already selected
    logic [2:0] depth_fail_op;
    logic [2:0] pass_op;
  } lane_control_t;

endpackage
