// Near and far 16-bit bounds of the valid depths of one quad, in two stages.
module quad_bounds
  import junedar_zs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               in_valid,
  input  logic                               in_buffer,
  input  logic [QUAD_ADDR_BITS-1:0]          in_addr,
  input  logic [QUAD_SAMPLES*DEPTH_BITS-1:0] in_depth,
  input  logic [QUAD_SAMPLES-1:0]            in_mask,
  input  logic                               in_lower,      // the quad can lower a depth
  input  logic                               in_raise,      // the quad can raise a depth

  output logic                               stage_valid,   // first stage, for the pending check
  output logic                               stage_buffer,
  output logic [3:0]                         stage_region,
  output logic                               stage_lower,
  output logic                               stage_raise,

  output logic                               out_valid,
  output logic                               out_buffer,
  output logic [3:0]                         out_region,
  output logic                               out_lower,
  output logic                               out_raise,
  output logic [15:0]                        out_near,
  output logic [15:0]                        out_far
);

  // ORDER
  function automatic logic [15:0] nearer(input logic [15:0] a, input logic [15:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [16:0] farther(input logic [16:0] a, input logic [16:0] b);
    return (a > b) ? a : b;
  endfunction

  // SAMPLE KEYS
  // The far key is the upper 16 bits with a flag for nonzero lower bits. Its
  // order matches the order of the rounded-up values, so one saturating
  // increment after the maximum replaces one per sample. Masked samples take
  // the neutral values.
  logic [QUAD_SAMPLES-1:0][15:0] sample_near;
  logic [QUAD_SAMPLES-1:0][16:0] sample_far;

  always_comb begin
    for (int s = 0; s < QUAD_SAMPLES; s++) begin
      if (in_mask[s]) begin
        sample_near[s] = in_depth[DEPTH_BITS*s + 8 +: 16];
        sample_far[s] = {in_depth[DEPTH_BITS*s + 8 +: 16], |in_depth[DEPTH_BITS*s +: 8]};
      end else begin
        sample_near[s] = 16'hffff;
        sample_far[s] = '0;
      end
    end
  end

  // FIRST STAGE, FOUR GROUPS OF FOUR
  logic [3:0][15:0] group_near;
  logic [3:0][16:0] group_far;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_near[g] = nearer(nearer(sample_near[4*g], sample_near[4*g+1]), nearer(sample_near[4*g+2], sample_near[4*g+3]));
      group_far[g] = farther(farther(sample_far[4*g], sample_far[4*g+1]), farther(sample_far[4*g+2], sample_far[4*g+3]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  logic [3:0][15:0] stage_near;
  logic [3:0][16:0] stage_far;

  always_ff @(posedge stage_clk) begin
    stage_buffer <= in_buffer;
    stage_region <= quad_region(in_addr);
    stage_lower <= in_lower;
    stage_raise <= in_raise;
    stage_near <= group_near;
    stage_far <= group_far;
  end

  // SECOND STAGE, QUAD BOUNDS
  logic [15:0] quad_near;
  logic [16:0] quad_far_key;
  logic [15:0] quad_far;

  assign quad_near = nearer(nearer(stage_near[0], stage_near[1]), nearer(stage_near[2], stage_near[3]));
  assign quad_far_key = farther(farther(stage_far[0], stage_far[1]), farther(stage_far[2], stage_far[3]));
  assign quad_far = (quad_far_key[0] && quad_far_key[16:1] != 16'hffff) ? quad_far_key[16:1] + 16'd1 : quad_far_key[16:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_buffer <= stage_buffer;
    out_region <= stage_region;
    out_lower <= stage_lower;
    out_raise <= stage_raise;
    out_near <= quad_near;
    out_far <= quad_far;
  end

endmodule
