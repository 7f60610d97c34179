`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime HALF_PERIOD = 5ns;  // shift at 100 MHz on both clocks
  localparam int MAX_CYCLES = 16384;

  // Both clock ports carry the shift clock, rising together.
  logic clk = 1'b0;

  initial begin
    forever begin
      #HALF_PERIOD;
      clk = ~clk;
    end
  end

  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Every functional input is held at 0 and every reset is inactive; scan_en stays high.
  junedar_zs dut (
    .clk                (clk),
    .ctrl_clk           (clk),
    .rst_n              (1'b1),
    .ctrl_rst_n         (1'b1),
    .l2_rst_n           (1'b1),
    .rast_quad_valid    (1'b0),
    .rast_quad_ready    (),
    .rast_quad_kind     (2'd0),
    .rast_quad_tag      (3'd0),
    .rast_quad_x        (4'd0),
    .rast_quad_y        (4'd0),
    .rast_quad_state    (4'd0),
    .rast_quad_front    (1'b0),
    .rast_quad_coverage (16'd0),
    .rast_quad_depth    (384'd0),
    .rast_quad_tile     (12'd0),
    .rast_quad_load     (1'b0),
    .rast_pass_valid    (),
    .rast_pass_mask     (),
    .rast_zsum_region   (4'd0),
    .rast_zsum_near     (),
    .rast_zsum_far      (),
    .shd_late_valid     (1'b0),
    .shd_late_ready     (),
    .shd_late_tag       (3'd0),
    .shd_late_coverage  (16'd0),
    .shd_late_depth     (384'd0),
    .shd_pass_valid     (),
    .shd_pass_tag       (),
    .shd_pass_mask      (),
    .shd_zread_valid    (1'b0),
    .shd_zread_ready    (),
    .shd_zread_tag      (3'd0),
    .shd_zread_sample   (2'd0),
    .shd_zret_valid     (),
    .shd_zret_tag       (),
    .shd_zret_sample    (),
    .shd_zret_data      (),
    .l2_awvalid         (),
    .l2_awready         (1'b0),
    .l2_awaddr          (),
    .l2_wvalid          (),
    .l2_wready          (1'b0),
    .l2_wdata           (),
    .l2_wstrb           (),
    .l2_wlast           (),
    .l2_bvalid          (1'b0),
    .l2_bready          (),
    .l2_bresp           (2'd0),
    .l2_arvalid         (),
    .l2_arready         (1'b0),
    .l2_araddr          (),
    .l2_rvalid          (1'b0),
    .l2_rready          (),
    .l2_rdata           (128'd0),
    .l2_rresp           (2'd0),
    .l2_rlast           (1'b0),
    .ctl_awvalid        (1'b0),
    .ctl_awready        (),
    .ctl_awaddr         (12'd0),
    .ctl_wvalid         (1'b0),
    .ctl_wready         (),
    .ctl_wdata          (32'd0),
    .ctl_wstrb          (4'd0),
    .ctl_bvalid         (),
    .ctl_bready         (1'b0),
    .ctl_bresp          (),
    .ctl_arvalid        (1'b0),
    .ctl_arready        (),
    .ctl_araddr         (12'd0),
    .ctl_rvalid         (),
    .ctl_rready         (1'b0),
    .ctl_rdata          (),
    .ctl_rresp          (),
    .tex_in_valid       (1'b0),
    .tex_in_data        (512'd0),
    .tex_out_valid      (),
    .tex_out_data       (),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // SHIFT
  // Response k is read k rising edges after the start, half a cycle after the last of them,
  // and input bit k is applied right after it, so the edge that follows captures it. Patterns
  // and verdict are in the script that calls this bench.
  logic [15:0] pattern [MAX_CYCLES];
  string pattern_file;
  string response_file;
  int cycles;
  int response;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("responses=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan-shift: +patterns, +responses and +cycles are needed");
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan-shift: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "scan-shift: cannot write %s", response_file);

    #1ns;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(response, "%b\n", scan_out);
      scan_in = pattern[cycle];
      @(negedge clk);
    end
    $fclose(response);
    $display("scan-shift: %0d shift cycles simulated", cycles);
    $finish;
  end

endmodule
