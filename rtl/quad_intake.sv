// Quad intake with the early queue, the late slots, the ordering check and issue.
module quad_intake
  import junedar_zs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                ready_hold,      // core reset, from one edge before rst to one edge after
  input  logic                                ctrl_ready_hold, // control reset, alike
  input  logic                                scan_en,

  // RASTERIZER
  input  logic                                rast_quad_valid,
  output logic                                rast_quad_ready,
  input  logic [1:0]                          rast_quad_kind,
  input  logic [TAG_BITS-1:0]                 rast_quad_tag,
  input  logic [3:0]                          rast_quad_x,
  input  logic [3:0]                          rast_quad_y,
  input  logic [3:0]                          rast_quad_state,
  input  logic                                rast_quad_front,
  input  logic [QUAD_SAMPLES-1:0]             rast_quad_coverage,
  input  logic [QUAD_SAMPLES*DEPTH_BITS-1:0]  rast_quad_depth,
  input  logic [TILE_BITS-1:0]                rast_quad_tile,
  input  logic                                rast_quad_load,
  output logic                                rast_pass_valid,
  output logic [QUAD_SAMPLES-1:0]             rast_pass_mask,

  // SHADER CORE
  input  logic                                shd_late_valid,
  output logic                                shd_late_ready,
  input  logic [TAG_BITS-1:0]                 shd_late_tag,
  input  logic [QUAD_SAMPLES-1:0]             shd_late_coverage,
  input  logic [QUAD_SAMPLES*DEPTH_BITS-1:0]  shd_late_depth,
  output logic                                shd_pass_valid,
  output logic [TAG_BITS-1:0]                 shd_pass_tag,
  output logic [QUAD_SAMPLES-1:0]             shd_pass_mask,
  input  logic                                shd_zread_valid,
  output logic                                shd_zread_ready,
  input  logic [TAG_BITS-1:0]                 shd_zread_tag,
  input  logic [1:0]                          shd_zread_sample,

  // STATE TABLE
  input  logic [STATES*STATE_BITS-1:0]        state_table,

  // TILE ENGINE
  output logic                                prep_valid,
  input  logic                                prep_ready,
  output logic                                prep_buffer,
  output logic [TILE_BITS-1:0]                prep_tile,
  output logic                                prep_load,
  output logic                                end_valid,
  input  logic                                end_ready,
  output logic                                end_buffer,
  input  logic [1:0]                          buffer_ready,
  input  logic [3:0]                          buffer_samples,
  input  logic [1:0]                          buffer_format_d16,
  output logic                                render_buffer,
  output logic                                intake_idle,

  // SUMMARY LOOKUP
  input  logic [3:0]                          lookup_region,
  output logic                                lookup_buffer,
  output logic                                lookup_ready,
  output logic                                pending_lower,
  output logic                                pending_raise,

  // TILE STORE
  input  logic                                issue_slot,
  output issue_t                              issue,
  input  logic                                result_valid,
  input  logic                                result_late,
  input  logic [TAG_BITS-1:0]                 result_tag,
  input  logic [QUAD_SAMPLES-1:0]             result_mask
);

  localparam int EARLY_ENTRIES = 2;
  localparam int ENTRIES = EARLY_ENTRIES + LATE_SLOTS;   // early queue first, then the late slots
  localparam int QUAD_SLOTS = 16 / LANES;                // issue slots taken by one test
  localparam int WRITEBACK_STAGES = 2 * QUAD_SLOTS + 1;  // issue cycle up to the cycle before the write edge
  localparam int CHECK_STAGES = WRITEBACK_STAGES - 1;
  localparam int CHECK_ENTRIES = ENTRIES + CHECK_STAGES;
  localparam int DEPTH_WIDTH = QUAD_SAMPLES * DEPTH_BITS;

  // Valid samples of every pixel for a sample count code.
  function automatic logic [QUAD_SAMPLES-1:0] sample_mask(input logic [1:0] samples);
    logic [3:0] pixel;
    pixel = {samples[1], samples[1], samples != SAMPLES_1, 1'b1};
    return {4{pixel}};
  endfunction

  // Pixels with at least one covered sample.
  function automatic logic [3:0] pixel_mask(input logic [QUAD_SAMPLES-1:0] coverage);
    logic [3:0] pixels;
    for (int p = 0; p < 4; p++) begin
      pixels[p] = |coverage[4*p +: 4];
    end
    return pixels;
  endfunction

  // RASTERIZER INPUT REGISTER
  // The pins are taken every cycle. A transfer counts when the ready of its cycle
  // was high, which the delayed copy of the ready register tells.
  logic                      rast_valid_q;
  logic                      rast_ready_q;
  logic [1:0]                rast_kind_q;
  logic [TAG_BITS-1:0]       rast_tag_q;
  logic [3:0]                rast_x_q;
  logic [3:0]                rast_y_q;
  logic [3:0]                rast_state_q;
  logic                      rast_front_q;
  logic [QUAD_SAMPLES-1:0]   rast_coverage_q;
  logic [DEPTH_WIDTH-1:0]    rast_depth_q;
  logic [TILE_BITS-1:0]      rast_tile_q;
  logic                      rast_load_q;

  always_ff @(posedge clk) begin
    rast_valid_q <= rast_quad_valid;
    rast_kind_q <= rast_quad_kind;
    rast_tag_q <= rast_quad_tag;
    rast_x_q <= rast_quad_x;
    rast_y_q <= rast_quad_y;
    rast_state_q <= rast_quad_state;
    rast_front_q <= rast_quad_front;
    rast_coverage_q <= rast_quad_coverage;
    rast_depth_q <= rast_quad_depth;
    rast_tile_q <= rast_quad_tile;
    rast_load_q <= rast_quad_load;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rast_ready_q <= 1'b0;
    end else begin
      rast_ready_q <= rast_quad_ready;
    end
  end

  logic                      rast_take;
  logic                      take_early;
  logic                      take_late;
  logic                      take_prepare;
  logic                      take_end;
  logic [QUAD_ADDR_BITS-1:0] rast_addr;
  logic [3:0]                rast_pixels;
  state_entry_t              rast_state_entry;

  assign rast_take = rast_valid_q & rast_ready_q;
  assign take_early = rast_take & (rast_kind_q == KIND_EARLY);
  assign take_late = rast_take & (rast_kind_q == KIND_LATE);
  assign take_prepare = rast_take & (rast_kind_q == KIND_PREPARE);
  assign take_end = rast_take & (rast_kind_q == KIND_END);
  assign rast_addr = {rast_y_q, rast_x_q};
  assign rast_pixels = pixel_mask(rast_coverage_q);
  assign rast_state_entry = state_table[STATE_BITS*rast_state_q +: STATE_BITS];

  // SHADER CORE INPUT REGISTERS
  logic                      late_valid_q;
  logic                      late_ready_q;
  logic [TAG_BITS-1:0]       late_tag_q;
  logic [QUAD_SAMPLES-1:0]   late_coverage_q;
  logic [DEPTH_WIDTH-1:0]    late_depth_q;
  logic                      zread_valid_q;
  logic                      zread_ready_q;
  logic [TAG_BITS-1:0]       zread_tag_q;
  logic [1:0]                zread_sample_q;

  always_ff @(posedge clk) begin
    late_valid_q <= shd_late_valid;
    late_tag_q <= shd_late_tag;
    late_coverage_q <= shd_late_coverage;
    late_depth_q <= shd_late_depth;
    zread_valid_q <= shd_zread_valid;
    zread_tag_q <= shd_zread_tag;
    zread_sample_q <= shd_zread_sample;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_ready_q <= 1'b0;
      zread_ready_q <= 1'b0;
    end else begin
      late_ready_q <= shd_late_ready;
      zread_ready_q <= shd_zread_ready;
    end
  end

  logic late_take;
  logic zread_take;

  assign late_take = late_valid_q & late_ready_q;
  assign zread_take = zread_valid_q & zread_ready_q;

  // Every late test and depth read has room in its slot, so these ports wait only on reset.
  always_ff @(posedge clk) begin
    if (ready_hold) begin
      shd_late_ready <= 1'b0;
      shd_zread_ready <= 1'b0;
    end else begin
      shd_late_ready <= ~ctrl_ready_hold;
      shd_zread_ready <= 1'b1;
    end
  end

  // ISSUE PHASE
  // A local copy of the tile store phase: high in an issue slot cycle. Early
  // candidates are checked in the other cycles, so that they issue at the next edge.
  logic slot_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cycle <= 1'b0;
    end else begin
      slot_cycle <= ~issue_slot;
    end
  end

  // TILE SEQUENCE
  // The epoch counts accepted tile ends. Its low bit is the render buffer, and
  // every entry keeps the epoch it was accepted in, so that a tile end waits
  // only for its own tile.
  logic [1:0] epoch;
  logic [1:0] epoch_next;
  logic [1:0] end_epoch;
  logic [1:0] end_epoch_next;
  logic       end_valid_next;
  logic       ended_drained;

  assign epoch_next = epoch + {1'b0, take_end};

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= 2'd0;
    end else begin
      epoch <= epoch_next;
    end
  end

  assign render_buffer = epoch[0];

  // A tile that was prepared is handed back only once its buffer is ready, even
  // when it drains at once. Otherwise the engine could see its end before the
  // fill and mark the buffer ready for a tile that has already ended.
  logic [3:0] epoch_prepared;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_prepared <= 4'd0;
    end else begin
      if (end_valid & end_ready) begin
        epoch_prepared[end_epoch] <= 1'b0;
      end
      if (take_prepare) begin
        epoch_prepared[epoch + 2'd1] <= 1'b1;
      end
    end
  end

  always_comb begin
    end_epoch_next = end_epoch;
    end_valid_next = end_valid;
    if (end_valid & end_ready) begin
      end_epoch_next = end_epoch + 2'd1;
      end_valid_next = 1'b0;
    end else if ((epoch != end_epoch) & ended_drained & (~epoch_prepared[end_epoch] | buffer_ready[end_epoch[0]])) begin
      end_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_epoch <= 2'd0;
      end_valid <= 1'b0;
    end else begin
      end_epoch <= end_epoch_next;
      end_valid <= end_valid_next;
    end
  end

  assign end_buffer = end_epoch[0];

  // TILE PREPARE
  logic prep_valid_next;

  assign prep_valid_next = take_prepare | (prep_valid & ~prep_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
      prep_buffer <= 1'b0;
      prep_tile <= '0;
      prep_load <= 1'b0;
    end else begin
      prep_valid <= prep_valid_next;
      if (take_prepare) begin
        prep_buffer <= ~epoch[0];
        prep_tile <= rast_tile_q;
        prep_load <= rast_load_q;
      end
    end
  end

  // PASS MASK PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      rast_pass_valid <= 1'b0;
      rast_pass_mask <= '0;
      shd_pass_valid <= 1'b0;
      shd_pass_tag <= '0;
      shd_pass_mask <= '0;
    end else begin
      rast_pass_valid <= result_valid & ~result_late;
      rast_pass_mask <= result_mask;
      shd_pass_valid <= result_valid & result_late;
      shd_pass_tag <= result_tag;
      shd_pass_mask <= result_mask;
    end
  end

  // EARLY QUEUE
  // Two entries in a ring. An early test is written at the tail in any case and
  // becomes valid there unless it issued straight from the input register.
  logic                                         issue_from_input;
  logic                                         issue_from_queue;
  logic [EARLY_ENTRIES-1:0]                     early_valid;
  logic [EARLY_ENTRIES-1:0]                     early_valid_next;
  logic                                         early_head;
  logic                                         early_tail;
  logic [EARLY_ENTRIES-1:0]                     early_write;
  logic [EARLY_ENTRIES-1:0]                     early_pop;
  logic [EARLY_ENTRIES-1:0][1:0]                early_epoch;
  logic [EARLY_ENTRIES-1:0][QUAD_ADDR_BITS-1:0] early_addr;
  logic [EARLY_ENTRIES-1:0][3:0]                early_pixels;
  logic [EARLY_ENTRIES-1:0][QUAD_SAMPLES-1:0]   early_coverage;
  logic [EARLY_ENTRIES-1:0]                     early_front;
  state_entry_t [EARLY_ENTRIES-1:0]             early_state;
  logic [EARLY_ENTRIES-1:0][DEPTH_WIDTH-1:0]    early_depth;

  assign early_tail = early_valid[early_head] ? ~early_head : early_head;

  for (genvar i = 0; i < EARLY_ENTRIES; i++) begin : early_entry
    logic payload_clk;

    assign early_write[i] = take_early & (early_tail == 1'(i));
    assign early_pop[i] = issue_from_queue & (early_head == 1'(i));
    assign early_valid_next[i] = (early_valid[i] & ~early_pop[i]) | (early_write[i] & ~issue_from_input);

    always_ff @(posedge clk) begin
      if (rst) begin
        early_valid[i] <= 1'b0;
        early_epoch[i] <= 2'd0;
        early_addr[i] <= '0;
        early_pixels[i] <= 4'd0;
      end else begin
        early_valid[i] <= early_valid_next[i];
        if (early_write[i]) begin
          early_epoch[i] <= epoch;
          early_addr[i] <= rast_addr;
          early_pixels[i] <= rast_pixels;
        end
      end
    end

    clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (early_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    logic [QUAD_SAMPLES-1:0] coverage_q;
    logic                    front_q;
    state_entry_t            state_q;
    logic [DEPTH_WIDTH-1:0]  depth_q;

    always_ff @(posedge payload_clk) begin
      coverage_q <= rast_coverage_q;
      front_q <= rast_front_q;
      state_q <= rast_state_entry;
      depth_q <= rast_depth_q;
    end

    assign early_coverage[i] = coverage_q;
    assign early_front[i] = front_q;
    assign early_state[i] = state_q;
    assign early_depth[i] = depth_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early_head <= 1'b0;
    end else if (issue_from_queue) begin
      early_head <= ~early_head;
    end
  end

  // LATE SLOTS
  // A slot is opened by its reservation and closed when its late test has
  // written back. It keeps one pending bit per sample for depth reads. The late
  // test and a depth read may be written into the slot in the same cycle as the
  // reservation, and are dropped if they name a closed slot.
  logic [LATE_SLOTS-1:0]                     slot_open;
  logic [LATE_SLOTS-1:0]                     slot_open_next;
  logic [LATE_SLOTS-1:0]                     slot_arrived;     // late test stored
  logic [LATE_SLOTS-1:0]                     slot_issued;      // late test issued
  logic [LATE_SLOTS-1:0][3:0]                slot_reads;       // depth read pending, by sample
  logic [LATE_SLOTS-1:0]                     slot_close;
  logic [LATE_SLOTS-1:0]                     slot_issue_test;
  logic [LATE_SLOTS-1:0][3:0]                slot_issue_zread;
  logic [LATE_SLOTS-1:0][1:0]                slot_epoch;
  logic [LATE_SLOTS-1:0][QUAD_ADDR_BITS-1:0] slot_addr;
  logic [LATE_SLOTS-1:0][3:0]                slot_pixels;
  logic [LATE_SLOTS-1:0][QUAD_SAMPLES-1:0]   slot_reserved;    // reservation coverage
  logic [LATE_SLOTS-1:0]                     slot_front;
  state_entry_t [LATE_SLOTS-1:0]             slot_state;
  logic [LATE_SLOTS-1:0][QUAD_SAMPLES-1:0]   slot_coverage;    // late test coverage
  logic [LATE_SLOTS-1:0][DEPTH_WIDTH-1:0]    slot_depth;

  for (genvar s = 0; s < LATE_SLOTS; s++) begin : late_slot
    logic reserve;
    logic test_load;
    logic test_write;
    logic zread_write;
    logic [3:0] read_set;
    logic test_clk;

    assign reserve = take_late & (rast_tag_q == TAG_BITS'(s));
    assign test_load = late_take & (late_tag_q == TAG_BITS'(s));
    assign test_write = test_load & (slot_open[s] | reserve);
    assign zread_write = zread_take & (zread_tag_q == TAG_BITS'(s)) & (slot_open[s] | reserve);
    assign read_set = zread_write ? 4'b0001 << zread_sample_q : 4'd0;
    assign slot_open_next[s] = reserve | (slot_open[s] & ~slot_close[s]);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_open[s] <= 1'b0;
        slot_arrived[s] <= 1'b0;
        slot_issued[s] <= 1'b0;
        slot_reads[s] <= 4'd0;
        slot_epoch[s] <= 2'd0;
        slot_addr[s] <= '0;
        slot_pixels[s] <= 4'd0;
      end else begin
        slot_open[s] <= slot_open_next[s];
        slot_arrived[s] <= test_write | (slot_arrived[s] & ~slot_close[s]);
        slot_issued[s] <= slot_issue_test[s] | (slot_issued[s] & ~slot_close[s]);
        slot_reads[s] <= read_set | (slot_reads[s] & ~slot_issue_zread[s] & {4{~slot_close[s]}});
        if (reserve) begin
          slot_epoch[s] <= epoch;
          slot_addr[s] <= rast_addr;
          slot_pixels[s] <= rast_pixels;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reserve) begin
        slot_reserved[s] <= rast_coverage_q;
        slot_front[s] <= rast_front_q;
        slot_state[s] <= rast_state_entry;
      end
    end

    clock_gate u_test_gate (
      .clk         (clk),
      .enable      (test_load | rst),
      .test_enable (scan_en),
      .gated_clk   (test_clk)
    );

    logic [QUAD_SAMPLES-1:0] coverage_q;
    logic [DEPTH_WIDTH-1:0]  depth_q;

    always_ff @(posedge test_clk) begin
      coverage_q <= late_coverage_q;
      depth_q <= late_depth_q;
    end

    assign slot_coverage[s] = coverage_q;
    assign slot_depth[s] = depth_q;
  end

  // ISSUE RECORDS OF THE CANDIDATES
  // Coverage is masked by the sample count of the buffer here, because the
  // count is set only when the engine starts to fill the buffer.
  logic   early_use_input;
  logic   late_pass_valid;
  logic   late_pass_zread;
  logic   [TAG_BITS-1:0] late_pass_slot;
  logic   late_source_zread;
  logic   [TAG_BITS-1:0] late_source_slot;
  logic   [1:0] late_source_sample;
  issue_t early_record;
  issue_t late_record;
  logic   [3:0] early_record_pixels;
  logic   [1:0] early_record_epoch;
  logic   [3:0] late_record_pixels;
  logic   [1:0] late_record_epoch;

  always_comb begin
    early_record = '0;
    early_record.valid = 1'b1;
    if (early_use_input) begin
      early_record_epoch = epoch;
      early_record_pixels = rast_pixels;
      early_record.addr = rast_addr;
      early_record.coverage = rast_coverage_q;
      early_record.front = rast_front_q;
      early_record.state = rast_state_entry;
      early_record.depth = rast_depth_q;
    end else begin
      early_record_epoch = early_epoch[early_head];
      early_record_pixels = early_pixels[early_head];
      early_record.addr = early_addr[early_head];
      early_record.coverage = early_coverage[early_head];
      early_record.front = early_front[early_head];
      early_record.state = early_state[early_head];
      early_record.depth = early_depth[early_head];
    end
    early_record.buffer = early_record_epoch[0];
    early_record.coverage = early_record.coverage & sample_mask(buffer_samples[2*early_record.buffer +: 2]);
    early_record.format_d16 = buffer_format_d16[early_record.buffer];
  end

  always_comb begin
    late_record = '0;
    late_record.valid = 1'b1;
    late_record.zread = late_source_zread;
    late_record.late = 1'b1;
    late_record.tag = late_source_slot;
    late_record_epoch = slot_epoch[late_source_slot];
    late_record_pixels = slot_pixels[late_source_slot];
    late_record.buffer = late_record_epoch[0];
    late_record.addr = slot_addr[late_source_slot];
    late_record.sample = late_source_sample;
    late_record.coverage = slot_coverage[late_source_slot] & slot_reserved[late_source_slot]
                           & sample_mask(buffer_samples[2*late_record.buffer +: 2]);
    late_record.front = slot_front[late_source_slot];
    late_record.format_d16 = buffer_format_d16[late_record.buffer];
    late_record.state = slot_state[late_source_slot];
    late_record.depth = slot_depth[late_source_slot];
  end

  // WRITE-BACK TRACKING
  // Stage 0 is the issue register. A test written back at the edge after the
  // last stage no longer blocks a candidate, because that candidate reads later.
  issue_t                                       issue_next;
  logic   [3:0]                                 issue_next_pixels;
  logic                                         issue_next_epoch_high;
  logic                                         issue_test;        // issue register holds a test
  logic                                         issue_epoch_high;
  logic   [3:0]                                 issue_pixels;
  logic   [WRITEBACK_STAGES-1:0]                stage_valid;
  logic   [WRITEBACK_STAGES-1:0]                stage_late;
  logic   [WRITEBACK_STAGES-1:0][TAG_BITS-1:0]  stage_tag;
  logic   [WRITEBACK_STAGES-1:0][1:0]           stage_epoch;
  logic   [WRITEBACK_STAGES-1:0][QUAD_ADDR_BITS-1:0] stage_addr;
  logic   [WRITEBACK_STAGES-1:0][3:0]           stage_pixels;
  logic   [WRITEBACK_STAGES-1:0]                stage_lower;
  logic   [WRITEBACK_STAGES-1:0]                stage_raise;

  // Only the fields that steer the tile store are reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue.valid <= 1'b0;
      issue.zread <= 1'b0;
      issue.late <= 1'b0;
      issue.tag <= '0;
      issue.buffer <= 1'b0;
      issue.addr <= '0;
      issue.coverage <= '0;
      issue_test <= 1'b0;
      issue_epoch_high <= 1'b0;
      issue_pixels <= 4'd0;
    end else begin
      issue.valid <= issue_next.valid;
      issue.zread <= issue_next.zread;
      issue.late <= issue_next.late;
      issue.tag <= issue_next.tag;
      issue.buffer <= issue_next.buffer;
      issue.addr <= issue_next.addr;
      issue.coverage <= issue_next.coverage;
      issue_test <= issue_next.valid & ~issue_next.zread;
      issue_epoch_high <= issue_next_epoch_high;
      issue_pixels <= issue_next_pixels;
    end
  end

  always_ff @(posedge clk) begin
    issue.sample <= issue_next.sample;
    issue.front <= issue_next.front;
    issue.format_d16 <= issue_next.format_d16;
    issue.state <= issue_next.state;
    issue.depth <= issue_next.depth;
  end

  assign stage_valid[0] = issue_test;
  assign stage_late[0] = issue.late;
  assign stage_tag[0] = issue.tag;
  assign stage_epoch[0] = {issue_epoch_high, issue.buffer};
  assign stage_addr[0] = issue.addr;
  assign stage_pixels[0] = issue_pixels;
  assign stage_lower[0] = can_lower(issue.state.depth_test, issue.state.depth_write, issue.state.depth_func);
  assign stage_raise[0] = can_raise(issue.state.depth_test, issue.state.depth_write, issue.state.depth_func);

  for (genvar k = 1; k < WRITEBACK_STAGES; k++) begin : stage
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[k] <= 1'b0;
        stage_late[k] <= 1'b0;
        stage_tag[k] <= '0;
        stage_epoch[k] <= 2'd0;
        stage_addr[k] <= '0;
        stage_pixels[k] <= 4'd0;
      end else begin
        stage_valid[k] <= stage_valid[k-1];
        stage_late[k] <= stage_late[k-1];
        stage_tag[k] <= stage_tag[k-1];
        stage_epoch[k] <= stage_epoch[k-1];
        stage_addr[k] <= stage_addr[k-1];
        stage_pixels[k] <= stage_pixels[k-1];
      end
    end

    always_ff @(posedge clk) begin
      stage_lower[k] <= stage_lower[k-1];
      stage_raise[k] <= stage_raise[k-1];
    end
  end

  for (genvar s = 0; s < LATE_SLOTS; s++) begin : slot_event
    assign slot_close[s] = stage_valid[WRITEBACK_STAGES-1] & stage_late[WRITEBACK_STAGES-1]
                           & (stage_tag[WRITEBACK_STAGES-1] == TAG_BITS'(s));
    assign slot_issue_test[s] = issue_next.valid & issue_next.late & ~issue_next.zread & (issue_next.tag == TAG_BITS'(s));
    assign slot_issue_zread[s] = (issue_next.valid & issue_next.zread & (issue_next.tag == TAG_BITS'(s))) ? 4'b0001 << issue_next.sample : 4'd0;
  end

  // TILE END DRAIN
  logic [EARLY_ENTRIES-1:0]    early_of_ended;
  logic [LATE_SLOTS-1:0]       slot_of_ended;
  logic [WRITEBACK_STAGES-1:0] stage_of_ended;

  always_comb begin
    for (int i = 0; i < EARLY_ENTRIES; i++) begin
      early_of_ended[i] = early_valid[i] & (early_epoch[i] == end_epoch);
    end
    for (int s = 0; s < LATE_SLOTS; s++) begin
      slot_of_ended[s] = slot_open[s] & (slot_epoch[s] == end_epoch);
    end
    for (int k = 0; k < WRITEBACK_STAGES; k++) begin
      stage_of_ended[k] = stage_valid[k] & (stage_epoch[k] == end_epoch);
    end
  end

  assign ended_drained = ~|early_of_ended & ~|slot_of_ended & ~|stage_of_ended;

  // RASTERIZER READY
  // The ready register is set a cycle ahead, so it also leaves room for the
  // transfer that the current ready may still take: a second early queue entry,
  // the tag after the next one, and one more tile end. Tile ends beyond that
  // would make two tiles share an epoch.
  logic [TAG_BITS-1:0] late_tag;
  logic [TAG_BITS-1:0] late_tag_next;
  logic [1:0]          early_count_next;
  logic [1:0]          ends_next;
  logic                early_room;
  logic                tag_free;
  logic                end_room;

  assign late_tag_next = late_tag + TAG_BITS'(take_late);
  assign early_count_next = 2'(early_valid_next[0]) + 2'(early_valid_next[1]);
  assign ends_next = epoch_next - end_epoch_next;
  assign early_room = (early_count_next == 2'd0) | ((early_count_next == 2'd1) & ~rast_quad_ready);
  assign tag_free = ~slot_open_next[late_tag_next] & (~rast_quad_ready | ~slot_open_next[late_tag_next + TAG_BITS'(1)]);
  assign end_room = (ends_next != 2'd3) & ~((ends_next == 2'd2) & rast_quad_ready);

  always_ff @(posedge clk) begin
    if (rst)
      late_tag <= '0;
    else
      late_tag <= late_tag_next;
  end

  always_ff @(posedge clk) begin
    if (ready_hold)
      rast_quad_ready <= 1'b0;
    else
      rast_quad_ready <= ~ctrl_ready_hold & early_room & tag_free & end_room & ~prep_valid_next;
  end

  // IDLE STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_idle <= 1'b1;
    end else begin
      intake_idle <= ~rast_take & ~|early_valid & ~|slot_open & ~|stage_valid & ~prep_valid
                     & ~end_valid & (epoch == end_epoch);
    end
  end

  // TILE READY
  // A quad may issue once its buffer is ready for its own tile: the tile before
  // it in the same buffer must have been handed to the engine, or the ready
  // still belongs to that tile. Both are taken a cycle late, which keeps them
  // off the issue path.
  logic [3:0] epoch_ready;
  logic [3:0] epoch_ready_next;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      epoch_ready_next[e] = buffer_ready[e % 2] & ((2'(e) - end_epoch) < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_ready <= 4'd0;
    end else begin
      epoch_ready <= epoch_ready_next;
    end
  end

  // SUMMARY LOOKUP
  // A lookup reads the render buffer as it stands after the tile end in the
  // input register. The last quad of a load reaches the summary two edges after
  // its buffer is ready, so the lookup takes the ready one cycle after the issue.
  logic [3:0] epoch_summarized;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_summarized <= 4'd0;
    end else begin
      epoch_summarized <= epoch_ready;
    end
  end

  assign lookup_buffer = epoch_next[0];
  assign lookup_ready = epoch_summarized[epoch_next];

  // PENDING TESTS
  // A test that can lower or raise a depth keeps the lookup of its buffer and
  // region at the widest bound, from the input register up to its last stage
  // here. The summary covers it from the write-back on.
  localparam int INFLIGHT = 1 + EARLY_ENTRIES + LATE_SLOTS + WRITEBACK_STAGES;

  logic [INFLIGHT-1:0]                     inflight_valid;
  logic [INFLIGHT-1:0]                     inflight_buffer;
  logic [INFLIGHT-1:0][QUAD_ADDR_BITS-1:0] inflight_addr;
  logic [INFLIGHT-1:0]                     inflight_lower;
  logic [INFLIGHT-1:0]                     inflight_raise;
  logic [STATES-1:0]                       state_lowers;
  logic [STATES-1:0]                       state_raises;

  // Both are decoded for every table entry, so the state index of the input
  // register only drives a bit select on its way to the lookup.
  always_comb begin
    for (int n = 0; n < STATES; n++) begin
      state_entry_t entry;
      entry = state_table[STATE_BITS*n +: STATE_BITS];
      state_lowers[n] = can_lower(entry.depth_test, entry.depth_write, entry.depth_func);
      state_raises[n] = can_raise(entry.depth_test, entry.depth_write, entry.depth_func);
    end
  end

  always_comb begin
    inflight_valid[0] = take_early | take_late;
    inflight_buffer[0] = epoch[0];
    inflight_addr[0] = rast_addr;
    inflight_lower[0] = state_lowers[rast_state_q];
    inflight_raise[0] = state_raises[rast_state_q];
    for (int i = 0; i < EARLY_ENTRIES; i++) begin
      inflight_valid[1 + i] = early_valid[i];
      inflight_buffer[1 + i] = early_epoch[i][0];
      inflight_addr[1 + i] = early_addr[i];
      inflight_lower[1 + i] = can_lower(early_state[i].depth_test, early_state[i].depth_write, early_state[i].depth_func);
      inflight_raise[1 + i] = can_raise(early_state[i].depth_test, early_state[i].depth_write, early_state[i].depth_func);
    end
    for (int s = 0; s < LATE_SLOTS; s++) begin
      inflight_valid[1 + EARLY_ENTRIES + s] = slot_open[s];
      inflight_buffer[1 + EARLY_ENTRIES + s] = slot_epoch[s][0];
      inflight_addr[1 + EARLY_ENTRIES + s] = slot_addr[s];
      inflight_lower[1 + EARLY_ENTRIES + s] = can_lower(slot_state[s].depth_test, slot_state[s].depth_write, slot_state[s].depth_func);
      inflight_raise[1 + EARLY_ENTRIES + s] = can_raise(slot_state[s].depth_test, slot_state[s].depth_write, slot_state[s].depth_func);
    end
    for (int k = 0; k < WRITEBACK_STAGES; k++) begin
      inflight_valid[1 + ENTRIES + k] = stage_valid[k];
      inflight_buffer[1 + ENTRIES + k] = stage_epoch[k][0];
      inflight_addr[1 + ENTRIES + k] = stage_addr[k];
      inflight_lower[1 + ENTRIES + k] = stage_lower[k];
      inflight_raise[1 + ENTRIES + k] = stage_raise[k];
    end
  end

  always_comb begin
    pending_lower = 1'b0;
    pending_raise = 1'b0;
    for (int j = 0; j < INFLIGHT; j++) begin
      if (inflight_valid[j] & (inflight_buffer[j] == lookup_buffer) & (quad_region(inflight_addr[j]) == lookup_region)) begin
        pending_lower = pending_lower | inflight_lower[j];
        pending_raise = pending_raise | inflight_raise[j];
      end
    end
  end

  // AGE MATRIX
  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_allocate;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  assign entry_valid = {slot_open, early_valid};

  for (genvar s = 0; s < LATE_SLOTS; s++) begin : slot_allocate
    assign entry_allocate[EARLY_ENTRIES + s] = take_late & (rast_tag_q == TAG_BITS'(s));
  end

  assign entry_allocate[EARLY_ENTRIES-1:0] = early_write;

  age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age_matrix (
    .clk      (clk),
    .rst      (rst),
    .allocate (entry_allocate),
    .live     (entry_valid),
    .older    (older)
  );

  // LATE CANDIDATE
  // Chosen for the next cycle: the first eligible slot after the last one chosen
  // for a late check cycle, other than the one waiting in the late pass
  // register. Only the choice for a late check cycle moves the pointer. The
  // candidate of the other cycle issues only when there is no early candidate,
  // so a slot that were always chosen for that cycle could wait for ever. A
  // depth read that has just arrived is taken first, to keep its latency short.
  // A slot offers its pending reads, lowest sample first, before its late test.
  logic                      late_candidate_valid;
  logic                      late_candidate_zread;
  logic [TAG_BITS-1:0]       late_candidate_slot;
  logic [1:0]                late_candidate_sample;
  logic [1:0]                late_candidate_epoch;
  logic [QUAD_ADDR_BITS-1:0] late_candidate_addr;
  logic [3:0]                late_candidate_pixels;
  logic [ENTRIES-1:0]        late_candidate_older;
  logic [LATE_SLOTS-1:1]     round_robin;          // slots after the last one chosen
  logic [LATE_SLOTS-1:0]     slot_eligible;
  logic [LATE_SLOTS-1:0]     eligible_after;
  logic [LATE_SLOTS-1:0]     select;
  logic                      select_valid;
  logic                      select_zread;
  logic [TAG_BITS-1:0]       select_slot;
  logic [1:0]                select_sample;
  logic [1:0]                select_epoch;
  logic [QUAD_ADDR_BITS-1:0] select_addr;
  logic [3:0]                select_pixels;
  logic [ENTRIES-1:0]        select_older;
  logic                      zread_fresh;

  // First set bit of a slot vector.
  function automatic logic [LATE_SLOTS-1:0] first_slot(input logic [LATE_SLOTS-1:0] slots);
    logic [LATE_SLOTS-1:0] first;
    logic                  seen;
    seen = 1'b0;
    for (int s = 0; s < LATE_SLOTS; s++) begin
      first[s] = slots[s] & ~seen;
      seen = seen | slots[s];
    end
    return first;
  endfunction

  // Lowest pending sample of a slot.
  function automatic logic [1:0] first_sample(input logic [3:0] reads);
    if (reads[0]) begin
      return 2'd0;
    end else if (reads[1]) begin
      return 2'd1;
    end else if (reads[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  assign zread_fresh = zread_take & slot_open[zread_tag_q];

  always_comb begin
    for (int s = 0; s < LATE_SLOTS; s++) begin
      slot_eligible[s] = slot_open[s] & (|slot_reads[s] | (slot_arrived[s] & ~slot_issued[s]))
                         & ~(late_pass_valid & (late_pass_slot == TAG_BITS'(s)));
    end
  end

  assign eligible_after = slot_eligible & {round_robin, 1'b0};

  always_comb begin
    if (zread_fresh) begin
      select = '0;
      select[zread_tag_q] = 1'b1;
    end else if (|eligible_after) begin
      select = first_slot(eligible_after);
    end else begin
      select = first_slot(slot_eligible);
    end
  end

  always_comb begin
    select_valid = |select;
    select_zread = zread_fresh;
    select_slot = '0;
    select_sample = 2'd0;
    select_epoch = 2'd0;
    select_addr = '0;
    select_pixels = 4'd0;
    select_older = '0;
    for (int s = 0; s < LATE_SLOTS; s++) begin
      if (select[s]) begin
        select_zread = select_zread | (|slot_reads[s]);
        select_slot = select_slot | TAG_BITS'(s);
        select_sample = select_sample | first_sample(slot_reads[s]);
        select_epoch = select_epoch | slot_epoch[s];
        select_addr = select_addr | slot_addr[s];
        select_pixels = select_pixels | slot_pixels[s];
        select_older = select_older | older[EARLY_ENTRIES + s];
      end
    end
    if (zread_fresh) begin
      select_sample = zread_sample_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_candidate_valid <= 1'b0;
      late_candidate_zread <= 1'b0;
      late_candidate_slot <= '0;
      late_candidate_sample <= 2'd0;
      late_candidate_epoch <= 2'd0;
      late_candidate_addr <= '0;
      late_candidate_pixels <= 4'd0;
      late_candidate_older <= '0;
      round_robin <= '0;
    end else begin
      late_candidate_valid <= select_valid;
      late_candidate_zread <= select_zread;
      late_candidate_slot <= select_slot;
      late_candidate_sample <= select_sample;
      late_candidate_epoch <= select_epoch;
      late_candidate_addr <= select_addr;
      late_candidate_pixels <= select_pixels;
      late_candidate_older <= select_older;
      if (~slot_cycle & select_valid & ~zread_fresh) begin
        for (int s = 1; s < LATE_SLOTS; s++) begin
          round_robin[s] <= |(select & LATE_SLOTS'((1 << s) - 1));
        end
      end
    end
  end

  // EARLY CANDIDATE
  // The head of the queue as it stands in the next cycle. In an early check
  // cycle with an empty queue, the input register is checked instead.
  logic                      early_next_valid;
  logic [1:0]                early_next_epoch;
  logic [QUAD_ADDR_BITS-1:0] early_next_addr;
  logic [3:0]                early_next_pixels;
  logic [1:0]                early_head_epoch;
  logic [QUAD_ADDR_BITS-1:0] early_head_addr;
  logic [3:0]                early_head_pixels;

  always_comb begin
    early_next_valid = early_valid[early_head] | take_early;
    if (early_valid[early_head]) begin
      early_next_epoch = early_epoch[early_head];
      early_next_addr = early_addr[early_head];
      early_next_pixels = early_pixels[early_head];
    end else begin
      early_next_epoch = epoch;
      early_next_addr = rast_addr;
      early_next_pixels = rast_pixels;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early_head_epoch <= 2'd0;
      early_head_addr <= '0;
      early_head_pixels <= 4'd0;
    end else begin
      early_head_epoch <= early_next_epoch;
      early_head_addr <= early_next_addr;
      early_head_pixels <= early_next_pixels;
    end
  end

  // CHECK TABLE
  // Queued and open entries, and the issued tests that have not written back.
  logic [CHECK_ENTRIES-1:0]                     table_buffer;
  logic [CHECK_ENTRIES-1:0][QUAD_ADDR_BITS-1:0] table_addr;
  logic [CHECK_ENTRIES-1:0][3:0]                table_pixels;

  always_comb begin
    for (int i = 0; i < EARLY_ENTRIES; i++) begin
      table_buffer[i] = early_epoch[i][0];
      table_addr[i] = early_addr[i];
      table_pixels[i] = early_pixels[i];
    end
    for (int s = 0; s < LATE_SLOTS; s++) begin
      table_buffer[EARLY_ENTRIES + s] = slot_epoch[s][0];
      table_addr[EARLY_ENTRIES + s] = slot_addr[s];
      table_pixels[EARLY_ENTRIES + s] = slot_pixels[s];
    end
    for (int k = 0; k < CHECK_STAGES; k++) begin
      table_buffer[ENTRIES + k] = stage_epoch[k][0];
      table_addr[ENTRIES + k] = stage_addr[k];
      table_pixels[ENTRIES + k] = stage_pixels[k];
    end
  end

  // EARLY CHECK
  // Every other entry is older than the input register.
  logic                      early_valid_candidate;
  logic [1:0]                early_check_epoch;
  logic [QUAD_ADDR_BITS-1:0] early_check_addr;
  logic [3:0]                early_check_pixels;
  logic [CHECK_ENTRIES-1:0]  early_active;
  logic                      early_blocked;

  assign early_use_input = ~|early_valid;
  assign early_valid_candidate = early_use_input ? take_early : 1'b1;
  assign early_check_epoch = early_use_input ? epoch : early_head_epoch;
  assign early_check_addr = early_use_input ? rast_addr : early_head_addr;
  assign early_check_pixels = early_use_input ? rast_pixels : early_head_pixels;
  assign early_active[ENTRIES-1:0] = entry_valid & (early_use_input ? {ENTRIES{1'b1}} : older[early_head]);
  assign early_active[CHECK_ENTRIES-1:ENTRIES] = stage_valid[CHECK_STAGES-1:0];

  overlap_check #(
    .ENTRIES (CHECK_ENTRIES)
  ) u_early_check (
    .candidate_buffer (early_check_epoch[0]),
    .candidate_addr   (early_check_addr),
    .candidate_pixels (early_check_pixels),
    .entry_active     (early_active),
    .entry_buffer     (table_buffer),
    .entry_addr       (table_addr),
    .entry_pixels     (table_pixels),
    .pixel_match      (early_blocked)
  );

  // LATE CHECK
  logic [CHECK_ENTRIES-1:0] late_active;
  logic                     late_blocked;

  // The age row was taken with the candidate. An entry freed and allocated anew
  // since then can only block once too often.
  assign late_active[ENTRIES-1:0] = entry_valid & late_candidate_older;
  assign late_active[CHECK_ENTRIES-1:ENTRIES] = stage_valid[CHECK_STAGES-1:0];

  overlap_check #(
    .ENTRIES (CHECK_ENTRIES)
  ) u_late_check (
    .candidate_buffer (late_candidate_epoch[0]),
    .candidate_addr   (late_candidate_addr),
    .candidate_pixels (late_candidate_pixels),
    .entry_active     (late_active),
    .entry_buffer     (table_buffer),
    .entry_addr       (table_addr),
    .entry_pixels     (table_pixels),
    .pixel_match      (late_blocked)
  );

  // The candidate was chosen a cycle ago, so it is dropped if it has issued since.
  // A late test also waits for a depth read of its own slot that arrived after it
  // was chosen.
  logic late_candidate_live;
  logic late_candidate_pass;

  always_comb begin
    if (late_candidate_zread) begin
      late_candidate_live = slot_reads[late_candidate_slot][late_candidate_sample];
    end else begin
      late_candidate_live = slot_arrived[late_candidate_slot] & ~slot_issued[late_candidate_slot]
                            & ~|slot_reads[late_candidate_slot]
                            & ~(zread_take & (zread_tag_q == late_candidate_slot));
    end
  end

  assign late_candidate_pass = late_candidate_valid & late_candidate_live & ~late_blocked
                               & epoch_ready[late_candidate_epoch];

  // LATE CHECK RESULT
  // Held through the following cycle and offered to the next issue slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      late_pass_valid <= 1'b0;
      late_pass_zread <= 1'b0;
      late_pass_slot <= '0;
    end else begin
      late_pass_valid <= slot_cycle & late_candidate_pass;
      late_pass_zread <= late_candidate_zread;
      late_pass_slot <= late_candidate_slot;
    end
  end

  // ISSUE SOURCE
  // The wide issue fields are selected by registers only, set in the cycle
  // before the issue decision, so that no check result steers them. The late
  // source is the late pass register when it will be valid, else the next late
  // candidate.
  logic late_pick;       // a waiting late result takes the slot
  logic queued_ready;    // the early head is queued and its buffer is ready
  logic input_ready;     // the queue is empty and the input buffer is ready
  logic early_known;     // the early head passed its last check

  always_ff @(posedge clk) begin
    if (rst) begin
      late_source_zread <= 1'b0;
      late_source_slot <= '0;
      late_source_sample <= 2'd0;
      late_pick <= 1'b0;
      queued_ready <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      if (slot_cycle & late_candidate_pass) begin
        late_source_zread <= late_candidate_zread;
        late_source_slot <= late_candidate_slot;
        late_source_sample <= late_candidate_sample;
      end else begin
        late_source_zread <= select_zread;
        late_source_slot <= select_slot;
        late_source_sample <= select_sample;
      end
      late_pick <= ~early_known | ~early_valid[early_head] | older[early_head][EARLY_ENTRIES + int'(late_candidate_slot)];
      queued_ready <= early_next_valid & epoch_ready_next[early_next_epoch];
      input_ready <= ~early_next_valid & epoch_ready_next[epoch_next];
    end
  end

  // ISSUE
  // The late result of the last cycle and the early check of this cycle meet
  // here. When both passed, the older entry issues and the other is checked
  // again later, so that neither a late nor an early stream can take every slot.
  // A late candidate checked in this cycle issues only when there is no early
  // candidate at all.
  // The slot goes to the early head over a younger late result only once the
  // head has passed a check, because the check of this cycle does not steer the
  // payload. A head that has passed keeps passing, as it only loses blockers, so
  // it waits at most one slot for this.
  logic                slot_free;
  logic                early_live;
  logic                early_pass;
  logic                late_squash;
  logic                late_pass_go;
  logic                late_go;
  logic                choose_late;

  if (QUAD_SLOTS > 1) begin : slot_skip
    logic [$clog2(QUAD_SLOTS)-1:0] skip;

    always_ff @(posedge clk) begin
      if (rst) begin
        skip <= '0;
      end else if (issue_next.valid & ~issue_next.zread) begin
        skip <= QUAD_SLOTS - 1;
      end else if (~slot_cycle & (skip != 0)) begin
        skip <= skip - 1;
      end
    end

    assign slot_free = skip == 0;
  end else begin : no_skip
    assign slot_free = 1'b1;
  end

  assign early_live = early_valid_candidate & epoch_ready[early_check_epoch];
  assign early_pass = ~slot_cycle & slot_free & early_live & ~early_blocked;
  assign late_squash = ~late_pass_zread & (|slot_reads[late_pass_slot] | (zread_take & (zread_tag_q == late_pass_slot)));
  assign late_pass_go = late_pass_valid & ~late_squash;
  assign choose_late = late_pass_valid ? late_pick : ~(queued_ready | (take_early & input_ready));
  assign late_go = ~slot_cycle & slot_free & (late_pass_valid ? late_pass_go : late_candidate_pass);
  assign issue_from_input = early_pass & ~choose_late & early_use_input;
  assign issue_from_queue = early_pass & ~choose_late & ~early_use_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_known <= 1'b0;
    end else if (~slot_cycle & slot_free) begin
      early_known <= early_pass & choose_late;
    end
  end

  always_comb begin
    if (choose_late) begin
      issue_next = late_record;
      issue_next_pixels = late_record_pixels;
      issue_next_epoch_high = late_record_epoch[1];
      issue_next.valid = late_go;
    end else begin
      issue_next = early_record;
      issue_next_pixels = early_record_pixels;
      issue_next_epoch_high = early_record_epoch[1];
      issue_next.valid = early_pass;
    end
  end

endmodule
