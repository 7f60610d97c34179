module zs_scoreboard
  import junedar_zs_pkg::*;
  import zs_reference_pkg::*;
  import zs_bench_pkg::*;
(
  input logic         clk,
  input logic         ctrl_clk,
  input logic         rst_n,
  input logic         ctrl_rst_n,
  input logic         l2_rst_n,
  input logic         rast_quad_valid,
  input logic         rast_quad_ready,
  input logic [1:0]   rast_quad_kind,
  input logic [2:0]   rast_quad_tag,
  input logic [3:0]   rast_quad_x,
  input logic [3:0]   rast_quad_y,
  input logic [3:0]   rast_quad_state,
  input logic         rast_quad_front,
  input logic [15:0]  rast_quad_coverage,
  input logic [383:0] rast_quad_depth,
  input logic [11:0]  rast_quad_tile,
  input logic         rast_quad_load,
  input logic         rast_pass_valid,
  input logic [15:0]  rast_pass_mask,
  input logic [3:0]   rast_zsum_region,
  input logic [15:0]  rast_zsum_near,
  input logic [15:0]  rast_zsum_far,
  input logic         shd_late_valid,
  input logic         shd_late_ready,
  input logic [2:0]   shd_late_tag,
  input logic [15:0]  shd_late_coverage,
  input logic [383:0] shd_late_depth,
  input logic         shd_pass_valid,
  input logic [2:0]   shd_pass_tag,
  input logic [15:0]  shd_pass_mask,
  input logic         shd_zread_valid,
  input logic         shd_zread_ready,
  input logic [2:0]   shd_zread_tag,
  input logic [1:0]   shd_zread_sample,
  input logic         shd_zret_valid,
  input logic [2:0]   shd_zret_tag,
  input logic [1:0]   shd_zret_sample,
  input logic [127:0] shd_zret_data,
  input logic         l2_awvalid,
  input logic         l2_awready,
  input logic [39:0]  l2_awaddr,
  input logic         l2_wvalid,
  input logic         l2_wready,
  input logic [127:0] l2_wdata,
  input logic [15:0]  l2_wstrb,
  input logic         l2_wlast,
  input logic         l2_bvalid,
  input logic         l2_bready,
  input logic [1:0]   l2_bresp,
  input logic         l2_arvalid,
  input logic         l2_arready,
  input logic [39:0]  l2_araddr,
  input logic         l2_rvalid,
  input logic         l2_rready,
  input logic         l2_rlast,
  input logic [1:0]   l2_rresp,
  input logic         ctl_awvalid,
  input logic         ctl_awready,
  input logic [11:0]  ctl_awaddr,
  input logic         ctl_wvalid,
  input logic         ctl_wready,
  input logic [31:0]  ctl_wdata,
  input logic [3:0]   ctl_wstrb,
  input logic         ctl_bvalid,
  input logic         ctl_bready,
  input logic [1:0]   ctl_bresp,
  input logic         ctl_arvalid,
  input logic         ctl_arready,
  input logic [11:0]  ctl_araddr,
  input logic         ctl_rvalid,
  input logic         ctl_rready,
  input logic [31:0]  ctl_rdata,
  input logic [1:0]   ctl_rresp,
  input logic         tex_in_valid,
  input logic [511:0] tex_in_data,
  input logic         tex_out_valid,
  input logic [511:0] tex_out_data
);

  zs_reference  model;
  int           errors;
  longint       cycle;

  // RESET WINDOWS
  // For the latest reset of a domain, A is the first edge of its own clock that samples the reset port low
  // and B the first that samples it high again (0 while it is still low). Edges of ctrl_clk are counted at
  // the clk edges that coincide with them.
  longint       core_a;
  longint       core_b;
  bit           core_started;        // the first core reset has ended
  bit           core_was_low;
  longint       control_edge;
  bit           control_tick;        // this clk edge is also a ctrl_clk edge
  longint       control_a;
  longint       control_b;
  bit           control_was_low;
  longint       l2_a;
  longint       l2_b;
  bit           l2_was_low;
  longint       first_cycle_quads;       // transfers at the first edge that a reset allows
  longint       first_cycle_lates;
  longint       first_cycle_registers;
  longint       results_in_control_reset;
  longint       zreads_in_control_reset;
  longint       register_accesses_in_core_reset;

  // L2 WRITE MONITOR
  logic [39:0]  write_addresses [$];
  logic [127:0] write_data [$];
  logic [15:0]  write_strobes [$];
  int           write_beat;
  logic [127:0] actual [logic [39:0]];
  logic [127:0] owed_at_reset [logic [39:0]];   // beats that the port may still send with data after a core reset
  int           beats_after_reset;
  longint       l2_beats_in_control_reset;
  int           stale_reads [logic [39:0]];   // loads cut by a core reset, whose address may still go out
  logic [39:0]  unanswered_writes [$];      // write bursts whose B response has not been taken
  bit           dropped_by_l2_reset [logic [39:0]];  // beats of a store in flight at an L2 reset, which may follow
  int           read_bursts_open;            // read addresses taken whose last R beat has not been
  int           stale_read_bursts;           // of those, bursts of loads cut by a core reset
  longint       zero_strobe_beats;
  longint       read_before_store;

  // SUMMARY LOOKUPS, COMPARED TWO EDGES AFTER THE EDGE THAT SAMPLES THE REGION
  lookup_t      lookups [$];
  longint       summary_checks;
  longint       summary_mismatches;

  // CONTROL MONITOR
  logic [11:0]  control_write_addr;
  logic [31:0]  control_write_data;
  logic [3:0]   control_write_strobe;
  logic [11:0]  control_read_addr [$];
  longint       register_writes;
  longint       register_reads;

  // TEXTURE PIPE, ONE ENTRY PER REGISTER STAGE
  logic         tex_valid [2];
  logic [511:0] tex_data [2];
  bit           tex_known [2];     // the stage has taken a value since power-on
  longint       tex_checks;
  longint       tex_mismatches;

  bit           trace;          // +trace prints every transfer at the ports

  // COUNTS
  longint       early_results;
  longint       late_results;
  longint       zread_results;
  longint       late_tests;
  longint       zreads;
  longint       quads_accepted;

  initial begin
    model = new();
    errors = 0;
    cycle = 0;
    core_a = 0;
    core_b = 0;
    core_started = 0;
    core_was_low = 0;
    control_edge = 0;
    control_tick = 0;
    control_a = 0;
    control_b = 0;
    control_was_low = 0;
    l2_a = 0;
    l2_b = 0;
    l2_was_low = 0;
    read_bursts_open = 0;
    stale_read_bursts = 0;
    read_before_store = 0;
    summary_checks = 0;
    summary_mismatches = 0;
    first_cycle_quads = 0;
    first_cycle_lates = 0;
    first_cycle_registers = 0;
    results_in_control_reset = 0;
    zreads_in_control_reset = 0;
    register_accesses_in_core_reset = 0;
    write_beat = 0;
    zero_strobe_beats = 0;
    beats_after_reset = 0;
    l2_beats_in_control_reset = 0;
    register_writes = 0;
    register_reads = 0;
    tex_checks = 0;
    tex_mismatches = 0;
    for (int i = 0; i < 2; i++) begin
      tex_valid[i] = 0;
      tex_data[i] = '0;
      tex_known[i] = 0;
    end
    early_results = 0;
    late_results = 0;
    zread_results = 0;
    late_tests = 0;
    zreads = 0;
    quads_accepted = 0;
    trace = $test$plusargs("trace");
  end

  function void fail(string what);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, what);
    $error("%s", what);
  endfunction

  function void check_model();
    if (model.last_error != "") begin
      fail(model.last_error);
      model.last_error = "";
    end
  endfunction

  // A clk edge from A+first to B+last of the latest core reset.
  function bit core_window(int first, int last);
    return core_a != 0 && cycle >= core_a + first && (core_b == 0 || cycle <= core_b + last);
  endfunction

  // The same in ctrl_clk edges; a clk edge between two of them counts as the earlier one.
  function bit control_window(int first, int last);
    return control_a != 0 && control_edge >= control_a + first && (control_b == 0 || control_edge <= control_b + last);
  endfunction

  // The same for the latest L2 reset.
  function bit l2_window(int first, int last);
    return l2_a != 0 && cycle >= l2_a + first && (l2_b == 0 || cycle <= l2_b + last);
  endfunction

  function bit idle();
    return model.idle() && model.expected_write.size() == 0 && write_addresses.size() == 0
        && write_data.size() == 0;
  endfunction

  function bit expected_reads_done();
    foreach (model.expected_read[a])
      if (model.expected_read[a] != 0)
        return 0;
    return 1;
  endfunction

  // The lookups are compared with the exact rule at every edge; this adds the plain bound of stored depths.
  function void check_summary(int region, logic [15:0] near, logic [15:0] far);
    logic [15:0] near_limit;
    logic [15:0] far_limit;
    if ($isunknown({near, far})) begin
      fail($sformatf("summary of region %0d is unknown", region));
      return;
    end
    if (model.summary_bounds(region, near_limit, far_limit) && (near > near_limit || far < far_limit))
      fail($sformatf("summary of region %0d is near %h far %h; stored depths need near <= %h and far >= %h",
                     region, near, far, near_limit, far_limit));
  endfunction

  function void compare_lookup(lookup_t lookup, logic [15:0] near, logic [15:0] far);
    string problem;
    summary_checks++;
    problem = model.summary_check(lookup, near, far);
    if (problem == "")
      return;
    summary_mismatches++;
    if (summary_mismatches <= 10)
      fail($sformatf("summary lookup of region %0d at edge %0d gave near %h far %h, %s", lookup.region,
                     lookup.lookup_edge, near, far, problem));
    else
      errors++;
  endfunction

  // Once quiet, every beat of a store that a core reset cut holds its old or its new value, and the model
  // takes what L2 holds.
  function void settle_uncertain(logic [39:0] addr, logic [127:0] stored);
    if (stored !== model.uncertain_prior[addr] && stored !== model.uncertain_new[addr])
      fail($sformatf("L2 at %h holds %h after a reset cut its store, expected the old %h or the new %h", addr, stored,
                     model.uncertain_prior[addr], model.uncertain_new[addr]));
    model.l2[addr] = stored;
  endfunction

  // Settles what the engine owed L2 when a core reset cut it off: what reached the memory stands, and a beat
  // that the port had already taken may still follow with its data.
  function void settle_owed_writes();
    owed_at_reset.delete();
    beats_after_reset = 0;
    foreach (model.expected_write[a]) begin
      owed_at_reset[a] = model.expected_write[a];
      model.uncertain_prior[a] = model.expected_prior[a];
      model.uncertain_new[a] = model.expected_write[a];
      if (actual.exists(a))
        model.l2[a] = actual[a];
      else
        model.l2.delete(a);
    end
    model.expected_write.delete();
  endfunction

  function void l2_beat(logic [39:0] addr, logic [127:0] data, logic [15:0] strobe);
    if (strobe == 16'h0) begin
      zero_strobe_beats++;
      return;
    end
    if (strobe != 16'hFFFF)
      fail($sformatf("L2 write at %h with partial strobe %h", addr, strobe));
    if (!actual.exists(addr))
      actual[addr] = l2_initial(addr);
    for (int i = 0; i < 16; i++)
      if (strobe[i])
        actual[addr][8*i +: 8] = data[8*i +: 8];
    if (!model.expected_write.exists(addr) && owed_at_reset.exists(addr)) begin
      beats_after_reset++;
      if (beats_after_reset > 2)
        fail($sformatf("L2 write at %h with data after a core reset, beyond the two beats the port can hold", addr));
      if (owed_at_reset[addr] !== data)
        fail($sformatf("L2 write at %h after a core reset: data %h, expected %h", addr, data, owed_at_reset[addr]));
      model.l2[addr] = actual[addr];
      owed_at_reset.delete(addr);
      return;
    end
    if (!model.expected_write.exists(addr) && dropped_by_l2_reset.exists(addr)) begin
      if (data !== model.uncertain_new[addr])
        fail($sformatf("L2 write at %h after an L2 reset: data %h, expected %h", addr, data, model.uncertain_new[addr]));
      return;
    end
    if (!model.expected_write.exists(addr)) begin
      fail($sformatf("L2 write at %h that no tile end owes", addr));
      return;
    end
    if (model.expected_write[addr] !== data)
      fail($sformatf("L2 write at %h: data %h, expected %h", addr, data, model.expected_write[addr]));
    model.expected_write.delete(addr);
  endfunction

  // CORE DOMAIN
  always @(posedge clk) begin
    bit core_logic_reset;
    bit control_logic_reset;
    bit results_live;
    bit transfers_live;

    // Reset edges A and B of both domains
    cycle++;
    if (!rst_n && !core_was_low) begin
      core_a = cycle;
      core_b = 0;
    end
    if (rst_n && core_was_low) begin
      core_b = cycle;
      core_started = 1;
    end
    core_was_low = !rst_n;
    if (!l2_rst_n && !l2_was_low) begin
      l2_a = cycle;
      l2_b = 0;
    end
    if (l2_rst_n && l2_was_low)
      l2_b = cycle;
    l2_was_low = !l2_rst_n;
    control_tick = ctrl_clk === 1'b1;
    if (control_tick) begin
      control_edge++;
      if (!ctrl_rst_n && !control_was_low) begin
        control_a = control_edge;
        control_b = 0;
      end
      if (ctrl_rst_n && control_was_low)
        control_b = control_edge;
      control_was_low = !ctrl_rst_n;
    end

    // The logic of each domain is in reset at edges A+3 to B+2 of its clock. The control flop is seen at a
    // clk edge as it was after the ctrl_clk edge before.
    core_logic_reset = core_window(3, 2);
    control_logic_reset = control_tick ? control_window(3, 2) : control_window(2, 1);

    // CORE RESET AT THE PORTS
    if (core_window(3, 3) && (rast_quad_ready !== 1'b0 || shd_late_ready !== 1'b0 || shd_zread_ready !== 1'b0))
      fail($sformatf("a core ready is %b%b%b at edge %0d of a core reset, expected low from A+3 to B+3",
                     rast_quad_ready, shd_late_ready, shd_zread_ready, cycle - core_a));
    if (core_b != 0 && cycle == core_b + 4 && !control_window(2, 2)
        && (rast_quad_ready !== 1'b1 || shd_late_ready !== 1'b1 || shd_zread_ready !== 1'b1))
      fail($sformatf("a core ready is %b%b%b at edge B+4 of a core reset, expected high", rast_quad_ready,
                     shd_late_ready, shd_zread_ready));
    if (core_window(4, 4) && (rast_pass_valid !== 1'b0 || shd_pass_valid !== 1'b0 || shd_zret_valid !== 1'b0
                              || tex_out_valid !== 1'b0))
      fail($sformatf("a result valid is %b%b%b%b at edge %0d of a core reset, expected low from A+4 to B+4",
                     rast_pass_valid, shd_pass_valid, shd_zret_valid, tex_out_valid, cycle - core_a));
    if (core_window(4, 3) && (rast_zsum_near !== 16'h0000 || rast_zsum_far !== 16'hFFFF))
      fail($sformatf("summary near %h far %h in a core reset, expected 0000 FFFF", rast_zsum_near, rast_zsum_far));

    // CONTROL RESET AT THE CORE PORTS
    if (control_window(2, 2) && (rast_quad_ready !== 1'b0 || shd_late_ready !== 1'b0))
      fail($sformatf("rast_quad_ready or shd_late_ready is %b%b at control edge %0d of a control reset, expected low from A+2 to B+3",
                     rast_quad_ready, shd_late_ready, control_edge - control_a));
    if (control_tick && control_b != 0 && control_edge == control_b + 3 && !core_window(3, 3)
        && shd_late_ready !== 1'b1)
      fail("shd_late_ready is not high at control edge B+3 of a control reset");

    // CONTROL RESET AT ITS OWN PORTS
    if (control_tick && control_window(3, 3) && (ctl_awready !== 1'b0 || ctl_wready !== 1'b0 || ctl_arready !== 1'b0))
      fail($sformatf("a control ready is %b%b%b at edge %0d of a control reset, expected low from A+3 to B+3",
                     ctl_awready, ctl_wready, ctl_arready, control_edge - control_a));
    if (control_tick && control_b != 0 && control_edge == control_b + 4
        && (ctl_awready !== 1'b1 || ctl_wready !== 1'b1 || ctl_arready !== 1'b1))
      fail($sformatf("a control ready is %b%b%b at edge B+4 of a control reset, expected high", ctl_awready,
                     ctl_wready, ctl_arready));
    if (control_tick && control_window(4, 4) && (ctl_bvalid !== 1'b0 || ctl_rvalid !== 1'b0))
      fail($sformatf("ctl_bvalid or ctl_rvalid is %b%b at edge %0d of a control reset, expected low from A+4",
                     ctl_bvalid, ctl_rvalid, control_edge - control_a));

    // L2 RESET: the port's valids and readies are low from A+3 to B+3
    if (l2_window(3, 3) && (l2_awvalid !== 1'b0 || l2_wvalid !== 1'b0 || l2_arvalid !== 1'b0 || l2_rready !== 1'b0
                            || l2_bready !== 1'b0))
      fail($sformatf("L2 valid or ready %b%b%b%b%b at edge %0d of an L2 reset, expected low from A+3 to B+3",
                     l2_awvalid, l2_wvalid, l2_arvalid, l2_rready, l2_bready, cycle - l2_a));

    // No control output is unknown once the reset has acted
    if (core_started && !core_window(0, 3)
        && $isunknown({rast_quad_ready, rast_pass_valid, shd_late_ready, shd_pass_valid, shd_zread_ready,
                       shd_zret_valid, tex_out_valid, l2_awvalid, l2_wvalid, l2_arvalid, l2_rready, l2_bready}))
      fail("a core control output is unknown after reset");
    if (control_tick && control_b != 0 && !control_window(0, 3)
        && $isunknown({ctl_awready, ctl_wready, ctl_bvalid, ctl_arready, ctl_rvalid}))
      fail("a control output is unknown after reset");

    if (!rst_n)
      model.core_reset();

    // Results sampled from A to A+3 belong to transfers from before the reset, which the rasterizer and shader
    // models, reset with rst_n, have dropped.
    results_live = core_started && !core_window(0, 4);
    if (results_live && control_window(2, 2) && (rast_pass_valid === 1'b1 || shd_pass_valid === 1'b1
                                                 || shd_zret_valid === 1'b1))
      results_in_control_reset++;

    // EARLY PASS MASKS, IN ACCEPTANCE ORDER
    if (rast_pass_valid === 1'b1 && results_live) begin
      early_results++;
      if (model.early_mask.size() == 0)
        fail($sformatf("early pass mask %h with no early test outstanding", rast_pass_mask));
      else begin
        if (!model.early_known[0])
          fail("early pass mask returned before an older test on the same pixel had written back");
        else if (rast_pass_mask !== model.early_mask[0])
          fail($sformatf("early pass mask %h, expected %h (early test %0d)", rast_pass_mask, model.early_mask[0],
                         model.early_popped));
        model.written_back(0, model.early_popped, 0, cycle - 1);
        void'(model.early_mask.pop_front());
        void'(model.early_known.pop_front());
        model.early_popped++;
      end
    end else if (rast_pass_valid !== 1'b0 && results_live) begin
      fail("rast_pass_valid is unknown");
    end

    // DEPTH READ RETURNS, BY TAG AND SAMPLE
    if (shd_zret_valid === 1'b1 && results_live) begin
      int t;
      int s;
      t = shd_zret_tag;
      s = shd_zret_sample;
      zread_results++;
      if ($isunknown(shd_zret_sample))
        fail($sformatf("depth read return for slot %0d has sample %b", t, shd_zret_sample));
      else if (!model.zret_expected[t][s])
        fail($sformatf("depth read return for slot %0d sample %0d, which has no read of that sample outstanding", t, s));
      else if (!model.zret_known[t][s])
        fail($sformatf("depth read of slot %0d sample %0d returned before an older test on its pixels had written back",
                       t, s));
      else begin
        for (int p = 0; p < 4; p++)
          if (model.zret_pixels[t][p] && shd_zret_data[32*p +: 32] !== model.zret_data[t][s][32*p +: 32])
            fail($sformatf("depth read of slot %0d sample %0d pixel %0d: %h, expected %h", t, s, p,
                           shd_zret_data[32*p +: 32], model.zret_data[t][s][32*p +: 32]));
        model.zret_expected[t][s] = 0;
      end
    end else if (shd_zret_valid !== 1'b0 && results_live) begin
      fail("shd_zret_valid is unknown");
    end

    // LATE PASS MASKS
    if (shd_pass_valid === 1'b1 && results_live) begin
      int t;
      t = shd_pass_tag;
      late_results++;
      if (model.late_open[t] == 0)
        fail($sformatf("late pass mask for slot %0d, which is not open", t));
      else if (!model.late_known[t])
        fail($sformatf("late pass mask for slot %0d before its late test could have run", t));
      else begin
        if (shd_pass_mask !== model.late_mask[t])
          fail($sformatf("late pass mask of slot %0d is %h, expected %h", t, shd_pass_mask, model.late_mask[t]));
        for (int s = 0; s < 4; s++)
          if (model.zret_expected[t][s])
            fail($sformatf("late test of slot %0d wrote back before its depth read of sample %0d returned", t, s));
        model.written_back(1, 0, t, cycle - 1);
        model.late_closed(t);
      end
    end else if (shd_pass_valid !== 1'b0 && results_live) begin
      fail("shd_pass_valid is unknown");
    end

    if (trace && (rast_quad_valid && rast_quad_ready || rast_pass_valid || shd_late_valid && shd_late_ready
                  || shd_pass_valid || shd_zread_valid && shd_zread_ready || shd_zret_valid))
      $display("%0t rast %b%b k%0d t%0d (%0d,%0d) s%0d c%h tile %0d/%b | pass %b %h | late %b%b t%0d c%h | spass %b t%0d %h | zr %b t%0d s%0d | zret %b t%0d s%0d %h",
               $time, rast_quad_valid, rast_quad_ready, rast_quad_kind, rast_quad_tag, rast_quad_x, rast_quad_y,
               rast_quad_state, rast_quad_coverage, rast_quad_tile, rast_quad_load, rast_pass_valid, rast_pass_mask,
               shd_late_valid, shd_late_ready, shd_late_tag, shd_late_coverage, shd_pass_valid, shd_pass_tag,
               shd_pass_mask, shd_zread_valid && shd_zread_ready, shd_zread_tag, shd_zread_sample, shd_zret_valid,
               shd_zret_tag, shd_zret_sample, shd_zret_data);
    if (trace && (l2_awvalid && l2_awready || l2_arvalid && l2_arready))
      $display("%0t l2 aw %b %h ar %b %h", $time, l2_awvalid && l2_awready, l2_awaddr, l2_arvalid && l2_arready,
               l2_araddr);

    // TRANSFERS
    // The readies are checked above, so a transfer here is one that the ports allow. One taken from A to A+2 of
    // a core reset is lost with the logic's state.
    transfers_live = core_started && !core_window(0, 3);
    if (core_b != 0 && cycle == core_b + 4 || control_tick && control_b != 0 && control_edge == control_b + 3) begin
      if (rast_quad_valid && rast_quad_ready === 1'b1)
        first_cycle_quads++;
      if (shd_late_valid && shd_late_ready === 1'b1)
        first_cycle_lates++;
    end
    if (shd_zread_valid && shd_zread_ready === 1'b1 && control_window(2, 2))
      zreads_in_control_reset++;

    if (rast_quad_valid && rast_quad_ready === 1'b1 && transfers_live) begin
      quads_accepted++;
      model.accept(rast_quad_kind, rast_quad_tag, rast_quad_x, rast_quad_y, rast_quad_state, rast_quad_front,
                   rast_quad_coverage, rast_quad_depth, rast_quad_tile, rast_quad_load);
      check_model();
    end
    if (shd_zread_valid && shd_zread_ready === 1'b1 && transfers_live) begin
      string problem;
      zreads++;
      problem = model.zread(shd_zread_tag, shd_zread_sample);
      if (problem != "")
        fail(problem);
    end
    if (shd_late_valid && shd_late_ready === 1'b1 && transfers_live) begin
      string problem;
      late_tests++;
      problem = model.late_test(shd_late_tag, shd_late_coverage, shd_late_depth);
      if (problem != "")
        fail(problem);
    end

    // READIES THAT DROP ONLY IN RESET
    if (core_b != 0 && cycle >= core_b + 4 && shd_zread_ready !== 1'b1)
      fail("shd_zread_ready is low outside a core reset");
    if (core_b != 0 && cycle >= core_b + 4 && control_b != 0 && control_edge >= control_b + 3
        && shd_late_ready !== 1'b1)
      fail("shd_late_ready is low outside a reset");

    if (control_tick && control_b != 0 && control_edge == control_b + 4
        && (ctl_awvalid && ctl_awready === 1'b1 || ctl_wvalid && ctl_wready === 1'b1 || ctl_arvalid && ctl_arready === 1'b1))
      first_cycle_registers++;
    if (control_tick && core_window(3, 3) && (ctl_bvalid && ctl_bready || ctl_rvalid && ctl_rready))
      register_accesses_in_core_reset++;

    // The registers reset at ctrl_clk edges A+3 to B+2; a quad accepted before A+3 copied the old table.
    if (control_tick && control_window(3, 2))
      model.control_reset();

    // L2 TRAFFIC
    // L2's reset drops every burst on both sides, so the monitor forgets what is open. Each beat of a store in
    // flight keeps its old value or takes the new one, and a load in flight leaves its tile undefined.
    if (!l2_rst_n) begin
      foreach (model.expected_write[a]) begin
        model.uncertain_prior[a] = model.expected_prior[a];
        model.uncertain_new[a] = model.expected_write[a];
        dropped_by_l2_reset[a] = 1;
      end
      model.expected_write.delete();
      model.l2_reset();
      foreach (unanswered_writes[i])
        for (int k = 0; k < 16; k++) begin
          logic [39:0] addr;
          addr = unanswered_writes[i] + 40'(16 * k);
          if (!model.uncertain_new.exists(addr)) begin
            model.uncertain_new[addr] = model.l2_read(addr);
            model.uncertain_prior[addr] = model.expected_prior.exists(addr) ? model.expected_prior[addr]
                                                                            : l2_initial(addr);
          end
        end
      unanswered_writes.delete();
      write_addresses.delete();
      write_data.delete();
      write_strobes.delete();
      write_beat = 0;
      owed_at_reset.delete();
      foreach (model.expected_read[a])
        stale_reads[a] = (stale_reads.exists(a) ? stale_reads[a] : 0) + model.expected_read[a];
      model.expected_read.delete();
      read_bursts_open = 0;
      stale_read_bursts = 0;
    end
    if (l2_awvalid && l2_awready && l2_rst_n) begin
      write_addresses.push_back(l2_awaddr);
      unanswered_writes.push_back(l2_awaddr);
    end
    if (l2_bvalid && l2_bready && l2_rst_n && unanswered_writes.size() != 0)
      void'(unanswered_writes.pop_front());
    if (l2_wvalid && l2_wready && l2_rst_n) begin
      if (control_window(2, 2))
        l2_beats_in_control_reset++;
      write_data.push_back(l2_wdata);
      write_strobes.push_back(l2_wstrb);
    end
    while (write_addresses.size() != 0 && write_data.size() != 0) begin
      l2_beat(write_addresses[0] + 40'(write_beat * 16), write_data.pop_front(), write_strobes.pop_front());
      if (write_beat == 15) begin
        write_beat = 0;
        void'(write_addresses.pop_front());
      end else begin
        write_beat++;
      end
    end
    // Beats that the engine handed over up to edge A+2 carry data; later ones must not.
    if (cycle == core_a + 3) begin
      settle_owed_writes();
      foreach (model.expected_read[a])
        stale_reads[a] = (stale_reads.exists(a) ? stale_reads[a] : 0) + model.expected_read[a];
      model.expected_read.delete();
      stale_read_bursts = read_bursts_open;
    end
    if (l2_arvalid && l2_arready && l2_rst_n) begin
      int held_tile;
      read_bursts_open++;
      held_tile = model.load_held_at(l2_araddr);
      if (model.expected_read.exists(l2_araddr) && model.expected_read[l2_araddr] != 0) begin
        model.expected_read[l2_araddr]--;
      end else if (stale_reads.exists(l2_araddr) && stale_reads[l2_araddr] != 0) begin
        stale_reads[l2_araddr]--;
        stale_read_bursts++;
      end else if (held_tile >= 0) begin
        read_before_store++;
        if (read_before_store <= 4)
          fail($sformatf("the load of tile %0d read L2 at %h before the tile end and store that it must follow",
                         held_tile, l2_araddr));
        else
          errors++;
      end else begin
        fail($sformatf("L2 read burst at %h that no tile load asked for", l2_araddr));
      end
    end
    if (l2_rvalid && l2_rready && l2_rlast && l2_rst_n) begin
      read_bursts_open--;
      if (stale_read_bursts != 0)
        stale_read_bursts--;
      else
        model.read_burst_done();
    end
    if (l2_rvalid && l2_rready && l2_rresp != RESP_OKAY)
      model.error_bits[0] = 1;
    if (l2_bvalid && l2_bready && l2_bresp != RESP_OKAY)
      model.error_bits[1] = 1;

    // SUMMARY: the output seen now was loaded at the last edge from the region sampled the edge before
    while (lookups.size() != 0 && lookups[0].lookup_edge < cycle - 2)
      void'(lookups.pop_front());
    if (lookups.size() != 0 && lookups[0].lookup_edge == cycle - 2) begin
      if ($isunknown({rast_zsum_near, rast_zsum_far}))
        fail($sformatf("summary lookup of region %0d at edge %0d is unknown", lookups[0].region, lookups[0].lookup_edge));
      else
        compare_lookup(lookups[0], rast_zsum_near, rast_zsum_far);
      void'(lookups.pop_front());
    end
    if (core_started && !core_window(0, 3) && rst_n && !$isunknown(rast_zsum_region))
      lookups.push_back(model.summary_lookup(rast_zsum_region, cycle));

    // TEXTURE PASS-THROUGH
    // Both stages load at every edge of a core reset, whatever tex_in_valid. Outside it stage 1 takes only a
    // valid beat and stage 2 only a beat that stage 1 holds, so tex_out_data is checked in every cycle.
    if (tex_known[1])
      tex_checks++;
    if (tex_known[1] && (tex_out_valid !== tex_valid[1] || tex_out_data !== tex_data[1])) begin
      tex_mismatches++;
      if (tex_mismatches <= 4)
        fail($sformatf("tex_out at edge %0d is valid %b data %h, expected valid %b data %h", cycle, tex_out_valid,
                       tex_out_data, tex_valid[1], tex_data[1]));
      else
        errors++;
    end
    if (tex_valid[0] || core_logic_reset) begin
      tex_data[1] = tex_data[0];
      tex_known[1] = tex_known[0];
    end
    tex_valid[1] = tex_valid[0] && !core_logic_reset;
    if (tex_in_valid || core_logic_reset) begin
      tex_data[0] = tex_in_data;
      tex_known[0] = 1;
    end
    tex_valid[0] = tex_in_valid && !core_logic_reset;
  end

  // CONTROL DOMAIN
  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n)
      control_read_addr.delete();
    if (ctl_awvalid && ctl_awready)
      control_write_addr = ctl_awaddr;
    if (ctl_wvalid && ctl_wready) begin
      control_write_data = ctl_wdata;
      control_write_strobe = ctl_wstrb;
    end
    if (trace && (ctl_awvalid && ctl_awready || ctl_wvalid && ctl_wready || ctl_bvalid || ctl_arvalid && ctl_arready
                  || ctl_rvalid))
      $display("%0t ctl aw %b%b %h w %b%b %h/%h b %b%b %b ar %b%b %h r %b%b %h %b", $time, ctl_awvalid, ctl_awready,
               ctl_awaddr, ctl_wvalid, ctl_wready, ctl_wdata, ctl_wstrb, ctl_bvalid, ctl_bready, ctl_bresp, ctl_arvalid,
               ctl_arready, ctl_araddr, ctl_rvalid, ctl_rready, ctl_rdata, ctl_rresp);
    if (ctl_bvalid && ctl_bready && ctrl_rst_n) begin
      register_writes++;
      if (model.register_write(control_write_addr, control_write_data, control_write_strobe)) begin
        if (ctl_bresp !== RESP_OKAY)
          fail($sformatf("write to %h answered %b, expected OKAY", control_write_addr, ctl_bresp));
      end else if (ctl_bresp !== RESP_SLVERR) begin
        fail($sformatf("write to unmapped %h answered %b, expected SLVERR", control_write_addr, ctl_bresp));
      end
    end
    if (ctl_arvalid && ctl_arready)
      control_read_addr.push_back(ctl_araddr);
    if (ctl_rvalid && ctl_rready && ctrl_rst_n) begin
      logic [11:0] addr;
      logic [31:0] expected;
      register_reads++;
      if (control_read_addr.size() == 0)
        fail("control read data with no read outstanding");
      else begin
        addr = control_read_addr.pop_front();
        if (!model.register_read(addr, expected)) begin
          if (ctl_rresp !== RESP_SLVERR || ctl_rdata !== 32'h0)
            fail($sformatf("read of unmapped %h gave %h / %b, expected 0 / SLVERR", addr, ctl_rdata, ctl_rresp));
        end else if (ctl_rresp !== RESP_OKAY) begin
          fail($sformatf("read of %h answered %b, expected OKAY", addr, ctl_rresp));
        end else if (addr != REG_STATUS && addr != REG_ERROR && ctl_rdata !== expected) begin
          fail($sformatf("read of %h gave %h, expected %h", addr, ctl_rdata, expected));
        end
      end
    end
  end

endmodule
