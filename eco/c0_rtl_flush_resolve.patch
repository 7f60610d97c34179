--- a/rtl/junedar_zs.sv
+++ b/rtl/junedar_zs.sv
@@ -157,6 +157,8 @@
   logic                              end_valid;
   logic                              end_ready;
   logic                              end_buffer;
+  logic                              prep_first;
+  logic                              end_take_ready;
   logic [1:0]                        buffer_ready;
   logic [3:0]                        buffer_samples;
   logic [1:0]                        buffer_format_d16;
@@ -275,7 +277,7 @@
     .prep_tile          (prep_tile),
     .prep_load          (prep_load),
     .end_valid          (end_valid),
-    .end_ready          (end_ready),
+    .end_ready          (end_take_ready),
     .end_buffer         (end_buffer),
     .buffer_ready       (buffer_ready),
     .buffer_samples     (buffer_samples),
@@ -403,6 +405,9 @@
   );
 
   // TILE ENGINE
+  // The intake sees a tile end taken only when no prepare starts in the same cycle.
+  assign end_take_ready = end_ready & ~prep_first;
+
   tile_engine u_tile_engine (
     .clk                 (clk),
     .rst                 (rst),
@@ -415,6 +420,7 @@
     .prep_load           (prep_load),
     .end_valid           (end_valid),
     .end_ready           (end_ready),
+    .prep_first          (prep_first),
     .end_buffer          (end_buffer),
     .buffer_ready        (buffer_ready),
     .buffer_samples      (buffer_samples),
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
@@ -15,6 +15,7 @@
   input  logic                 prep_load,
   input  logic                 end_valid,
   output logic                 end_ready,
+  output logic                 prep_first,           // holds end_ready off for the cycle a prepare starts
   input  logic                 end_buffer,
 
   // BUFFER STATUS
@@ -79,7 +80,7 @@
   logic [1:0][1:0]  buffer_state;
 
   // PENDING PREPARE
-  // The pass configuration is copied when the prepare is accepted, with both burst
+  // The pass configuration is copied when the prepare is accepted, with the burst
   // addresses of the tile already formed.
   logic                    prep_accept;
   logic                    pending_valid;
@@ -92,6 +93,7 @@
   logic [1:0]              pending_resolve_select;
   logic [31:0]             pending_load_addr;
   logic [31:0]             pending_end_addr;
+  logic [31:0]             pending_resolve_addr;  // second store of a flush and resolve
   logic [31:0]             depth_tile_addr;
   logic [31:0]             resolve_tile_addr;
   logic [DEPTH_BITS-1:0]   clear_depth_stored;
@@ -125,22 +127,30 @@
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
+  // follows. A prepare for the ended buffer itself waits for that end, even when the
+  // buffer holds no tile. A load that overlaps the
+  // other buffer's store waits until that buffer is empty, which is after its tile end,
+  // its store and the store's last B response, and lets the end go first. The other
+  // buffer cannot be filled again meanwhile, since only the pending prepare fills a buffer.
   logic       end_accept;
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
@@ -148,15 +158,25 @@
   logic [1:0][1:0]  buffer_end_op;
   logic [1:0][1:0]  buffer_resolve_select;
   logic [1:0][31:0] buffer_end_addr;
+  logic [1:0][31:0] buffer_resolve_addr;
 
-  assign end_accept = end_valid & end_ready;
+  assign end_accept = end_valid & end_ready & ~prep_first;
   assign end_state = buffer_state[end_buffer];
   assign end_op_of_buffer = buffer_end_op[end_buffer];
-  assign end_writes = (end_op_of_buffer == END_FLUSH) | (end_op_of_buffer == END_RESOLVE);
+  assign end_writes = end_op_of_buffer != END_DISCARD;
   assign start_write = end_accept & (end_state == BUFFER_READY) & end_writes;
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
@@ -185,6 +205,9 @@
           operation <= OP_CLEAR;
         operation_idle <= 1'b0;
         end_ready <= 1'b0;
+      end else if (start_resolve) begin
+        operation <= OP_RESOLVE;
+        end_ready <= 1'b0;
       end else if ((operation == OP_CLEAR) | finish_load | finish_write) begin
         operation <= OP_IDLE;
         operation_idle <= 1'b1;
@@ -252,6 +275,7 @@
     logic [1:0]  end_op;
     logic [1:0]  resolve_select;
     logic [31:0] end_addr;
+    logic [31:0] resolve_addr;
 
     always_ff @(posedge config_clk) begin
       if (rst) begin
@@ -261,6 +285,7 @@
         end_op <= END_DISCARD;
         resolve_select <= RESOLVE_SAMPLE0;
         end_addr <= 32'd0;
+        resolve_addr <= 32'd0;
       end else begin
         samples <= pending_samples;
         format_d16 <= pending_format_d16;
@@ -268,6 +293,7 @@
         end_op <= pending_end_op;
         resolve_select <= pending_resolve_select;
         end_addr <= pending_end_addr;
+        resolve_addr <= pending_resolve_addr;
       end
     end
 
@@ -277,6 +303,7 @@
     assign buffer_end_op[k] = end_op;
     assign buffer_resolve_select[k] = resolve_select;
     assign buffer_end_addr[k] = end_addr;
+    assign buffer_resolve_addr[k] = resolve_addr;
   end
 
   assign buffer_samples = buffer_samples_q;
@@ -320,6 +347,17 @@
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
@@ -340,8 +378,26 @@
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
@@ -404,6 +460,7 @@
   logic        requests_done_next;
   logic        write_ahead_ok;
   logic [31:0] request_addr;
+  logic [31:0] store_start_addr;
 
   assign loading = operation == OP_LOAD;
   assign resolving = operation == OP_RESOLVE;
@@ -413,16 +470,20 @@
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
@@ -543,7 +604,7 @@
   assign read_wanted = resolving | (~capture & (~quad_full | beat_index[1] | (beat_index[0] & beat_take)));
   assign reads_remaining = ~capture_done & ~(capture & (eng_addr == 8'd255));
   assign beats_done = resolving ? beat_count[8] : beat_count[10];
-  assign finish_write = sending & beats_done & ~write_beat_valid & write_idle;
+  assign stream_done = sending & beats_done & ~write_beat_valid & write_idle;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -553,7 +614,7 @@
     end else begin
       eng_read <= sending & ~issue_slot & reads_remaining & read_wanted;
       read_flight <= eng_read;
-      if (start_write)
+      if (start_write | start_resolve)
         capture_done <= 1'b0;
       else if (capture & (eng_addr == 8'd255))
         capture_done <= 1'b1;
@@ -565,7 +626,7 @@
     if (rst) begin
       eng_addr <= 8'd0;
       beat_count <= 11'd0;
-    end else if (start_write | start_prep) begin
+    end else if (start_write | start_prep | start_resolve) begin
       eng_addr <= 8'd0;
       beat_count <= 11'd0;
     end else begin
