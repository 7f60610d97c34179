// Two-stage register pipeline for the texture return bus.
module texture_passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tex_in_valid,
  input  logic [511:0] tex_in_data,
  output logic         tex_out_valid,
  output logic [511:0] tex_out_data
);

  // STAGE 1, INPUT PORT REGISTER
  logic         stage1_valid;
  logic [511:0] stage1_data;
  logic         stage1_clk;

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= tex_in_valid;
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (tex_in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= tex_in_data;
  end

  // STAGE 2, OUTPUT PORT REGISTER
  logic stage2_clk;

  always_ff @(posedge clk) begin
    if (rst)
      tex_out_valid <= 1'b0;
    else
      tex_out_valid <= stage1_valid;
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    tex_out_data <= stage1_data;
  end

endmodule
