// AXI4-Lite control and status registers with the state table.
module control_regs
  import junedar_zs_pkg::*;
(
  input  logic                         ctrl_clk,
  input  logic                         ctrl_rst,
  input  logic                         ctrl_ready_hold,  // from one edge before ctrl_rst to one edge after
  input  logic                         scan_en,

  // AXI4-LITE SLAVE
  input  logic                         ctl_awvalid,
  output logic                         ctl_awready,
  input  logic [11:0]                  ctl_awaddr,       // bits 1:0 ignored
  input  logic                         ctl_wvalid,
  output logic                         ctl_wready,
  input  logic [31:0]                  ctl_wdata,
  input  logic [3:0]                   ctl_wstrb,
  output logic                         ctl_bvalid,
  input  logic                         ctl_bready,
  output logic [1:0]                   ctl_bresp,
  input  logic                         ctl_arvalid,
  output logic                         ctl_arready,
  input  logic [11:0]                  ctl_araddr,       // bits 1:0 ignored
  output logic                         ctl_rvalid,
  input  logic                         ctl_rready,
  output logic [31:0]                  ctl_rdata,
  output logic [1:0]                   ctl_rresp,

  // CORE SIDE
  output logic [STATES*STATE_BITS-1:0] state_table,      // entry i in bits i*STATE_BITS +: STATE_BITS
  output pass_config_t                 pass_config,
  input  logic                         engine_busy,      // status inputs are core-domain flops
  input  logic [1:0]                   buffer_ready,
  input  logic                         render_buffer,
  input  logic                         intake_idle,
  input  logic                         l2_read_error,    // pulses of two core cycles or more
  input  logic                         l2_write_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // WORD OFFSETS
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_ERROR        = 10'h002;
  localparam logic [9:0] WORD_PASS_CONFIG  = 10'h004;
  localparam logic [9:0] WORD_CLEAR_VALUE  = 10'h005;
  localparam logic [9:0] WORD_DEPTH_LO     = 10'h006;
  localparam logic [9:0] WORD_DEPTH_HI     = 10'h007;
  localparam logic [9:0] WORD_RESOLVE_LO   = 10'h008;
  localparam logic [9:0] WORD_RESOLVE_HI   = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h5A53_0100;

  // IMPLEMENTED FIELDS
  localparam logic [31:0] FIELDS_PASS_CONFIG = 32'h0000_3313;
  localparam logic [31:0] FIELDS_BASE_LO     = 32'hFFFF_FF00;
  localparam logic [31:0] FIELDS_BASE_HI     = 32'h0000_00FF;
  localparam logic [31:0] FIELDS_STATE_A     = 32'hFFFF_01FF;
  localparam logic [31:0] FIELDS_STATE_B     = 32'h03FF_FFFF;

  // WRITE ADDRESS AND DATA
  // Address and data are taken in either order and held until the write is done.
  logic        aw_accept;
  logic        w_accept;
  logic        aw_full;
  logic        w_full;
  logic        write_fire;
  logic        aw_full_next;
  logic        w_full_next;
  logic [9:0]  write_word;
  logic [31:0] write_data_held;
  logic [3:0]  write_strobe;
  logic [31:0] write_bits;
  logic        write_mapped;
  logic        w_data_clk;

  assign aw_accept = ctl_awvalid & ctl_awready;
  assign w_accept = ctl_wvalid & ctl_wready;
  assign write_fire = aw_full & w_full & ~ctl_bvalid;
  assign aw_full_next = aw_accept | (aw_full & ~write_fire);
  assign w_full_next = w_accept | (w_full & ~write_fire);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ctl_bvalid <= 1'b0;
      ctl_bresp <= RESP_OKAY;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ctl_bvalid <= write_fire | (ctl_bvalid & ~ctl_bready);
      if (write_fire)
        ctl_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_accept)
      write_word <= ctl_awaddr[11:2];
  end

  clock_gate u_w_data_gate (
    .clk         (ctrl_clk),
    .enable      (w_accept | ctrl_rst),
    .test_enable (scan_en),
    .gated_clk   (w_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    write_data_held <= ctl_wdata;
    write_strobe <= ctl_wstrb;
  end

  // A control reset writes 0 into every register through its open clock gate.
  assign write_bits = ctrl_rst ? 32'd0 : write_data_held;

  // REGISTER WORDS
  logic [31:0] pass_config_word;
  logic [31:0] clear_value_word;
  logic [31:0] depth_lo_word;
  logic [31:0] depth_hi_word;
  logic [31:0] resolve_lo_word;
  logic [31:0] resolve_hi_word;
  logic [31:0] state_a_word [STATES];
  logic [31:0] state_b_word [STATES];
  logic        state_write;

  assign state_write = write_fire & (write_word[9:5] == 5'b00010);

  control_word #(.FIELDS(FIELDS_PASS_CONFIG)) u_pass_config (
    .clk        (ctrl_clk),
    .rst        (ctrl_rst),
    .scan_en    (scan_en),
    .write      (write_fire & (write_word == WORD_PASS_CONFIG)),
    .strobe     (write_strobe),
    .write_data (write_bits),
    .value      (pass_config_word)
  );

  control_word u_clear_value (
    .clk        (ctrl_clk),
    .rst        (ctrl_rst),
    .scan_en    (scan_en),
    .write      (write_fire & (write_word == WORD_CLEAR_VALUE)),
    .strobe     (write_strobe),
    .write_data (write_bits),
    .value      (clear_value_word)
  );

  control_word #(.FIELDS(FIELDS_BASE_LO)) u_depth_lo (
    .clk        (ctrl_clk),
    .rst        (ctrl_rst),
    .scan_en    (scan_en),
    .write      (write_fire & (write_word == WORD_DEPTH_LO)),
    .strobe     (write_strobe),
    .write_data (write_bits),
    .value      (depth_lo_word)
  );

  control_word #(.FIELDS(FIELDS_BASE_HI)) u_depth_hi (
    .clk        (ctrl_clk),
    .rst        (ctrl_rst),
    .scan_en    (scan_en),
    .write      (write_fire & (write_word == WORD_DEPTH_HI)),
    .strobe     (write_strobe),
    .write_data (write_bits),
    .value      (depth_hi_word)
  );

  control_word #(.FIELDS(FIELDS_BASE_LO)) u_resolve_lo (
    .clk        (ctrl_clk),
    .rst        (ctrl_rst),
    .scan_en    (scan_en),
    .write      (write_fire & (write_word == WORD_RESOLVE_LO)),
    .strobe     (write_strobe),
    .write_data (write_bits),
    .value      (resolve_lo_word)
  );

  control_word #(.FIELDS(FIELDS_BASE_HI)) u_resolve_hi (
    .clk        (ctrl_clk),
    .rst        (ctrl_rst),
    .scan_en    (scan_en),
    .write      (write_fire & (write_word == WORD_RESOLVE_HI)),
    .strobe     (write_strobe),
    .write_data (write_bits),
    .value      (resolve_hi_word)
  );

  // STATE TABLE
  for (genvar i = 0; i < STATES; i++) begin : state_entry
    state_entry_t entry;

    control_word #(.FIELDS(FIELDS_STATE_A)) u_word_a (
      .clk        (ctrl_clk),
      .rst        (ctrl_rst),
      .scan_en    (scan_en),
      .write      (state_write & (write_word[4:0] == 5'(2*i))),
      .strobe     (write_strobe),
      .write_data (write_bits),
      .value      (state_a_word[i])
    );

    control_word #(.FIELDS(FIELDS_STATE_B)) u_word_b (
      .clk        (ctrl_clk),
      .rst        (ctrl_rst),
      .scan_en    (scan_en),
      .write      (state_write & (write_word[4:0] == 5'(2*i + 1))),
      .strobe     (write_strobe),
      .write_data (write_bits),
      .value      (state_b_word[i])
    );

    assign entry.depth_test = state_a_word[i][0];
    assign entry.depth_write = state_a_word[i][1];
    assign entry.depth_func = state_a_word[i][4:2];
    assign entry.stencil_test = state_a_word[i][5];
    assign entry.stencil_func = state_a_word[i][8:6];
    assign entry.stencil_ref = state_a_word[i][23:16];
    assign entry.stencil_read_mask = state_a_word[i][31:24];
    assign entry.stencil_write_mask = state_b_word[i][7:0];
    assign entry.front_fail_op = state_b_word[i][10:8];
    assign entry.front_depth_fail_op = state_b_word[i][13:11];
    assign entry.front_pass_op = state_b_word[i][16:14];
    assign entry.back_fail_op = state_b_word[i][19:17];
    assign entry.back_depth_fail_op = state_b_word[i][22:20];
    assign entry.back_pass_op = state_b_word[i][25:23];

    assign state_table[i*STATE_BITS +: STATE_BITS] = entry;
  end

  // PASS CONFIGURATION
  assign pass_config.samples = pass_config_word[1:0];
  assign pass_config.format_d16 = pass_config_word[4];
  assign pass_config.end_op = pass_config_word[9:8];
  assign pass_config.resolve_select = pass_config_word[13:12];
  assign pass_config.clear_depth = clear_value_word[23:0];
  assign pass_config.clear_stencil = clear_value_word[31:24];
  assign pass_config.depth_base = {depth_hi_word[7:0], depth_lo_word};
  assign pass_config.resolve_base = {resolve_hi_word[7:0], resolve_lo_word};

  // ERROR FLAGS
  // A new error wins over a clear in the same cycle.
  logic [1:0] error_flags;
  logic [1:0] error_clear;

  assign error_clear = (write_fire & (write_word == WORD_ERROR) & write_strobe[0]) ? write_data_held[1:0] : 2'b00;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst)
      error_flags <= 2'b00;
    else
      error_flags <= (error_flags & ~error_clear) | {l2_write_error, l2_read_error};
  end

  // WRITE DECODE
  always_comb begin
    case (write_word)
      WORD_ID,
      WORD_STATUS,
      WORD_ERROR,
      WORD_PASS_CONFIG,
      WORD_CLEAR_VALUE,
      WORD_DEPTH_LO,
      WORD_DEPTH_HI,
      WORD_RESOLVE_LO,
      WORD_RESOLVE_HI: write_mapped = 1'b1;
      default:         write_mapped = write_word[9:5] == 5'b00010;
    endcase
  end

  // READ
  logic        ar_accept;
  logic        ar_full;
  logic        read_next;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        r_data_clk;

  assign ar_accept = ctl_arvalid & ctl_arready;
  assign read_next = ctl_rvalid & ~ctl_rready;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      ar_full <= 1'b0;
      ctl_rvalid <= 1'b0;
      ctl_rresp <= RESP_OKAY;
    end else begin
      ar_full <= ar_accept;
      ctl_rvalid <= ar_full | read_next;
      if (ar_full)
        ctl_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ar_accept)
      read_word <= ctl_araddr[11:2];
  end

  always_comb begin
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_STATUS:      read_value = {27'd0, intake_idle, render_buffer, buffer_ready, engine_busy};
      WORD_ERROR:       read_value = {30'd0, error_flags};
      WORD_PASS_CONFIG: read_value = pass_config_word;
      WORD_CLEAR_VALUE: read_value = clear_value_word;
      WORD_DEPTH_LO:    read_value = depth_lo_word;
      WORD_DEPTH_HI:    read_value = depth_hi_word;
      WORD_RESOLVE_LO:  read_value = resolve_lo_word;
      WORD_RESOLVE_HI:  read_value = resolve_hi_word;
      default: begin
        if (read_word[9:5] == 5'b00010) begin
          if (read_word[0])
            read_value = state_b_word[read_word[4:1]];
          else
            read_value = state_a_word[read_word[4:1]];
        end else begin
          read_value = 32'd0;
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  clock_gate u_r_data_gate (
    .clk         (ctrl_clk),
    .enable      (ar_full | ctrl_rst),
    .test_enable (scan_en),
    .gated_clk   (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    if (ctrl_rst)
      ctl_rdata <= 32'd0;
    else
      ctl_rdata <= read_value;
  end

  // The readies follow their own hold, which covers the edge before and after the reset, so that no
  // transfer is taken while the registers are in reset.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_ready_hold) begin
      ctl_awready <= 1'b0;
      ctl_wready <= 1'b0;
      ctl_arready <= 1'b0;
    end else begin
      ctl_awready <= ~aw_full_next;
      ctl_wready <= ~w_full_next;
      ctl_arready <= ~ar_accept & ~ar_full & ~read_next;
    end
  end

endmodule
