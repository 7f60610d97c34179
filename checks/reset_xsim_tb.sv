`timescale 1ns/1ps

module reset_xsim_tb;

  localparam realtime HALF_PERIOD = 0.476ns;  // clk at 0.952 ns, ctrl_clk at half its rate
  localparam int CORE_HOLD = 16;              // clk cycles that a reset is held low
  localparam int SETTLE = 4;                  // clk edges from assertion until the ports show it
  localparam int AFTER = 64;                  // clk cycles checked after the release

  // CLOCKS
  // ctrl_clk rises with every second rising edge of clk.
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;

  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // PORTS
  logic         rst_n;
  logic         ctrl_rst_n;
  logic         l2_rst_n;
  logic         rast_quad_ready;
  logic         rast_pass_valid;
  logic [15:0]  rast_pass_mask;
  logic [15:0]  rast_zsum_near;
  logic [15:0]  rast_zsum_far;
  logic         shd_late_ready;
  logic         shd_pass_valid;
  logic [2:0]   shd_pass_tag;
  logic [15:0]  shd_pass_mask;
  logic         shd_zread_ready;
  logic         shd_zret_valid;
  logic [2:0]   shd_zret_tag;
  logic [1:0]   shd_zret_sample;
  logic [127:0] shd_zret_data;
  logic         l2_awvalid;
  logic [39:0]  l2_awaddr;
  logic         l2_wvalid;
  logic [127:0] l2_wdata;
  logic [15:0]  l2_wstrb;
  logic         l2_wlast;
  logic         l2_bready;
  logic         l2_arvalid;
  logic [39:0]  l2_araddr;
  logic         l2_rready;
  logic         ctl_awready;
  logic         ctl_wready;
  logic         ctl_bvalid;
  logic [1:0]   ctl_bresp;
  logic         ctl_arready;
  logic         ctl_rvalid;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;
  logic         tex_out_valid;
  logic [511:0] tex_out_data;
  logic [15:0]  scan_out;

  // Every input is held at a known idle value: valids and data 0, readies 1.
  junedar_zs dut (
    .clk                (clk),
    .ctrl_clk           (ctrl_clk),
    .rst_n              (rst_n),
    .ctrl_rst_n         (ctrl_rst_n),
    .l2_rst_n           (l2_rst_n),
    .rast_quad_valid    (1'b0),
    .rast_quad_ready    (rast_quad_ready),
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
    .rast_pass_valid    (rast_pass_valid),
    .rast_pass_mask     (rast_pass_mask),
    .rast_zsum_region   (4'd0),
    .rast_zsum_near     (rast_zsum_near),
    .rast_zsum_far      (rast_zsum_far),
    .shd_late_valid     (1'b0),
    .shd_late_ready     (shd_late_ready),
    .shd_late_tag       (3'd0),
    .shd_late_coverage  (16'd0),
    .shd_late_depth     (384'd0),
    .shd_pass_valid     (shd_pass_valid),
    .shd_pass_tag       (shd_pass_tag),
    .shd_pass_mask      (shd_pass_mask),
    .shd_zread_valid    (1'b0),
    .shd_zread_ready    (shd_zread_ready),
    .shd_zread_tag      (3'd0),
    .shd_zread_sample   (2'd0),
    .shd_zret_valid     (shd_zret_valid),
    .shd_zret_tag       (shd_zret_tag),
    .shd_zret_sample    (shd_zret_sample),
    .shd_zret_data      (shd_zret_data),
    .l2_awvalid         (l2_awvalid),
    .l2_awready         (1'b1),
    .l2_awaddr          (l2_awaddr),
    .l2_wvalid          (l2_wvalid),
    .l2_wready          (1'b1),
    .l2_wdata           (l2_wdata),
    .l2_wstrb           (l2_wstrb),
    .l2_wlast           (l2_wlast),
    .l2_bvalid          (1'b0),
    .l2_bready          (l2_bready),
    .l2_bresp           (2'd0),
    .l2_arvalid         (l2_arvalid),
    .l2_arready         (1'b1),
    .l2_araddr          (l2_araddr),
    .l2_rvalid          (1'b0),
    .l2_rready          (l2_rready),
    .l2_rdata           (128'd0),
    .l2_rresp           (2'd0),
    .l2_rlast           (1'b0),
    .ctl_awvalid        (1'b0),
    .ctl_awready        (ctl_awready),
    .ctl_awaddr         (12'd0),
    .ctl_wvalid         (1'b0),
    .ctl_wready         (ctl_wready),
    .ctl_wdata          (32'd0),
    .ctl_wstrb          (4'd0),
    .ctl_bvalid         (ctl_bvalid),
    .ctl_bready         (1'b1),
    .ctl_bresp          (ctl_bresp),
    .ctl_arvalid        (1'b0),
    .ctl_arready        (ctl_arready),
    .ctl_araddr         (12'd0),
    .ctl_rvalid         (ctl_rvalid),
    .ctl_rready         (1'b1),
    .ctl_rdata          (ctl_rdata),
    .ctl_rresp          (ctl_rresp),
    .tex_in_valid       (1'b0),
    .tex_in_data        (512'd0),
    .tex_out_valid      (tex_out_valid),
    .tex_out_data       (tex_out_data),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  // OUTPUT CHECK
  // Data buses are exempt while their valid is low, because the interface leaves them undefined
  // then: rast_pass_mask, shd_pass_mask, shd_zret_data, l2_wdata, ctl_rdata and tex_out_data.
  // Tags, addresses, strobes and responses are checked like every other output. In the netlist
  // scan_out shows the last flop of its chain, which may hold data, so it is checked in the RTL
  // only, where it is tied low.
  bit checking = 1'b0;
  bit check_l2 = 1'b1;   // off where the L2 port has not seen its own reset
  int errors = 0;
  int unknown_at_start = 0;
  int checked_edges = 0;
  string unknown_names[$];

  function automatic int unknown_outputs(bit with_l2);
    unknown_names.delete();
    if ($isunknown(rast_quad_ready)) unknown_names.push_back("rast_quad_ready");
    if ($isunknown(rast_pass_valid)) unknown_names.push_back("rast_pass_valid");
    if (rast_pass_valid !== 1'b0 && $isunknown(rast_pass_mask)) unknown_names.push_back("rast_pass_mask");
    if ($isunknown(rast_zsum_near)) unknown_names.push_back("rast_zsum_near");
    if ($isunknown(rast_zsum_far)) unknown_names.push_back("rast_zsum_far");
    if ($isunknown(shd_late_ready)) unknown_names.push_back("shd_late_ready");
    if ($isunknown(shd_pass_valid)) unknown_names.push_back("shd_pass_valid");
    if ($isunknown(shd_pass_tag)) unknown_names.push_back("shd_pass_tag");
    if (shd_pass_valid !== 1'b0 && $isunknown(shd_pass_mask)) unknown_names.push_back("shd_pass_mask");
    if ($isunknown(shd_zread_ready)) unknown_names.push_back("shd_zread_ready");
    if ($isunknown(shd_zret_valid)) unknown_names.push_back("shd_zret_valid");
    if ($isunknown(shd_zret_tag)) unknown_names.push_back("shd_zret_tag");
    if ($isunknown(shd_zret_sample)) unknown_names.push_back("shd_zret_sample");
    if (shd_zret_valid !== 1'b0 && $isunknown(shd_zret_data)) unknown_names.push_back("shd_zret_data");
    if (with_l2) begin
      if ($isunknown(l2_awvalid)) unknown_names.push_back("l2_awvalid");
      if ($isunknown(l2_awaddr)) unknown_names.push_back("l2_awaddr");
      if ($isunknown(l2_wvalid)) unknown_names.push_back("l2_wvalid");
      if (l2_wvalid !== 1'b0 && $isunknown(l2_wdata)) unknown_names.push_back("l2_wdata");
      if ($isunknown(l2_wstrb)) unknown_names.push_back("l2_wstrb");
      if ($isunknown(l2_wlast)) unknown_names.push_back("l2_wlast");
      if ($isunknown(l2_bready)) unknown_names.push_back("l2_bready");
      if ($isunknown(l2_arvalid)) unknown_names.push_back("l2_arvalid");
      if ($isunknown(l2_araddr)) unknown_names.push_back("l2_araddr");
      if ($isunknown(l2_rready)) unknown_names.push_back("l2_rready");
    end
    if ($isunknown(ctl_awready)) unknown_names.push_back("ctl_awready");
    if ($isunknown(ctl_wready)) unknown_names.push_back("ctl_wready");
    if ($isunknown(ctl_bvalid)) unknown_names.push_back("ctl_bvalid");
    if ($isunknown(ctl_bresp)) unknown_names.push_back("ctl_bresp");
    if ($isunknown(ctl_arready)) unknown_names.push_back("ctl_arready");
    if ($isunknown(ctl_rvalid)) unknown_names.push_back("ctl_rvalid");
    if (ctl_rvalid !== 1'b0 && $isunknown(ctl_rdata)) unknown_names.push_back("ctl_rdata");
    if ($isunknown(ctl_rresp)) unknown_names.push_back("ctl_rresp");
    if ($isunknown(tex_out_valid)) unknown_names.push_back("tex_out_valid");
    if (tex_out_valid !== 1'b0 && $isunknown(tex_out_data)) unknown_names.push_back("tex_out_data");
`ifndef GATE_LEVEL
    if ($isunknown(scan_out)) unknown_names.push_back("scan_out");
