--- a/rtl/junedar_zs.sv
+++ b/rtl/junedar_zs.sv
@@ -157,6 +157,12 @@
   logic                              end_valid;
   logic                              end_ready;
   logic                              end_buffer;
+  logic                              prep_first;
+  logic                              end_take_ready;
+  pass_config_t                      prep_config;
+  logic                              end_empty;
+  logic                              traffic_busy;
+  logic                              status_busy;
   logic [1:0]                        buffer_ready;
   logic [3:0]                        buffer_samples;
   logic [1:0]                        buffer_format_d16;
@@ -269,14 +275,17 @@
     .shd_zread_tag      (shd_zread_tag),
     .shd_zread_sample   (shd_zread_sample),
     .state_table        (state_table),
+    .pass_config        (pass_config),
     .prep_valid         (prep_valid),
     .prep_ready         (prep_ready),
     .prep_buffer        (prep_buffer),
     .prep_tile          (prep_tile),
     .prep_load          (prep_load),
+    .prep_config        (prep_config),
     .end_valid          (end_valid),
-    .end_ready          (end_ready),
+    .end_ready          (end_take_ready),
     .end_buffer         (end_buffer),
+    .end_empty          (end_empty),
     .buffer_ready       (buffer_ready),
     .buffer_samples     (buffer_samples),
     .buffer_format_d16  (buffer_format_d16),
@@ -403,11 +412,14 @@
   );
 
   // TILE ENGINE
+  // The intake sees a tile end taken only when no prepare starts in the same cycle.
+  assign end_take_ready = end_ready & ~prep_first;
+
   tile_engine u_tile_engine (
     .clk                 (clk),
     .rst                 (rst),
     .scan_en             (scan_en),
-    .pass_config         (pass_config),
+    .pass_config         (prep_config),
     .prep_valid          (prep_valid),
     .prep_ready          (prep_ready),
     .prep_buffer         (prep_buffer),
@@ -415,7 +427,9 @@
     .prep_load           (prep_load),
     .end_valid           (end_valid),
     .end_ready           (end_ready),
+    .prep_first          (prep_first),
     .end_buffer          (end_buffer),
+    .end_empty           (end_empty),
     .buffer_ready        (buffer_ready),
     .buffer_samples      (buffer_samples),
     .buffer_format_d16   (buffer_format_d16),
@@ -474,6 +488,7 @@
     .write_beat_ready    (write_beat_ready),
     .write_beat_data     (write_beat_data),
     .write_idle          (write_idle),
+    .traffic_busy        (traffic_busy),
     .read_error          (l2_read_error),
     .write_error         (l2_write_error),
     .l2_awvalid          (l2_awvalid),
@@ -498,6 +513,9 @@
   );
 
   // CONTROL REGISTERS
