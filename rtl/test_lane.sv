// Depth compare and stencil test and update of one sample.
module test_lane
  import junedar_zs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  depth_enable,   // issue cycle of a test
  input  logic [DEPTH_BITS-1:0] issue_depth,
  input  logic                  sample_enable,  // cycle after the read edge
  input  logic [SAMPLE_BITS-1:0] read_sample,   // clear value already substituted
  input  logic                  result_enable,  // compare cycle of a test
  input  lane_control_t         control,
  input  logic                  covered,

  output logic [SAMPLE_BITS-1:0] stored_sample,
  output logic [SAMPLE_BITS-1:0] result_sample,
  output logic                  pass
);

  // CLOCK GATES
  logic depth_clk;
  logic sample_clk;
  logic result_clk;

  clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (depth_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // LANE REGISTERS
  logic [DEPTH_BITS-1:0] incoming_depth;

  always_ff @(posedge depth_clk) begin
    incoming_depth <= issue_depth;
  end

  always_ff @(posedge sample_clk) begin
    stored_sample <= read_sample;
  end

  logic [DEPTH_BITS-1:0] stored_depth;
  logic [7:0]            stored_stencil;

  assign stored_depth = stored_sample[23:0];
  assign stored_stencil = stored_sample[31:24];

  // COMPARE
  function automatic logic compare(input logic [2:0] func, input logic less, input logic equal);
    case (func)
      CMP_NEVER:         return 1'b0;
      CMP_LESS:          return less;
      CMP_EQUAL:         return equal;
      CMP_LESS_EQUAL:    return less | equal;
      CMP_GREATER:       return ~less & ~equal;
      CMP_NOT_EQUAL:     return ~equal;
      CMP_GREATER_EQUAL: return ~less;
      default:           return 1'b1;
    endcase
  endfunction

  // STENCIL TEST
  logic [7:0] stencil_reference;
  logic [7:0] stencil_value;
  logic       stencil_pass;

  assign stencil_reference = control.stencil_ref & control.stencil_read_mask;
  assign stencil_value = stored_stencil & control.stencil_read_mask;
  assign stencil_pass = ~control.stencil_test | compare(control.stencil_func, stencil_reference < stencil_value, stencil_reference == stencil_value);

  // DEPTH TEST
  logic depth_pass;

  assign depth_pass = ~control.depth_test | compare(control.depth_func, incoming_depth < stored_depth, incoming_depth == stored_depth);

  // STENCIL OPERATIONS
  // All three outcomes are formed while the depth compare settles, so the
  // depth result only steers the last select.
  logic [7:0] stencil_increment;
  logic [7:0] stencil_decrement;

  assign stencil_increment = stored_stencil + 8'd1;
  assign stencil_decrement = stored_stencil - 8'd1;

  function automatic logic [7:0] operate(input logic [2:0] operation, input logic [7:0] old, input logic [7:0] reference,
                                         input logic [7:0] increment, input logic [7:0] decrement, input logic [7:0] write_mask);
    logic [7:0] value;
    case (operation)
      OP_KEEP:      value = old;
      OP_ZERO:      value = 8'h00;
      OP_REPLACE:   value = reference;
      OP_INCR_SAT:  value = (old == 8'hff) ? old : increment;
      OP_DECR_SAT:  value = (old == 8'h00) ? old : decrement;
      OP_INVERT:    value = ~old;
      OP_INCR_WRAP: value = increment;
      default:      value = decrement;
    endcase
    return (old & ~write_mask) | (value & write_mask);
  endfunction

  logic [7:0] stencil_on_fail;
  logic [7:0] stencil_on_depth_fail;
  logic [7:0] stencil_on_pass;

  assign stencil_on_fail = operate(control.fail_op, stored_stencil, control.stencil_ref, stencil_increment, stencil_decrement, control.stencil_write_mask);
  assign stencil_on_depth_fail = operate(control.depth_fail_op, stored_stencil, control.stencil_ref, stencil_increment, stencil_decrement, control.stencil_write_mask);
  assign stencil_on_pass = operate(control.pass_op, stored_stencil, control.stencil_ref, stencil_increment, stencil_decrement, control.stencil_write_mask);

  // RESULT
  logic                  stencil_update;
  logic                  depth_store;
  logic [7:0]            next_stencil;
  logic [DEPTH_BITS-1:0] next_depth;

  assign stencil_update = covered & control.stencil_test;
  assign depth_store = covered & control.depth_test & control.depth_write & stencil_pass & depth_pass;

  always_comb begin
    if (!stencil_update) begin
      next_stencil = stored_stencil;
    end else if (!stencil_pass) begin
      next_stencil = stencil_on_fail;
    end else if (!depth_pass) begin
      next_stencil = stencil_on_depth_fail;
    end else begin
      next_stencil = stencil_on_pass;
    end
  end

  assign next_depth = depth_store ? incoming_depth : stored_depth;

  always_ff @(posedge result_clk) begin
    result_sample <= {next_stencil, next_depth};
  end

  always_ff @(posedge result_clk) begin
    if (rst) begin
      pass <= 1'b0;
    end else begin
      pass <= covered & stencil_pass & depth_pass;
    end
  end

endmodule
