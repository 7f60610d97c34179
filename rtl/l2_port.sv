// AXI4 master port to L2 with burst bookkeeping and a drain on a core reset.
module l2_port (
  input  logic         clk,
  input  logic         rst,                  // core reset: starts a drain of open traffic
  input  logic         ctrl_rst,             // control reset: with rst, resets the port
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

  // RESETS AND DRAIN
  // The port stays out of a core reset alone, so that bursts open on the bus are completed.
  logic port_rst;
  logic draining;
  logic quiet;
  logic draining_next;
  logic traffic_open;

  logic [COUNT_BITS-1:0] reads_owed;
  logic [COUNT_BITS-1:0] bursts_open;
  logic [COUNT_BITS-1:0] responses_owed;
  logic [COUNT_BITS-1:0] reads_owed_next;
  logic [COUNT_BITS-1:0] bursts_open_next;
  logic [COUNT_BITS-1:0] responses_owed_next;

  assign port_rst = rst & ctrl_rst;
  assign quiet = rst | draining;
  assign traffic_open = (reads_owed_next != '0) | (bursts_open_next != '0) | (responses_owed_next != '0);
  assign draining_next = rst | (draining & traffic_open);

  always_ff @(posedge clk) begin
    if (port_rst)
      draining <= 1'b0;
    else
      draining <= draining_next;
  end

  // INPUT PORT REGISTERS
  logic         r_valid;
  logic         r_forward;
  logic         r_last;
  logic [1:0]   r_resp;
  logic         b_valid;
  logic [1:0]   b_resp;
  logic         r_data_clk;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      r_valid <= 1'b0;
      r_forward <= 1'b0;
      r_last <= 1'b0;
      r_resp <= 2'd0;
      b_valid <= 1'b0;
      b_resp <= 2'd0;
      l2_rready <= 1'b0;
      l2_bready <= 1'b0;
    end else begin
      r_valid <= l2_rvalid & l2_rready;
      r_forward <= l2_rvalid & l2_rready & ~quiet;
      r_last <= l2_rlast;
      r_resp <= l2_rresp;
      b_valid <= l2_bvalid & l2_bready;
      b_resp <= l2_bresp;
      l2_rready <= 1'b1;
      l2_bready <= 1'b1;
    end
  end

  clock_gate u_r_data_gate (
    .clk         (clk),
    .enable      (l2_rvalid | port_rst),
    .test_enable (scan_en),
    .gated_clk   (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    read_beat_data <= l2_rdata;
  end

  assign read_beat_valid = r_forward;

  // READ ADDRESS
  logic        read_accept;
  logic        ar_valid_next;
  logic [31:0] ar_burst;
  logic        ar_clk;

  assign read_accept = read_request_valid & read_request_ready & ~quiet;
  assign ar_valid_next = (l2_arvalid & ~l2_arready) | read_accept;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      l2_arvalid <= 1'b0;
      read_request_ready <= 1'b0;
    end else begin
      l2_arvalid <= ar_valid_next;
      read_request_ready <= ~ar_valid_next & ~reads_owed_next[COUNT_BITS-1] & ~draining_next;
    end
  end

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (read_accept | port_rst),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_burst <= read_request_addr;
  end

  assign l2_araddr = {ar_burst, 8'h00};

  // WRITE ADDRESS
  logic        write_accept;
  logic        aw_valid_next;
  logic [31:0] aw_burst;
  logic        aw_clk;

  assign write_accept = write_request_valid & write_request_ready & ~quiet;
  assign aw_valid_next = (l2_awvalid & ~l2_awready) | write_accept;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      l2_awvalid <= 1'b0;
      write_request_ready <= 1'b0;
    end else begin
      l2_awvalid <= aw_valid_next;
      write_request_ready <= ~aw_valid_next & ~responses_owed_next[COUNT_BITS-1] & ~draining_next;
    end
  end

  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (write_accept | port_rst),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_burst <= write_request_addr;
  end

  assign l2_awaddr = {aw_burst, 8'h00};

  // WRITE DATA
  // A skid register keeps write_beat_ready registered. During a drain, beats with
  // WSTRB 0 complete every burst whose address was accepted.
  logic         w_load;
  logic         beat_accept;
  logic         zero_beat;
  logic         w_fill;
  logic         w_fill_last;
  logic         last_filled;
  logic         bursts_unfilled;
  logic         skid_full;
  logic         skid_full_next;
  logic [127:0] skid_data;
  logic [3:0]   fill_count;
  logic         w_strobe;
  logic         skid_clk;
  logic         w_data_clk;

  assign w_load = ~l2_wvalid | l2_wready;
  assign beat_accept = write_beat_valid & write_beat_ready & ~quiet;
  assign zero_beat = quiet & ~skid_full & bursts_unfilled;
  assign w_fill = w_load & (skid_full | beat_accept | zero_beat);
  assign w_fill_last = w_fill & (fill_count == 4'd15);
  assign skid_full_next = skid_full ? ~w_load : (beat_accept & ~w_load);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      skid_full <= 1'b0;
      write_beat_ready <= 1'b0;
      l2_wvalid <= 1'b0;
      l2_wlast <= 1'b0;
      w_strobe <= 1'b0;
      fill_count <= 4'd0;
      last_filled <= 1'b0;
    end else begin
      last_filled <= w_fill_last;
      skid_full <= skid_full_next;
      write_beat_ready <= ~skid_full_next & ~draining_next;
      if (w_load) begin
        l2_wvalid <= w_fill;
        l2_wlast <= w_fill_last;
        w_strobe <= skid_full | beat_accept;
      end
      if (w_fill)
        fill_count <= fill_count + 4'd1;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((beat_accept & ~w_load) | port_rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= write_beat_data;
  end

  clock_gate u_w_data_gate (
    .clk         (clk),
    .enable      (w_fill | port_rst),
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
  logic read_retire;

  assign bursts_unfilled = (bursts_open != '0) & ~((bursts_open == COUNT_BITS'(1)) & last_filled);

  assign read_retire = r_valid & r_last;
  assign reads_owed_next = reads_owed + COUNT_BITS'(read_accept) - COUNT_BITS'(read_retire);
  assign bursts_open_next = bursts_open + COUNT_BITS'(write_accept) - COUNT_BITS'(last_filled);
  assign responses_owed_next = responses_owed + COUNT_BITS'(write_accept) - COUNT_BITS'(b_valid);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      reads_owed <= '0;
      bursts_open <= '0;
      responses_owed <= '0;
      write_idle <= 1'b0;
    end else begin
      reads_owed <= reads_owed_next;
      bursts_open <= bursts_open_next;
      responses_owed <= responses_owed_next;
      write_idle <= responses_owed_next == '0;
    end
  end

  // ERROR PULSES
  // Each pulse lasts two core cycles, so that one control clock edge samples it.
  logic read_error_event;
  logic write_error_event;
  logic read_error_held;
  logic write_error_held;

  assign read_error_event = r_valid & (r_resp != 2'd0);
  assign write_error_event = b_valid & (b_resp != 2'd0);

  always_ff @(posedge clk) begin
    if (port_rst) begin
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