`endif
    return unknown_names.size();
  endfunction

  // Outputs are sampled at the falling edge of clk, half a cycle after every register edge.
  always @(negedge clk) begin
    if (checking) begin
      checked_edges++;
      if (unknown_outputs(check_l2) != 0) begin
        errors++;
        if (errors <= 10)
          $error("reset-x: %0d ns: unknown outputs: %p", int'($realtime), unknown_names);
      end
    end
  end

  // CLOCK-GATE MODEL
  // The cell model must act as a latch that is open while the clock is low, and must pass an
  // unknown enable on as an unknown clock; otherwise a gate whose enable is never reset would
  // look clean here.
  logic probe_clk = 1'b0;
  logic probe_enable;
  logic probe_test_enable;
  logic probe_gated_clk;
  int   gate_checks = 0;

  ICGx1_ASAP7_75t_R u_gate_probe (
    .CLK  (probe_clk),
    .ENA  (probe_enable),
    .SE   (probe_test_enable),
    .GCLK (probe_gated_clk)
  );

  task automatic expect_gate(logic expected, string step);
    #0.05ns;
    gate_checks++;
    if (probe_gated_clk !== expected) begin
      errors++;
      $error("reset-x: clock-gate model: %s: GCLK is %b, expected %b", step, probe_gated_clk, expected);
    end
  endtask

  initial begin
    probe_enable = 1'bx;
    probe_test_enable = 1'b0;
    expect_gate(1'b0, "clock low, enable unknown");
    probe_clk = 1'b1;
    expect_gate(1'bx, "rising edge with unknown enable");
    probe_clk = 1'b0;
    probe_enable = 1'b1;
    expect_gate(1'b0, "clock low, enable set");
    probe_clk = 1'b1;
    expect_gate(1'b1, "rising edge, enable set");
    probe_enable = 1'b0;
    expect_gate(1'b1, "enable falls while the clock is high");
    probe_clk = 1'b0;
    expect_gate(1'b0, "falling edge");
    probe_clk = 1'b1;
    expect_gate(1'b0, "rising edge, enable clear");
    probe_enable = 1'b1;
    expect_gate(1'b0, "enable rises while the clock is high");
    probe_clk = 1'b0;
    probe_enable = 1'bx;
    probe_test_enable = 1'b1;
    #0.05ns;
    probe_clk = 1'b1;
    expect_gate(1'b1, "test enable with unknown enable");
    probe_clk = 1'b0;
    probe_enable = 1'b0;
    probe_test_enable = 1'bx;
    #0.05ns;
    probe_clk = 1'b1;
    expect_gate(1'bx, "unknown test enable");
    probe_clk = 1'b0;
    probe_test_enable = 1'b0;
    #0.05ns;
    probe_clk = 1'b1;
    expect_gate(1'b0, "enable clear again");
  end

  // SEQUENCES
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #(HALF_PERIOD / 2);
  endtask

  task automatic core_reset_alone(bit check);
    rst_n = 1'b0;
    core_cycles(SETTLE);
    checking = check;
    core_cycles(CORE_HOLD - SETTLE);
    rst_n = 1'b1;
    core_cycles(AFTER);
  endtask

  // Resets are asserted and released between edges, a quarter cycle after a rising edge of
  // both clocks. The control domain needs twice as many clk edges to show its reset.
  task automatic control_reset_alone(bit check);
    @(posedge ctrl_clk);
    #(HALF_PERIOD / 2);
    ctrl_rst_n = 1'b0;
    core_cycles(2 * SETTLE);
    checking = check;
    core_cycles(CORE_HOLD - 2 * SETTLE);
    @(posedge ctrl_clk);
    #(HALF_PERIOD / 2);
    ctrl_rst_n = 1'b1;
    core_cycles(AFTER);
  endtask

  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "power_up";

    // Nothing has been reset yet, so the outputs must start unknown; a start at 0 would make
    // the check pass whatever the design does.
    #(HALF_PERIOD / 2);
    unknown_at_start = unknown_outputs(1'b1);
`ifndef GATE_LEVEL
    if (!$isunknown(dut.u_tile_store.g_buffer[0].g_bank[0].u_ram.u_ram.mem[0])) begin
      errors++;
      $error("reset-x: the tile memory did not start unknown");
    end