+  // STATUS[0] also covers the bursts that a core reset leaves open for the L2 port to drain.
+  assign status_busy = engine_busy | traffic_busy;
+
   control_regs u_control_regs (
     .ctrl_clk       (ctrl_clk),
     .ctrl_rst       (ctrl_rst),
@@ -522,7 +540,7 @@
     .ctl_rresp      (ctl_rresp),
     .state_table    (state_table),
     .pass_config    (pass_config),
-    .engine_busy    (engine_busy),
+    .engine_busy    (status_busy),
     .buffer_ready   (buffer_ready),
     .render_buffer  (render_buffer),
     .intake_idle    (intake_idle),
--- a/rtl/junedar_zs_pkg.sv
+++ b/rtl/junedar_zs_pkg.sv
@@ -49,9 +49,10 @@
   localparam logic [1:0] SAMPLES_4 = 2'd2;
 
   // TILE END OPERATIONS
-  localparam logic [1:0] END_DISCARD = 2'd0;
-  localparam logic [1:0] END_FLUSH   = 2'd1;
-  localparam logic [1:0] END_RESOLVE = 2'd2;
+  localparam logic [1:0] END_DISCARD       = 2'd0;
+  localparam logic [1:0] END_FLUSH         = 2'd1;
+  localparam logic [1:0] END_RESOLVE       = 2'd2;
+  localparam logic [1:0] END_FLUSH_RESOLVE = 2'd3;
 
   // RESOLVE SELECTS
   localparam logic [1:0] RESOLVE_SAMPLE0 = 2'd0;
--- a/rtl/tile_engine.sv
+++ b/rtl/tile_engine.sv
@@ -5,7 +5,7 @@
   input  logic                 clk,
   input  logic                 rst,
   input  logic                 scan_en,
-  input  pass_config_t         pass_config,          // control-domain flops, copied at prepare
+  input  pass_config_t         pass_config,          // the intake's copy for the prepare it offers
 
   // TILE HANDSHAKES
   input  logic                 prep_valid,
@@ -15,7 +15,9 @@
   input  logic                 prep_load,
   input  logic                 end_valid,
   output logic                 end_ready,
+  output logic                 prep_first,           // holds end_ready off for the cycle a prepare starts
   input  logic                 end_buffer,
+  input  logic                 end_empty,            // the ended buffer held no tile
 
   // BUFFER STATUS
   output logic [1:0]           buffer_ready,         // buffer k loaded or cleared
@@ -79,8 +81,8 @@
   logic [1:0][1:0]  buffer_state;
 
   // PENDING PREPARE
-  // The pass configuration is copied when the prepare is accepted, with both burst
-  // addresses of the tile already formed.
+  // The prepare's pass configuration is kept with the burst addresses of the tile
+  // already formed.
   logic                    prep_accept;
   logic                    pending_valid;
   logic                    pending_buffer;
@@ -92,6 +94,7 @@
   logic [1:0]              pending_resolve_select;
   logic [31:0]             pending_load_addr;
   logic [31:0]             pending_end_addr;
+  logic [31:0]             pending_resolve_addr;  // second store of a flush and resolve
   logic [31:0]             depth_tile_addr;
   logic [31:0]             resolve_tile_addr;
   logic [DEPTH_BITS-1:0]   clear_depth_stored;
@@ -125,22 +128,32 @@
       pending_end_addr <= resolve_tile_addr;
     else
       pending_end_addr <= depth_tile_addr;
+    pending_resolve_addr <= resolve_tile_addr;
   end
 
   // START OF AN OPERATION
-  // A drained buffer is taken first, so that a prepare for that buffer waits for it. A
-  // load that overlaps the other buffer's store waits until that buffer is empty, which
-  // is after its tile end, its store and the store's last B response. The other buffer
-  // cannot be filled again meanwhile, since only the pending prepare fills a buffer.
+  // A prepare whose buffer is empty starts before a tile end of the other buffer, so that
+  // the new render buffer is ready after the prepare alone and the ended buffer's store
+  // follows. A prepare for the ended buffer itself waits for that end. The end of a
+  // buffer that held no tile changes nothing here, since a prepare into that buffer
+  // may already have started when the end arrives. A load that overlaps the
+  // other buffer's store waits until that buffer is empty, which is after its tile end,
+  // its store and the store's last B response, and lets the end go first. The other
+  // buffer cannot be filled again meanwhile, since only the pending prepare fills a buffer.
   logic       end_accept;
+  logic       end_takes_buffer;
   logic [1:0] end_state;
   logic [1:0] end_op_of_buffer;
   logic       end_writes;
   logic       start_write;
   logic       start_prep;
+  logic       prep_startable;
   logic       load_waits;
   logic       finish_load;
   logic       finish_write;
+  logic       stream_done;
+  logic       resolve_follows;
+  logic       start_resolve;
 
   logic [1:0][1:0]  buffer_samples_q;
   logic [1:0]       buffer_format_d16_q;
@@ -148,15 +161,26 @@
   logic [1:0][1:0]  buffer_end_op;
   logic [1:0][1:0]  buffer_resolve_select;
   logic [1:0][31:0] buffer_end_addr;
+  logic [1:0][31:0] buffer_resolve_addr;
 
-  assign end_accept = end_valid & end_ready;
+  assign end_accept = end_valid & end_ready & ~prep_first;
+  assign end_takes_buffer = end_accept & ~end_empty;
   assign end_state = buffer_state[end_buffer];
   assign end_op_of_buffer = buffer_end_op[end_buffer];
-  assign end_writes = (end_op_of_buffer == END_FLUSH) | (end_op_of_buffer == END_RESOLVE);
-  assign start_write = end_accept & (end_state == BUFFER_READY) & end_writes;
+  assign end_writes = end_op_of_buffer != END_DISCARD;
+  assign start_write = end_takes_buffer & (end_state == BUFFER_READY) & end_writes;
   assign load_waits = pending_load & pending_overlap & (buffer_state[~pending_buffer] != BUFFER_EMPTY);
-  assign start_prep = ~end_accept & pending_valid & operation_idle & (buffer_state[pending_buffer] == BUFFER_EMPTY)
-                      & ~load_waits;
+  assign prep_startable = pending_valid & operation_idle & (buffer_state[pending_buffer] == BUFFER_EMPTY) & ~load_waits;
+  assign prep_first = prep_startable & (end_buffer != pending_buffer);
+  assign start_prep = ~end_accept & prep_startable;
+
+  // FLUSH AND RESOLVE
+  // The flush stream of end operation 3 goes on to the resolve stream of the same buffer
+  // once its last B response is in, so the two streams never share an open burst. The
+  // buffer is released only at the end of the resolve stream.
+  assign resolve_follows = (operation == OP_FLUSH) & (buffer_end_op[eng_buffer] == END_FLUSH_RESOLVE);
+  assign start_resolve = stream_done & resolve_follows;
+  assign finish_write = stream_done & ~resolve_follows;
 
   // OPERATION STATE
   always_ff @(posedge clk) begin
@@ -185,6 +209,9 @@
           operation <= OP_CLEAR;
         operation_idle <= 1'b0;
         end_ready <= 1'b0;
+      end else if (start_resolve) begin
+        operation <= OP_RESOLVE;
+        end_ready <= 1'b0;
       end else if ((operation == OP_CLEAR) | finish_load | finish_write) begin
         operation <= OP_IDLE;
         operation_idle <= 1'b1;
@@ -212,7 +239,7 @@
       buffer_ready <= 2'b00;
     end else begin
       for (int k = 0; k < 2; k++) begin
-        if (end_accept & (end_buffer == 1'(k))) begin
+        if (end_takes_buffer & (end_buffer == 1'(k))) begin
           if (start_write)
             buffer_state[k] <= BUFFER_ENDING;
           else
@@ -252,6 +279,7 @@
     logic [1:0]  end_op;
     logic [1:0]  resolve_select;
     logic [31:0] end_addr;
+    logic [31:0] resolve_addr;
 
     always_ff @(posedge config_clk) begin
       if (rst) begin
@@ -261,6 +289,7 @@
         end_op <= END_DISCARD;
         resolve_select <= RESOLVE_SAMPLE0;
         end_addr <= 32'd0;
+        resolve_addr <= 32'd0;
       end else begin
         samples <= pending_samples;
         format_d16 <= pending_format_d16;
@@ -268,6 +297,7 @@
         end_op <= pending_end_op;
         resolve_select <= pending_resolve_select;
         end_addr <= pending_end_addr;
+        resolve_addr <= pending_resolve_addr;
       end
     end
 
@@ -277,6 +307,7 @@
     assign buffer_end_op[k] = end_op;
     assign buffer_resolve_select[k] = resolve_select;
     assign buffer_end_addr[k] = end_addr;
+    assign buffer_resolve_addr[k] = resolve_addr;
   end
 
   assign buffer_samples = buffer_samples_q;
@@ -320,6 +351,17 @@
     logic        below_image;
     logic        reaches_image;
     logic        writes;
+    logic        depth_overlaps;
+    logic [31:0] resolved_addr;
+    logic [5:0]  resolved_offset;
+    logic        resolved_no_borrow;
+    logic [25:0] resolved_next_addend;
+    logic [25:0] resolved_next_sum;
+    logic [25:0] resolved_next_carry;
+    logic        resolved_in_image;
+    logic        resolved_below_image;
+    logic        resolved_reaches_image;
+    logic        resolved_overlaps;
 
     assign store_addr = buffer_end_addr[k];
     assign store_offset = store_addr[5:0] - base_addr[5:0];
@@ -340,8 +382,26 @@
         reaches_image = store_offset != 6'd0;
     end
 
-    assign writes = (buffer_end_op[k] == END_FLUSH) | (buffer_end_op[k] == END_RESOLVE);
-    assign store_overlaps[k] = writes & (in_image | (below_image & reaches_image));
+    assign writes = buffer_end_op[k] != END_DISCARD;
+    assign depth_overlaps = writes & (in_image | (below_image & reaches_image));
+
+    // A flush and resolve also stores the resolved image. Its compare runs beside the first
+    // on the same inputs, so only the final OR is added to the path into pending_overlap.
+    assign resolved_addr = buffer_resolve_addr[k];
+    assign resolved_offset = resolved_addr[5:0] - base_addr[5:0];
+    assign resolved_no_borrow = resolved_addr[5:0] >= base_addr[5:0];
+    assign resolved_next_addend = {24'd0, resolved_no_borrow, ~resolved_no_borrow};
+    assign resolved_next_sum = resolved_addr[31:6] ^ base_inverse ^ resolved_next_addend;
+    assign resolved_next_carry = {(resolved_addr[30:6] & base_inverse[24:0])
+                                  | (resolved_addr[30:6] & resolved_next_addend[24:0])
+                                  | (base_inverse[24:0] & resolved_next_addend[24:0]), 1'b0};
+    assign resolved_in_image = sum_equals(resolved_addr[31:6], base_inverse, resolved_no_borrow, tile_index);
+    assign resolved_below_image = sum_equals(resolved_next_sum, resolved_next_carry, 1'b0, tile_index);
+    assign resolved_reaches_image = resolved_offset >= 6'd49;
+    assign resolved_overlaps = (buffer_end_op[k] == END_FLUSH_RESOLVE)
+                               & (resolved_in_image | (resolved_below_image & resolved_reaches_image));
+
+    assign store_overlaps[k] = depth_overlaps | resolved_overlaps;
   end
 
   assign prep_overlap = store_overlaps[~prep_buffer];
@@ -404,6 +464,7 @@
   logic        requests_done_next;
   logic        write_ahead_ok;
   logic [31:0] request_addr;
+  logic [31:0] store_start_addr;
 
   assign loading = operation == OP_LOAD;
   assign resolving = operation == OP_RESOLVE;
@@ -413,16 +474,20 @@
   assign requests_done_next = resolving ? request_count_next[4] : request_count_next[6];
   assign write_ahead_ok = request_count_next <= beat_count[10:4] + 7'd2;
 
+  // The resolve stream starts through the branch of a store start, which keeps the
+  // incremented address behind a three-way select.
+  assign store_start_addr = start_resolve ? buffer_resolve_addr[eng_buffer] : buffer_end_addr[end_buffer];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       read_request_valid <= 1'b0;
       write_request_valid <= 1'b0;
       request_count <= 7'd0;
       request_addr <= 32'd0;
-    end else if (start_write) begin
+    end else if (start_write | start_resolve) begin
       write_request_valid <= 1'b1;
       request_count <= 7'd0;
-      request_addr <= buffer_end_addr[end_buffer];
+      request_addr <= store_start_addr;
     end else if (start_prep) begin
       read_request_valid <= pending_load;
       request_count <= 7'd0;
@@ -543,7 +608,7 @@
   assign read_wanted = resolving | (~capture & (~quad_full | beat_index[1] | (beat_index[0] & beat_take)));
   assign reads_remaining = ~capture_done & ~(capture & (eng_addr == 8'd255));
   assign beats_done = resolving ? beat_count[8] : beat_count[10];
-  assign finish_write = sending & beats_done & ~write_beat_valid & write_idle;
+  assign stream_done = sending & beats_done & ~write_beat_valid & write_idle;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -553,7 +618,7 @@
     end else begin
       eng_read <= sending & ~issue_slot & reads_remaining & read_wanted;
       read_flight <= eng_read;
-      if (start_write)
+      if (start_write | start_resolve)
         capture_done <= 1'b0;
       else if (capture & (eng_addr == 8'd255))
         capture_done <= 1'b1;
@@ -565,7 +630,7 @@
     if (rst) begin
       eng_addr <= 8'd0;
       beat_count <= 11'd0;
-    end else if (start_write | start_prep) begin
+    end else if (start_write | start_prep | start_resolve) begin
       eng_addr <= 8'd0;
       beat_count <= 11'd0;
     end else begin
--- a/rtl/quad_intake.sv
+++ b/rtl/quad_intake.sv
@@ -41,15 +41,20 @@
   // STATE TABLE
   input  logic [STATES*STATE_BITS-1:0]        state_table,
 
+  // PASS CONFIGURATION
+  input  pass_config_t                        pass_config,
+
   // TILE ENGINE
   output logic                                prep_valid,
   input  logic                                prep_ready,
   output logic                                prep_buffer,
   output logic [TILE_BITS-1:0]                prep_tile,
   output logic                                prep_load,
+  output pass_config_t                        prep_config,     // copied when the prepare is taken here
   output logic                                end_valid,
   input  logic                                end_ready,
   output logic                                end_buffer,
+  output logic                                end_empty,       // the ended buffer held no tile
   input  logic [1:0]                          buffer_ready,
   input  logic [3:0]                          buffer_samples,
   input  logic [1:0]                          buffer_format_d16,
@@ -98,7 +103,10 @@
 
   // RASTERIZER INPUT REGISTER
   // The pins are taken every cycle. A transfer counts when the ready of its cycle
-  // was high, which the delayed copy of the ready register tells.
+  // was high, which the delayed copy of the ready register tells. A reservation
+  // whose slot is still open keeps its fields here, and the delayed ready is held
+  // low until the slot closes, so the reservation is taken from here as any
+  // transfer is.
   logic                      rast_valid_q;
   logic                      rast_ready_q;
   logic [1:0]                rast_kind_q;
@@ -111,26 +119,34 @@
   logic [DEPTH_WIDTH-1:0]    rast_depth_q;
   logic [TILE_BITS-1:0]      rast_tile_q;
   logic                      rast_load_q;
+  logic                      late_wait;          // a reservation here waits for its slot
+  logic                      late_held;          // and has waited since an earlier cycle
+  logic                      late_blocked_next;  // a reservation will wait here in the next cycle
 
   always_ff @(posedge clk) begin
-    rast_valid_q <= rast_quad_valid;
-    rast_kind_q <= rast_quad_kind;
-    rast_tag_q <= rast_quad_tag;
-    rast_x_q <= rast_quad_x;
-    rast_y_q <= rast_quad_y;
     rast_state_q <= rast_quad_state;
-    rast_front_q <= rast_quad_front;
-    rast_coverage_q <= rast_quad_coverage;
     rast_depth_q <= rast_quad_depth;
     rast_tile_q <= rast_quad_tile;
     rast_load_q <= rast_quad_load;
   end
 
   always_ff @(posedge clk) begin
+    if (~late_wait) begin
+      rast_valid_q <= rast_quad_valid;
+      rast_kind_q <= rast_quad_kind;
+      rast_tag_q <= rast_quad_tag;
+      rast_x_q <= rast_quad_x;
+      rast_y_q <= rast_quad_y;
+      rast_front_q <= rast_quad_front;
+      rast_coverage_q <= rast_quad_coverage;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (rst) begin
       rast_ready_q <= 1'b0;
     end else begin
-      rast_ready_q <= rast_quad_ready;
+      rast_ready_q <= (rast_quad_ready | late_wait) & ~late_blocked_next;
     end
   end
 
@@ -152,6 +168,19 @@
   assign rast_pixels = pixel_mask(rast_coverage_q);
   assign rast_state_entry = state_table[STATE_BITS*rast_state_q +: STATE_BITS];
 
+  // A waiting reservation keeps the state entry of the cycle after its acceptance,
+  // as every other transfer does.
+  state_entry_t late_state_held;
+  state_entry_t reserve_state;
+
+  always_ff @(posedge clk) begin
+    if (late_wait & ~late_held) begin
+      late_state_held <= rast_state_entry;
+    end
+  end
+
+  assign reserve_state = late_held ? late_state_held : rast_state_entry;
+
   // SHADER CORE INPUT REGISTERS
   logic                      late_valid_q;
   logic                      late_ready_q;
@@ -276,9 +305,12 @@
   end
 
   assign end_buffer = end_epoch[0];
+  assign end_empty = ~epoch_prepared[end_epoch];
 
   // TILE PREPARE
-  logic prep_valid_next;
+  // The prepare takes its copy of the pass configuration here, so that a control
+  // reset while it waits for the engine does not reach it.
+  logic       prep_valid_next;
 
   assign prep_valid_next = take_prepare | (prep_valid & ~prep_ready);
 
@@ -298,6 +330,37 @@
     end
   end
 
+  logic [L2_ADDR_BITS-9:0] prep_resolve_base;
+  logic [L2_ADDR_BITS-9:0] prep_depth_base;
+  logic [7:0]              prep_clear_stencil;
+  logic [DEPTH_BITS-1:0]   prep_clear_depth;
+  logic [1:0]              prep_resolve_select;
+  logic [1:0]              prep_end_op;
+  logic                    prep_format_d16;
+  logic [1:0]              prep_samples;
+
+  always_ff @(posedge clk) begin
+    if (take_prepare) begin
+      prep_resolve_base <= pass_config.resolve_base[L2_ADDR_BITS-1:8];
+      prep_depth_base <= pass_config.depth_base[L2_ADDR_BITS-1:8];
+      prep_clear_stencil <= pass_config.clear_stencil;
+      prep_clear_depth <= pass_config.clear_depth;
+      prep_resolve_select <= pass_config.resolve_select;
+      prep_end_op <= pass_config.end_op;
+      prep_format_d16 <= pass_config.format_d16;
+      prep_samples <= pass_config.samples;
+    end
+  end
+
+  assign prep_config.resolve_base = {prep_resolve_base, 8'h00};
+  assign prep_config.depth_base = {prep_depth_base, 8'h00};
+  assign prep_config.clear_stencil = prep_clear_stencil;
+  assign prep_config.clear_depth = prep_clear_depth;
+  assign prep_config.resolve_select = prep_resolve_select;
+  assign prep_config.end_op = prep_end_op;
+  assign prep_config.format_d16 = prep_format_d16;
+  assign prep_config.samples = prep_samples;
+
   // PASS MASK PORT REGISTERS
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -455,7 +518,7 @@
       if (reserve) begin
         slot_reserved[s] <= rast_coverage_q;
         slot_front[s] <= rast_front_q;
-        slot_state[s] <= rast_state_entry;
+        slot_state[s] <= reserve_state;
       end
     end
 
@@ -654,36 +717,43 @@
 
   // RASTERIZER READY
   // The ready register is set a cycle ahead, so it also leaves room for the
-  // transfer that the current ready may still take: a second early queue entry,
-  // the tag after the next one, and one more tile end. Tile ends beyond that
-  // would make two tiles share an epoch.
+  // transfer that the current ready may still take: a second early queue entry
+  // and one more tile end. Tile ends beyond that would make two tiles share an
+  // epoch. A reservation that finds its slot open is taken from the pins, so the
+  // ready drops at once and only the reservation waits.
   logic [TAG_BITS-1:0] late_tag;
   logic [TAG_BITS-1:0] late_tag_next;
   logic [1:0]          early_count_next;
   logic [1:0]          ends_next;
   logic                early_room;
-  logic                tag_free;
   logic                end_room;
+  logic                late_arriving;
 
   assign late_tag_next = late_tag + TAG_BITS'(take_late);
   assign early_count_next = 2'(early_valid_next[0]) + 2'(early_valid_next[1]);
   assign ends_next = epoch_next - end_epoch_next;
   assign early_room = (early_count_next == 2'd0) | ((early_count_next == 2'd1) & ~rast_quad_ready);
-  assign tag_free = ~slot_open_next[late_tag_next] & (~rast_quad_ready | ~slot_open_next[late_tag_next + TAG_BITS'(1)]);
   assign end_room = (ends_next != 2'd3) & ~((ends_next == 2'd2) & rast_quad_ready);
+  assign late_arriving = rast_quad_valid & rast_quad_ready & (rast_quad_kind == KIND_LATE);
+  assign late_blocked_next = (late_arriving | late_wait) & slot_open_next[late_tag_next];
 
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst) begin
       late_tag <= '0;
-    else
+      late_wait <= 1'b0;
+      late_held <= 1'b0;
+    end else begin
       late_tag <= late_tag_next;
+      late_wait <= late_blocked_next;
+      late_held <= late_wait;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (ready_hold)
       rast_quad_ready <= 1'b0;
     else
-      rast_quad_ready <= ~ctrl_ready_hold & early_room & tag_free & end_room & ~prep_valid_next;
+      rast_quad_ready <= ~ctrl_ready_hold & early_room & end_room & ~prep_valid_next & ~late_blocked_next;
   end
 
   // IDLE STATUS
@@ -699,14 +769,17 @@
   // TILE READY
   // A quad may issue once its buffer is ready for its own tile: the tile before
   // it in the same buffer must have been handed to the engine, or the ready
-  // still belongs to that tile. Both are taken a cycle late, which keeps them
-  // off the issue path.
+  // still belongs to that tile. An epoch with no prepare holds no tile and is
+  // never ready, and its end leaves the ready alone, so the tile after it in the
+  // same buffer need not wait for that end. Both are taken a cycle late, which
+  // keeps them off the issue path.
   logic [3:0] epoch_ready;
   logic [3:0] epoch_ready_next;
 
   always_comb begin
     for (int e = 0; e < 4; e++) begin
-      epoch_ready_next[e] = buffer_ready[e % 2] & ((2'(e) - end_epoch) < 2'd2);
+      epoch_ready_next[e] = buffer_ready[e % 2] & epoch_prepared[e]
+                            & (((2'(e) - end_epoch) < 2'd2) | ~epoch_prepared[e ^ 2]);
     end
   end
 
@@ -732,8 +805,11 @@
     end
   end
 
+  // The ready of an epoch is two edges late, and a new epoch can take the index
+  // of one whose end was handed to the engine just before. Its prepare bit is
+  // current, so a render buffer that holds no tile is never read.
   assign lookup_buffer = epoch_next[0];
-  assign lookup_ready = epoch_summarized[epoch_next];
+  assign lookup_ready = epoch_summarized[epoch_next] & epoch_prepared[epoch_next];
 
   // PENDING TESTS
   // A test that can lower or raise a depth keeps the lookup of its buffer and
@@ -761,11 +837,16 @@
   end
 
   always_comb begin
-    inflight_valid[0] = take_early | take_late;
+    inflight_valid[0] = take_early | take_late | late_wait;
     inflight_buffer[0] = epoch[0];
     inflight_addr[0] = rast_addr;
-    inflight_lower[0] = state_lowers[rast_state_q];
-    inflight_raise[0] = state_raises[rast_state_q];
+    if (late_held) begin
+      inflight_lower[0] = can_lower(late_state_held.depth_test, late_state_held.depth_write, late_state_held.depth_func);
+      inflight_raise[0] = can_raise(late_state_held.depth_test, late_state_held.depth_write, late_state_held.depth_func);
+    end else begin
+      inflight_lower[0] = state_lowers[rast_state_q];
+      inflight_raise[0] = state_raises[rast_state_q];
+    end
     for (int i = 0; i < EARLY_ENTRIES; i++) begin
       inflight_valid[1 + i] = early_valid[i];
       inflight_buffer[1 + i] = early_epoch[i][0];
--- a/rtl/l2_port.sv
+++ b/rtl/l2_port.sv
@@ -19,6 +19,7 @@
   output logic         write_beat_ready,
   input  logic [127:0] write_beat_data,
   output logic         write_idle,           // every accepted write burst has its response
+  output logic         traffic_busy,         // a burst is open on L2
   output logic         read_error,           // high two cycles after an RRESP other than OKAY
   output logic         write_error,          // high two cycles after a BRESP other than OKAY
 
@@ -84,10 +85,13 @@
   assign draining_next = rst | (draining & traffic_open);
 
   always_ff @(posedge clk) begin
-    if (l2_rst)
+    if (l2_rst) begin
       draining <= 1'b0;
-    else
+      traffic_busy <= 1'b0;
+    end else begin
       draining <= draining_next;
+      traffic_busy <= traffic_open;
+    end
   end
 
   // DETACHED FROM L2
