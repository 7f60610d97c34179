// Depth/stencil and resolve unit of one shader core.
module junedar_zs
  import junedar_zs_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,
  input  logic         l2_rst_n,

  // RASTERIZER
  input  logic         rast_quad_valid,
  output logic         rast_quad_ready,
  input  logic [1:0]   rast_quad_kind,
  input  logic [2:0]   rast_quad_tag,
  input  logic [3:0]   rast_quad_x,
  input  logic [3:0]   rast_quad_y,
  input  logic [3:0]   rast_quad_state,
  input  logic         rast_quad_front,
  input  logic [15:0]  rast_quad_coverage,
  input  logic [383:0] rast_quad_depth,
  input  logic [11:0]  rast_quad_tile,
  input  logic         rast_quad_load,
  output logic         rast_pass_valid,
  output logic [15:0]  rast_pass_mask,
  input  logic [3:0]   rast_zsum_region,
  output logic [15:0]  rast_zsum_near,
  output logic [15:0]  rast_zsum_far,

  // SHADER CORE
  input  logic         shd_late_valid,
  output logic         shd_late_ready,
  input  logic [2:0]   shd_late_tag,
  input  logic [15:0]  shd_late_coverage,
  input  logic [383:0] shd_late_depth,
  output logic         shd_pass_valid,
  output logic [2:0]   shd_pass_tag,
  output logic [15:0]  shd_pass_mask,
  input  logic         shd_zread_valid,
  output logic         shd_zread_ready,
  input  logic [2:0]   shd_zread_tag,
  input  logic [1:0]   shd_zread_sample,
  output logic         shd_zret_valid,
  output logic [2:0]   shd_zret_tag,
  output logic [1:0]   shd_zret_sample,
  output logic [127:0] shd_zret_data,

  // L2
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
  input  logic         l2_rlast,

  // CONTROL
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [11:0]  ctl_awaddr,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  output logic [1:0]   ctl_bresp,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  input  logic [11:0]  ctl_araddr,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,

  // TEXTURE PASS-THROUGH
  input  logic         tex_in_valid,
  input  logic [511:0] tex_in_data,
  output logic         tex_out_valid,
  output logic [511:0] tex_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,    // chains are stitched in the layout
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  logic core_reset_sync;
  logic ctrl_reset_sync;
  logic l2_reset_sync;
  logic rst;
  logic ctrl_rst;
  logic l2_rst;
  logic ready_hold;
  logic ctrl_ready_hold;
  logic l2_hold;

  sync_cell u_core_reset (
    .clk (clk),
    .d   (~rst_n),
    .q   (core_reset_sync)
  );

  sync_cell u_control_reset (
    .clk (ctrl_clk),
    .d   (~ctrl_rst_n),
    .q   (ctrl_reset_sync)
  );

  sync_cell u_l2_reset (
    .clk (clk),
    .d   (~l2_rst_n),
    .q   (l2_reset_sync)
  );

  // The logic enters and leaves reset one edge after the synchronizer, while the port readies
  // follow the synchronizer at once and rise only after the logic has left reset. No port then
  // takes a transfer while the logic behind it is in reset.
  always_ff @(posedge clk) begin
    rst <= core_reset_sync;
    l2_rst <= l2_reset_sync;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_rst <= ctrl_reset_sync;
  end

  assign ready_hold = core_reset_sync | rst;
  assign ctrl_ready_hold = ctrl_reset_sync | ctrl_rst;
  assign l2_hold = l2_reset_sync | l2_rst;

  // INTERNAL NETS
  logic [STATES*STATE_BITS-1:0]      state_table;
  pass_config_t                      pass_config;

  logic                              prep_valid;
  logic                              prep_ready;
  logic                              prep_buffer;
  logic [TILE_BITS-1:0]              prep_tile;
  logic                              prep_load;
  logic                              end_valid;
  logic                              end_ready;
  logic                              end_buffer;
  logic [1:0]                        buffer_ready;
  logic [3:0]                        buffer_samples;
  logic [1:0]                        buffer_format_d16;
  logic [2*SAMPLE_BITS-1:0]          buffer_clear_value;
  logic                              render_buffer;
  logic                              intake_idle;
  logic                              engine_busy;

  logic [3:0]                        lookup_region;
  logic                              lookup_buffer;
  logic                              lookup_ready;
  logic                              pending_lower;
  logic                              pending_raise;

  logic                              issue_slot;
  issue_t                            issue;
  logic                              result_valid;
  logic                              result_late;
  logic [TAG_BITS-1:0]               result_tag;
  logic [QUAD_SAMPLES-1:0]           result_mask;

  logic                              eng_buffer;
  logic                              eng_read;
  logic                              eng_write;
  logic [QUAD_ADDR_BITS-1:0]         eng_addr;
  logic [BANKS*WORD_BITS-1:0]        eng_write_data;
  logic [BANKS*WORD_BITS-1:0]        eng_read_data;
  logic                              eng_flags_set;
  logic                              eng_flags_clear;

  logic                              sum_init_valid;
  logic                              sum_init_buffer;
  logic                              sum_init_empty;
  logic [DEPTH_BITS-1:0]             sum_init_depth;
  logic                              sum_load_valid;
  logic                              sum_load_buffer;
  logic [QUAD_ADDR_BITS-1:0]         sum_load_addr;
  logic [QUAD_SAMPLES*DEPTH_BITS-1:0] sum_load_depth;
  logic [QUAD_SAMPLES-1:0]           sum_load_mask;

  logic                              lane_depth_enable;
  logic [QUAD_SAMPLES*DEPTH_BITS-1:0] lane_depth;
  logic                              lane_sample_enable;
  logic                              lane_result_enable;
  lane_control_t                     lane_control;
  logic [QUAD_SAMPLES-1:0]           lane_covered;
  logic [BANKS*WORD_BITS-1:0]        lane_read_data;
  logic [QUAD_SAMPLES*SAMPLE_BITS-1:0] lane_stored;
  logic [QUAD_SAMPLES*SAMPLE_BITS-1:0] lane_result;
  logic [QUAD_SAMPLES*DEPTH_BITS-1:0] lane_result_depth;
  logic [QUAD_SAMPLES-1:0]           lane_pass;

  logic                              zread_valid;
  logic [TAG_BITS-1:0]               zread_tag;
  logic [1:0]                        zread_sample;

  logic                              summary_valid;
  logic                              summary_buffer;
  logic [QUAD_ADDR_BITS-1:0]         summary_addr;
  logic [QUAD_SAMPLES-1:0]           summary_mask;
  logic                              summary_lower;
  logic                              summary_raise;

  logic                              read_request_valid;
  logic                              read_request_ready;
  logic [31:0]                       read_request_addr;
  logic                              read_beat_valid;
  logic [L2_DATA_BITS-1:0]           read_beat_data;
  logic                              write_request_valid;
  logic                              write_request_ready;
  logic [31:0]                       write_request_addr;
  logic                              write_beat_valid;
  logic                              write_beat_ready;
  logic [L2_DATA_BITS-1:0]           write_beat_data;
  logic                              write_idle;
  logic                              l2_read_error;
  logic                              l2_write_error;

  // QUAD INTAKE
  quad_intake u_quad_intake (
    .clk                (clk),
    .rst                (rst),
    .ready_hold         (ready_hold),
    .ctrl_ready_hold    (ctrl_ready_hold),
    .scan_en            (scan_en),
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
    .state_table        (state_table),
    .prep_valid         (prep_valid),
    .prep_ready         (prep_ready),
    .prep_buffer        (prep_buffer),
    .prep_tile          (prep_tile),
    .prep_load          (prep_load),
    .end_valid          (end_valid),
    .end_ready          (end_ready),
    .end_buffer         (end_buffer),
    .buffer_ready       (buffer_ready),
    .buffer_samples     (buffer_samples),
    .buffer_format_d16  (buffer_format_d16),
    .render_buffer      (render_buffer),
    .intake_idle        (intake_idle),
    .lookup_region      (lookup_region),
    .lookup_buffer      (lookup_buffer),
    .lookup_ready       (lookup_ready),
    .pending_lower      (pending_lower),
    .pending_raise      (pending_raise),
    .issue_slot         (issue_slot),
    .issue              (issue),
    .result_valid       (result_valid),
    .result_late        (result_late),
    .result_tag         (result_tag),
    .result_mask        (result_mask)
  );

  // TILE STORE
  tile_store u_tile_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .issue_slot         (issue_slot),
    .issue              (issue),
    .lane_depth_enable  (lane_depth_enable),
    .lane_depth         (lane_depth),
    .lane_sample_enable (lane_sample_enable),
    .lane_result_enable (lane_result_enable),
    .lane_control       (lane_control),
    .lane_covered       (lane_covered),
    .lane_read_data     (lane_read_data),
    .lane_result        (lane_result),
    .lane_pass          (lane_pass),
    .zread_valid        (zread_valid),
    .zread_tag          (zread_tag),
    .zread_sample       (zread_sample),
    .summary_valid      (summary_valid),
    .summary_buffer     (summary_buffer),
    .summary_addr       (summary_addr),
    .summary_mask       (summary_mask),
    .summary_lower      (summary_lower),
    .summary_raise      (summary_raise),
    .result_valid       (result_valid),
    .result_late        (result_late),
    .result_tag         (result_tag),
    .result_mask        (result_mask),
    .eng_buffer         (eng_buffer),
    .eng_read           (eng_read),
    .eng_write          (eng_write),
    .eng_addr           (eng_addr),
    .eng_write_data     (eng_write_data),
    .eng_read_data      (eng_read_data),
    .eng_flags_set      (eng_flags_set),
    .eng_flags_clear    (eng_flags_clear),
    .buffer_clear_value (buffer_clear_value)
  );

  // TEST LANES
  for (genvar l = 0; l < QUAD_SAMPLES; l++) begin : g_lane
    test_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .depth_enable  (lane_depth_enable),
      .issue_depth   (lane_depth[DEPTH_BITS*l +: DEPTH_BITS]),
      .sample_enable (lane_sample_enable),
      .read_sample   (lane_read_data[SAMPLE_BITS*l +: SAMPLE_BITS]),
      .result_enable (lane_result_enable),
      .control       (lane_control),
      .covered       (lane_covered[l]),
      .stored_sample (lane_stored[SAMPLE_BITS*l +: SAMPLE_BITS]),
      .result_sample (lane_result[SAMPLE_BITS*l +: SAMPLE_BITS]),
      .pass          (lane_pass[l])
    );

    assign lane_result_depth[DEPTH_BITS*l +: DEPTH_BITS] = lane_result[SAMPLE_BITS*l +: DEPTH_BITS];
  end

  // DEPTH READ
  depth_read u_depth_read (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .zread_valid     (zread_valid),
    .zread_tag       (zread_tag),
    .zread_sample    (zread_sample),
    .lane_samples    (lane_stored),
    .shd_zret_valid  (shd_zret_valid),
    .shd_zret_tag    (shd_zret_tag),
    .shd_zret_sample (shd_zret_sample),
    .shd_zret_data   (shd_zret_data)
  );

  // DEPTH SUMMARY
  depth_summary u_depth_summary (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rast_zsum_region (rast_zsum_region),
    .rast_zsum_near   (rast_zsum_near),
    .rast_zsum_far    (rast_zsum_far),
    .lookup_region    (lookup_region),
    .lookup_buffer    (lookup_buffer),
    .lookup_ready     (lookup_ready),
    .pending_lower    (pending_lower),
    .pending_raise    (pending_raise),
    .sum_init_valid   (sum_init_valid),
    .sum_init_buffer  (sum_init_buffer),
    .sum_init_empty   (sum_init_empty),
    .sum_init_depth   (sum_init_depth),
    .sum_load_valid   (sum_load_valid),
    .sum_load_buffer  (sum_load_buffer),
    .sum_load_addr    (sum_load_addr),
    .sum_load_depth   (sum_load_depth),
    .sum_load_mask    (sum_load_mask),
    .lane_valid       (summary_valid),
    .lane_buffer      (summary_buffer),
    .lane_addr        (summary_addr),
    .lane_depth       (lane_result_depth),
    .lane_mask        (summary_mask),
    .lane_lower       (summary_lower),
    .lane_raise       (summary_raise)
  );

  // TILE ENGINE
  tile_engine u_tile_engine (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .pass_config         (pass_config),
    .prep_valid          (prep_valid),
    .prep_ready          (prep_ready),
    .prep_buffer         (prep_buffer),
    .prep_tile           (prep_tile),
    .prep_load           (prep_load),
    .end_valid           (end_valid),
    .end_ready           (end_ready),
    .end_buffer          (end_buffer),
    .buffer_ready        (buffer_ready),
    .buffer_samples      (buffer_samples),
    .buffer_format_d16   (buffer_format_d16),
    .buffer_clear_value  (buffer_clear_value),
    .eng_buffer          (eng_buffer),
    .eng_read            (eng_read),
    .eng_write           (eng_write),
    .eng_addr            (eng_addr),
    .eng_write_data      (eng_write_data),
    .eng_read_data       (eng_read_data),
    .eng_flags_set       (eng_flags_set),
    .eng_flags_clear     (eng_flags_clear),
    .sum_init_valid      (sum_init_valid),
    .sum_init_buffer     (sum_init_buffer),
    .sum_init_empty      (sum_init_empty),
    .sum_init_depth      (sum_init_depth),
    .sum_load_valid      (sum_load_valid),
    .sum_load_buffer     (sum_load_buffer),
    .sum_load_addr       (sum_load_addr),
    .sum_load_depth      (sum_load_depth),
    .sum_load_mask       (sum_load_mask),
    .issue_slot          (issue_slot),
    .engine_busy         (engine_busy),
    .read_request_valid  (read_request_valid),
    .read_request_ready  (read_request_ready),
    .read_request_addr   (read_request_addr),
    .read_beat_valid     (read_beat_valid),
    .read_beat_data      (read_beat_data),
    .write_request_valid (write_request_valid),
    .write_request_ready (write_request_ready),
    .write_request_addr  (write_request_addr),
    .write_beat_valid    (write_beat_valid),
    .write_beat_ready    (write_beat_ready),
    .write_beat_data     (write_beat_data),
    .write_idle          (write_idle)
  );

  // L2 PORT
  // It stays out of the core and control resets and drains open bursts instead.
  // Only the reset of L2 itself clears it.
  l2_port u_l2_port (
    .clk                 (clk),
    .rst                 (rst),
    .l2_rst              (l2_rst),
    .l2_hold             (l2_hold),
    .scan_en             (scan_en),
    .read_request_valid  (read_request_valid),
    .read_request_ready  (read_request_ready),
    .read_request_addr   (read_request_addr),
    .read_beat_valid     (read_beat_valid),
    .read_beat_data      (read_beat_data),
    .write_request_valid (write_request_valid),
    .write_request_ready (write_request_ready),
    .write_request_addr  (write_request_addr),
    .write_beat_valid    (write_beat_valid),
    .write_beat_ready    (write_beat_ready),
    .write_beat_data     (write_beat_data),
    .write_idle          (write_idle),
    .read_error          (l2_read_error),
    .write_error         (l2_write_error),
    .l2_awvalid          (l2_awvalid),
    .l2_awready          (l2_awready),
    .l2_awaddr           (l2_awaddr),
    .l2_wvalid           (l2_wvalid),
    .l2_wready           (l2_wready),
    .l2_wdata            (l2_wdata),
    .l2_wstrb            (l2_wstrb),
    .l2_wlast            (l2_wlast),
    .l2_bvalid           (l2_bvalid),
    .l2_bready           (l2_bready),
    .l2_bresp            (l2_bresp),
    .l2_arvalid          (l2_arvalid),
    .l2_arready          (l2_arready),
    .l2_araddr           (l2_araddr),
    .l2_rvalid           (l2_rvalid),
    .l2_rready           (l2_rready),
    .l2_rdata            (l2_rdata),
    .l2_rresp            (l2_rresp),
    .l2_rlast            (l2_rlast)
  );

  // CONTROL REGISTERS
  control_regs u_control_regs (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .ctrl_ready_hold (ctrl_ready_hold),
    .scan_en        (scan_en),
    .ctl_awvalid    (ctl_awvalid),
    .ctl_awready    (ctl_awready),
    .ctl_awaddr     (ctl_awaddr),
    .ctl_wvalid     (ctl_wvalid),
    .ctl_wready     (ctl_wready),
    .ctl_wdata      (ctl_wdata),
    .ctl_wstrb      (ctl_wstrb),
    .ctl_bvalid     (ctl_bvalid),
    .ctl_bready     (ctl_bready),
    .ctl_bresp      (ctl_bresp),
    .ctl_arvalid    (ctl_arvalid),
    .ctl_arready    (ctl_arready),
    .ctl_araddr     (ctl_araddr),
    .ctl_rvalid     (ctl_rvalid),
    .ctl_rready     (ctl_rready),
    .ctl_rdata      (ctl_rdata),
    .ctl_rresp      (ctl_rresp),
    .state_table    (state_table),
    .pass_config    (pass_config),
    .engine_busy    (engine_busy),
    .buffer_ready   (buffer_ready),
    .render_buffer  (render_buffer),
    .intake_idle    (intake_idle),
    .l2_read_error  (l2_read_error),
    .l2_write_error (l2_write_error)
  );

  // TEXTURE PASS-THROUGH
  texture_passthrough u_texture_passthrough (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tex_in_valid  (tex_in_valid),
    .tex_in_data   (tex_in_data),
    .tex_out_valid (tex_out_valid),
    .tex_out_data  (tex_out_data)
  );

endmodule
