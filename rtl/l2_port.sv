// AXI4 master port to L2 with burst bookkeeping, a drain on a core reset and completion on an L2 reset.
module l2_port (
  input  logic         clk,
  input  logic         rst,                  // core reset: starts a drain of open traffic
  input  logic         l2_rst,               // L2 reset: resets the bus side with nothing open
  input  logic         l2_hold,              // high with l2_rst and from one edge before it
  input  logic         scan_en,

  // ENGINE STREAMS
  input  logic         read_request_valid,   // one 16-beat read burst
  output logic         read_request_ready,
  input  logic [31:0]  read_request_addr,    // burst address bits 39:8
  output logic         read_beat_valid,      // one R beat; no ready, the engine takes a beat every cycle
  output logic [127:0] read_beat_data,
  input  logic         write_request_valid,  // one 16-beat write burst, sent before its beats
  output logic         write_request_ready,
  input  logic [31:0]  write_request_addr,   // burst address bits 39:8
  input  logic         write_beat_valid,     // one W beat of an accepted burst, in order
  output logic         write_beat_ready,
  input  logic [127:0] write_beat_data,
  output logic         write_idle,           // every accepted write burst has its response
  output logic         read_error,           // high two cycles after an RRESP other than OKAY
  output logic         write_error,          // high two cycles after a BRESP other than OKAY

  // AXI4 MASTER
  output logic         l2_awvalid,
  input  logic         l2_awready,
  output logic [39:0]  l2_awaddr,
  output logic         l2_wvalid,
  input  logic         l2_wready,
  output logic [127:0] l2_wdata,
  output logic [15:0]  l2_wstrb,
  output logic         l2_wlast,
  input  logic         l2_bvalid,
  output logic         l2_bready,
  input  logic [1:0]   l2_bresp,
  output logic         l2_arvalid,
  input  logic         l2_arready,
  output logic [39:0]  l2_araddr,
  input  logic         l2_rvalid,
  output logic         l2_rready,
  input  logic [127:0] l2_rdata,
  input  logic [1:0]   l2_rresp,
  input  logic         l2_rlast
);

  localparam int COUNT_BITS = 5;  // up to 16 bursts outstanding each way

  // A count is zero, or at 16, after this edge. Both are taken from the count itself, to
  // keep adders out of the ready paths.
  function automatic logic zero_next(input logic [COUNT_BITS-1:0] count, input logic up, input logic down);
    return ((count == '0) & (up == down)) | ((count == COUNT_BITS'(1)) & ~up & down);
  endfunction

  function automatic logic full_next(input logic [COUNT_BITS-1:0] count, input logic up, input logic down);
    return ((count == COUNT_BITS'(16)) & (up | ~down)) | ((count == COUNT_BITS'(15)) & up & ~down);
  endfunction

  // RESETS AND DRAIN
  // The bus side stays out of the core and control resets, so that bursts open on the bus are
  // completed. Only L2's own reset clears its counts, because only then does L2 drop its
  // side of every burst.
  logic draining;
  logic quiet;
  logic draining_next;
  logic traffic_open;
  logic read_accept;
  logic read_retire;
  logic write_accept;
  logic last_filled;
  logic b_valid;

  logic [COUNT_BITS-1:0] reads_owed;
  logic [COUNT_BITS-1:0] bursts_open;
  logic [COUNT_BITS-1:0] responses_owed;
  logic [COUNT_BITS-1:0] reads_owed_next;
  logic [COUNT_BITS-1:0] bursts_open_next;
  logic [COUNT_BITS-1:0] responses_owed_next;

  assign quiet = rst | draining;
  assign traffic_open = ~zero_next(reads_owed, read_accept, read_retire)
                        | ~zero_next(bursts_open, write_accept, last_filled)
                        | ~zero_next(responses_owed, write_accept, b_valid);
  assign draining_next = rst | (draining & traffic_open);

  always_ff @(posedge clk) begin
    if (l2_rst)
      draining <= 1'b0;
    else
      draining <= draining_next;
  end

  // DETACHED FROM L2
  // From the L2 reset until the engine has closed every burst that it had open, the engine
  // is served inside the port. Requests taken then never reach L2. Beats and responses
  // that L2 gave before the bus side went into reset still reach the engine, and the port
  // answers the rest itself from then on.
  logic detached;
  logic answering;
  logic completing;
  logic completing_next;
  logic engine_open_next;
  logic engine_held;

  assign detached = l2_hold | completing;
  assign answering = l2_rst | completing;
  assign completing_next = answering & engine_open_next;

  // After the L2 reset, requests wait until the engine's old bursts are closed.
  assign engine_held = ~l2_hold & completing;

  always_ff @(posedge clk) begin
    if (rst)
      completing <= 1'b0;
    else
      completing <= completing_next;
  end

  // INPUT PORT REGISTERS
  logic         r_valid;
  logic         r_last;
  logic [1:0]   r_resp;
  logic         b_forward;
  logic [1:0]   b_resp;
  logic [127:0] r_data;
  logic         r_data_clk;

  always_ff @(posedge clk) begin
    if (l2_rst) begin
      r_valid <= 1'b0;
      r_last <= 1'b0;
      r_resp <= 2'd0;
      b_valid <= 1'b0;
      b_forward <= 1'b0;
      b_resp <= 2'd0;
    end else begin
      r_valid <= l2_rvalid & l2_rready;
      r_last <= l2_rlast;
      r_resp <= l2_rresp;
      b_valid <= l2_bvalid & l2_bready;
      b_forward <= l2_bvalid & l2_bready & ~quiet;
      b_resp <= l2_bresp;
    end
  end

  // The readies follow the synchronizer of the L2 reset, so no beat is taken while the
  // bus side is in reset.
  always_ff @(posedge clk) begin
    l2_rready <= ~l2_hold;
    l2_bready <= ~l2_hold;
  end

  clock_gate u_r_data_gate (
    .clk         (clk),
    .enable      (l2_rvalid | l2_rst),
    .test_enable (scan_en),
    .gated_clk   (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    r_data <= l2_rdata;
  end

  // READ BEATS TO THE ENGINE
  // A beat that L2 no longer owes is given as zero data with a read error.
  logic                  read_take;
  logic                  read_burst_done;
  logic                  reads_zero_next;
  logic                  beat_forward;
  logic                  filler_next;
  logic                  filler_valid;
  logic                  engine_reads_full;
  logic [COUNT_BITS-1:0] engine_reads;
  logic [3:0]            engine_read_beat;

  assign read_take = read_request_valid & read_request_ready;
  assign read_burst_done = read_beat_valid & (engine_read_beat == 4'd15);
  assign reads_zero_next = zero_next(engine_reads, read_take, read_burst_done);
  assign beat_forward = l2_rvalid & l2_rready & ~quiet;
  assign filler_next = answering & ~reads_zero_next;

  // The bus side bounds the bursts while attached. Detached, the bound looks at the count
  // before this cycle's request, to keep the counters off the ready path.
  assign engine_reads_full = detached & (engine_reads >= COUNT_BITS'(15));

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_reads <= '0;
      engine_read_beat <= 4'd0;
      filler_valid <= 1'b0;
      read_beat_valid <= 1'b0;
    end else begin
      engine_reads <= engine_reads + COUNT_BITS'(read_take) - COUNT_BITS'(read_burst_done);
      engine_read_beat <= engine_read_beat + 4'(read_beat_valid);
      filler_valid <= filler_next;
      read_beat_valid <= beat_forward | filler_next;
    end
  end

  assign read_beat_data = r_data & {128{~filler_valid}};

  // READ ADDRESS
  logic        ar_valid_next;
  logic [31:0] ar_burst;
  logic        ar_clk;

  assign read_accept = read_take & ~quiet & ~detached;
  assign ar_valid_next = (l2_arvalid & ~l2_arready) | read_accept;

  always_ff @(posedge clk) begin
    if (l2_hold)
      l2_arvalid <= 1'b0;
    else
      l2_arvalid <= ar_valid_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_request_ready <= 1'b0;
    else
      read_request_ready <= ~ar_valid_next & ~full_next(reads_owed, read_accept, read_retire)
                            & ~engine_reads_full & ~draining_next & ~engine_held;
  end

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (read_accept | l2_rst),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_burst <= read_request_addr;
  end

  assign l2_araddr = {ar_burst, 8'h00};

  // WRITE ADDRESS
  logic                  write_take;
  logic                  aw_valid_next;
  logic [31:0]           aw_burst;
  logic                  aw_clk;
  logic                  engine_writes_full;
  logic [COUNT_BITS-1:0] engine_writes;

  assign write_take = write_request_valid & write_request_ready;
  assign write_accept = write_take & ~quiet & ~detached;
  assign aw_valid_next = (l2_awvalid & ~l2_awready) | write_accept;
  assign engine_writes_full = detached & (engine_writes >= COUNT_BITS'(15));

  always_ff @(posedge clk) begin
    if (l2_hold)
      l2_awvalid <= 1'b0;
    else
      l2_awvalid <= aw_valid_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_request_ready <= 1'b0;
    else
      write_request_ready <= ~aw_valid_next & ~full_next(responses_owed, write_accept, b_valid)
                             & ~engine_writes_full & ~draining_next & ~engine_held;
  end

  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (write_accept | l2_rst),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_burst <= write_request_addr;
  end

  assign l2_awaddr = {aw_burst, 8'h00};

  // WRITE DATA
  // A skid register keeps write_beat_ready registered. During a drain, beats with
  // WSTRB 0 complete every burst whose address was accepted. While detached, the
  // engine's beats are taken and dropped.
  logic         w_load;
  logic         beat_take;
  logic         beat_accept;
  logic         zero_beat;
  logic         w_source;
  logic         w_fill;
  logic         w_fill_last;
  logic         bursts_unfilled;
  logic         skid_full;
  logic         skid_full_next;
  logic [127:0] skid_data;
  logic [3:0]   fill_count;
  logic         w_strobe;
  logic         skid_clk;
  logic         w_data_clk;

  assign w_load = ~l2_wvalid | l2_wready;
  assign beat_take = write_beat_valid & write_beat_ready;
  assign beat_accept = beat_take & ~quiet & ~detached;
  assign zero_beat = quiet & ~skid_full & bursts_unfilled;
  assign w_source = skid_full | beat_accept | zero_beat;
  assign w_fill = w_load & w_source;
  assign w_fill_last = w_fill & (fill_count == 4'd15);
  assign skid_full_next = skid_full ? ~w_load : (beat_accept & ~w_load);

  always_ff @(posedge clk) begin
    if (l2_rst) begin
      skid_full <= 1'b0;
      l2_wlast <= 1'b0;
      w_strobe <= 1'b0;
      fill_count <= 4'd0;
      last_filled <= 1'b0;
    end else begin
      last_filled <= w_fill_last;
      skid_full <= skid_full_next;
      // l2_wready only selects here, since it arrives late
      if (w_load) begin
        l2_wlast <= w_source & (fill_count == 4'd15);
        w_strobe <= skid_full | beat_accept;
      end
      if (w_fill)
        fill_count <= fill_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_hold)
      l2_wvalid <= 1'b0;
    else if (w_load)
      l2_wvalid <= w_source;
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_beat_ready <= 1'b0;
    else
      write_beat_ready <= ~skid_full_next & ~draining_next;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((beat_accept & ~w_load) | l2_rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= write_beat_data;
  end

  clock_gate u_w_data_gate (
    .clk         (clk),
    .enable      (w_fill | l2_rst),
    .test_enable (scan_en),
    .gated_clk   (w_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    if (skid_full)
      l2_wdata <= skid_data;
    else
      l2_wdata <= write_beat_data;
  end

  assign l2_wstrb = {16{w_strobe}};

  // BURST COUNTS
  // The last beat of a burst is counted a cycle after it fills the W register, to keep
  // l2_wready out of the counters. Until then, bursts_unfilled discounts it.
  assign bursts_unfilled = (bursts_open != '0) & ~((bursts_open == COUNT_BITS'(1)) & last_filled);

  assign read_retire = r_valid & r_last;
  assign reads_owed_next = reads_owed + COUNT_BITS'(read_accept) - COUNT_BITS'(read_retire);
  assign bursts_open_next = bursts_open + COUNT_BITS'(write_accept) - COUNT_BITS'(last_filled);
  assign responses_owed_next = responses_owed + COUNT_BITS'(write_accept) - COUNT_BITS'(b_valid);

  always_ff @(posedge clk) begin
    if (l2_rst) begin
      reads_owed <= '0;
      bursts_open <= '0;
      responses_owed <= '0;
    end else begin
      reads_owed <= reads_owed_next;
      bursts_open <= bursts_open_next;
      responses_owed <= responses_owed_next;
    end
  end

  // WRITE RESPONSES TO THE ENGINE
  // The engine's bursts are counted in two parts: those whose beats it has still to send,
  // and those sent and waiting for their response. Once L2 is reset, every sent burst is
  // answered at once, with a write error where L2 no longer owes the response.
  logic                  write_burst_sent;
  logic                  writes_zero_next;
  logic                  waiting_zero_next;
  logic                  responses_filled;
  logic [COUNT_BITS-1:0] engine_waiting;
  logic [3:0]            engine_write_beat;

  assign write_burst_sent = beat_take & (engine_write_beat == 4'd15);
  assign writes_zero_next = zero_next(engine_writes, write_take, write_burst_sent);
  assign waiting_zero_next = answering | zero_next(engine_waiting, write_burst_sent, b_forward);
  assign responses_filled = answering & ((engine_waiting > COUNT_BITS'(1))
                                        | ((engine_waiting == COUNT_BITS'(1)) & (~b_forward | write_burst_sent))
                                        | ((engine_waiting == '0) & write_burst_sent & ~b_forward));
  assign engine_open_next = ~reads_zero_next | ~writes_zero_next | ~waiting_zero_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_writes <= '0;
      engine_write_beat <= 4'd0;
      engine_waiting <= '0;
    end else begin
      engine_writes <= engine_writes + COUNT_BITS'(write_take) - COUNT_BITS'(write_burst_sent);
      engine_write_beat <= engine_write_beat + 4'(beat_take);
      if (answering)
        engine_waiting <= '0;
      else
        engine_waiting <= engine_waiting + COUNT_BITS'(write_burst_sent) - COUNT_BITS'(b_forward);
    end
  end

  // In a core reset alone write_idle follows the bus side, as the drain does.
  always_ff @(posedge clk) begin
    if (rst & l2_rst)
      write_idle <= 1'b0;
    else
      write_idle <= (rst | (writes_zero_next & waiting_zero_next))
                    & zero_next(responses_owed, write_accept, b_valid);
  end

  // ERROR PULSES
  // Each pulse lasts two core cycles, so that one control clock edge samples it. Errors
  // come from either side in a reset of the other, so only both resets clear the pulses.
  logic read_error_event;
  logic write_error_event;
  logic read_error_held;
  logic write_error_held;

  assign read_error_event = (r_valid & (r_resp != 2'd0)) | filler_valid;
  assign write_error_event = (b_valid & (b_resp != 2'd0)) | responses_filled;

  always_ff @(posedge clk) begin
    if (rst & l2_rst) begin
      read_error_held <= 1'b0;
      write_error_held <= 1'b0;
      read_error <= 1'b0;
      write_error <= 1'b0;
    end else begin
      read_error_held <= read_error_event;
      write_error_held <= write_error_event;
      read_error <= read_error_event | read_error_held;
      write_error <= write_error_event | write_error_held;
    end
  end

endmodule
