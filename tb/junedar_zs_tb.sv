module junedar_zs_tb;
  import junedar_zs_pkg::*;
  import zs_reference_pkg::*;
  import zs_bench_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic ctrl_clk;
  logic rst_n;
  logic ctrl_rst_n;
  logic l2_rst_n;
  real  period_ns;

  // RASTERIZER
  logic           rast_quad_valid;
  logic           rast_quad_ready;
  logic [1:0]     rast_quad_kind;
  logic [2:0]     rast_quad_tag;
  logic [3:0]     rast_quad_x;
  logic [3:0]     rast_quad_y;
  logic [3:0]     rast_quad_state;
  logic           rast_quad_front;
  logic [15:0]    rast_quad_coverage;
  logic [383:0]   rast_quad_depth;
  logic [11:0]    rast_quad_tile;
  logic           rast_quad_load;
  logic           rast_pass_valid;
  logic [15:0]    rast_pass_mask;
  logic [3:0]     rast_zsum_region;
  logic [15:0]    rast_zsum_near;
  logic [15:0]    rast_zsum_far;
  logic           accepted;
  rast_transfer_t accepted_transfer;

  // SHADER CORE
  logic         shd_late_valid;
  logic         shd_late_ready;
  logic [2:0]   shd_late_tag;
  logic [15:0]  shd_late_coverage;
  logic [383:0] shd_late_depth;
  logic         shd_pass_valid;
  logic [2:0]   shd_pass_tag;
  logic [15:0]  shd_pass_mask;
  logic         shd_zread_valid;
  logic         shd_zread_ready;
  logic [2:0]   shd_zread_tag;
  logic [1:0]   shd_zread_sample;
  logic         shd_zret_valid;
  logic [2:0]   shd_zret_tag;
  logic [1:0]   shd_zret_sample;
  logic [127:0] shd_zret_data;

  // L2
  logic         l2_awvalid;
  logic         l2_awready;
  logic [39:0]  l2_awaddr;
  logic         l2_wvalid;
  logic         l2_wready;
  logic [127:0] l2_wdata;
  logic [15:0]  l2_wstrb;
  logic         l2_wlast;
  logic         l2_bvalid;
  logic         l2_bready;
  logic [1:0]   l2_bresp;
  logic         l2_arvalid;
  logic         l2_arready;
  logic [39:0]  l2_araddr;
  logic         l2_rvalid;
  logic         l2_rready;
  logic [127:0] l2_rdata;
  logic [1:0]   l2_rresp;
  logic         l2_rlast;

  // CONTROL
  logic         ctl_awvalid;
  logic         ctl_awready;
  logic [11:0]  ctl_awaddr;
  logic         ctl_wvalid;
  logic         ctl_wready;
  logic [31:0]  ctl_wdata;
  logic [3:0]   ctl_wstrb;
  logic         ctl_bvalid;
  logic         ctl_bready;
  logic [1:0]   ctl_bresp;
  logic         ctl_arvalid;
  logic         ctl_arready;
  logic [11:0]  ctl_araddr;
  logic         ctl_rvalid;
  logic         ctl_rready;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;

  // PASS-THROUGH AND SCAN
  logic         tex_in_valid;
  logic [511:0] tex_in_data;
  logic         tex_out_valid;
  logic [511:0] tex_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // BENCH STATE
  string        test_name;
  int           seed;
  int           errors;
  logic [31:0]  random_state;
  longint       cycle;
  int           next_tile;

  // DESIGN
  junedar_zs dut (
    .clk                (clk),
    .ctrl_clk           (ctrl_clk),
    .rst_n              (rst_n),
    .ctrl_rst_n         (ctrl_rst_n),
    .l2_rst_n           (l2_rst_n),
    .rast_quad_valid    (rast_quad_valid),
    .rast_quad_ready    (rast_quad_ready),
    .rast_quad_kind     (rast_quad_kind),
    .rast_quad_tag      (rast_quad_tag),
    .rast_quad_x        (rast_quad_x),
    .rast_quad_y        (rast_quad_y),
    .rast_quad_state    (rast_quad_state),
    .rast_quad_front    (rast_quad_front),
    .rast_quad_coverage (rast_quad_coverage),
    .rast_quad_depth    (rast_quad_depth),
    .rast_quad_tile     (rast_quad_tile),
    .rast_quad_load     (rast_quad_load),
    .rast_pass_valid    (rast_pass_valid),
    .rast_pass_mask     (rast_pass_mask),
    .rast_zsum_region   (rast_zsum_region),
    .rast_zsum_near     (rast_zsum_near),
    .rast_zsum_far      (rast_zsum_far),
    .shd_late_valid     (shd_late_valid),
    .shd_late_ready     (shd_late_ready),
    .shd_late_tag       (shd_late_tag),
    .shd_late_coverage  (shd_late_coverage),
    .shd_late_depth     (shd_late_depth),
    .shd_pass_valid     (shd_pass_valid),
    .shd_pass_tag       (shd_pass_tag),
    .shd_pass_mask      (shd_pass_mask),
    .shd_zread_valid    (shd_zread_valid),
    .shd_zread_ready    (shd_zread_ready),
    .shd_zread_tag      (shd_zread_tag),
    .shd_zread_sample   (shd_zread_sample),
    .shd_zret_valid     (shd_zret_valid),
    .shd_zret_tag       (shd_zret_tag),
    .shd_zret_sample    (shd_zret_sample),
    .shd_zret_data      (shd_zret_data),
    .l2_awvalid         (l2_awvalid),
    .l2_awready         (l2_awready),
    .l2_awaddr          (l2_awaddr),
    .l2_wvalid          (l2_wvalid),
    .l2_wready          (l2_wready),
    .l2_wdata           (l2_wdata),
    .l2_wstrb           (l2_wstrb),
    .l2_wlast           (l2_wlast),
    .l2_bvalid          (l2_bvalid),
    .l2_bready          (l2_bready),
    .l2_bresp           (l2_bresp),
    .l2_arvalid         (l2_arvalid),
    .l2_arready         (l2_arready),
    .l2_araddr          (l2_araddr),
    .l2_rvalid          (l2_rvalid),
    .l2_rready          (l2_rready),
    .l2_rdata           (l2_rdata),
    .l2_rresp           (l2_rresp),
    .l2_rlast           (l2_rlast),
    .ctl_awvalid        (ctl_awvalid),
    .ctl_awready        (ctl_awready),
    .ctl_awaddr         (ctl_awaddr),
    .ctl_wvalid         (ctl_wvalid),
    .ctl_wready         (ctl_wready),
    .ctl_wdata          (ctl_wdata),
    .ctl_wstrb          (ctl_wstrb),
    .ctl_bvalid         (ctl_bvalid),
    .ctl_bready         (ctl_bready),
    .ctl_bresp          (ctl_bresp),
    .ctl_arvalid        (ctl_arvalid),
    .ctl_arready        (ctl_arready),
    .ctl_araddr         (ctl_araddr),
    .ctl_rvalid         (ctl_rvalid),
    .ctl_rready         (ctl_rready),
    .ctl_rdata          (ctl_rdata),
    .ctl_rresp          (ctl_rresp),
    .tex_in_valid       (tex_in_valid),
    .tex_in_data        (tex_in_data),
    .tex_out_valid      (tex_out_valid),
    .tex_out_data       (tex_out_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // BENCH COMPONENTS
  zs_rasterizer_driver u_rasterizer (
    .clk               (clk),
    .rst_n             (rst_n),
    .ctrl_rst_n        (ctrl_rst_n),
    .quad_valid        (rast_quad_valid),
    .quad_ready        (rast_quad_ready),
    .quad_kind         (rast_quad_kind),
    .quad_tag          (rast_quad_tag),
    .quad_x            (rast_quad_x),
    .quad_y            (rast_quad_y),
    .quad_state        (rast_quad_state),
    .quad_front        (rast_quad_front),
    .quad_coverage     (rast_quad_coverage),
    .quad_depth        (rast_quad_depth),
    .quad_tile         (rast_quad_tile),
    .quad_load         (rast_quad_load),
    .accepted          (accepted),
    .accepted_transfer (accepted_transfer)
  );

  zs_shader_model u_shader (
    .clk               (clk),
    .rst_n             (rst_n),
    .ctrl_rst_n        (ctrl_rst_n),
    .accepted          (accepted),
    .accepted_transfer (accepted_transfer),
    .pass_valid        (shd_pass_valid),
    .pass_tag          (shd_pass_tag),
    .late_valid        (shd_late_valid),
    .late_ready        (shd_late_ready),
    .late_tag          (shd_late_tag),
    .late_coverage     (shd_late_coverage),
    .late_depth        (shd_late_depth),
    .zread_valid       (shd_zread_valid),
    .zread_ready       (shd_zread_ready),
    .zread_tag         (shd_zread_tag),
    .zread_sample      (shd_zread_sample),
    .zret_valid        (shd_zret_valid),
    .zret_tag          (shd_zret_tag),
    .zret_sample       (shd_zret_sample)
  );

  zs_l2_memory u_l2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .l2_rst_n (l2_rst_n),
    .awvalid  (l2_awvalid),
    .awready  (l2_awready),
    .awaddr   (l2_awaddr),
    .wvalid   (l2_wvalid),
    .wready   (l2_wready),
    .wdata    (l2_wdata),
    .wstrb    (l2_wstrb),
    .wlast    (l2_wlast),
    .bvalid   (l2_bvalid),
    .bready   (l2_bready),
    .bresp    (l2_bresp),
    .arvalid  (l2_arvalid),
    .arready  (l2_arready),
    .araddr   (l2_araddr),
    .rvalid   (l2_rvalid),
    .rready   (l2_rready),
    .rdata    (l2_rdata),
    .rresp    (l2_rresp),
    .rlast    (l2_rlast)
  );

  zs_control_master u_control (
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .awvalid  (ctl_awvalid),
    .awready  (ctl_awready),
    .awaddr   (ctl_awaddr),
    .wvalid   (ctl_wvalid),
    .wready   (ctl_wready),
    .wdata    (ctl_wdata),
    .wstrb    (ctl_wstrb),
    .bvalid   (ctl_bvalid),
    .bready   (ctl_bready),
    .bresp    (ctl_bresp),
    .arvalid  (ctl_arvalid),
    .arready  (ctl_arready),
    .araddr   (ctl_araddr),
    .rvalid   (ctl_rvalid),
    .rready   (ctl_rready),
    .rdata    (ctl_rdata),
    .rresp    (ctl_rresp)
  );

  zs_scoreboard u_scoreboard (
    .clk                (clk),
    .ctrl_clk           (ctrl_clk),
    .rst_n              (rst_n),
    .ctrl_rst_n         (ctrl_rst_n),
    .l2_rst_n           (l2_rst_n),
    .rast_quad_valid    (rast_quad_valid),
    .rast_quad_ready    (rast_quad_ready),
    .rast_quad_kind     (rast_quad_kind),
    .rast_quad_tag      (rast_quad_tag),
    .rast_quad_x        (rast_quad_x),
    .rast_quad_y        (rast_quad_y),
    .rast_quad_state    (rast_quad_state),
    .rast_quad_front    (rast_quad_front),
    .rast_quad_coverage (rast_quad_coverage),
    .rast_quad_depth    (rast_quad_depth),
    .rast_quad_tile     (rast_quad_tile),
    .rast_quad_load     (rast_quad_load),
    .rast_pass_valid    (rast_pass_valid),
    .rast_pass_mask     (rast_pass_mask),
    .rast_zsum_region   (rast_zsum_region),
    .rast_zsum_near     (rast_zsum_near),
    .rast_zsum_far      (rast_zsum_far),
    .shd_late_valid     (shd_late_valid),
    .shd_late_ready     (shd_late_ready),
    .shd_late_tag       (shd_late_tag),
    .shd_late_coverage  (shd_late_coverage),
    .shd_late_depth     (shd_late_depth),
    .shd_pass_valid     (shd_pass_valid),
    .shd_pass_tag       (shd_pass_tag),
    .shd_pass_mask      (shd_pass_mask),
    .shd_zread_valid    (shd_zread_valid),
    .shd_zread_ready    (shd_zread_ready),
    .shd_zread_tag      (shd_zread_tag),
    .shd_zread_sample   (shd_zread_sample),
    .shd_zret_valid     (shd_zret_valid),
    .shd_zret_tag       (shd_zret_tag),
    .shd_zret_sample    (shd_zret_sample),
    .shd_zret_data      (shd_zret_data),
    .l2_awvalid         (l2_awvalid),
    .l2_awready         (l2_awready),
    .l2_awaddr          (l2_awaddr),
    .l2_wvalid          (l2_wvalid),
    .l2_wready          (l2_wready),
    .l2_wdata           (l2_wdata),
    .l2_wstrb           (l2_wstrb),
    .l2_wlast           (l2_wlast),
    .l2_bvalid          (l2_bvalid),
    .l2_bready          (l2_bready),
    .l2_bresp           (l2_bresp),
    .l2_arvalid         (l2_arvalid),
    .l2_arready         (l2_arready),
    .l2_araddr          (l2_araddr),
    .l2_rvalid          (l2_rvalid),
    .l2_rready          (l2_rready),
    .l2_rlast           (l2_rlast),
    .l2_rresp           (l2_rresp),
    .ctl_awvalid        (ctl_awvalid),
    .ctl_awready        (ctl_awready),
    .ctl_awaddr         (ctl_awaddr),
    .ctl_wvalid         (ctl_wvalid),
    .ctl_wready         (ctl_wready),
    .ctl_wdata          (ctl_wdata),
    .ctl_wstrb          (ctl_wstrb),
    .ctl_bvalid         (ctl_bvalid),
    .ctl_bready         (ctl_bready),
    .ctl_bresp          (ctl_bresp),
    .ctl_arvalid        (ctl_arvalid),
    .ctl_arready        (ctl_arready),
    .ctl_araddr         (ctl_araddr),
    .ctl_rvalid         (ctl_rvalid),
    .ctl_rready         (ctl_rready),
    .ctl_rdata          (ctl_rdata),
    .ctl_rresp          (ctl_rresp),
    .tex_in_valid       (tex_in_valid),
    .tex_in_data        (tex_in_data),
    .tex_out_valid      (tex_out_valid),
    .tex_out_data       (tex_out_data)
  );

  // CLOCKS: ctrl_clk toggles on every rising edge of clk, so both of its edges meet a clk rising edge
  initial begin
    clk = 0;
    ctrl_clk = 0;
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle++;

  // WATCHDOG
  event give_up;
  event start;

  initial begin
    fork
      #(period_ns * 400000.0);
      @(give_up);
    join_any
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // HELPERS
  function void fail(string what);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, what);
    $error("%s", what);
  endfunction

  function logic [31:0] random32();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function logic [383:0] random_depths(logic [23:0] low, logic [23:0] high);
    return depths_between(random32(), low, high);
  endfunction

  // REGISTER ACCESS
  task automatic register_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int ticket;
    ticket = u_control.post(0, addr, data, strobe, 0);
    while (u_control.completed < ticket)
      @(posedge clk);
  endtask

  task automatic register_write_data_first(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    int ticket;
    ticket = u_control.post(0, addr, data, strobe, 1);
    while (u_control.completed < ticket)
      @(posedge clk);
  endtask

  task automatic register_read(logic [11:0] addr, output logic [31:0] data);
    int ticket;
    ticket = u_control.post(1, addr, 32'h0, 4'h0, 0);
    while (u_control.completed < ticket)
      @(posedge clk);
    data = u_control.read_data;
  endtask

  function logic [31:0] state_a(bit depth_test, bit depth_write, logic [2:0] depth_func, bit stencil_test,
                                logic [2:0] stencil_func, logic [7:0] reference, logic [7:0] read_mask);
    return {read_mask, reference, 7'h00, stencil_func, stencil_test, depth_func, depth_write, depth_test};
  endfunction

  function logic [31:0] state_b(logic [7:0] write_mask, logic [2:0] front_fail, logic [2:0] front_depth_fail,
                                logic [2:0] front_pass, logic [2:0] back_fail, logic [2:0] back_depth_fail,
                                logic [2:0] back_pass);
    return {6'h00, back_pass, back_depth_fail, back_fail, front_pass, front_depth_fail, front_fail, write_mask};
  endfunction

  task automatic set_state(int index, logic [31:0] word_a, logic [31:0] word_b);
    register_write(REG_STATE_BASE + 12'(8 * index), word_a);
    register_write(REG_STATE_BASE + 12'(8 * index + 4), word_b);
  endtask

  task automatic configure(logic [1:0] samples, bit d16, logic [1:0] end_op, logic [1:0] resolve_select,
                           logic [31:0] clear, logic [39:0] depth_base, logic [39:0] resolve_base);
    register_write(REG_PASS_CONFIG, {18'h0, resolve_select, 2'b00, end_op, 3'b000, d16, 2'b00, samples});
    register_write(REG_CLEAR_VALUE, clear);
    register_write(REG_DEPTH_BASE_LO, depth_base[31:0]);
    register_write(REG_DEPTH_BASE_HI, {24'h0, depth_base[39:32]});
    register_write(REG_RESOLVE_BASE_LO, resolve_base[31:0]);
    register_write(REG_RESOLVE_BASE_HI, {24'h0, resolve_base[39:32]});
  endtask

  // A few state entries that the directed runs share.
  localparam int STATE_LESS    = 0;
  localparam int STATE_STENCIL = 1;
  localparam int STATE_GREATER = 2;
  localparam int STATE_EQUAL   = 3;
  localparam int STATE_ALWAYS  = 4;
  localparam int STATE_OFF     = 5;

  task automatic standard_states();
    set_state(STATE_LESS, state_a(1, 1, CMP_LESS, 0, CMP_ALWAYS, 8'h00, 8'hFF), 32'h0);
    set_state(STATE_STENCIL, state_a(1, 1, CMP_LESS_EQUAL, 1, CMP_NOT_EQUAL, 8'h5A, 8'hF3),
              state_b(8'h7E, OP_INVERT, OP_DECR_WRAP, OP_INCR_SAT, OP_ZERO, OP_INCR_WRAP, OP_REPLACE));
    set_state(STATE_GREATER, state_a(1, 1, CMP_GREATER, 1, CMP_ALWAYS, 8'h11, 8'hFF),
              state_b(8'hFF, OP_KEEP, OP_DECR_SAT, OP_INCR_WRAP, OP_KEEP, OP_INVERT, OP_DECR_WRAP));
    set_state(STATE_EQUAL, state_a(1, 0, CMP_EQUAL, 1, CMP_LESS, 8'h80, 8'hC0),
              state_b(8'hFF, OP_REPLACE, OP_ZERO, OP_INCR_WRAP, OP_REPLACE, OP_ZERO, OP_DECR_WRAP));
    set_state(STATE_ALWAYS, state_a(1, 1, CMP_ALWAYS, 1, CMP_ALWAYS, 8'hA5, 8'hFF),
              state_b(8'hFF, OP_KEEP, OP_KEEP, OP_REPLACE, OP_KEEP, OP_KEEP, OP_REPLACE));
    set_state(STATE_OFF, 32'h0, 32'h0);
  endtask

  // RASTERIZER TRANSFERS
  function void early(int x, int y, int state, bit front, logic [15:0] coverage, logic [383:0] depth, int gap = 0);
    u_rasterizer.push(make_transfer(KIND_EARLY, x, y, state, front, coverage, depth, gap));
  endfunction

  function void late(int x, int y, int state, bit front, logic [15:0] coverage, bit zread, int sample,
                     int zread_delay, int late_delay, logic [15:0] late_coverage, logic [383:0] depth,
                     int gap = 0);
    u_rasterizer.push(make_late(x, y, state, front, coverage, zread, sample, zread_delay, late_delay, late_coverage,
                                depth, gap));
  endfunction

  function void prepare(int tile, bit load, int gap = 0);
    u_rasterizer.push(make_prepare(tile, load, gap));
  endfunction

  function void tile_end(int gap = 0);
    u_rasterizer.push(make_transfer(KIND_END, 0, 0, 0, 1, '0, '0, gap));
  endfunction

  // WAITING
  function bit all_quiet();
    return u_rasterizer.pending() == 0 && u_shader.pending() == 0 && u_scoreboard.idle() && u_l2.idle()
        && u_scoreboard.expected_reads_done();
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 60000);
    int          waited;
    logic [31:0] status;
    waited = 0;
    while (!all_quiet()) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("nothing moved to an end in %0d cycles (rasterizer %0d, shader %0d, model idle %0d, l2 idle %0d)",
                       limit, u_rasterizer.pending(), u_shader.pending(), u_scoreboard.idle(), u_l2.idle()));
        register_read(REG_STATUS, status);
        $display("bench: STATUS %h", status);
        -> give_up;
      end
    end
    wait_cycles(8);
    settle_cut_stores();
  endtask

  // Once L2 is quiet, a store that a reset cut holds old or new data in each beat, and the model takes it.
  function void settle_cut_stores();
    foreach (u_scoreboard.model.uncertain_new[a])
      u_scoreboard.settle_uncertain(a, u_l2.read_word(a));
    u_scoreboard.model.uncertain_new.delete();
    u_scoreboard.model.uncertain_prior.delete();
    u_scoreboard.dropped_by_l2_reset.delete();
  endfunction

  // Everything that tile ends stored is in L2.
  function void check_l2_contents();
    int wrong;
    wrong = 0;
    foreach (u_scoreboard.model.l2[a])
      if (u_l2.read_word(a) !== u_scoreboard.model.l2[a]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("L2 at %h holds %h, expected %h", a, u_l2.read_word(a), u_scoreboard.model.l2[a]));
      end
    foreach (u_l2.memory[a])
      if (!u_scoreboard.model.l2.exists(a) && u_l2.memory[a] !== l2_initial(a)) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("L2 at %h holds %h, which no tile end stored", a, u_l2.memory[a]));
      end
    if (wrong > 4)
      fail($sformatf("%0d L2 beats differ from the model", wrong));
  endfunction

  // STATUS once everything is quiet: engine idle, intake idle, render buffer and ready buffers as the model has them.
  task automatic check_status();
    logic [31:0] status;
    logic [31:0] expected;
    int          tries;
    tries = 0;
    do begin
      register_read(REG_STATUS, status);
      tries++;
    end while (status[STATUS_ENGINE_BUSY] && tries < 40);
    expected = 0;
    expected[STATUS_INTAKE_IDLE] = 1;
    expected[STATUS_RENDER_BUFFER] = u_scoreboard.model.render_buffer;
    expected[STATUS_BUFFER0_READY] = u_scoreboard.model.buffer_config[0].holds_tile;
    expected[STATUS_BUFFER0_READY + 1] = u_scoreboard.model.buffer_config[1].holds_tile;
    if (status !== expected)
      fail($sformatf("STATUS %h, expected %h", status, expected));
    for (int b = 0; b < 2; b++)
      if (status[STATUS_BUFFER0_READY + b] === 1'b1)
        u_scoreboard.model.mark_ready(b);
  endtask

  task automatic check_summary_all();
    region_pinned = 1;
    for (int region = 0; region < REGIONS; region++) begin
      @(negedge clk);
      rast_zsum_region = 4'(region);
      wait_cycles(4);
      u_scoreboard.check_summary(region, rast_zsum_near, rast_zsum_far);
    end
    region_pinned = 0;
  endtask

  // SUMMARY LOOKUPS: a region in every cycle, compared with the model at every edge
  bit          region_pinned;
  logic [31:0] region_random;

  always @(negedge clk) begin
    region_random = next_random(region_random);
    if (!region_pinned)
      rast_zsum_region = 4'(region_random);
  end

  task automatic check_error(logic [1:0] expected);
    logic [31:0] value;
    register_read(REG_ERROR, value);
    if (value !== {30'h0, expected})
      fail($sformatf("ERROR %h, expected %h", value, expected));
  endtask

  task automatic quiet_checks();
    wait_quiet();
    check_status();
    check_summary_all();
  endtask

  task automatic finish_run();
    int total;
    wait_cycles(20);
    check_l2_contents();
    total = errors + u_scoreboard.errors + u_l2.errors;
    if (u_scoreboard.model.expected_write.size() != 0)
      $display("BENCH FAIL: %0d L2 beats owed by tile ends were never written", u_scoreboard.model.expected_write.size());
    $display("bench: %0d rasterizer transfers, %0d early results, %0d late tests, %0d late results, %0d depth reads, %0d returns",
             u_scoreboard.quads_accepted, u_scoreboard.early_results, u_scoreboard.late_tests,
             u_scoreboard.late_results, u_scoreboard.zreads, u_scoreboard.zread_results);
    $display("bench: %0d L2 beats written (%0d with WSTRB 0), %0d read, %0d register writes, %0d register reads, %0d tiles ended",
             u_l2.beats_written, u_scoreboard.zero_strobe_beats, u_l2.beats_read, u_scoreboard.register_writes,
             u_scoreboard.register_reads, u_scoreboard.model.tiles_ended);
    $display("bench: %0d summary lookups compared, %0d wrong", u_scoreboard.summary_checks,
             u_scoreboard.summary_mismatches);
    $display("bench: %0d cycles, tex_out compared in %0d, %0d wrong", cycle, u_scoreboard.tex_checks,
             u_scoreboard.tex_mismatches);
    if (total == 0 && u_scoreboard.model.expected_write.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // RESETS
  // Resets and other levels that a test procedure drives change at a falling edge of clk, away from every
  // edge at which the design or the bench samples them.
  task automatic power_on_reset(int cycles);
    @(negedge clk);
    rst_n = 0;
    ctrl_rst_n = 0;
    l2_rst_n = 0;
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1;
    ctrl_rst_n = 1;
    l2_rst_n = 1;
    wait_cycles(6);
  endtask

  // Core and control resets together; L2 and the L2 port stay out of them.
  task automatic reset_both(int cycles = 8);
    @(negedge clk);
    rst_n = 0;
    ctrl_rst_n = 0;
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1;
    ctrl_rst_n = 1;
    wait_cycles(6);
  endtask

  // The first tile of a pass: a prepare into buffer 1, then the end that makes it the render buffer.
  task automatic start_pass(int tile, bit load);
    prepare(tile, load);
    tile_end();
  endtask

  function int new_tile();
    next_tile++;
    return next_tile;
  endfunction

  // THROUGHPUT MONITOR
  longint early_first_cycle;
  longint early_last_cycle;
  longint window_quads;
  bit     window_open;
  longint end_cycle;
  longint last_quad_cycle;
  int     largest_tile_gap;
  bit     measuring_gaps;

  always @(posedge clk) begin
    if (rast_quad_valid && rast_quad_ready && rst_n) begin
      if (rast_quad_kind == KIND_EARLY) begin
        if (window_open) begin
          if (window_quads == 0)
            early_first_cycle = cycle;
          early_last_cycle = cycle;
          window_quads++;
        end
        if (measuring_gaps && end_cycle > last_quad_cycle && cycle - last_quad_cycle > longint'(largest_tile_gap))
          largest_tile_gap = int'(cycle - last_quad_cycle);
        last_quad_cycle = cycle;
      end
      if (rast_quad_kind == KIND_END)
        end_cycle = cycle;
    end
  end

  // LATENCY MONITOR: the edge that loads the result register, counted from the accepting edge
  longint early_accept_cycles [$];
  longint zread_accept_cycles [8][4];
  int     last_pass_latency;
  int     pass_latency;
  int     zread_latency;

  always @(posedge clk) begin
    if (rast_pass_valid === 1'b1 && early_accept_cycles.size() != 0) begin
      longint accepted_at;
      accepted_at = early_accept_cycles.pop_front();
      last_pass_latency = int'(cycle - 1 - accepted_at);
      if (last_pass_latency > pass_latency)
        pass_latency = last_pass_latency;
    end
    if (shd_zret_valid === 1'b1 && !$isunknown(shd_zret_sample)
        && int'(cycle - 1 - zread_accept_cycles[shd_zret_tag][shd_zret_sample]) > zread_latency)
      zread_latency = int'(cycle - 1 - zread_accept_cycles[shd_zret_tag][shd_zret_sample]);
    if (rast_quad_valid && rast_quad_ready && rast_quad_kind == KIND_EARLY && rst_n)
      early_accept_cycles.push_back(cycle);
    if (shd_zread_valid && shd_zread_ready && rst_n)
      zread_accept_cycles[shd_zread_tag][shd_zread_sample] = cycle;
    if (!rst_n)
      early_accept_cycles.delete();
  end

  // TEXTURE TRAFFIC
  bit texture_on;
  int texture_percent;

  logic [31:0] texture_random;

  always @(posedge clk) begin
    texture_random = next_random(texture_random);
    if (texture_on && texture_random % 100 < 32'(texture_percent)) begin
      tex_in_valid <= 1;
      tex_in_data <= {16{texture_random}} ^ {cycle, cycle, cycle, cycle, cycle, cycle, cycle, cycle};
    end else begin
      tex_in_valid <= 0;
      tex_in_data <= {16{texture_random ^ 32'h5A5A_5A5A}} ^ {8{~cycle}};
    end
  end

  // WORKLOAD: sustained early tests with no same-pixel hazard, clear and flush, one long-open reservation
  task automatic test_workload();
    int    tiles;
    int    layers;
    real   ratio;
    longint quad_cycles;
    tiles = 4;
    layers = 3;
    standard_states();
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h00FF_FFFF, 40'h01_0000_0000, 40'h02_0000_0000);
    texture_on = 1;
    start_pass(new_tile(), 0);
    prepare(new_tile(), 0);
    for (int k = 0; k < tiles; k++) begin
      for (int layer = 0; layer < layers; layer++) begin
        // One reservation stays open for a long shader round trip beside the early stream
        if (k == 0 && layer == 1)
          late(15, 15, STATE_LESS, 1, 16'hF000, 0, 0, 0, 600, 16'hF000, flat_depths(24'h000100));
        for (int q = 0; q < 256; q++)
          early(q % 16, q / 16, (layer == 1) ? STATE_STENCIL : STATE_LESS, 1,
                (k == 0 && layer != 0 && q == 255) ? 16'h0FFF : 16'hFFFF,
                random_depths(24'hC00000 - 24'(layer) * 24'h300000, 24'hFFFFFF - 24'(layer) * 24'h300000));
      end
      tile_end();
      if (k < tiles - 1)
        prepare(new_tile(), 0);
    end
    while (u_scoreboard.early_results < 64) @(posedge clk);
    window_quads = 0;
    window_open = 1;
    while (u_rasterizer.pending() != 0) @(posedge clk);
    window_open = 0;
    quiet_checks();
    texture_on = 0;
    quad_cycles = early_last_cycle - early_first_cycle + 32 / LANES;
    ratio = real'(quad_cycles) * LANES / (32.0 * window_quads);
    $display("FIGURE quads %0d", window_quads);
    $display("FIGURE quad_cycles %0d", quad_cycles);
    $display("FIGURE lanes %0d", LANES);
    if (ratio > 1.02 || ratio < 0.95)
      fail($sformatf("%0d quads took %0d cycles, %0.3f of one per %0d cycles", window_quads, quad_cycles, ratio,
                     32 / LANES));
  endtask

  // LATENCY: one transfer at a time, no contention, an L2 that never stalls
  task automatic test_latency();
    standard_states();
    configure(SAMPLES_4, 0, END_DISCARD, RESOLVE_SAMPLE0, 32'h0080_0000, 40'h0, 40'h0);
    start_pass(new_tile(), 0);
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      early(random_range(0, 15), random_range(0, 15), i % 5, i % 2, 16'hFFFF, random_depths(24'h0, 24'hFFFFFF));
      wait_quiet();
    end
    for (int i = 0; i < 6; i++) begin
      late(random_range(0, 15), random_range(0, 15), i % 5, 1, 16'hFFFF, 1, i % 4, 6, 6, 16'hFFFF,
           random_depths(24'h0, 24'hFFFFFF));
      wait_quiet();
    end
    $display("FIGURE pass_latency_cycles %0d", pass_latency);
    $display("FIGURE zread_latency_cycles %0d", zread_latency);
    if (pass_latency > 8 || pass_latency == 0)
      fail($sformatf("early pass latency %0d edges, limit 8", pass_latency));
    if (zread_latency > 7 || zread_latency == 0)
      fail($sformatf("depth read latency %0d edges, limit 7", zread_latency));
    tile_end();
    wait_quiet();
  endtask

  // ORDERING: same-pixel hazards among early tests, late tests and depth reads
  task automatic test_ordering();
    longint results_before;
    longint span;
    standard_states();
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h3380_0000, 40'h03_0000_0000, 40'h0);
    murphi_cases();

    // Chain of early tests on one position
    for (int i = 0; i < 12; i++)
      early(2, 2, i % 5, i % 2, random32() | 16'h0001, random_depths(24'h700000, 24'h900000));
    wait_quiet();

    // Early tests behind an open reservation on their pixel, and one beside it
    late(1, 1, STATE_GREATER, 1, 16'hFFFF, 0, 0, 0, 80, 16'hFFFF, random_depths(24'h7F0000, 24'h810000));
    early(1, 1, STATE_LESS, 1, 16'h000F, random_depths(24'h7F0000, 24'h810000));
    early(3, 1, STATE_LESS, 1, 16'hFFFF, random_depths(24'h7F0000, 24'h810000));
    early(1, 1, STATE_STENCIL, 0, 16'hFFFF, random_depths(24'h7F0000, 24'h810000));
    wait_quiet();

    // Depth reads of three reservations on one pixel arrive in reverse order
    late(3, 3, STATE_LESS, 1, 16'h000F, 1, 0, 60, 10, 16'hFFFF, random_depths(24'h600000, 24'h900000));
    late(3, 3, STATE_GREATER, 1, 16'h000F, 1, 1, 40, 10, 16'hFFFF, random_depths(24'h600000, 24'h900000));
    late(3, 3, STATE_STENCIL, 0, 16'h000F, 1, 2, 20, 10, 16'hFFFF, random_depths(24'h600000, 24'h900000));
    wait_quiet();

    // Blocked late tests and reads beside a hazard-free early stream
    late(5, 5, STATE_LESS, 1, 16'hFFFF, 0, 0, 0, 300, 16'hFFFF, random_depths(24'h500000, 24'h900000));
    late(5, 5, STATE_GREATER, 1, 16'hFFFF, 0, 0, 0, 5, 16'hFFFF, random_depths(24'h500000, 24'h900000));
    late(5, 5, STATE_STENCIL, 0, 16'hFFFF, 1, 3, 2, 5, 16'hFFFF, random_depths(24'h500000, 24'h900000));
    while (u_rasterizer.pending() != 0) @(posedge clk);
    window_quads = 0;
    window_open = 1;
    for (int i = 0; i < 100; i++)
      early(i % 16, 8 + (i / 16) % 8, STATE_LESS, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
    while (u_rasterizer.pending() != 0) @(posedge clk);
    window_open = 0;
    span = early_last_cycle - early_first_cycle;
    if (span > 2 * (window_quads - 1) + 4)
      fail($sformatf("%0d early tests beside blocked late tests took %0d cycles", window_quads, span));
    wait_quiet();

    // A depth read across a tile end: the slot keeps the ended buffer until its late test
    late(7, 7, STATE_LESS, 1, 16'hFFFF, 1, 1, 200, 20, 16'hFFFF, random_depths(24'h300000, 24'h900000));
    early(6, 7, STATE_LESS, 1, 16'hFFFF, random_depths(24'h300000, 24'h900000));
    prepare(new_tile(), 0);
    tile_end();
    for (int i = 0; i < 40; i++)
      early(7, 7, i % 5, 1, 16'hFFFF, random_depths(24'h300000, 24'h900000));
    wait_quiet();

    // Tags wrap while slot 0 is still open, so the ninth reservation waits for it
    late(9, 9, STATE_LESS, 1, 16'hFFFF, 0, 0, 0, 150, 16'hFFFF, random_depths(24'h300000, 24'h900000));
    for (int i = 0; i < 10; i++)
      late(10 + i % 6, 10, i % 5, 1, 16'hFFFF, i % 2, i % 4, 3, 3 + i, 16'hFFFF,
           random_depths(24'h300000, 24'h900000));
    early(9, 9, STATE_LESS, 1, 16'hFFFF, random_depths(24'h300000, 24'h900000));
    wait_quiet();

    // Disjoint pixels beside an open reservation do not wait
    early(12, 12, STATE_ALWAYS, 1, 16'hFFFF, flat_depths(24'h400000));
    wait_quiet();
    late(12, 12, STATE_LESS, 1, 16'h000F, 0, 0, 0, 120, 16'h000F, flat_depths(24'h200000));
    early(12, 12, STATE_LESS, 1, 16'hFFF0, flat_depths(24'h300000));
    results_before = u_scoreboard.early_results;
    wait_cycles(40);
    if (u_scoreboard.early_results != results_before + 1)
      fail("an early test on other pixels waited for an open reservation of its position");
    wait_quiet();

    // Coverage only in slots above the sample count, and none at all
    early(13, 13, STATE_LESS, 1, 16'h0000, flat_depths(24'h000000));
    late(13, 13, STATE_LESS, 1, 16'hFFFF, 1, 2, 0, 4, 16'h0000, flat_depths(24'h000000));
    wait_quiet();

    check_summary_all();
    tile_end();
    wait_quiet();
    check_status();
  endtask

  // Counterexamples of the ordering models, on quad (0,0), each quad covering sample 0 of one pixel. They
  // start from reset, so that the late tags begin at 0.
  task automatic murphi_cases();
    longint span;

    // Empty tile ended during its clear: tile ends back to back while L2 takes no write address
    start_pass(new_tile(), 0);
    early(0, 0, STATE_LESS, 1, 16'h0001, flat_depths(24'h100000));
    while (u_rasterizer.pending() != 0)
      @(posedge clk);
    u_l2.hold_write_address = 1;
    for (int i = 0; i < 3; i++) begin
      prepare(new_tile(), 0);
      tile_end();
    end
    wait_cycles(300);
    u_l2.hold_write_address = 0;
    wait_quiet();

    // Shared depth-read parking: the read of tag 1 comes first and waits behind tag 0 and two early tests
    late(0, 0, STATE_LESS, 1, 16'h0010, 1, 0, 40, 30, 16'hFFFF, flat_depths(24'h200000));
    early(0, 0, STATE_LESS, 1, 16'h0010, flat_depths(24'h300000));
    early(0, 0, STATE_GREATER, 1, 16'h0010, flat_depths(24'h100000));
    late(0, 0, STATE_ALWAYS, 1, 16'h0010, 1, 0, 10, 10, 16'hFFFF, flat_depths(24'h050000));
    wait_quiet();

    // Late-first candidate rule: an early test and the late test that it blocks both complete
    early(0, 0, STATE_LESS, 1, 16'h0001, flat_depths(24'h080000));
    late(0, 0, STATE_ALWAYS, 1, 16'h0001, 0, 0, 0, 0, 16'hFFFF, flat_depths(24'h070000));
    wait_quiet();

    // and a hazard-free early stream keeps its rate while one reservation is held and another is blocked
    late(0, 0, STATE_LESS, 1, 16'h0001, 0, 0, 0, 400, 16'hFFFF, flat_depths(24'h060000));
    late(0, 0, STATE_LESS, 1, 16'h0001, 0, 0, 0, 0, 16'hFFFF, flat_depths(24'h050000));
    while (u_rasterizer.pending() != 0)
      @(posedge clk);
    window_quads = 0;
    window_open = 1;
    for (int i = 0; i < 120; i++)
      early(1 + i % 15, i / 15, STATE_LESS, 1, 16'h0010, random_depths(24'h100000, 24'hF00000));
    while (u_rasterizer.pending() != 0)
      @(posedge clk);
    window_open = 0;
    span = early_last_cycle - early_first_cycle;
    if (span > 2 * (window_quads - 1) + 4)
      fail($sformatf("%0d early tests beside a held reservation took %0d cycles", window_quads, span));
    wait_quiet();
  endtask

  // A tile's worth of random traffic on the current render buffer.
  task automatic random_quads(int count, int late_percent, int window);
    int x0;
    int y0;
    x0 = random_range(0, 12);
    y0 = random_range(0, 12);
    for (int i = 0; i < count; i++) begin
      int           x;
      int           y;
      logic [15:0]  coverage;
      logic [383:0] depth;
      if (window != 0) begin
        x = x0 + random_range(0, window - 1);
        y = y0 + random_range(0, window - 1);
      end else begin
        x = random_range(0, 15);
        y = random_range(0, 15);
      end
      coverage = chance(50) ? 16'hFFFF : 16'(random32());
      if (chance(30))
        depth = flat_depths(chance(50) ? 24'h400000 : 24'h800000);
      else
        depth = random_depths(24'h200000, 24'hD00000);
      if (chance(late_percent) && chance(25))
        u_rasterizer.push(make_reading_late(x, y, random_range(0, 15), chance(50), coverage, random_range(1, 4),
                                            8'(random32()), chance(50), random_range(0, 40), random_range(0, 80),
                                            chance(50) ? 16'hFFFF : 16'(random32()), depth,
                                            chance(20) ? random_range(1, 3) : 0));
      else if (chance(late_percent))
        late(x, y, random_range(0, 15), chance(50), coverage, chance(50), random_range(0, 3), random_range(0, 40),
             random_range(0, 80), chance(50) ? 16'hFFFF : 16'(random32()), depth, chance(20) ? random_range(1, 3) : 0);
      else
        early(x, y, random_range(0, 15), chance(50), coverage, depth, chance(10) ? random_range(1, 3) : 0);
    end
  endtask

  task automatic randomize_state(int index);
    set_state(index,
              state_a(chance(85), chance(70), 3'(random32()), chance(50), 3'(random32()), 8'(random32()),
                      chance(50) ? 8'hFF : 8'(random32())),
              state_b(chance(50) ? 8'hFF : 8'(random32()), 3'(random32()), 3'(random32()), 3'(random32()),
                      3'(random32()), 3'(random32()), 3'(random32())));
  endtask

  // Key 2000 everywhere but pixel g, whose samples set key 1020 against key 1001 at comparison c: samples 0
  // and 1, samples 2 and 3, or the pair of pairs.
  function logic [383:0] bound_depths(int g, int c);
    logic [383:0] depths;
    logic [15:0]  keys [4];
    depths = flat_depths(24'h200000);
    keys = '{16'h2000, 16'h2000, 16'h2000, 16'h2000};
    if (c == 0) begin
      keys[0] = 16'h1020;
      keys[1] = 16'h1001;
    end else if (c == 1) begin
      keys[2] = 16'h1020;
      keys[3] = 16'h1001;
    end else begin
      keys[0] = 16'h1020;
      keys[1] = 16'h1020;
      keys[2] = 16'h1001;
    end
    for (int s = 0; s < 4; s++)
      depths[24 * (4 * g + s) +: 24] = {keys[s], 8'h00};
    return depths;
  endfunction

  // TILES: load, clear, resolve, flush, discard, sample counts, D16, the gap at each tile end
  task automatic test_tiles();
    int   tile;
    int   loaded [4];
    standard_states();
    for (int i = 6; i < STATES; i++)
      randomize_state(i);

    // Resolve at sample 0, minimum and maximum
    for (int select = 0; select < 3; select++) begin
      configure(SAMPLES_4, 0, END_RESOLVE, 2'(select), {8'h3C, 24'hA00000}, 40'h04_0000_0000, 40'h05_0000_0000);
      start_pass(new_tile(), 0);
      random_quads(300, 20, 0);
      wait_quiet();
      check_summary_all();
      tile_end();
      wait_quiet();
      check_status();
      check_summary_all();
    end

    // Two disjoint-pixel quads on a freshly cleared position, then a third on an untouched pixel
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, {8'h00, 24'h800000}, 40'h04_0000_0000, 40'h05_0000_0000);
    tile = new_tile();
    start_pass(tile, 0);
    wait_quiet();
    early(4, 4, STATE_LESS, 1, 16'h000F, flat_depths(24'h400000));
    early(4, 4, STATE_LESS, 1, 16'h00F0, flat_depths(24'h300000));
    early(4, 4, STATE_LESS, 1, 16'h0F00, flat_depths(24'h900000));
    early(4, 4, STATE_LESS, 1, 16'hF000, flat_depths(24'h100000));
    late(5, 4, STATE_LESS, 1, 16'h000F, 0, 0, 0, 30, 16'hFFFF, flat_depths(24'h200000));
    early(5, 4, STATE_LESS, 1, 16'h00F0, flat_depths(24'h300000));
    late(6, 4, STATE_GREATER, 1, 16'h00F0, 1, 1, 0, 10, 16'hFFFF, flat_depths(24'h900000));
    early(6, 4, STATE_LESS, 1, 16'h000F, flat_depths(24'h100000));
    early(6, 4, STATE_LESS, 1, 16'hF000, flat_depths(24'h700000));
    wait_quiet();
    check_summary_all();
    tile_end();
    wait_quiet();

    // The flushed tile loaded back, resolved at maximum
    configure(SAMPLES_4, 0, END_RESOLVE, RESOLVE_MAX, {8'h00, 24'h800000}, 40'h04_0000_0000, 40'h05_0000_0000);
    start_pass(tile, 1);
    wait_quiet();
    check_summary_all();
    random_quads(200, 20, 4);
    wait_quiet();
    check_summary_all();
    tile_end();
    wait_quiet();

    // Bounds of loaded quads, looked up in each buffer before any test. In region r < 12 one quad holds the
    // region's nearest depth (key 1001) in the sample that one comparison of its pixel sets against key 1020,
    // which has the same upper bits, so a fault in any of the twelve comparisons moves the region's near.
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, {8'h00, 24'h200000}, 40'h04_0000_0000, 40'h05_0000_0000);
    tile = new_tile();
    start_pass(tile, 0);
    for (int r = 0; r < 12; r++)
      early(4 * (r % 4), 4 * (r / 4), STATE_ALWAYS, 1, 16'hFFFF, bound_depths(r / 3, r % 3));
    tile_end();
    wait_quiet();
    configure(SAMPLES_4, 0, END_DISCARD, RESOLVE_SAMPLE0, {8'h00, 24'h200000}, 40'h04_0000_0000, 40'h05_0000_0000);
    for (int k = 0; k < 2; k++) begin
      prepare(tile, 1);
      tile_end();
      wait_quiet();
      check_summary_all();
    end
    tile_end();
    wait_quiet();

    tiles_end_behind_last_quad();

    // A tile end right behind a quad on the first address that the engine flushes: the ended buffer goes to
    // the engine only once that quad has written back
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, {8'h00, 24'h800000}, 40'h04_0000_0000, 40'h05_0000_0000);
    for (int gap = 0; gap < 4; gap++) begin
      start_pass(new_tile(), 0);
      wait_quiet();
      early(0, 0, STATE_ALWAYS, 1, 16'hFFFF, flat_depths(24'h123456 + 24'(gap)));
      tile_end(gap);
      wait_quiet();
    end

    // A discarded tile whose last quad waited behind a late test on its pixels, with the prepare of its buffer
    // already held by the engine: the clear of the next tile must come after that quad has written back
    configure(SAMPLES_4, 0, END_DISCARD, RESOLVE_SAMPLE0, {8'h00, 24'h800000}, 40'h04_0000_0000, 40'h05_0000_0000);
    for (int k = 0; k < 3; k++) begin
      start_pass(new_tile(), 0);
      wait_quiet();
      prepare(new_tile(), 0);
      wait_quiet();
      late(k, 0, STATE_ALWAYS, 1, 16'hFFFF, 0, 0, 0, 40, 16'hFFFF, flat_depths(24'h111111));
      early(k, 0, STATE_ALWAYS, 1, 16'hFFFF, flat_depths(24'h222222 + 24'(k)));
      tile_end();
      prepare(new_tile(), 0);
      tile_end();
      wait_quiet();
      check_summary_all();
      early(k, 0, STATE_LESS, 1, 16'hFFFF, flat_depths(24'h700000));
      wait_quiet();
      tile_end();
      wait_quiet();
    end

    // Discard writes nothing
    configure(SAMPLES_4, 0, END_DISCARD, RESOLVE_SAMPLE0, 32'h0000_0000, 40'h04_0000_0000, 40'h05_0000_0000);
    start_pass(new_tile(), 0);
    random_quads(100, 20, 0);
    tile_end();
    wait_quiet();

    // 1x and 2x
    for (int samples = 0; samples < 2; samples++) begin
      configure(2'(samples), 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h55AA_1234, 40'h04_0000_0000, 40'h05_0000_0000);
      start_pass(new_tile(), 0);
      random_quads(200, 25, 4);
      wait_quiet();
      check_summary_all();
      tile_end();
      wait_quiet();
      configure(2'(samples), 0, END_RESOLVE, 2'(samples + 1), 32'h55AA_1234, 40'h04_0000_0000, 40'h05_0000_0000);
      start_pass(next_tile, 1);
      random_quads(100, 25, 4);
      wait_quiet();
      check_summary_all();
      tile_end();
      wait_quiet();
    end

    // D16, with its clear depth written with bits 7:0 at 0
    configure(SAMPLES_4, 1, END_FLUSH, RESOLVE_SAMPLE0, {8'h77, 24'hC0_0000}, 40'h04_0000_0000, 40'h05_0000_0000);
    start_pass(new_tile(), 0);
    random_quads(200, 25, 4);
    wait_quiet();
    check_summary_all();
    tile_end();
    wait_quiet();
    configure(SAMPLES_2, 1, END_RESOLVE, RESOLVE_MIN, {8'h12, 24'h9A_BC00}, 40'h04_0000_0000, 40'h05_0000_0000);
    start_pass(new_tile(), 0);
    random_quads(200, 25, 4);
    wait_quiet();
    check_summary_all();
    tile_end();
    wait_quiet();

    // Loaded tiles back to back: each load runs while the tile before renders, so a tile end costs no wait
    configure(SAMPLES_4, 0, END_RESOLVE, RESOLVE_MIN, 32'h0, 40'h04_0000_0000, 40'h05_0000_0000);
    for (int k = 0; k < 4; k++)
      loaded[k] = new_tile();
    start_pass(loaded[0], 1);
    prepare(loaded[1], 1);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 900; i++)
        early(i % 16, (i / 16) % 16, i % 5, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
      tile_end();
      if (k < 2)
        prepare(loaded[k + 2], 1);
      if (k == 0) begin
        while (u_rasterizer.pending() >= 800) @(posedge clk);
        measuring_gaps = 1;
      end
    end
    wait_quiet();
    measuring_gaps = 0;
    $display("FIGURE tile_gap_cycles %0d", largest_tile_gap);
    if (largest_tile_gap > 6)
      fail($sformatf("early tests waited %0d cycles across a tile end whose next buffer was loaded in time",
                     largest_tile_gap));
    check_status();
  endtask

  // A tile end 0 to 4 idle cycles behind its tile's last quad, which lies on quad (0,0), the first address that a
  // flush or resolve reads. The ended buffer is prepared again right behind the end, so the prepare waits in the
  // engine and its clear or load follows the end operation. The next tile in that buffer then shows pixel (0,0)
  // through four depth reads, a LESS test and the summary. The load reads back the image of the flush before it,
  // whose depths at (0,0) lie above those of the discarded quad.
  task automatic tiles_end_behind_last_quad();
    int          tile;
    int          flushed;
    logic [1:0]  end_op;
    logic [23:0] low;
    for (int gap = 0; gap < 5; gap++) begin
      for (int operation = 0; operation < 4; operation++) begin
        end_op = (operation == 0) ? END_FLUSH : ((operation == 1) ? END_RESOLVE : END_DISCARD);
        low = (operation == 0) ? 24'h200000 : 24'h080000;
        if (operation == 3)
          $display("bench: tiles, discard with a load behind it, %0d idle cycles after the last quad", gap);
        else
          $display("bench: tiles, end operation %0d with a clear behind it, %0d idle cycles after the last quad",
                   end_op, gap);
        configure(SAMPLES_4, 0, end_op, RESOLVE_MAX, {8'h3C, 24'h800000}, 40'h04_0000_0000, 40'h05_0000_0000);
        tile = new_tile();
        if (operation == 0)
          flushed = tile;
        start_pass(tile, 0);
        wait_quiet();

        // Settings of the tile that follows in the same buffer, since the ending tile has its own copy
        configure(SAMPLES_4, 0, END_DISCARD, RESOLVE_SAMPLE0, {8'hC3, 24'h600000}, 40'h04_0000_0000,
                  40'h05_0000_0000);
        for (int q = 1; q < 6; q++)
          early(q, 3 * q, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h500000, 24'h700000));
        early(0, 0, STATE_ALWAYS, 1, 16'hFFFF, random_depths(low, low + 24'h0F0000));
        tile_end(gap);
        if (operation == 3)
          prepare(flushed, 1);
        else
          prepare(new_tile(), 0);
        tile_end();

        // Pixel (0,0) of the next tile: every sample read, a late test that covers nothing, then a LESS test at
        // 0x400000, below the clear depth and above every depth of the last quads
        u_rasterizer.push(make_reading_late(0, 0, STATE_LESS, 1, 16'hFFFF, 4, {2'd3, 2'd2, 2'd1, 2'd0}, 1, 0, 2,
                                            16'h0000, flat_depths(24'h000000), 0));
        early(0, 0, STATE_LESS, 1, 16'hFFFF, flat_depths(24'h400000));
        wait_quiet();
        check_summary_all();
      end
    end
    check_status();
  endtask

  // AXI: stalls on every L2 channel, and error responses
  task automatic test_axi();
    int first;
    int second;
    standard_states();
    for (int i = 6; i < STATES; i++)
      randomize_state(i);
    u_l2.stall_percent = 40;
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h1100_0000, 40'h06_0000_0000, 40'h07_0000_0000);
    first = new_tile();
    second = new_tile();
    start_pass(first, 0);
    prepare(second, 1);
    random_quads(400, 20, 0);
    tile_end();
    random_quads(200, 20, 6);
    tile_end();
    wait_quiet();
    check_status();
    check_error(2'b00);

    // Both tiles back under stalls, resolved at maximum
    configure(SAMPLES_4, 0, END_RESOLVE, RESOLVE_MAX, 32'h1100_0000, 40'h06_0000_0000, 40'h07_0000_0000);
    start_pass(first, 1);
    random_quads(100, 20, 0);
    prepare(second, 1);
    tile_end();
    random_quads(100, 20, 0);
    wait_quiet();
    check_summary_all();
    tile_end();
    wait_quiet();
    check_error(2'b00);

    // Write error on a flush
    configure(SAMPLES_1, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h1100_0000, 40'h06_0000_0000, 40'h07_0000_0000);
    u_l2.write_error_bursts = 1;
    start_pass(new_tile(), 0);
    random_quads(30, 0, 0);
    tile_end();
    wait_quiet();
    check_error(2'b10);
    register_write(REG_ERROR, 32'h2);
    check_error(2'b00);

    // Read error on a load: the beats are used as received
    configure(SAMPLES_4, 0, END_DISCARD, RESOLVE_SAMPLE0, 32'h1100_0000, 40'h06_0000_0000, 40'h07_0000_0000);
    u_l2.read_error_bursts = 2;
    start_pass(first, 1);
    random_quads(50, 20, 0);
    wait_quiet();
    check_summary_all();
    tile_end();
    wait_quiet();
    check_error(2'b01);
    register_write(REG_ERROR, 32'h1);
    check_error(2'b00);

    // Both, cleared one at a time
    configure(SAMPLES_2, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h1100_0000, 40'h06_0000_0000, 40'h07_0000_0000);
    u_l2.read_error_bursts = 1;
    u_l2.write_error_bursts = 3;
    start_pass(second, 1);
    random_quads(50, 20, 0);
    tile_end();
    wait_quiet();
    check_error(2'b11);
    register_write(REG_ERROR, 32'h1);
    check_error(2'b10);
    register_write(REG_ERROR, 32'h2, 4'h0);
    check_error(2'b10);
    register_write(REG_ERROR, 32'h2);
    check_error(2'b00);
    u_l2.stall_percent = 0;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic control_reset(int cycles);
    @(negedge clk);
    ctrl_rst_n = 0;
    repeat (cycles) @(posedge ctrl_clk);
    @(negedge clk);
    ctrl_rst_n = 1;
  endtask

  // RESETS: each reset alone, in traffic and idle, and an access in the first cycle after each
  task automatic test_resets();
    logic [31:0] value;
    int          waited;
    longint      quads_before;
    longint      lates_before;
    longint      registers_before;
    longint      accesses_before;
    standard_states();
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h2200_0000, 40'h08_0000_0000, 40'h09_0000_0000);
    texture_on = 1;
    texture_percent = 40;

    // Core reset alone in traffic, in the middle of a write burst under L2 stalls; the next prepare waits at
    // the port and is taken at edge B+4
    u_l2.stall_percent = 30;
    start_pass(new_tile(), 0);
    prepare(new_tile(), 1);
    random_quads(250, 30, 0);
    tile_end();
    random_quads(400, 30, 0);
    waited = 0;
    while (!(u_l2.beats_written >= 22 && u_l2.beats_written % 16 == 6) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 20000)
      fail("no write burst to cut");
    @(negedge clk);
    u_rasterizer.probe_in_reset = 1;
    u_shader.probe_in_reset = 1;
    rst_n = 0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1;
    u_rasterizer.probe_in_reset = 0;
    u_shader.probe_in_reset = 0;
    quads_before = u_scoreboard.first_cycle_quads;
    start_pass(new_tile(), 0);
    random_quads(200, 30, 0);
    register_read(REG_PASS_CONFIG, value);
    register_read(REG_STATE_BASE + 12'h008, value);
    tile_end();
    wait_quiet();
    check_status();
    if (u_scoreboard.zero_strobe_beats == 0)
      fail("the write burst cut by the core reset was not completed with WSTRB 0");
    if (u_scoreboard.first_cycle_quads != quads_before + 1)
      fail("the transfer waiting at the rasterizer port was not taken at edge B+4 of the core reset");
    u_l2.stall_percent = 0;

    // Core reset alone while idle, with register accesses during it; the summary culls nothing with no tile
    accesses_before = u_scoreboard.register_accesses_in_core_reset;
    fork
      core_reset(30);
      begin
        wait_cycles(6);
        register_write(REG_CLEAR_VALUE, 32'h2211_3344);
        register_read(REG_CLEAR_VALUE, value);
        register_read(REG_STATE_BASE + 12'h00C, value);
      end
    join
    if (u_scoreboard.register_accesses_in_core_reset < accesses_before + 3)
      fail("the control ports did not work through a core reset");
    register_write(REG_CLEAR_VALUE, 32'h2200_0000);
    wait_cycles(6);
    check_summary_all();
    start_pass(new_tile(), 0);
    random_quads(100, 30, 0);
    wait_quiet();
    check_summary_all();
    check_status();

    // Control reset alone in traffic with reservations open and a flush running: the reservations keep their
    // copied state, a register write in progress is dropped, early results, a depth read and the flush go on,
    // and the rasterizer transfer and the late test that wait at their ports are taken at the clk edge of
    // ctrl_clk edge B+3
    prepare(new_tile(), 0);
    tile_end();
    while (u_rasterizer.pending() != 0) @(posedge clk);
    u_shader.hold_reads = 1;
    u_shader.hold_lates = 1;
    for (int i = 0; i < 6; i++)
      late(i, 3, (i % 2) ? STATE_GREATER : STATE_STENCIL, i % 2, 16'hFFFF, i % 2, i % 4, 0,
           (i == 0) ? 0 : 250 + 10 * i, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
    for (int i = 0; i < 40; i++)
      early(i % 16, 6 + i / 16, i % 5, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
    while (u_rasterizer.pending() > 30) @(posedge clk);
    quads_before = u_scoreboard.first_cycle_quads;
    lates_before = u_scoreboard.first_cycle_lates;
    void'(u_control.post(0, REG_CLEAR_VALUE, 32'h0BAD_0BAD, 4'hF, 0));
    fork
      control_reset(8);
      begin
        repeat (4) @(posedge ctrl_clk);
        @(negedge clk);
        u_rasterizer.probe_in_control_reset = 1;
        u_shader.probe_in_control_reset = 1;
        u_shader.hold_reads = 0;
        u_shader.hold_lates = 0;
        void'(u_control.post(1, REG_PASS_CONFIG, 32'h0, 4'h0, 0));
        repeat (3) @(posedge ctrl_clk);
        @(negedge clk);
        u_rasterizer.probe_in_control_reset = 0;
        u_shader.probe_in_control_reset = 0;
      end
    join
    register_write(REG_STATE_BASE + 12'h010, 32'h0000_0013);
    register_read(REG_STATE_BASE + 12'h010, value);
    register_read(REG_CLEAR_VALUE, value);
    if (value !== 32'h0)
      fail($sformatf("CLEAR_VALUE %h after a control reset that cut its write, expected 0", value));
    if (u_scoreboard.first_cycle_quads != quads_before + 1)
      fail("the transfer waiting at the rasterizer port was not taken at ctrl_clk edge B+3 of the control reset");
    if (u_scoreboard.first_cycle_lates != lates_before + 1)
      fail("the late test waiting at its port was not taken at ctrl_clk edge B+3 of the control reset");
    if (u_scoreboard.results_in_control_reset == 0 || u_scoreboard.zreads_in_control_reset == 0
        || u_scoreboard.l2_beats_in_control_reset == 0)
      fail("no pass mask, depth read or L2 beat went through during the control reset");
    wait_quiet();
    standard_states();
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h2200_0000, 40'h08_0000_0000, 40'h09_0000_0000);
    prepare(new_tile(), 0);
    tile_end();
    random_quads(100, 30, 0);
    tile_end();
    wait_quiet();
    check_status();

    // Control reset alone while idle, and a write that waits at the port and is taken at edge B+4
    registers_before = u_scoreboard.first_cycle_registers;
    fork
      control_reset(4);
      begin
        wait (!ctrl_rst_n);
        wait (ctrl_rst_n);
        register_write(REG_CLEAR_VALUE, 32'h1234_5678);
      end
    join
    register_read(REG_CLEAR_VALUE, value);
    register_read(REG_PASS_CONFIG, value);
    if (u_scoreboard.first_cycle_registers != registers_before + 1)
      fail("the register write waiting at the control port was not taken at edge B+4 of the control reset");

    // Core and control resets together, with L2 idle; the L2 port stays out of them
    reset_both(6);
    check_summary_all();
    standard_states();
    configure(SAMPLES_2, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h2200_0000, 40'h08_0000_0000, 40'h09_0000_0000);
    start_pass(new_tile(), 0);
    random_quads(100, 30, 0);
    tile_end();
    wait_quiet();
    check_status();
    texture_on = 0;
  endtask

  // REGISTERS: reset values, read/write, strobes, W1C, SLVERR, a state entry rewritten in traffic
  task automatic test_registers();
    logic [11:0] rw [$];
    logic [11:0] unmapped [$];
    logic [31:0] value;
    logic [1:0]  resp;
    rw = '{REG_PASS_CONFIG, REG_CLEAR_VALUE, REG_DEPTH_BASE_LO, REG_DEPTH_BASE_HI, REG_RESOLVE_BASE_LO,
           REG_RESOLVE_BASE_HI};
    for (int i = 0; i < 2 * STATES; i++)
      rw.push_back(REG_STATE_BASE + 12'(4 * i));
    unmapped = '{12'h00C, 12'h028, 12'h030, 12'h0FC, 12'h180, 12'h184, 12'h400, 12'hFFC};

    // Reset values
    register_read(REG_ID, value);
    register_read(REG_STATUS, value);
    if (value !== 32'h10)
      fail($sformatf("STATUS after reset %h, expected 00000010", value));
    check_error(2'b00);
    foreach (rw[i])
      register_read(rw[i], value);

    // Write and read back, whole words and single bytes, address then data and data then address
    foreach (rw[i]) begin
      register_write(rw[i], 32'hFFFF_FFFF);
      register_read(rw[i], value);
      register_write_data_first(rw[i], random32(), 4'(random32()));
      register_read(rw[i], value);
      for (int b = 0; b < 4; b++) begin
        if (b % 2)
          register_write_data_first(rw[i], random32(), 4'(1 << b));
        else
          register_write(rw[i], random32(), 4'(1 << b));
        register_read(rw[i], value);
      end
    end

    // Bits 1:0 of the address are ignored
    register_write(REG_CLEAR_VALUE | 12'h2, 32'hCAFE_F00D);
    register_read(REG_CLEAR_VALUE | 12'h1, value);
    register_read(REG_CLEAR_VALUE | 12'h3, value);

    // Read-only registers ignore writes
    register_write(REG_ID, 32'h0);
    register_read(REG_ID, value);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_read(REG_STATUS, value);
    if (value !== 32'h10)
      fail($sformatf("STATUS after a write %h, expected 00000010", value));

    // Unmapped addresses
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      register_read(unmapped[i], value);
    end

    // W1C with real errors
    standard_states();
    configure(SAMPLES_1, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h0, 40'h0A_0000_0000, 40'h0B_0000_0000);
    u_l2.read_error_bursts = 1;
    u_l2.write_error_bursts = 1;
    start_pass(new_tile(), 1);
    random_quads(20, 0, 0);
    tile_end();
    wait_quiet();
    check_error(2'b11);
    register_write(REG_ERROR, 32'h0);
    check_error(2'b11);
    register_write(REG_ERROR, 32'h3, 4'h0);
    check_error(2'b11);
    register_write(REG_ERROR, 32'h1);
    check_error(2'b10);
    register_write(REG_ERROR, 32'hFFFF_FFFE);
    check_error(2'b00);

    // A state entry rewritten while reservations that copied it are open
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h0080_0000, 40'h0A_0000_0000, 40'h0B_0000_0000);
    set_state(7, state_a(1, 1, CMP_LESS, 1, CMP_ALWAYS, 8'h01, 8'hFF),
              state_b(8'hFF, OP_KEEP, OP_KEEP, OP_INCR_SAT, OP_KEEP, OP_KEEP, OP_DECR_SAT));
    start_pass(new_tile(), 0);
    for (int i = 0; i < 5; i++)
      late(i, 0, 7, i % 2, 16'hFFFF, i % 2, 0, 20, 150 + 10 * i, 16'hFFFF, random_depths(24'h400000, 24'hC00000));
    for (int i = 0; i < 20; i++)
      early(i % 16, 1 + i / 16, 7, 1, 16'hFFFF, random_depths(24'h400000, 24'hC00000));
    while (u_rasterizer.pending() != 0) @(posedge clk);
    wait_cycles(10);
    set_state(7, state_a(1, 1, CMP_GREATER, 1, CMP_ALWAYS, 8'h02, 8'hFF),
              state_b(8'hFF, OP_KEEP, OP_ZERO, OP_REPLACE, OP_KEEP, OP_INVERT, OP_REPLACE));
    wait_cycles(10);
    for (int i = 0; i < 5; i++)
      early(i, 0, 7, 1, 16'hFFFF, random_depths(24'h400000, 24'hC00000));
    for (int i = 0; i < 20; i++)
      early(i % 16, 1 + i / 16, 7, 0, 16'hFFFF, random_depths(24'h400000, 24'hC00000));
    wait_quiet();
    check_summary_all();
    tile_end();
    wait_quiet();
    check_status();
  endtask

  // PASS-THROUGH: two register stages, valid carried along, core resets on the way. tex_in_data changes in every
  // cycle, valid or not, so each reset flushes a new value through to tex_out_data.
  task automatic test_passthrough();
    logic [511:0] held;
    texture_on = 1;
    texture_percent = 50;
    wait_cycles(300);
    texture_percent = 100;
    wait_cycles(60);
    texture_percent = 0;
    wait_cycles(60);
    texture_percent = 30;
    wait_cycles(100);
    core_reset(6);
    wait_cycles(200);

    // A reset after a burst, with the bus idle before and after it, so the flushed value stays at the port
    texture_percent = 100;
    wait_cycles(20);
    texture_percent = 0;
    wait_cycles(10);
    held = tex_out_data;
    core_reset(6);
    wait_cycles(40);
    if (tex_out_data === held)
      fail("tex_out_data kept the last beat's data through a core reset, so the reset's flush was not seen");

    // A reset inside a burst at the full rate
    texture_percent = 100;
    wait_cycles(10);
    core_reset(4);
    wait_cycles(20);
    texture_on = 0;
    wait_cycles(10);
  endtask

  // RANDOM: passes of random configuration, states, traffic and L2 stalls
  task automatic test_random();
    int flushed [$];
    int group_flushed [$];
    for (int i = 0; i < STATES; i++)
      randomize_state(i);
    texture_on = 1;
    texture_percent = 20;
    for (int group = 0; group < 6; group++) begin
      logic [1:0]  samples;
      bit          d16;
      logic [1:0]  end_op;
      logic [31:0] clear;
      int          tiles;
      int          tile;
      int          next;
      bit          load;
      bit          next_load;
      wait_quiet();
      u_l2.stall_percent = random_range(0, 40);
      samples = 2'(random_range(0, 2));
      d16 = chance(20);
      end_op = chance(45) ? END_FLUSH : chance(60) ? END_RESOLVE : END_DISCARD;
      clear = random32();
      if (d16)
        clear[7:0] = 8'h00;
      configure(samples, d16, end_op, 2'(random_range(0, 2)), clear, 40'h0C_0000_0000 + 40'(random32() & 32'h0FFF_0000),
                40'h0D_0000_0000);
      randomize_state(random_range(0, 15));
      randomize_state(random_range(0, 15));
      tiles = random_range(2, 3);
      load = !d16 && chance(50);
      tile = (load && end_op != END_FLUSH && flushed.size() != 0 && chance(50))
           ? flushed[random_range(0, flushed.size() - 1)] : new_tile();
      start_pass(tile, load);
      group_flushed.delete();
      for (int k = 0; k < tiles; k++) begin
        if (k < tiles - 1) begin
          next_load = !d16 && chance(40);
          next = (next_load && end_op != END_FLUSH && flushed.size() != 0 && chance(50))
               ? flushed[random_range(0, flushed.size() - 1)] : new_tile();
          if (next == tile) begin
            next_load = 0;
            next = new_tile();
          end
          prepare(next, next_load, random_range(0, 3));
        end
        for (int i = 0; i < 4; i++)
          void'(u_control.post(1, chance(50) ? REG_STATE_BASE + 12'(4 * random_range(0, 31))
                                             : 12'(4 * random_range(0, 9)), 32'h0, 4'h0, 0));
        random_quads(random_range(80, 250), 30, chance(60) ? 4 : 0);
        if (k == tiles - 1) begin
          wait_quiet();
          check_summary_all();
        end
        tile_end(random_range(0, 3));
        if (end_op == END_FLUSH)
          group_flushed.push_back(tile);
        tile = next;
      end
      wait_quiet();
      check_status();
      foreach (group_flushed[i])
        flushed.push_back(group_flushed[i]);
    end
    texture_on = 0;
  endtask

  // PORT EVENTS THAT THE DIRECTED RUNS TIME
  longint prepare_cycle;
  longint first_read_cycle;
  bit     record_passes;
  longint pass_cycles [$];
  bit     record_zreads;
  longint zread_cycles [$];

  always @(posedge clk) begin
    if (rast_quad_valid && rast_quad_ready === 1'b1 && rast_quad_kind == KIND_PREPARE && rst_n) begin
      prepare_cycle = cycle;
      first_read_cycle = 0;
    end
    if (l2_arvalid && l2_arready && first_read_cycle == 0)
      first_read_cycle = cycle;
    if (record_passes && rast_pass_valid === 1'b1)
      pass_cycles.push_back(cycle);
    if (record_zreads && shd_zread_valid && shd_zread_ready === 1'b1)
      zread_cycles.push_back(cycle);
  end

  // Waits until L2 has taken this many W beats (or R beats).
  task automatic wait_for_beats(string what, bit read, longint target, int limit);
    int waited;
    waited = 0;
    while ((read ? u_l2.beats_read : u_l2.beats_written) < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit)
      fail($sformatf("%s did not happen within %0d cycles", what, limit));
  endtask

  task automatic drain_rasterizer();
    while (u_rasterizer.pending() != 0) @(posedge clk);
  endtask

  // +part=N runs only part N of a directed run that has parts, for a look at one case alone.
  function bit run_part(int part);
    int only;
    if (!$value$plusargs("part=%d", only))
      return 1;
    return only == part;
  endfunction

  // PREFETCH: a load of the depth image that the render buffer's tile end stores reads what that store wrote
  task automatic test_prefetch();
    standard_states();
    u_l2.response_delay = 40;
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h0080_0000, 40'h0E_0000_0000, 40'h0F_0000_0000);
    if (run_part(1))
      prefetch_while_rendering();
    if (run_part(2))
      prefetch_after_end();
    if (run_part(3))
      prefetch_into_free_buffer();
    if (run_part(4))
      prefetch_other_tile();
    if (run_part(5))
      prefetch_resolved_image();
    if (run_part(6))
      prefetch_image_edges();
    if (run_part(7))
      prefetch_held_through_control_reset();
    check_status();
    u_l2.response_delay = 0;
  endtask

  // Pass 1 clears and flushes the tile, pass 2 loads it; the prepare comes while pass 1 still renders, and the
  // tests of pass 1 after it keep their rate
  task automatic prefetch_while_rendering();
    int     tile;
    longint span;
    $display("bench: prefetch, prepare of the same tile while it renders");
    tile = new_tile();
    start_pass(tile, 0);
    for (int q = 0; q < 256; q++)
      early(q % 16, q / 16, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h200000, 24'h400000));
    drain_rasterizer();
    prepare(tile, 1);
    window_quads = 0;
    window_open = 1;
    for (int q = 0; q < 100; q++)
      early(q % 16, q / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h100000, 24'h500000));
    drain_rasterizer();
    window_open = 0;
    span = early_last_cycle - early_first_cycle;
    if (span > 2 * (window_quads - 1) + 4)
      fail($sformatf("%0d tests of the render buffer took %0d cycles behind a prepare that waits for its store",
                     window_quads, span));
    tile_end();
    for (int q = 0; q < 256; q++)
      early(q % 16, q / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h0C0000, 24'h540000));
    tile_end();
    wait_quiet();
  endtask

  // The prepare right behind the tile end, with a late slot of pass 1 still open
  task automatic prefetch_after_end();
    int tile;
    $display("bench: prefetch, prepare just after the tile end with a late slot open");
    tile = new_tile();
    start_pass(tile, 0);
    for (int q = 0; q < 256; q++)
      early(q % 16, q / 16, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h200000, 24'h400000));
    late(5, 5, STATE_ALWAYS, 1, 16'hFFFF, 0, 0, 0, 150, 16'hFFFF, flat_depths(24'h345678));
    tile_end();
    prepare(tile, 1);
    tile_end();
    for (int q = 0; q < 256; q++)
      early(q % 16, q / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h0C0000, 24'h540000));
    tile_end();
    wait_quiet();
  endtask

  // Pass 1 ends with a late slot open and a second tile end leaves no tile to render, so the prepare goes to the
  // free buffer while the ended one still waits to be flushed
  task automatic prefetch_into_free_buffer();
    int tile;
    $display("bench: prefetch, prepare into the free buffer while the ended one waits for a late slot");
    tile = new_tile();
    start_pass(tile, 0);
    for (int q = 0; q < 256; q++)
      early(q % 16, q / 16, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h200000, 24'h400000));
    late(6, 6, STATE_ALWAYS, 1, 16'hFFFF, 0, 0, 0, 150, 16'hFFFF, flat_depths(24'h345678));
    tile_end();
    tile_end();
    prepare(tile, 1);
    tile_end();
    for (int q = 0; q < 256; q++)
      early(q % 16, q / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h0C0000, 24'h540000));
    tile_end();
    wait_quiet();
  endtask

  // A load that overlaps no store starts at once, while the render buffer renders a tile that it flushes
  task automatic prefetch_other_tile();
    int other;
    $display("bench: prefetch, load of another tile");
    other = new_tile();
    start_pass(new_tile(), 0);
    for (int q = 0; q < 60; q++)
      early(q % 16, q / 16, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h200000, 24'h400000));
    wait_quiet();
    prepare(other, 1);
    drain_rasterizer();
    wait_cycles(24);
    if (first_read_cycle == 0 || first_read_cycle - prepare_cycle > 20)
      fail($sformatf("the load of tile %0d, which overlaps no store, did not read L2 within 20 cycles of its prepare",
                     other));
    for (int q = 0; q < 40; q++)
      early(q % 16, q / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h100000, 24'h500000));
    tile_end();
    for (int q = 0; q < 60; q++)
      early(q % 16, q / 16, STATE_LESS, 1, 16'hFFFF, random_depths(0, 24'hFFFFFF));
    tile_end();
    wait_quiet();
  endtask

  // A resolve whose image lies inside the depth image that the next prepare loads
  task automatic prefetch_resolved_image();
    int resolved;
    int tile;
    $display("bench: prefetch, load that overlaps the resolved image");
    resolved = new_tile();
    tile = new_tile();
    configure(SAMPLES_4, 0, END_RESOLVE, RESOLVE_MAX, 32'h0080_0000, 40'h0E_0000_0000,
              40'h0E_0000_0000 + 40'(tile) * DEPTH_TILE_BYTES + 40'h1000 - 40'(resolved) * RESOLVE_TILE_BYTES);
    start_pass(resolved, 0);
    for (int q = 0; q < 256; q++)
      early(q % 16, q / 16, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h200000, 24'h400000));
    drain_rasterizer();
    prepare(tile, 1);
    for (int q = 0; q < 40; q++)
      early(q % 16, q / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h100000, 24'h500000));
    tile_end();
    for (int q = 64; q < 128; q++)
      early(q % 16, q / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h0C0000, 24'h540000));
    tile_end();
    wait_quiet();
  endtask

  // Load and store images that overlap by part, touch without overlap, or wrap at 2^40. The depth base changes
  // between the two prepares, after the first has been taken.
  task automatic prefetch_image_edges();
    int          tile;
    logic [39:0] store_base;
    logic [39:0] load_base;
    logic [39:0] load_image;
    logic [39:0] resolve_base;
    logic [1:0]  end_op;
    bit          overlaps;
    for (int k = 0; k < 7; k++) begin
      tile = new_tile();
      store_base = 40'h0E_2000_0000;
      load_base = store_base;
      resolve_base = 40'h0F_0000_0000;
      end_op = END_FLUSH;
      case (k)
        0: begin load_base = store_base + 40'h2000; overlaps = 1; end
        1: begin load_base = store_base - 40'h2000; overlaps = 1; end
        2: begin load_base = store_base + 40'h4000; overlaps = 0; end
        3: begin load_base = store_base - 40'h4000; overlaps = 0; end
        4: begin end_op = END_RESOLVE; overlaps = 1; end
        5: begin end_op = END_RESOLVE; overlaps = 0; end
        default: begin
          store_base = 40'hFF_FFFF_E000 - 40'(tile) * DEPTH_TILE_BYTES;
          load_base = 40'h0 - 40'(tile) * DEPTH_TILE_BYTES;
          overlaps = 1;
        end
      endcase
      load_image = load_base + 40'(tile) * DEPTH_TILE_BYTES;
      if (k == 4)
        resolve_base = load_image - 40'h800 - 40'(tile) * RESOLVE_TILE_BYTES;
      if (k == 5)
        resolve_base = load_image - 40'h1000 - 40'(tile) * RESOLVE_TILE_BYTES;
      if (end_op == END_FLUSH)
        $display("bench: prefetch, flush to %h, load of %h", store_base + 40'(tile) * DEPTH_TILE_BYTES, load_image);
      else
        $display("bench: prefetch, resolve to %h, load of %h", resolve_base + 40'(tile) * RESOLVE_TILE_BYTES,
                 load_image);
      configure(SAMPLES_4, 0, end_op, RESOLVE_MAX, 32'h0080_0000, store_base, resolve_base);
      start_pass(tile, 0);
      for (int q = 0; q < 256; q++)
        early(q % 16, q / 16, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h200000, 24'h400000));
      wait_cycles(100);
      configure(SAMPLES_4, 0, END_DISCARD, RESOLVE_SAMPLE0, 32'h0080_0000, load_base, resolve_base);
      prepare(tile, 1);
      drain_rasterizer();
      wait_cycles(24);
      if (!overlaps && (first_read_cycle == 0 || first_read_cycle - prepare_cycle > 20))
        fail($sformatf("the load of %h, which overlaps no store, did not read L2 within 20 cycles of its prepare",
                       load_image));
      tile_end();
      for (int q = 0; q < 256; q++)
        early(q % 16, q / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h0C0000, 24'h540000));
      tile_end();
      wait_quiet();
    end
  endtask

  // A control reset while a load waits behind the render buffer's store, before the tile end (k = 0) and with the
  // store half written (k = 1). The pass configuration stays at its reset value until the loaded tile has ended,
  // so a load that took it would read the depth image at address 0 and its tile would be discarded at 1x, not
  // resolved at 2x.
  task automatic prefetch_held_through_control_reset();
    int          tile;
    logic [31:0] value;
    for (int k = 0; k < 2; k++) begin
      if (k == 0)
        $display("bench: prefetch, control reset on a load held behind its store, before the tile end");
      else
        $display("bench: prefetch, control reset on a load held behind its store, with the store half written");
      tile = new_tile();
      configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h0080_0000, 40'h0E_4000_0000, 40'h0F_0000_0000);
      start_pass(tile, 0);
      for (int q = 0; q < 256; q++)
        early(q % 16, q / 16, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h200000, 24'h400000));
      drain_rasterizer();
      configure(SAMPLES_2, 0, END_RESOLVE, RESOLVE_MAX, {8'h5C, 24'h9A0000}, 40'h0E_4000_0000, 40'h0F_4000_0000);
      prepare(tile, 1);
      drain_rasterizer();
      wait_cycles(20);
      if (k == 1) begin
        tile_end();
        drain_rasterizer();
        wait_for_beats("half of the store", 0, u_l2.beats_written + 512, 4000);
      end
      control_reset(8);
      register_read(REG_PASS_CONFIG, value);
      register_read(REG_DEPTH_BASE_LO, value);
      register_read(REG_RESOLVE_BASE_HI, value);
      if (first_read_cycle != 0)
        fail($sformatf("the load of tile %0d read L2 before the store that it follows had ended", tile));
      standard_states();
      if (k == 0)
        tile_end();
      for (int q = 0; q < 120; q++)
        early(random_range(0, 15), random_range(0, 15), (q % 2) ? STATE_LESS : STATE_GREATER, 1, 16'(random32()),
              random_depths(24'h100000, 24'h500000));
      tile_end();
      wait_quiet();
      check_status();
    end
  endtask

  // SUMMARY: pending tests and loading buffers at every lookup
  task automatic test_summary();
    standard_states();
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, {8'h00, 24'h4CCCCC}, 40'h10_0000_0000, 40'h11_0000_0000);
    start_pass(new_tile(), 0);
    wait_quiet();
    if (run_part(1))
      summary_pending_reservation();
    if (run_part(2))
      summary_every_function();
    if (run_part(3))
      summary_random_regions();
    tile_end();
    wait_quiet();
    if (run_part(4))
      summary_loading_buffer();
    if (run_part(5))
      summary_loaded_buffer();
  endtask

  // Stored depth 0.3 in region 0; quad A (ALWAYS, z 0.9) is reserved and shading, quad B (LESS, z 0.5) follows
  // on its pixels. While A is pending, far must not cull B.
  task automatic summary_pending_reservation();
    $display("bench: summary, pending ALWAYS reservation");
    @(negedge clk);
    region_pinned = 1;
    rast_zsum_region = 0;
    late(1, 1, STATE_ALWAYS, 1, 16'hFFFF, 0, 0, 0, 80, 16'hFFFF, flat_depths(24'hE66666));
    early(1, 1, STATE_LESS, 1, 16'hFFFF, flat_depths(24'h800000));
    drain_rasterizer();
    wait_cycles(30);
    if (rast_zsum_near !== 16'h0000 || rast_zsum_far !== 16'hFFFF)
      fail($sformatf("region 0 looks up near %h far %h while an ALWAYS reservation with depth write is pending, so B would be culled",
                     rast_zsum_near, rast_zsum_far));
    wait_quiet();
    region_pinned = 0;
  endtask

  // Every compare function with depth test and write, without write, and without test, held open
  task automatic summary_every_function();
    $display("bench: summary, every compare function pending");
    region_pinned = 1;
    for (int f = 0; f < 8; f++)
      for (int mode = 0; mode < 3; mode++) begin
        set_state(6, state_a(mode != 2, mode != 1, 3'(f), 0, CMP_ALWAYS, 8'h00, 8'hFF), 32'h0);
        @(negedge clk);
        rast_zsum_region = 4'(f % 4);
        late(4 * (f % 4) + random_range(0, 3), random_range(0, 3), 6, 1, 16'hFFFF, 0, 0, 0, 40, 16'hFFFF,
             random_depths(24'h100000, 24'hF00000));
        for (int i = 0; i < 6; i++)
          early(4 * (f % 4) + random_range(0, 3), random_range(0, 3), 6, 1, 16'(random32()),
                random_depths(24'h100000, 24'hF00000));
        wait_quiet();
      end
    region_pinned = 0;
  endtask

  // Pending tests of every kind in every region, looked up in a random region each cycle
  task automatic summary_random_regions();
    $display("bench: summary, random regions");
    for (int i = 6; i < STATES; i++)
      randomize_state(i);
    random_quads(400, 30, 0);
    wait_quiet();
  endtask

  // A tile end onto a buffer that is still loading: 0000 FFFF until the load is done, then its bounds
  task automatic summary_loading_buffer();
    int flushed;
    $display("bench: summary, tile end onto a loading buffer");
    flushed = new_tile();
    start_pass(flushed, 0);
    random_quads(80, 0, 0);
    tile_end();
    start_pass(new_tile(), 0);
    random_quads(80, 0, 0);
    wait_quiet();
    u_l2.stall_percent = 70;
    prepare(flushed, 1);
    tile_end();
    drain_rasterizer();
    wait_for_beats("half of the load", 1, u_l2.beats_read + 512, 20000);
    region_pinned = 1;
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      rast_zsum_region = 4'(i);
      wait_cycles(2);
      if (rast_zsum_near !== 16'h0000 || rast_zsum_far !== 16'hFFFF)
        fail($sformatf("region %0d looks up near %h far %h while the render buffer is loading, expected 0000 FFFF", i,
                       rast_zsum_near, rast_zsum_far));
    end
    region_pinned = 0;
    random_quads(80, 0, 0);
    wait_quiet();
    u_l2.stall_percent = 0;
    tile_end();
    wait_quiet();
  endtask

  // A tile end onto a buffer that has finished its load: its bounds from the end's own edge
  task automatic summary_loaded_buffer();
    int flushed;
    $display("bench: summary, tile end onto a loaded buffer");
    flushed = new_tile();
    start_pass(flushed, 0);
    random_quads(80, 0, 0);
    tile_end();
    start_pass(new_tile(), 0);
    random_quads(80, 0, 0);
    prepare(flushed, 1);
    drain_rasterizer();
    wait_cycles(1300);
    check_status();
    tile_end();
    random_quads(60, 0, 0);
    tile_end();
    wait_quiet();
  endtask

  // ZREADS: several depth reads of one reservation on different samples
  task automatic test_zreads();
    longint reads_before;
    longint returns_before;
    standard_states();
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, {8'h3C, 24'h600000}, 40'h12_0000_0000, 40'h13_0000_0000);
    start_pass(new_tile(), 0);
    early(2, 2, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
    early(3, 2, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
    early(2, 3, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
    late(8, 8, STATE_LESS, 1, 16'hFFFF, 0, 0, 0, 5, 16'hFFFF, flat_depths(24'h100000));
    late(9, 8, STATE_LESS, 1, 16'hFFFF, 0, 0, 0, 5, 16'hFFFF, flat_depths(24'h100000));
    wait_quiet();

    // Tag 2 is held open on the quad; tag 3 reads samples 0 and 2 in back-to-back cycles while tag 2 holds them,
    // and its shader sends the late test only once both have returned
    $display("bench: zreads, samples 0 and 2 of tag 3 behind an open tag 2");
    reads_before = u_scoreboard.zreads;
    returns_before = u_scoreboard.zread_results;
    zread_cycles.delete();
    record_zreads = 1;
    late(2, 2, STATE_GREATER, 1, 16'hFFFF, 0, 0, 0, 120, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
    u_rasterizer.push(make_reading_late(2, 2, STATE_LESS, 1, 16'hFFFF, 2, {4'h0, 2'd2, 2'd0}, 1, 4, 5, 16'hFFFF,
                                        random_depths(24'h100000, 24'hF00000), 0));
    zread_check("tag 3", reads_before, returns_before, 2);
    record_zreads = 0;
    if (zread_cycles.size() != 2 || zread_cycles[1] != zread_cycles[0] + 1)
      fail("the two depth reads of tag 3 were not taken in back-to-back cycles");

    // All four samples in a scrambled order, held by an open reservation
    $display("bench: zreads, four samples behind an open reservation");
    reads_before = u_scoreboard.zreads;
    returns_before = u_scoreboard.zread_results;
    late(3, 2, STATE_ALWAYS, 1, 16'h0F0F, 0, 0, 0, 90, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
    u_rasterizer.push(make_reading_late(3, 2, STATE_GREATER, 0, 16'hFFFF, 4, {2'd2, 2'd0, 2'd1, 2'd3}, 1, 2, 3,
                                        16'hFFFF, random_depths(24'h100000, 24'hF00000), 0));
    zread_check("four samples", reads_before, returns_before, 4);

    // Two reservations on one quad read at once: the younger one's reads wait for the older one's late test
    $display("bench: zreads, reads of two reservations of one quad");
    reads_before = u_scoreboard.zreads;
    returns_before = u_scoreboard.zread_results;
    u_rasterizer.push(make_reading_late(2, 3, STATE_LESS, 1, 16'hFFFF, 2, {4'h0, 2'd3, 2'd1}, 1, 0, 30, 16'hFFFF,
                                        random_depths(24'h100000, 24'hF00000), 0));
    u_rasterizer.push(make_reading_late(2, 3, STATE_STENCIL, 1, 16'hFFFF, 4, {2'd3, 2'd2, 2'd1, 2'd0}, 0, 0, 0,
                                        16'hFFFF, random_depths(24'h100000, 24'hF00000), 0));
    zread_check("two reservations", reads_before, returns_before, 6);

    // A sample read again once its return has come back, and reads that nothing holds
    $display("bench: zreads, a sample read twice and unheld reads");
    reads_before = u_scoreboard.zreads;
    returns_before = u_scoreboard.zread_results;
    u_rasterizer.push(make_reading_late(2, 2, STATE_ALWAYS, 1, 16'hFFFF, 3, {2'd0, 2'd1, 2'd1, 2'd1}, 1, 0, 4,
                                        16'hFFFF, random_depths(24'h100000, 24'hF00000), 0));
    u_rasterizer.push(make_reading_late(6, 6, STATE_LESS, 1, 16'hFFFF, 4, {2'd0, 2'd1, 2'd2, 2'd3}, 0, 0, 0,
                                        16'hFFFF, random_depths(24'h100000, 24'hF00000), 0));
    zread_check("repeated sample", reads_before, returns_before, 7);

    // Four reads in a stream of hazard-free early tests cost one issue slot each
    $display("bench: zreads, four reads beside an early stream");
    reads_before = u_scoreboard.zreads;
    returns_before = u_scoreboard.zread_results;
    u_rasterizer.push(make_reading_late(15, 15, STATE_LESS, 1, 16'hFFFF, 4, {2'd3, 2'd2, 2'd1, 2'd0}, 0, 12, 300,
                                        16'hFFFF, random_depths(24'h100000, 24'hF00000), 0));
    drain_rasterizer();
    window_quads = 0;
    window_open = 1;
    for (int i = 0; i < 60; i++)
      early(i % 16, 8 + i / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
    drain_rasterizer();
    window_open = 0;
    $display("bench: %0d early tests beside four depth reads took %0d cycles", window_quads,
             early_last_cycle - early_first_cycle);
    if (early_last_cycle - early_first_cycle > (2 * (window_quads - 1) + 2 * 4 + 4) * 32 / (2 * LANES))
      fail($sformatf("%0d early tests beside four depth reads took %0d cycles, more than one issue slot per read",
                     window_quads, early_last_cycle - early_first_cycle));
    zread_check("reads beside early tests", reads_before, returns_before, 4);

    tile_end();
    wait_quiet();
    check_status();
  endtask

  // Every read of the step is taken and returns exactly once, before its reservation's late test writes back.
  task automatic zread_check(string step, longint reads_before, longint returns_before, int reads);
    int waited;
    drain_rasterizer();
    waited = 0;
    while (u_scoreboard.zread_results - returns_before < reads && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    for (int t = 0; t < LATE_SLOTS; t++)
      for (int s = 0; s < 4; s++)
        if (u_scoreboard.model.zret_expected[t][s])
          fail($sformatf("%s: the depth read of slot %0d sample %0d never returned, so its shader never sends the late test",
                         step, t, s));
    wait_quiet();
    if (u_scoreboard.zreads - reads_before != reads || u_scoreboard.zread_results - returns_before != reads)
      fail($sformatf("%s: %0d depth reads taken and %0d returns, expected %0d of each", step,
                     u_scoreboard.zreads - reads_before, u_scoreboard.zread_results - returns_before, reads));
  endtask

  // L2RESET: overlapping core and control resets while a burst is open on L2, and L2's own reset
  task automatic overlapped_resets(int order);
    int core_low;
    int core_high;
    int control_low;
    int control_high;
    int l2_low;
    int l2_high;
    l2_low = -1;
    l2_high = -1;
    control_low = -1;
    control_high = -1;
    case (order)
      0: begin core_low = 0; core_high = 12; control_low = 3; control_high = 16; end
      1: begin core_low = 3; core_high = 16; control_low = 0; control_high = 12; end
      2: begin core_low = 0; core_high = 18; control_low = 3; control_high = 13; end
      3: begin core_low = 3; core_high = 12; control_low = 0; control_high = 16; end
      4: begin core_low = 0; core_high = 16; l2_low = 2; l2_high = 12; end
      default: begin core_low = 0; core_high = 12; control_low = 0; control_high = 12; l2_low = 0; l2_high = 12; end
    endcase
    for (int k = 0; k <= 20; k++) begin
      @(negedge clk);
      if (k == core_low) rst_n = 0;
      if (k == core_high) rst_n = 1;
      if (k == control_low) ctrl_rst_n = 0;
      if (k == control_high) ctrl_rst_n = 1;
      if (k == l2_low) l2_rst_n = 0;
      if (k == l2_high) l2_rst_n = 1;
    end
  endtask

  task automatic wait_engine_idle();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      register_read(REG_STATUS, status);
      tries++;
    end while (status[STATUS_ENGINE_BUSY] && tries < 400);
    if (status[STATUS_ENGINE_BUSY])
      fail("the engine stayed busy after an L2 reset");
  endtask

  // L2's own reset alone, while the engine has a store or a load open: the engine finishes with ERROR set.
  task automatic l2_reset_alone(bit load, int loaded);
    longint target;
    if (load)
      $display("bench: l2reset, L2 reset alone, R beats outstanding");
    else
      $display("bench: l2reset, L2 reset alone, write burst open at beat 5");
    standard_states();
    configure(SAMPLES_4, 0, load ? END_DISCARD : END_FLUSH, RESOLVE_SAMPLE0, 32'h2200_0000, 40'h14_0000_0000,
              40'h15_0000_0000);
    start_pass(new_tile(), 0);
    random_quads(40, 0, 0);
    drain_rasterizer();
    if (load) begin
      target = u_l2.beats_offered + 6;
      u_l2.read_beat_limit = target;
      prepare(loaded, 1);
      wait_for_beats("a read burst with 10 beats outstanding", 1, target, 4000);
    end else begin
      target = u_l2.beats_written + 37;
      u_l2.write_beat_limit = target;
      tile_end();
      wait_for_beats("a write burst open at beat 5", 0, target, 4000);
    end
    wait_cycles(3);
    @(negedge clk);
    l2_rst_n = 0;
    wait_cycles(6);
    @(negedge clk);
    l2_rst_n = 1;
    wait_cycles(100);
    u_l2.read_beat_limit = -1;
    u_l2.write_beat_limit = -1;

    // The loaded tile is undefined, so it only renders nothing and is discarded
    if (load) begin
      tile_end();
      tile_end();
    end
    wait_quiet();
    wait_engine_idle();
    check_error(load ? 2'b01 : 2'b10);
    register_write(REG_ERROR, 32'h3);
    check_error(2'b00);
  endtask

  // Prepares a load while L2 gives no R beat, and checks that the port opens 16 read bursts and stays there.
  task automatic load_with_reads_held(string what, int tile);
    int open_before;
    int waited;
    open_before = u_l2.reads_open;
    u_l2.read_beat_limit = u_l2.beats_offered;
    prepare(tile, 1);
    waited = 0;
    while (u_l2.reads_open - open_before < 16 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (u_l2.reads_open - open_before != 16)
      fail($sformatf("%s: L2 withholds every R beat and the port has %0d read bursts open, expected 16", what,
                     u_l2.reads_open - open_before));
  endtask

  // L2 takes 16 read bursts of a load before it gives any R beat. Attached, the port must offer all 16 and the
  // load then completes. Across a long L2 reset the engine keeps requesting, and the port answers it alone.
  task automatic l2_reads_held(int loaded);
    $display("bench: l2reset, 16 read bursts open before any R beat, then an L2 reset alone of 40 cycles");
    standard_states();
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h2200_0000, 40'h14_0000_0000, 40'h15_0000_0000);
    start_pass(new_tile(), 0);
    random_quads(20, 0, 0);
    wait_quiet();
    load_with_reads_held("load attached", loaded);
    u_l2.read_beat_limit = -1;
    tile_end();
    random_quads(60, 0, 0);
    tile_end();
    wait_quiet();
    check_error(2'b00);

    // The same load across an L2 reset of 40 cycles, long enough for the engine to ask for more bursts than a
    // count of the port holds
    configure(SAMPLES_4, 0, END_DISCARD, RESOLVE_SAMPLE0, 32'h2200_0000, 40'h14_0000_0000, 40'h15_0000_0000);
    start_pass(new_tile(), 0);
    random_quads(20, 0, 0);
    wait_quiet();
    load_with_reads_held("load before an L2 reset", loaded);
    @(negedge clk);
    l2_rst_n = 0;
    wait_cycles(40);
    @(negedge clk);
    l2_rst_n = 1;
    u_l2.read_beat_limit = -1;
    tile_end();
    tile_end();
    wait_quiet();
    wait_engine_idle();
    check_error(2'b01);
    register_write(REG_ERROR, 32'h3);
    check_error(2'b00);
  endtask

  task automatic test_l2reset();
    int           loaded;
    string        names [6];
    longint       target;
    longint       prepared_before;
    names = '{"core then control, core released first", "control then core, control released first",
              "control inside core", "core inside control", "L2 reset inside a core reset",
              "core, control and L2 together"};
    standard_states();
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h2200_0000, 40'h14_0000_0000, 40'h15_0000_0000);
    loaded = new_tile();
    start_pass(loaded, 0);
    random_quads(80, 0, 0);
    tile_end();
    wait_quiet();
    for (int order = 0; order < 6; order++)
      for (int cut = 0; cut < 2; cut++) begin
        if (!run_part(2 * order + cut + 1))
          continue;
        if (cut == 0)
          $display("bench: l2reset, %s, write burst open at beat 5", names[order]);
        else
          $display("bench: l2reset, %s, R beats outstanding", names[order]);
        start_pass(new_tile(), 0);
        random_quads(40, 0, 0);
        drain_rasterizer();
        if (cut == 0) begin
          target = u_l2.beats_written + 37;
          u_l2.write_beat_limit = target;
          tile_end();
          wait_for_beats("a write burst open at beat 5", 0, target, 4000);
        end else begin
          target = u_l2.beats_offered + 6;
          u_l2.read_beat_limit = target;
          prepare(loaded, 1);
          wait_for_beats("a read burst with 10 beats outstanding", 1, target, 4000);
        end
        wait_cycles(3);
        overlapped_resets(order);

        // L2 answers the open burst only once the next pass has started, so the port must hold its new requests
        prepared_before = prepare_cycle;
        fork
          begin
            while (prepare_cycle == prepared_before)
              @(posedge clk);
            wait_cycles(100);
            u_l2.read_beat_limit = -1;
            u_l2.write_beat_limit = -1;
          end
        join_none

        // The next pass loads the tile that every round stores, renders and stores it again
        standard_states();
        configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h2200_0000, 40'h14_0000_0000, 40'h15_0000_0000);
        start_pass(loaded, 1);
        random_quads(60, 0, 0);
        tile_end();
        wait_quiet();
        check_status();
        check_l2_contents();
      end

    // L2's reset alone, then a pass that loads and stores as usual
    for (int load = 0; load < 2; load++) begin
      if (!run_part(13 + load))
        continue;
      l2_reset_alone(load, loaded);
      configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h2200_0000, 40'h14_0000_0000, 40'h15_0000_0000);
      start_pass(loaded, 1);
      random_quads(60, 0, 0);
      tile_end();
      wait_quiet();
      check_status();
      check_l2_contents();
    end

    // Read bursts held open on L2, attached and through an L2 reset alone, then a pass that loads and stores
    if (run_part(15)) begin
      l2_reads_held(loaded);
      configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h2200_0000, 40'h14_0000_0000, 40'h15_0000_0000);
      start_pass(loaded, 1);
      random_quads(60, 0, 0);
      tile_end();
      wait_quiet();
      check_status();
      check_l2_contents();
    end
  endtask

  // CLEARFLAGS: per-pixel clear flags let disjoint pixels of a freshly cleared position go at the full rate
  task automatic test_clearflags();
    int results_before;
    standard_states();
    configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, {8'h5A, 24'h654321}, 40'h16_0000_0000, 40'h17_0000_0000);
    start_pass(new_tile(), 0);
    early(3, 2, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
    wait_quiet();

    // Four early tests on disjoint pixels of one position, back to back: each pass mask two edges after the last.
    // Position (2,2) is freshly cleared and (3,2) was written, which must not matter. A fifth test on pixel 0
    // waits for the first.
    for (int x = 2; x < 4; x++) begin
      if (x == 2)
        $display("bench: clearflags, disjoint pixels of the freshly cleared position (2,2)");
      else
        $display("bench: clearflags, disjoint pixels of the written position (3,2)");
      pass_cycles.delete();
      record_passes = 1;
      early(x, 2, STATE_LESS, 1, 16'h0003, flat_depths(24'h300000));
      early(x, 2, STATE_LESS, 1, 16'h00F0, flat_depths(24'h300000));
      early(x, 2, STATE_GREATER, 1, 16'h0F00, flat_depths(24'h700000));
      early(x, 2, STATE_LESS, 1, 16'h8000, flat_depths(24'h500000));
      early(x, 2, STATE_ALWAYS, 1, 16'h000C, flat_depths(24'h400000));
      wait_quiet();
      record_passes = 0;
      if (pass_cycles.size() != 5)
        fail($sformatf("%0d pass masks for five early tests", pass_cycles.size()));
      else
        for (int i = 1; i < 4; i++)
          if (pass_cycles[i] - pass_cycles[i - 1] > 32 / LANES)
            fail($sformatf("early test %0d on its own pixel of position (%0d,2) passed %0d edges after the one before, expected %0d",
                           i, x, pass_cycles[i] - pass_cycles[i - 1], 32 / LANES));
    end

    // An early test on pixel 1 beside an open reservation on pixel 0 of a freshly cleared position
    $display("bench: clearflags, early test beside an open reservation");
    late(4, 2, STATE_LESS, 1, 16'h000F, 0, 0, 0, 150, 16'h000F, flat_depths(24'h200000));
    early(4, 2, STATE_LESS, 1, 16'h00F0, flat_depths(24'h300000));
    results_before = u_scoreboard.early_results;
    drain_rasterizer();
    wait_cycles(12);
    if (u_scoreboard.early_results != results_before + 1)
      fail("an early test on pixel 1 of a freshly cleared position waited for the open reservation on pixel 0");
    else if (last_pass_latency > 8)
      fail($sformatf("an early test on pixel 1 beside an open reservation took %0d edges, limit 8", last_pass_latency));
    wait_quiet();

    // A depth read of a position with one pixel written: the clear value in every slot not written
    $display("bench: clearflags, depth reads of flagged pixels");
    early(5, 2, STATE_ALWAYS, 1, 16'h0003, flat_depths(24'h111111));
    u_rasterizer.push(make_reading_late(5, 2, STATE_LESS, 1, 16'hFFFF, 3, {2'd0, 2'd3, 2'd2, 2'd0}, 1, 0, 0,
                                        16'h0000, flat_depths(24'h000000), 0));
    wait_quiet();

    // Stored results: untouched pixels and samples hold the clear value
    tile_end();
    wait_quiet();
    check_status();
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    next_tile = 16;
    seed = 1;
    window_quads = 0;
    window_open = 0;
    end_cycle = 0;
    last_quad_cycle = 0;
    largest_tile_gap = 0;
    measuring_gaps = 0;
    pass_latency = 0;
    zread_latency = 0;
    texture_on = 0;
    texture_percent = 50;
    rst_n = 0;
    ctrl_rst_n = 0;
    l2_rst_n = 0;
    rast_zsum_region = 0;
    region_pinned = 0;
    last_pass_latency = 0;
    record_passes = 0;
    record_zreads = 0;
    prepare_cycle = 0;
    first_read_cycle = 0;
    tex_in_valid = 0;
    tex_in_data = 0;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = next_random(32'(seed) * 32'h2545_F491 + 32'd7);
    texture_random = next_random(32'(seed) ^ 32'h7E57_0001);
    region_random = next_random(32'(seed) ^ 32'h2E61_0003);
    u_l2.seed(seed);
    $display("bench: test %s, seed %0d, clock period %0.3f ns, %0d lanes", test_name, seed, period_ns, LANES);
    power_on_reset(10);
    -> start;
  end

  // Each run has a process of its own, which keeps the simulator's code for any one of them small.
  initial begin
    @(start);
    case (test_name)
      "workload", "latency", "ordering", "tiles", "axi", "resets", "registers", "passthrough", "random", "l2",
      "inflight": ;
      default: begin
        fail($sformatf("no test named %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    @(start);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "tiles") begin
      test_tiles();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "passthrough") begin
      test_passthrough();
      finish_run();
    end
  end

  initial begin
    @(start);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  // The L2 side: loads ordered behind stores, then L2 and core resets in every overlap.
  initial begin
    @(start);
    if (test_name == "l2") begin
      test_prefetch();
      wait_quiet();
      power_on_reset(10);
      test_l2reset();
      finish_run();
    end
  end

  // Work in flight: summary bounds, several depth reads of one quad, disjoint quads on cleared pixels.
  initial begin
    @(start);
    if (test_name == "inflight") begin
      test_summary();
      wait_quiet();
      power_on_reset(10);
      test_zreads();
      wait_quiet();
      power_on_reset(10);
      test_clearflags();
      finish_run();
    end
  end

endmodule
