// Shader depth read return at the chosen sample of each pixel.
module depth_read
  import junedar_zs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                zread_valid,
  input  logic [TAG_BITS-1:0]                 zread_tag,
  input  logic [1:0]                          zread_sample,
  input  logic [QUAD_SAMPLES*SAMPLE_BITS-1:0] lane_samples,  // lane registers, lane l in bits 32l+31:32l

  output logic                                shd_zret_valid,
  output logic [TAG_BITS-1:0]                 shd_zret_tag,
  output logic [1:0]                          shd_zret_sample,
  output logic [4*SAMPLE_BITS-1:0]            shd_zret_data
);

  // SAMPLE SELECT
  logic [4*SAMPLE_BITS-1:0] selected;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      selected[SAMPLE_BITS*p +: SAMPLE_BITS] = lane_samples[SAMPLE_BITS*(4*p + int'(zread_sample)) +: SAMPLE_BITS];
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      shd_zret_valid <= 1'b0;
    end else begin
      shd_zret_valid <= zread_valid;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (zread_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      shd_zret_tag <= '0;
      shd_zret_sample <= 2'd0;
    end else begin
      shd_zret_tag <= zread_tag;
      shd_zret_sample <= zread_sample;
    end
  end

  always_ff @(posedge data_clk) begin
    shd_zret_data <= selected;
  end

endmodule
