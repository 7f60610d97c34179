// Tile buffer load, clear, flush and resolve engine.
module tile_engine
  import junedar_zs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  pass_config_t         pass_config,          // control-domain flops, copied at prepare

  // TILE HANDSHAKES
  input  logic                 prep_valid,
  output logic                 prep_ready,           // one prepare may wait here for its buffer
  input  logic                 prep_buffer,
  input  logic [TILE_BITS-1:0] prep_tile,
  input  logic                 prep_load,
  input  logic                 end_valid,
  output logic                 end_ready,
  input  logic                 end_buffer,

  // BUFFER STATUS
  output logic [1:0]           buffer_ready,         // buffer k loaded or cleared
  output logic [3:0]           buffer_samples,       // buffer k in bits 2k+1:2k
  output logic [1:0]           buffer_format_d16,
  output logic [63:0]          buffer_clear_value,   // buffer k in bits 32k+31:32k
  output logic                 engine_busy,

  // BANK PORT
  input  logic                 issue_slot,           // 1 in the cycle before a read edge, alternates
  output logic                 eng_buffer,
  output logic                 eng_read,             // only in issue_slot cycles
  output logic                 eng_write,            // only in cycles with issue_slot low
  output logic [7:0]           eng_addr,
  output logic [511:0]         eng_write_data,
  input  logic [511:0]         eng_read_data,        // the cycle after the read edge
  output logic                 eng_flags_set,
  output logic                 eng_flags_clear,

  // SUMMARY PORT
  output logic                 sum_init_valid,
  output logic                 sum_init_buffer,
  output logic                 sum_init_empty,
  output logic [23:0]          sum_init_depth,
  output logic                 sum_load_valid,
  output logic                 sum_load_buffer,
  output logic [7:0]           sum_load_addr,
  output logic [383:0]         sum_load_depth,
  output logic [15:0]          sum_load_mask,

  // L2 PORT STREAMS
  output logic                 read_request_valid,   // one 16-beat read burst
  input  logic                 read_request_ready,
  output logic [31:0]          read_request_addr,    // burst address bits 39:8
  input  logic                 read_beat_valid,      // one R beat, taken every cycle
  input  logic [127:0]         read_beat_data,
  output logic                 write_request_valid,  // one 16-beat write burst, ahead of its beats
  input  logic                 write_request_ready,
  output logic [31:0]          write_request_addr,   // burst address bits 39:8
  output logic                 write_beat_valid,     // one W beat of an accepted burst
  input  logic                 write_beat_ready,
  output logic [127:0]         write_beat_data,
  input  logic                 write_idle            // every write burst has its response
);

  // OPERATIONS
  localparam logic [2:0] OP_IDLE    = 3'd0;
  localparam logic [2:0] OP_CLEAR   = 3'd1;
  localparam logic [2:0] OP_LOAD    = 3'd2;
  localparam logic [2:0] OP_FLUSH   = 3'd3;
  localparam logic [2:0] OP_RESOLVE = 3'd4;

  // BUFFER STATES
  localparam logic [1:0] BUFFER_EMPTY   = 2'd0;
  localparam logic [1:0] BUFFER_FILLING = 2'd1;
  localparam logic [1:0] BUFFER_READY   = 2'd2;
  localparam logic [1:0] BUFFER_ENDING  = 2'd3;

  logic [2:0]       operation;
  logic             operation_idle;
  logic [1:0][1:0]  buffer_state;

  // PENDING PREPARE
  // The pass configuration is copied when the prepare is accepted, with both burst
  // addresses of the tile already formed.
  logic                    prep_accept;
  logic                    pending_valid;
  logic                    pending_buffer;
  logic                    pending_load;
  logic [1:0]              pending_samples;
  logic                    pending_format_d16;
  logic [31:0]             pending_clear_value;
  logic [1:0]              pending_end_op;
  logic [1:0]              pending_resolve_select;
  logic [31:0]             pending_load_addr;
  logic [31:0]             pending_end_addr;
  logic [31:0]             depth_tile_addr;
  logic [31:0]             resolve_tile_addr;
  logic [DEPTH_BITS-1:0]   clear_depth_stored;
  logic                    pending_overlap;       // load image overlaps the other buffer's store
  logic                    pending_clk;

  assign prep_accept = prep_valid & prep_ready;
  assign depth_tile_addr = pass_config.depth_base[L2_ADDR_BITS-1:8] + {14'd0, prep_tile, 6'd0};
  assign resolve_tile_addr = pass_config.resolve_base[L2_ADDR_BITS-1:8] + {16'd0, prep_tile, 4'd0};

  // A D16 buffer holds the clear depth in its stored form.
  assign clear_depth_stored = pass_config.format_d16 ? {pass_config.clear_depth[23:8], 8'h00} : pass_config.clear_depth;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (prep_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_buffer <= prep_buffer;
    pending_load <= prep_load;
    pending_samples <= pass_config.samples;
    pending_format_d16 <= pass_config.format_d16;
    pending_clear_value <= {pass_config.clear_stencil, clear_depth_stored};
    pending_end_op <= pass_config.end_op;
    pending_resolve_select <= pass_config.resolve_select;
    pending_load_addr <= depth_tile_addr;
    if (pass_config.end_op == END_RESOLVE)
      pending_end_addr <= resolve_tile_addr;
    else
      pending_end_addr <= depth_tile_addr;
  end

  // START OF AN OPERATION
  // A drained buffer is taken first, so that a prepare for that buffer waits for it. A
  // load that overlaps the other buffer's store waits until that buffer is empty, which
  // is after its tile end, its store and the store's last B response. The other buffer
  // cannot be filled again meanwhile, since only the pending prepare fills a buffer.
  logic       end_accept;
  logic [1:0] end_state;
  logic [1:0] end_op_of_buffer;
  logic       end_writes;
  logic       start_write;
  logic       start_prep;
  logic       load_waits;
  logic       finish_load;
  logic       finish_write;

  logic [1:0][1:0]  buffer_samples_q;
  logic [1:0]       buffer_format_d16_q;
  logic [1:0][31:0] buffer_clear_value_q;
  logic [1:0][1:0]  buffer_end_op;
  logic [1:0][1:0]  buffer_resolve_select;
  logic [1:0][31:0] buffer_end_addr;

  assign end_accept = end_valid & end_ready;
  assign end_state = buffer_state[end_buffer];
  assign end_op_of_buffer = buffer_end_op[end_buffer];
  assign end_writes = (end_op_of_buffer == END_FLUSH) | (end_op_of_buffer == END_RESOLVE);
  assign start_write = end_accept & (end_state == BUFFER_READY) & end_writes;
  assign load_waits = pending_load & pending_overlap & (buffer_state[~pending_buffer] != BUFFER_EMPTY);
  assign start_prep = ~end_accept & pending_valid & operation_idle & (buffer_state[pending_buffer] == BUFFER_EMPTY)
                      & ~load_waits;

  // OPERATION STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      operation <= OP_IDLE;
      operation_idle <= 1'b1;
      end_ready <= 1'b0;
      engine_busy <= 1'b0;
      eng_buffer <= 1'b0;
      pending_valid <= 1'b0;
      prep_ready <= 1'b0;
    end else begin
      if (start_write) begin
        eng_buffer <= end_buffer;
        if (end_op_of_buffer == END_RESOLVE)
          operation <= OP_RESOLVE;
        else
          operation <= OP_FLUSH;
        operation_idle <= 1'b0;
        end_ready <= 1'b0;
      end else if (start_prep) begin
        eng_buffer <= pending_buffer;
        if (pending_load)
          operation <= OP_LOAD;
        else
          operation <= OP_CLEAR;
        operation_idle <= 1'b0;
        end_ready <= 1'b0;
      end else if ((operation == OP_CLEAR) | finish_load | finish_write) begin
        operation <= OP_IDLE;
        operation_idle <= 1'b1;
        end_ready <= 1'b1;
      end else begin
        end_ready <= operation_idle;
      end
      if (prep_accept) begin
        pending_valid <= 1'b1;
        prep_ready <= 1'b0;
      end else if (start_prep) begin
        pending_valid <= 1'b0;
        prep_ready <= 1'b1;
      end else begin
        prep_ready <= ~pending_valid;
      end
      engine_busy <= ~operation_idle | pending_valid | prep_accept;
    end
  end

  // BUFFER STATES
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state <= {BUFFER_EMPTY, BUFFER_EMPTY};
      buffer_ready <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (end_accept & (end_buffer == 1'(k))) begin
          if (start_write)
            buffer_state[k] <= BUFFER_ENDING;
          else
            buffer_state[k] <= BUFFER_EMPTY;
          buffer_ready[k] <= 1'b0;
        end else if (start_prep & (pending_buffer == 1'(k))) begin
          buffer_state[k] <= BUFFER_FILLING;
        end else if (eng_buffer == 1'(k)) begin
          if ((operation == OP_CLEAR) | finish_load) begin
            buffer_state[k] <= BUFFER_READY;
            buffer_ready[k] <= 1'b1;
          end
          if (finish_write)
            buffer_state[k] <= BUFFER_EMPTY;
        end
      end
    end
  end

  // PER-BUFFER PASS CONFIGURATION
  for (genvar k = 0; k < 2; k++) begin : buffer_config
    logic config_clk;
    logic config_load;

    assign config_load = start_prep & (pending_buffer == 1'(k));

    clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_load | rst),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    logic [1:0]  samples;
    logic        format_d16;
    logic [31:0] clear_value;
    logic [1:0]  end_op;
    logic [1:0]  resolve_select;
    logic [31:0] end_addr;

    always_ff @(posedge config_clk) begin
      if (rst) begin
        samples <= SAMPLES_1;
        format_d16 <= 1'b0;
        clear_value <= 32'd0;
        end_op <= END_DISCARD;
        resolve_select <= RESOLVE_SAMPLE0;
        end_addr <= 32'd0;
      end else begin
        samples <= pending_samples;
        format_d16 <= pending_format_d16;
        clear_value <= pending_clear_value;
        end_op <= pending_end_op;
        resolve_select <= pending_resolve_select;
        end_addr <= pending_end_addr;
      end
    end

    assign buffer_samples_q[k] = samples;
    assign buffer_format_d16_q[k] = format_d16;
    assign buffer_clear_value_q[k] = clear_value;
    assign buffer_end_op[k] = end_op;
    assign buffer_resolve_select[k] = resolve_select;
    assign buffer_end_addr[k] = end_addr;
  end

  assign buffer_samples = buffer_samples_q;
  assign buffer_format_d16 = buffer_format_d16_q;
  assign buffer_clear_value = buffer_clear_value_q;

  // LOAD AFTER STORE
  // The other buffer's store image is fixed before a prepare can be accepted, so the
  // overlap with the load image is decided then and kept with the prepare. Counted in
  // 16 KiB blocks from the depth base, a store overlaps when it starts in the tile's own
  // block, or in the block below and reaches into it. The tile adder already fills this
  // cycle, so the block compares use no carry chain: a + b + carry equals k exactly when
  // each bit of a ^ b ^ k equals the carry that the bits below must give for k.
  function automatic logic sum_equals(input logic [25:0] a, input logic [25:0] b, input logic carry,
                                      input logic [25:0] k);
    logic [25:0] carries;
    carries = {(a[24:0] & b[24:0]) | ((a[24:0] | b[24:0]) & ~k[24:0]), carry};
    return (a ^ b ^ carries) == k;
  endfunction

  // Both buffers are checked, and the other one is picked last, to keep prep_buffer off
  // the compares.
  logic [31:0] base_addr;
  logic [25:0] base_inverse;
  logic [25:0] tile_index;
  logic [1:0]  store_overlaps;      // the load image overlaps buffer k's store image
  logic        prep_overlap;

  assign base_addr = pass_config.depth_base[L2_ADDR_BITS-1:8];
  assign base_inverse = ~base_addr[31:6];
  assign tile_index = {14'd0, prep_tile};

  for (genvar k = 0; k < 2; k++) begin : store_check
    logic [31:0] store_addr;
    logic [5:0]  store_offset;      // store address less the depth base, bits 5:0
    logic        no_borrow;         // no borrow out of bits 5:0 of that difference
    logic [25:0] next_addend;       // one plus no_borrow
    logic [25:0] next_sum;          // carry-save form of the block difference plus one
    logic [25:0] next_carry;
    logic        in_image;
    logic        below_image;
    logic        reaches_image;
    logic        writes;

    assign store_addr = buffer_end_addr[k];
    assign store_offset = store_addr[5:0] - base_addr[5:0];
    assign no_borrow = store_addr[5:0] >= base_addr[5:0];
    assign next_addend = {24'd0, no_borrow, ~no_borrow};
    assign next_sum = store_addr[31:6] ^ base_inverse ^ next_addend;
    assign next_carry = {(store_addr[30:6] & base_inverse[24:0]) | (store_addr[30:6] & next_addend[24:0])
                         | (base_inverse[24:0] & next_addend[24:0]), 1'b0};
    assign in_image = sum_equals(store_addr[31:6], base_inverse, no_borrow, tile_index);
    assign below_image = sum_equals(next_sum, next_carry, 1'b0, tile_index);

    // A store from the block below reaches the tile's block when its 64 bursts (flush)
    // or 16 bursts (resolve) cross the block edge.
    always_comb begin
      if (buffer_end_op[k] == END_RESOLVE)
        reaches_image = store_offset >= 6'd49;
      else
        reaches_image = store_offset != 6'd0;
    end

    assign writes = (buffer_end_op[k] == END_FLUSH) | (buffer_end_op[k] == END_RESOLVE);
    assign store_overlaps[k] = writes & (in_image | (below_image & reaches_image));
  end

  assign prep_overlap = store_overlaps[~prep_buffer];

  always_ff @(posedge pending_clk) begin
    pending_overlap <= prep_overlap;
  end

  // OPERATION SETTINGS
  logic [1:0] op_samples;
  logic [1:0] op_resolve_select;
  logic       mask_pair;   // sample 1 of each pixel is valid
  logic       mask_upper;  // samples 2 and 3 of each pixel are valid

  always_ff @(posedge clk) begin
    if (rst) begin
      op_samples <= SAMPLES_1;
      op_resolve_select <= RESOLVE_SAMPLE0;
    end else if (start_write) begin
      op_samples <= buffer_samples_q[end_buffer];
      op_resolve_select <= buffer_resolve_select[end_buffer];
    end else if (start_prep) begin
      op_samples <= pending_samples;
      op_resolve_select <= RESOLVE_SAMPLE0;
    end
  end

  assign mask_pair = op_samples != SAMPLES_1;
  assign mask_upper = op_samples[1];

  // FLAG AND SUMMARY COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_flags_set <= 1'b0;
      eng_flags_clear <= 1'b0;
      sum_init_valid <= 1'b0;
      sum_init_empty <= 1'b0;
    end else begin
      eng_flags_set <= start_prep & ~pending_load;
      eng_flags_clear <= start_prep & pending_load;
      sum_init_valid <= start_prep;
      sum_init_empty <= pending_load;
    end
  end

  assign sum_init_buffer = eng_buffer;
  assign sum_init_depth = pending_clear_value[DEPTH_BITS-1:0];

  // BURST REQUESTS
  // Load and flush take 64 bursts of 256 bytes, a resolve 16. Write bursts are requested
  // at most two ahead of their beats, which bounds the bursts that a core reset leaves
  // for the port to complete with empty strobes.
  logic [10:0] beat_count;
  logic        loading;
  logic        sending;
  logic        resolving;
  logic [6:0]  request_count;
  logic [6:0]  request_count_next;
  logic        request_accept;
  logic        requests_done_next;
  logic        write_ahead_ok;
  logic [31:0] request_addr;

  assign loading = operation == OP_LOAD;
  assign resolving = operation == OP_RESOLVE;
  assign sending = (operation == OP_FLUSH) | resolving;
  assign request_accept = (read_request_valid & read_request_ready) | (write_request_valid & write_request_ready);
  assign request_count_next = request_count + 7'(request_accept);
  assign requests_done_next = resolving ? request_count_next[4] : request_count_next[6];
  assign write_ahead_ok = request_count_next <= beat_count[10:4] + 7'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request_valid <= 1'b0;
      write_request_valid <= 1'b0;
      request_count <= 7'd0;
      request_addr <= 32'd0;
    end else if (start_write) begin
      write_request_valid <= 1'b1;
      request_count <= 7'd0;
      request_addr <= buffer_end_addr[end_buffer];
    end else if (start_prep) begin
      read_request_valid <= pending_load;
      request_count <= 7'd0;
      request_addr <= pending_load_addr;
    end else begin
      read_request_valid <= loading & ~requests_done_next;
      write_request_valid <= sending & ~requests_done_next & write_ahead_ok;
      request_count <= request_count_next;
      if (request_accept)
        request_addr <= request_addr + 32'd1;
    end
  end

  assign read_request_addr = request_addr;
  assign write_request_addr = request_addr;

  // QUAD REGISTER
  // A load collects three beats in the assembly register and moves the quad with its
  // fourth beat. A flush or resolve captures the bank read data there.
  logic         quad_full;
  logic         quad_fill;
  logic         capture;
  logic         read_flight;
  logic [1:0]   beat_index;
  logic         beat_take;
  logic         quad_release;
  logic         load_beat;
  logic [511:0] quad;
  logic [383:0] assembly;
  logic         quad_clk;

  assign beat_index = beat_count[1:0];
  assign load_beat = loading & read_beat_valid;
  assign quad_fill = load_beat & (beat_index == 2'd3);

  for (genvar k = 0; k < 3; k++) begin : assembly_beat
    logic         beat_clk;
    logic [127:0] beat;

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      ((load_beat & (beat_index == 2'(k))) | rst),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= read_beat_data;
    end

    assign assembly[128*k +: 128] = beat;
  end

  clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (quad_fill | capture | rst),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    if (loading)
      quad <= {read_beat_data, assembly};
    else
      quad <= eng_read_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      quad_full <= 1'b0;
    else
      quad_full <= quad_fill | capture | (quad_full & ~eng_write & ~quad_release);
  end

  assign eng_write_data = quad;

  // BANK WRITES OF A LOAD
  // Requests are registered one cycle ahead, so the next cycle's slot is the opposite
  // of this cycle's issue_slot.
  logic quad_waiting;

  assign quad_waiting = quad_fill | (quad_full & ~eng_write);
  assign finish_load = eng_write & (eng_addr == 8'd255);

  always_ff @(posedge clk) begin
    if (rst)
      eng_write <= 1'b0;
    else
      eng_write <= loading & quad_waiting & issue_slot;
  end

  assign sum_load_valid = eng_write;
  assign sum_load_buffer = eng_buffer;
  assign sum_load_addr = eng_addr;
  assign sum_load_mask = {4{mask_upper, mask_upper, mask_pair, 1'b1}};

  for (genvar l = 0; l < QUAD_SAMPLES; l++) begin : load_depth
    assign sum_load_depth[DEPTH_BITS*l +: DEPTH_BITS] = quad[SAMPLE_BITS*l +: DEPTH_BITS];
  end

  // BANK READS OF A FLUSH OR RESOLVE
  // Reads are issued ahead of a free quad register. Read data that finds the register
  // still full is dropped and the quad is read again, which only happens on a W stall.
  logic read_wanted;
  logic reads_remaining;
  logic capture_done;
  logic last_beat_of_quad;
  logic burst_open;
  logic beat_slot_free;
  logic beats_done;

  assign last_beat_of_quad = resolving | (beat_index == 2'd3);
  assign burst_open = beat_count[10:4] < request_count;
  assign beat_slot_free = ~write_beat_valid | write_beat_ready;
  assign beat_take = sending & quad_full & beat_slot_free & burst_open;
  assign quad_release = beat_take & last_beat_of_quad;
  assign capture = sending & read_flight & (~quad_full | quad_release);
  assign read_wanted = resolving | (~capture & (~quad_full | beat_index[1] | (beat_index[0] & beat_take)));
  assign reads_remaining = ~capture_done & ~(capture & (eng_addr == 8'd255));
  assign beats_done = resolving ? beat_count[8] : beat_count[10];
  assign finish_write = sending & beats_done & ~write_beat_valid & write_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_read <= 1'b0;
      read_flight <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      eng_read <= sending & ~issue_slot & reads_remaining & read_wanted;
      read_flight <= eng_read;
      if (start_write)
        capture_done <= 1'b0;
      else if (capture & (eng_addr == 8'd255))
        capture_done <= 1'b1;
    end
  end

  // QUAD ADDRESS AND BEAT COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_addr <= 8'd0;
      beat_count <= 11'd0;
    end else if (start_write | start_prep) begin
      eng_addr <= 8'd0;
      beat_count <= 11'd0;
    end else begin
      if (eng_write | capture)
        eng_addr <= eng_addr + 8'd1;
      if (load_beat | beat_take)
        beat_count <= beat_count + 11'd1;
    end
  end

  // RESOLVE
  // Depth is sample 0, or the minimum or maximum over the valid samples. One comparator
  // per pair serves both, since the maximum takes the other operand.
  logic [127:0] resolve_beat;
  logic         select_max;
  logic         select_sample0;

  assign select_max = op_resolve_select == RESOLVE_MAX;
  assign select_sample0 = (op_resolve_select != RESOLVE_MIN) & ~select_max;

  for (genvar p = 0; p < 4; p++) begin : resolve_pixel
    logic [DEPTH_BITS-1:0] depth0;
    logic [DEPTH_BITS-1:0] depth1;
    logic [DEPTH_BITS-1:0] depth2;
    logic [DEPTH_BITS-1:0] depth3;
    logic [DEPTH_BITS-1:0] pair_low;
    logic [DEPTH_BITS-1:0] pair_high;
    logic [DEPTH_BITS-1:0] pixel_depth;
    logic                  take1;
    logic                  take3;
    logic                  take_high;

    assign depth0 = quad[128*p +: DEPTH_BITS];
    assign depth1 = quad[128*p + 32 +: DEPTH_BITS];
    assign depth2 = quad[128*p + 64 +: DEPTH_BITS];
    assign depth3 = quad[128*p + 96 +: DEPTH_BITS];

    assign take1 = mask_pair & ((depth1 < depth0) ^ select_max);
    assign take3 = (depth3 < depth2) ^ select_max;
    assign pair_low = take1 ? depth1 : depth0;
    assign pair_high = take3 ? depth3 : depth2;
    assign take_high = mask_upper & ((pair_high < pair_low) ^ select_max);
    assign pixel_depth = select_sample0 ? depth0 : (take_high ? pair_high : pair_low);

    assign resolve_beat[32*p +: 32] = {quad[128*p + 24 +: 8], pixel_depth};
  end

  // WRITE BEATS
  logic write_beat_clk;

  always_ff @(posedge clk) begin
    if (rst)
      write_beat_valid <= 1'b0;
    else
      write_beat_valid <= beat_take | (write_beat_valid & ~write_beat_ready);
  end

  clock_gate u_write_beat_gate (
    .clk         (clk),
    .enable      (beat_take | rst),
    .test_enable (scan_en),
    .gated_clk   (write_beat_clk)
  );

  always_ff @(posedge write_beat_clk) begin
    if (resolving)
      write_beat_data <= resolve_beat;
    else
      write_beat_data <= quad[128*beat_index +: 128];
  end

endmodule
