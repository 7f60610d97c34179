// Two ping-pong tile buffers with their bank crossbar, fast-clear flags and quad pipeline control.
module tile_store
  import junedar_zs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // ISSUE AND ORDERING CHECK
  output logic                          issue_slot,
  input  issue_t                        issue,

  // TEST LANES
  output logic                          lane_depth_enable,
  output logic [QUAD_SAMPLES*DEPTH_BITS-1:0] lane_depth,  // lane l in bits 24l+23:24l
  output logic                          lane_sample_enable,
  output logic                          lane_result_enable,
  output lane_control_t                 lane_control,
  output logic [QUAD_SAMPLES-1:0]       lane_covered,
  output logic [BANKS*WORD_BITS-1:0]    lane_read_data,    // lane l in bits 32l+31:32l
  input  logic [BANKS*WORD_BITS-1:0]    lane_result,
  input  logic [QUAD_SAMPLES-1:0]       lane_pass,

  // DEPTH READ
  output logic                          zread_valid,
  output logic [TAG_BITS-1:0]           zread_tag,
  output logic [1:0]                    zread_sample,

  // SUMMARY WRITE-BACK
  output logic                          summary_valid,
  output logic                          summary_buffer,
  output logic [QUAD_ADDR_BITS-1:0]     summary_addr,
  output logic [QUAD_SAMPLES-1:0]       summary_mask,
  output logic                          summary_lower,     // the test can lower a depth
  output logic                          summary_raise,     // the test can raise a depth

  // TEST RESULTS
  output logic                          result_valid,
  output logic                          result_late,
  output logic [TAG_BITS-1:0]           result_tag,
  output logic [QUAD_SAMPLES-1:0]       result_mask,

  // TILE ENGINE
  input  logic                          eng_buffer,
  input  logic                          eng_read,
  input  logic                          eng_write,
  input  logic [QUAD_ADDR_BITS-1:0]     eng_addr,
  input  logic [BANKS*WORD_BITS-1:0]    eng_write_data,
  output logic [BANKS*WORD_BITS-1:0]    eng_read_data,
  input  logic                          eng_flags_set,
  input  logic                          eng_flags_clear,
  input  logic [2*SAMPLE_BITS-1:0]      buffer_clear_value
);

  localparam int QUADS = 1 << QUAD_ADDR_BITS;

  // PHASE
  // The phase is high in the cycle before a read edge. Every bank reads at
  // that edge and writes at the next one, so a read never meets a write-back.
  logic read_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= ~read_phase;
    end
  end

  assign issue_slot = read_phase;

  // ISSUE STAGE
  logic issue_accept;
  logic issue_test;

  assign issue_accept = issue.valid & read_phase;
  assign issue_test = issue_accept & ~issue.zread;

  // FAST-CLEAR FLAGS
  // One flag per pixel, pixel p of a quad in bit p. Lanes and engine never read
  // the same buffer, so each buffer has one read port, which the lanes take
  // whenever an issue names that buffer. The phase is left out of the select,
  // because the words are only captured at a read edge.
  logic [1:0][QUADS-1:0][3:0] clear_flag;
  logic [1:0][3:0]            flag_word;
  logic [3:0]                 issue_flagged;
  logic [3:0]                 eng_flagged;

  for (genvar k = 0; k < 2; k++) begin : g_flag_read
    logic [QUAD_ADDR_BITS-1:0] flag_addr;

    assign flag_addr = (issue.valid & (issue.buffer == k)) ? issue.addr : eng_addr;
    assign flag_word[k] = clear_flag[k][flag_addr];
  end

  assign issue_flagged = flag_word[issue.buffer];
  assign eng_flagged = flag_word[eng_buffer];

  // READ STAGE, CAPTURED AT THE READ EDGE
  // These registers hold for two cycles, because issue comes at most every
  // second cycle. The lanes compare with them in the second cycle.
  logic read_valid;
  logic read_zread;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_zread <= 1'b0;
    end else begin
      read_valid <= issue_accept;
      read_zread <= issue_accept & issue.zread;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  logic                      read_late;
  logic [TAG_BITS-1:0]       read_tag;
  logic                      read_buffer;
  logic [QUAD_ADDR_BITS-1:0] read_addr;
  logic [1:0]                read_sample;
  logic [QUAD_SAMPLES-1:0]   read_coverage;
  logic [3:0]                read_flagged;

  always_ff @(posedge read_clk) begin
    read_late <= issue.late;
    read_tag <= issue.tag;
    read_buffer <= issue.buffer;
    read_addr <= issue.addr;
    read_sample <= issue.sample;
    read_coverage <= issue.coverage;
  end

  // The flags steer the clear substitution, so they are reset with the stage.
  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_flagged <= 4'd0;
    end else begin
      read_flagged <= issue_flagged;
    end
  end

  // Lane control, with the face of the stencil operations selected
  lane_control_t issue_control;

  assign issue_control.depth_test = issue.state.depth_test;
  assign issue_control.depth_write = issue.state.depth_write;
  assign issue_control.depth_func = issue.state.depth_func;
  assign issue_control.stencil_test = issue.state.stencil_test & ~issue.format_d16;
  assign issue_control.stencil_func = issue.state.stencil_func;
  assign issue_control.stencil_ref = issue.state.stencil_ref;
  assign issue_control.stencil_read_mask = issue.state.stencil_read_mask;
  assign issue_control.stencil_write_mask = issue.state.stencil_write_mask;
  assign issue_control.fail_op = issue.front ? issue.state.front_fail_op : issue.state.back_fail_op;
  assign issue_control.depth_fail_op = issue.front ? issue.state.front_depth_fail_op : issue.state.back_depth_fail_op;
  assign issue_control.pass_op = issue.front ? issue.state.front_pass_op : issue.state.back_pass_op;

  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (issue_test | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    lane_control <= issue_control;
  end

  // COMPARE STAGE
  logic compare_valid;
  logic compare_zread;
  logic compare_test;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_zread <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      compare_zread <= read_zread;
    end
  end

  assign compare_test = compare_valid & ~compare_zread;

  // WRITE-BACK STAGE
  logic write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compare_test;
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (compare_test | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  logic                      write_late;
  logic [TAG_BITS-1:0]       write_tag;
  logic                      write_buffer;
  logic [QUAD_ADDR_BITS-1:0] write_addr;
  logic [QUAD_SAMPLES-1:0]   write_coverage;
  logic                      write_lower;
  logic                      write_raise;
  logic [3:0]                write_pixels;
  logic [3:0]                compare_pixels;

  // A covered pixel writes both of its banks. Where its flag was set, the lanes
  // hold the clear value in its uncovered samples.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      compare_pixels[p] = |read_coverage[4*p +: 4];
    end
  end

  always_ff @(posedge write_clk) begin
    write_late <= read_late;
    write_tag <= read_tag;
    write_buffer <= read_buffer;
    write_addr <= read_addr;
    write_coverage <= read_coverage;
    write_lower <= can_lower(lane_control.depth_test, lane_control.depth_write, lane_control.depth_func);
    write_raise <= can_raise(lane_control.depth_test, lane_control.depth_write, lane_control.depth_func);
  end

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_pixels <= 4'd0;
    end else begin
      write_pixels <= compare_pixels;
    end
  end

  // FLAG UPDATE
  // A write-back clears the flags of the pixels that it writes, at the write
  // edge. The engine sets or clears a whole buffer that the lanes do not use.
  // Each flag is cleared on its own rather than read back through the address,
  // which keeps a 256-way read out of every flag's next state.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_flag <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (eng_flags_set && eng_buffer == 1'(k)) begin
          clear_flag[k] <= '1;
        end else if (eng_flags_clear && eng_buffer == 1'(k)) begin
          clear_flag[k] <= '0;
        end else if (write_valid && write_buffer == 1'(k)) begin
          for (int p = 0; p < 4; p++) begin
            if (write_pixels[p]) begin
              clear_flag[k][write_addr][p] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // LANE OUTPUTS
  assign lane_depth_enable = issue_test;

  // D16 keeps the upper 16 bits in the same slot, so the incoming depth is
  // truncated before the compare as well as before the store.
  always_comb begin
    for (int l = 0; l < QUAD_SAMPLES; l++) begin
      lane_depth[DEPTH_BITS*l +: DEPTH_BITS] = {issue.depth[DEPTH_BITS*l + 8 +: 16], issue.format_d16 ? 8'h00 : issue.depth[DEPTH_BITS*l +: 8]};
    end
  end
  assign lane_sample_enable = read_valid;
  assign lane_result_enable = compare_test;
  assign lane_covered = read_coverage;

  assign zread_valid = compare_zread;
  assign zread_tag = read_tag;
  assign zread_sample = read_sample;

  assign summary_valid = write_valid;
  assign summary_buffer = write_buffer;
  assign summary_addr = write_addr;
  assign summary_mask = write_coverage;
  assign summary_lower = write_lower;
  assign summary_raise = write_raise;

  assign result_valid = write_valid;
  assign result_late = write_late;
  assign result_tag = write_tag;
  assign result_mask = lane_pass;

  // BANK ENABLES
  // Tests read the banks of covered pixels, a depth read the four banks of
  // its sample pair.
  logic [BANKS-1:0] issue_banks;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (issue.zread) begin
        issue_banks[b] = (b % 2) == int'(issue.sample[1]);
      end else begin
        issue_banks[b] = |issue.coverage[4*(b/2) +: 4];
      end
    end
  end

  // ENGINE READ STAGE
  logic eng_read_accept;
  logic       eng_read_buffer;
  logic [3:0] eng_read_flagged;

  assign eng_read_accept = eng_read & read_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_read_buffer <= 1'b0;
      eng_read_flagged <= 4'd0;
    end else if (eng_read_accept) begin
      eng_read_buffer <= eng_buffer;
      eng_read_flagged <= eng_flagged;
    end
  end

  // CLEAR VALUES
  logic [SAMPLE_BITS-1:0] lane_clear;
  logic [SAMPLE_BITS-1:0] eng_clear;

  assign lane_clear = buffer_clear_value[SAMPLE_BITS*read_buffer +: SAMPLE_BITS];
  assign eng_clear = buffer_clear_value[SAMPLE_BITS*eng_read_buffer +: SAMPLE_BITS];

  // BANKS AND CROSSBAR
  logic [1:0][BANKS-1:0][WORD_BITS-1:0] bank_read_data;

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic                      lane_read;
    logic                      lane_write;
    logic                      lane_select;
    logic                      engine_read;
    logic                      engine_write;
    logic [QUAD_ADDR_BITS-1:0] bank_addr;

    assign lane_read = issue_accept & (issue.buffer == k);
    assign lane_write = ~read_phase & write_valid & (write_buffer == k);
    assign engine_read = eng_read_accept & (eng_buffer == k);
    assign engine_write = ~read_phase & eng_write & (eng_buffer == k);
    assign lane_select = read_phase ? lane_read : lane_write;
    assign bank_addr = lane_select ? (read_phase ? issue.addr : write_addr) : eng_addr;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic                 bank_enable;
      logic [WORD_BITS-1:0] bank_write_data;

      assign bank_enable = (lane_read & issue_banks[b]) | (lane_write & write_pixels[b/2]) | engine_read | engine_write;
      assign bank_write_data = lane_write ? lane_result[WORD_BITS*b +: WORD_BITS] : eng_write_data[WORD_BITS*b +: WORD_BITS];

      tile_ram u_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable),
        .write      (~read_phase),
        .addr       (bank_addr),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[k][b])
      );
    end
  end

  // READ DATA SELECT
  // Read data is valid only in the cycle after the read edge. Buffer and
  // flags come from registers, so the macro output passes two mux levels.
  for (genvar b = 0; b < BANKS; b++) begin : g_read_select
    logic [WORD_BITS-1:0] lane_word;
    logic [WORD_BITS-1:0] eng_word;

    assign lane_word = read_buffer ? bank_read_data[1][b] : bank_read_data[0][b];
    assign eng_word = eng_read_buffer ? bank_read_data[1][b] : bank_read_data[0][b];
    assign lane_read_data[WORD_BITS*b +: WORD_BITS] = read_flagged[b/2] ? {lane_clear, lane_clear} : lane_word;
    assign eng_read_data[WORD_BITS*b +: WORD_BITS] = eng_read_flagged[b/2] ? {eng_clear, eng_clear} : eng_word;
  end

endmodule