`endif

    case (scenario)
      // Every reset from power-up, then the core and the control reset each alone from a known
      // state. The L2 reset lies inside the core reset, as the integration requires.
      "power_up": begin
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        l2_rst_n = 1'b0;
        core_cycles(2 * SETTLE);
        checking = 1'b1;
        core_cycles(CORE_HOLD - 2 * SETTLE);
        @(posedge ctrl_clk);
        #(HALF_PERIOD / 2);
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        l2_rst_n = 1'b1;
        core_cycles(AFTER);
        core_reset_alone(1'b1);
        control_reset_alone(1'b1);
      end

      // The control domain is reset first, with the core left unknown, then the core alone.
      "core_alone": begin
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        l2_rst_n = 1'b1;
        check_l2 = 1'b0;
        control_reset_alone(1'b0);
        core_cycles(8);
        core_reset_alone(1'b1);
      end

      // The core is reset first, with the control domain left unknown, then the control alone.
      "control_alone": begin
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        l2_rst_n = 1'b1;
        check_l2 = 1'b0;
        core_reset_alone(1'b0);
        core_cycles(8);
        control_reset_alone(1'b1);
      end

      default: $fatal(1, "reset-x: unknown scenario %s", scenario);
    endcase

    if (unknown_at_start == 0) begin
      errors++;
      $error("reset-x: no output was unknown before reset, so the start was not all X");
    end
    $display("reset-x: clock-gate model, %0d steps checked", gate_checks);
    $display("reset-x: scenario %s, %0d outputs unknown at start, %0d edges checked, %0d failures",
             scenario, unknown_at_start, checked_edges, errors);
    if (errors == 0)
      $display("RESET-X PASS");
    else
      $error("RESET-X FAIL");
    $finish;
  end

endmodule
