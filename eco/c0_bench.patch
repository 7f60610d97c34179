--- a/model/zs_reference_pkg.sv
+++ b/model/zs_reference_pkg.sv
@@ -25,6 +25,9 @@
   localparam int RESOLVE_TILE_BYTES = 4096;
   localparam int BURST_BYTES        = 256;
 
+  // END OPERATION OF THE C0 STEPPING
+  localparam logic [1:0] END_FLUSH_AND_RESOLVE = 2'd3;
+
   // Contents of L2 that nothing has written yet, shared with the memory model of the bench.
   function automatic logic [127:0] l2_initial(logic [39:0] address);
     logic [127:0] word;
@@ -186,6 +189,12 @@
     int bursts;
   } load_job_t;
 
+  // The two images of a flush-and-resolve tile end, stored in this order.
+  typedef struct packed {
+    logic [39:0] depth_image;
+    logic [39:0] resolved_image;
+  } image_pair_t;
+
   // Byte ranges modulo 2^40 that share a byte.
   function automatic bit ranges_overlap(logic [39:0] a, longint a_bytes, logic [39:0] b, longint b_bytes);
     logic [39:0] a_to_b;
@@ -266,6 +275,7 @@
     int           expected_read [logic [39:0]];
     string        last_error;
     int           tiles_ended;
+    image_pair_t  flush_resolve_stores [$];     // flush-and-resolve tile ends whose store has not started
 
     function new();
       undefined_generation[0] = -1;
@@ -303,6 +313,7 @@
       pending_tests.delete();
       written_back_edge.delete();
       loads.delete();
+      flush_resolve_stores.delete();
       for (int b = 0; b < 2; b++) begin
         buffer_config[b] = '0;
         pending_config[b] = '0;
@@ -526,6 +537,10 @@
       if (setup.end_op == END_RESOLVE)
         return ranges_overlap(base, DEPTH_TILE_BYTES, setup.resolve_base + 40'(setup.tile) * RESOLVE_TILE_BYTES,
                               RESOLVE_TILE_BYTES);
+      if (setup.end_op == END_FLUSH_AND_RESOLVE)
+        return ranges_overlap(base, DEPTH_TILE_BYTES, load_base(setup), DEPTH_TILE_BYTES)
+            || ranges_overlap(base, DEPTH_TILE_BYTES, setup.resolve_base + 40'(setup.tile) * RESOLVE_TILE_BYTES,
+                              RESOLVE_TILE_BYTES);
       return 0;
     endfunction
 
@@ -950,6 +965,24 @@
           add_write(base + 40'(q * 16), beat);
         end
       end
+
+      // Every slot to the depth image, then the resolved tile
+      if (setup.end_op == END_FLUSH_AND_RESOLVE) begin
+        image_pair_t images;
+        images.depth_image = load_base(setup);
+        images.resolved_image = setup.resolve_base + 40'(setup.tile) * RESOLVE_TILE_BYTES;
+        for (int q = 0; q < 256; q++)
+          for (int p = 0; p < 4; p++)
+            add_write(images.depth_image + 40'(q * 64 + p * 16),
+                      {tile[buffer][q][4*p+3], tile[buffer][q][4*p+2], tile[buffer][q][4*p+1], tile[buffer][q][4*p]});
+        for (int q = 0; q < 256; q++) begin
+          logic [127:0] beat;
+          for (int p = 0; p < 4; p++)
+            beat[32*p +: 32] = resolve_pixel(buffer, q, p, setup);
+          add_write(images.resolved_image + 40'(q * 16), beat);
+        end
+        flush_resolve_stores.push_back(images);
+      end
     endfunction
 
     function int region_of(int q);
--- a/tb/junedar_zs_tb.sv
+++ b/tb/junedar_zs_tb.sv
@@ -2502,6 +2502,865 @@
     check_status();
   endtask
 
+  // FLUSH AND RESOLVE STREAMS
+  // Each flush-and-resolve tile end that the model has taken is followed on L2. Its flush stream writes the depth
+  // image in address order, and its resolve stream the resolved image, whose first AW rises only after the flush
+  // stream's last B response. The engine starts nothing else until the resolve stream's last B response. Beats
+  // and responses belong to the bursts in AW order, since every burst has ID 0.
+  // After an L2 reset, L2 sees only a part of the store, since the port completes the dropped bursts and those
+  // that the engine asks for while the port is in reset. Each stream still goes in address order, and every flush
+  // burst that L2 takes after the reset is answered before the first AW of the resolved image. Such a store ends
+  // with its last resolved burst, or with the engine's next request.
+  typedef enum int {
+    STREAM_NONE,
+    STREAM_FLUSH,
+    STREAM_RESOLVE
+  } stream_e;
+
+  typedef enum int {
+    FAULT_EARLY_RESOLVE,
+    FAULT_LATE_FLUSH,
+    FAULT_ADDRESS_ORDER,
+    FAULT_EARLY_BEAT,
+    FAULT_READ,
+    FAULT_AFTER_CUT
+  } stream_fault_e;
+
+  localparam int FLUSH_BURSTS   = DEPTH_TILE_BYTES / BURST_BYTES;
+  localparam int RESOLVE_BURSTS = RESOLVE_TILE_BYTES / BURST_BYTES;
+
+  stream_e     stream;                  // the running stream, from its first AW to its last B response
+  bit          store_open;
+  image_pair_t stream_images;
+  bit          burst_resolves [$];      // the store's bursts in AW order, set for one of the resolved image
+  int          flush_addresses;
+  int          resolve_addresses;
+  int          flush_beats;
+  int          resolve_beats;
+  int          flush_responses;
+  int          resolve_responses;
+  int          store_beats;
+  int          store_responses;
+  int          stores_both_images;      // stores whose two streams had all their B responses
+  longint      stream_edge;
+  longint      store_first_edge;        // edge of the store's first AW
+  longint      longest_store;           // edges from a store's first AW to its last B response, reset by a phase
+  bit          stream_reported [stream_fault_e];
+  int          stream_faults;
+  int          reset_edges;             // edges in a row that sampled rst_n low
+  bit          store_cut;               // a core reset dropped the running store
+  image_pair_t cut_images;
+  bit          cut_address_held;        // the AW offered at edge A+3, which may still be taken
+  logic [39:0] cut_address;
+  bit          store_l2_cut;            // an L2 reset dropped the store's open bursts
+  int          cut_flush_open;          // flush bursts taken by L2 after the reset and not yet answered
+  bit          cut_last_burst;          // the last burst of the resolved image was taken after the reset
+  int          stores_across_l2_reset;  // stores followed to that burst's B response
+
+  initial begin
+    stream = STREAM_NONE;
+    store_open = 0;
+    stream_images = '0;
+    stores_both_images = 0;
+    stream_edge = 0;
+    store_first_edge = 0;
+    longest_store = 0;
+    stream_faults = 0;
+    reset_edges = 0;
+    store_cut = 0;
+    cut_images = '0;
+    cut_address_held = 0;
+    cut_address = '0;
+    store_l2_cut = 0;
+    stores_across_l2_reset = 0;
+  end
+
+  // One report of each kind for each store.
+  function void stream_fail(stream_fault_e kind, string what);
+    if (stream_reported.exists(kind))
+      return;
+    stream_reported[kind] = 1;
+    stream_faults++;
+    if (stream_faults <= 12)
+      fail(what);
+    else
+      errors++;
+  endfunction
+
+  function string stream_name(stream_e which);
+    if (which == STREAM_FLUSH)
+      return "flush";
+    return "resolve";
+  endfunction
+
+  // The flush stream has closed, so the resolve stream may begin.
+  function bit flush_closed();
+    if (store_l2_cut)
+      return cut_flush_open == 0;
+    return flush_responses == FLUSH_BURSTS;
+  endfunction
+
+  function string flush_owed();
+    if (store_open && store_l2_cut)
+      return $sformatf("%0d flush bursts since an L2 reset unanswered", cut_flush_open);
+    return $sformatf("%0d of the flush stream's %0d B responses taken", store_open ? flush_responses : 0,
+                     FLUSH_BURSTS);
+  endfunction
+
+  function bit in_images(logic [39:0] addr, image_pair_t images);
+    return ranges_overlap(addr, BURST_BYTES, images.depth_image, DEPTH_TILE_BYTES)
+        || ranges_overlap(addr, BURST_BYTES, images.resolved_image, RESOLVE_TILE_BYTES);
+  endfunction
+
+  function void open_store(image_pair_t images);
+    store_open = 1;
+    stream_images = images;
+    burst_resolves.delete();
+    flush_addresses = 0;
+    resolve_addresses = 0;
+    flush_beats = 0;
+    resolve_beats = 0;
+    flush_responses = 0;
+    resolve_responses = 0;
+    store_beats = 0;
+    store_responses = 0;
+    stream_reported.delete();
+    store_cut = 0;
+    store_l2_cut = 0;
+    cut_flush_open = 0;
+    cut_last_burst = 0;
+    store_first_edge = stream_edge;
+  endfunction
+
+  always @(posedge clk) begin
+    image_pair_t next;
+    bit          known;
+    bit          to_depth;
+    bit          to_resolved;
+    bit          resolves;
+    bit          beat_resolves;
+    bit          response_resolves;
+    logic [39:0] expected;
+    logic [39:0] ahead;
+
+    // The logic drops the store at edge A+3 of a core reset, when the port may still offer one of its AW
+    stream_edge++;
+    reset_edges = rst_n ? 0 : reset_edges + 1;
+    if (reset_edges == 4 && store_open) begin
+      store_cut = 1;
+      cut_images = stream_images;
+      cut_address_held = l2_awvalid === 1'b1;
+      cut_address = l2_awaddr;
+      store_open = 0;
+    end
+
+    // An L2 reset drops the open bursts, and the store goes on with the bursts after it
+    if (!l2_rst_n && store_open) begin
+      store_l2_cut = 1;
+      cut_flush_open = 0;
+      burst_resolves.delete();
+      store_beats = 0;
+      store_responses = 0;
+    end
+    if (store_open && store_l2_cut && l2_rst_n
+        && (l2_arvalid === 1'b1 || l2_awvalid === 1'b1 && !in_images(l2_awaddr, stream_images)))
+      store_open = 0;
+
+    // Images of the open store, or of the next one
+    known = store_open || u_scoreboard.model.flush_resolve_stores.size() != 0;
+    next = '0;
+    if (store_open)
+      next = stream_images;
+    else if (known)
+      next = u_scoreboard.model.flush_resolve_stores[0];
+    to_depth = known && ranges_overlap(l2_awaddr, BURST_BYTES, next.depth_image, DEPTH_TILE_BYTES);
+    to_resolved = known && ranges_overlap(l2_awaddr, BURST_BYTES, next.resolved_image, RESOLVE_TILE_BYTES);
+
+    if (l2_awvalid === 1'b1 && l2_rst_n && to_resolved && !(store_open && flush_closed()))
+      stream_fail(FAULT_EARLY_RESOLVE, $sformatf("AW of the resolved image at %h offered with %s", l2_awaddr,
+                                                 flush_owed()));
+    if (l2_arvalid === 1'b1 && l2_rst_n && store_open)
+      stream_fail(FAULT_READ, $sformatf("read burst at %h offered in the %s stream of a flush and resolve", l2_araddr,
+                                        stream_name(stream)));
+
+    // WRITE ADDRESSES
+    if (l2_awvalid && l2_awready && l2_rst_n) begin
+      if (!store_open && store_cut && in_images(l2_awaddr, cut_images)) begin
+        if (cut_address_held && l2_awaddr == cut_address)
+          cut_address_held = 0;
+        else
+          stream_fail(FAULT_AFTER_CUT,
+                      $sformatf("AW at %h of the flush and resolve that a core reset cut, offered after the reset",
+                                l2_awaddr));
+      end else if (!store_open && (to_depth || to_resolved)) begin
+        open_store(next);
+        void'(u_scoreboard.model.flush_resolve_stores.pop_front());
+      end
+      if (store_open) begin
+        if (store_l2_cut)
+          resolves = to_resolved && !(to_depth && resolve_addresses == 0);
+        else
+          resolves = to_resolved && !(to_depth && flush_addresses < FLUSH_BURSTS);
+        expected = resolves ? stream_images.resolved_image + 40'(BURST_BYTES * resolve_addresses)
+                            : stream_images.depth_image + 40'(BURST_BYTES * flush_addresses);
+
+        // After an L2 reset the bursts that the port completed inside itself are missing
+        ahead = l2_awaddr - expected;
+        if (!store_l2_cut || ahead[7:0] != 0
+            || ahead >= 40'(BURST_BYTES * ((resolves ? RESOLVE_BURSTS - resolve_addresses
+                                                      : FLUSH_BURSTS - flush_addresses))))
+          ahead = 0;
+        if (!resolves && resolve_addresses != 0)
+          stream_fail(FAULT_LATE_FLUSH, $sformatf("AW of the depth image at %h after the resolve stream began",
+                                                  l2_awaddr));
+        else if (l2_awaddr !== expected + ahead)
+          stream_fail(FAULT_ADDRESS_ORDER,
+                      $sformatf("burst %0d of the %s stream at %h, expected %h%s",
+                                resolves ? resolve_addresses : flush_addresses,
+                                stream_name(resolves ? STREAM_RESOLVE : STREAM_FLUSH), l2_awaddr, expected,
+                                store_l2_cut ? " or a later one after an L2 reset" : ""));
+        burst_resolves.push_back(resolves);
+        if (resolves)
+          resolve_addresses += 1 + int'(ahead / BURST_BYTES);
+        else
+          flush_addresses += 1 + int'(ahead / BURST_BYTES);
+        if (store_l2_cut && !resolves)
+          cut_flush_open++;
+        if (store_l2_cut && resolves && resolve_addresses == RESOLVE_BURSTS)
+          cut_last_burst = 1;
+      end
+    end
+
+    // WRITE BEATS AND RESPONSES
+    if (l2_wvalid && l2_wready && l2_rst_n && store_open) begin
+      if (store_beats / 16 < burst_resolves.size())
+        beat_resolves = burst_resolves[store_beats / 16];
+      else
+        beat_resolves = store_l2_cut ? resolve_addresses != 0 : flush_addresses == FLUSH_BURSTS;
+      if (beat_resolves) begin
+        resolve_beats++;
+        if (!flush_closed())
+          stream_fail(FAULT_EARLY_BEAT, $sformatf("W beat %0d of the resolved image taken with %s", resolve_beats,
+                                                  flush_owed()));
+      end else begin
+        flush_beats++;
+      end
+      store_beats++;
+    end
+    if (l2_bvalid && l2_bready && l2_rst_n && store_open) begin
+      response_resolves = store_responses < burst_resolves.size() && burst_resolves[store_responses];
+      store_responses++;
+      if (store_l2_cut) begin
+        if (!response_resolves && cut_flush_open != 0)
+          cut_flush_open--;
+        if (cut_last_burst && store_responses == burst_resolves.size()) begin
+          stores_across_l2_reset++;
+          store_open = 0;
+        end
+      end else if (response_resolves) begin
+        resolve_responses++;
+      end else begin
+        flush_responses++;
+      end
+      if (!store_l2_cut && flush_responses == FLUSH_BURSTS && resolve_responses == RESOLVE_BURSTS) begin
+        stores_both_images++;
+        store_open = 0;
+        if (stream_edge - store_first_edge > longest_store)
+          longest_store = stream_edge - store_first_edge;
+      end
+    end
+    if (!store_open)
+      stream = STREAM_NONE;
+    else if (store_l2_cut)
+      stream = (resolve_addresses != 0) ? STREAM_RESOLVE : STREAM_FLUSH;
+    else
+      stream = (flush_responses < FLUSH_BURSTS) ? STREAM_FLUSH : STREAM_RESOLVE;
+  end
+
+  // Waits until the running store has taken this many W beats of one stream.
+  task automatic wait_for_stream(stream_e which, int beats, int limit = 8000);
+    int waited;
+    waited = 0;
+    while (!(stream == which && ((which == STREAM_FLUSH) ? flush_beats : resolve_beats) >= beats) && waited < limit)
+    begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited == limit)
+      fail($sformatf("the %s stream did not reach beat %0d within %0d cycles", stream_name(which), beats, limit));
+  endtask
+
+  // TILES, FLUSH AND RESOLVE: both images at each sample count and format, then stores back to back with loads
+  task automatic tiles_flush_and_resolve();
+    int          stored [$];
+    int          tile;
+    int          loaded;
+    int          stores_before;
+    logic [31:0] clear;
+    logic [31:0] status;
+    stores_before = stores_both_images;
+
+    // B responses come late, so that a resolve stream that does not wait for them shows
+    u_l2.response_delay = 24;
+    for (int samples = 0; samples < 3; samples++)
+      for (int d16 = 0; d16 < 2; d16++) begin
+        if (d16)
+          $display("bench: tiles, flush and resolve at %0dx in D16, resolve select %0d", 1 << samples,
+                   (samples + d16) % 3);
+        else
+          $display("bench: tiles, flush and resolve at %0dx in D24S8, resolve select %0d", 1 << samples,
+                   (samples + d16) % 3);
+        clear = {8'h3C, 24'hA0_0000 + 24'(samples * 24'h11_0000)};
+        if (!d16)
+          clear[7:0] = 8'h5B;
+        configure(2'(samples), 1'(d16), END_FLUSH_AND_RESOLVE, 2'((samples + d16) % 3), clear, 40'h18_0000_0000,
+                  40'h19_0000_0000);
+        tile = new_tile();
+        start_pass(tile, 0);
+        random_quads(200, 25, (samples + d16) % 2 ? 4 : 0);
+        wait_quiet();
+        check_summary_all();
+        tile_end();
+        wait_for_stream(STREAM_RESOLVE, 1);
+        register_read(REG_STATUS, status);
+        if (status[STATUS_ENGINE_BUSY] !== 1'b1)
+          fail($sformatf("STATUS %h shows the engine idle in the resolve stream", status));
+        wait_quiet();
+        check_status();
+        check_l2_contents();
+        if (!d16)
+          stored.push_back(tile);
+      end
+    u_l2.response_delay = 0;
+
+    // Each tile end stores both images while the next tile renders. The load of the tile just stored is prepared
+    // into the buffer being stored, so it must wait for the resolve stream's last B response and read what the
+    // flush stream wrote.
+    $display("bench: tiles, flush and resolve back to back with a load of the tile being stored");
+    longest_store = 0;
+    configure(SAMPLES_4, 0, END_FLUSH_AND_RESOLVE, RESOLVE_MAX, 32'h0, 40'h18_0000_0000, 40'h1A_0000_0000);
+    start_pass(stored[0], 1);
+    prepare(stored[1], 1);
+    for (int k = 0; k < 3; k++) begin
+      for (int i = 0; i < 300; i++)
+        early(i % 16, (i / 16) % 16, i % 5, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
+      tile_end();
+      if (k == 0)
+        prepare(stored[0], 1);
+    end
+    wait_quiet();
+
+    // With an L2 that answers at once and never stalls, the engine's start to its release takes at most 1,580
+    // cycles, which holds the span from the first AW to the last B response
+    $display("bench: the longest flush and resolve took %0d cycles from its first AW to its last B response",
+             longest_store);
+    if (longest_store > 1580)
+      fail($sformatf("a flush and resolve took %0d cycles from its first AW to its last B response, limit 1,580",
+                     longest_store));
+    check_status();
+    check_l2_contents();
+
+    // A tile prepared into the buffer being stored, made the render buffer and ended with no test before its clear
+    // could start. Its end waits for the clear, and both images of the cleared tile are stored.
+    $display("bench: tiles, flush and resolve of a tile ended before its clear");
+    configure(SAMPLES_4, 0, END_FLUSH_AND_RESOLVE, RESOLVE_SAMPLE0, {8'h69, 24'h5A_5A5A}, 40'h18_0000_0000,
+              40'h1B_0000_0000);
+    start_pass(new_tile(), 0);
+    random_quads(60, 0, 0);
+    tile_end();
+    prepare(new_tile(), 0);
+    tile_end();
+    tile_end();
+    wait_quiet();
+
+    // The same with a load that waits for the store of the render buffer, whose resolved image lies in the load
+    // image. The loaded tile is resolved elsewhere, since its depth image holds that resolved image.
+    $display("bench: tiles, flush and resolve before a load whose tile is ended before the load starts");
+    tile = new_tile();
+    loaded = new_tile();
+    configure(SAMPLES_4, 0, END_FLUSH_AND_RESOLVE, RESOLVE_SAMPLE0, {8'h69, 24'h5A_5A5A}, 40'h18_0000_0000,
+              40'h18_0000_0000 + 40'(loaded) * DEPTH_TILE_BYTES + 40'h1000 - 40'(tile) * RESOLVE_TILE_BYTES);
+    start_pass(tile, 0);
+    random_quads(60, 0, 0);
+    drain_rasterizer();
+    configure(SAMPLES_4, 0, END_RESOLVE, RESOLVE_MAX, {8'h69, 24'h5A_5A5A}, 40'h18_0000_0000, 40'h1B_0000_0000);
+    prepare(loaded, 1);
+    tile_end();
+    tile_end();
+    wait_quiet();
+    check_status();
+    check_l2_contents();
+    if (stores_both_images - stores_before != 12)
+      fail($sformatf("%0d of 12 flush-and-resolve tile ends stored both images", stores_both_images - stores_before));
+  endtask
+
+  // ORDER OF WORK AT THE ENGINE
+  // Edges at the ports that show whether the engine took a waiting prepare or a waiting tile end of the other
+  // buffer first: the pass masks of the prepared tile, the first AW of the ended tile's store and its last B
+  // response, and the first AR of the prepared load.
+  bit          order_watch;
+  image_pair_t order_images;            // the store of the waiting tile end
+  longint      order_edge;
+  int          order_passes;
+  longint      order_last_pass;
+  longint      order_first_aw;
+  int          order_responses;
+  longint      order_store_done;
+  longint      order_first_ar;
+
+  initial begin
+    order_watch = 0;
+    order_images = '0;
+    order_edge = 0;
+  end
+
+  function void order_start(image_pair_t images);
+    order_watch = 1;
+    order_images = images;
+    order_passes = 0;
+    order_last_pass = 0;
+    order_first_aw = 0;
+    order_responses = 0;
+    order_store_done = 0;
+    order_first_ar = 0;
+  endfunction
+
+  always @(posedge clk) begin
+    order_edge++;
+    if (order_watch) begin
+      if (rast_pass_valid === 1'b1) begin
+        order_passes++;
+        order_last_pass = order_edge;
+      end
+      if (l2_awvalid && l2_awready && l2_rst_n && order_first_aw == 0 && in_images(l2_awaddr, order_images))
+        order_first_aw = order_edge;
+      if (l2_bvalid && l2_bready && l2_rst_n && order_first_aw != 0) begin
+        order_responses++;
+        if (order_responses == FLUSH_BURSTS + RESOLVE_BURSTS)
+          order_store_done = order_edge;
+      end
+      if (l2_arvalid && l2_arready && l2_rst_n && order_first_ar == 0)
+        order_first_ar = order_edge;
+    end
+  end
+
+  // TILES, PREPARE FIRST: buffer A ends with flush and resolve, the prepare of its next tile waits for that store,
+  // and the tile in buffer B renders and ends while the store runs. Once A is empty the engine holds both. A clear
+  // (case 0) or a load that overlaps nothing (case 1) starts first, so A is ready and its quads pass before the
+  // first AW of B's store. L2 holds AW from A's last AW until then, because nothing bounds how soon B's first AW
+  // follows A's ready. A load of the image that B's store writes (case 2) waits for that store's last B response.
+  task automatic tiles_prepare_first();
+    string       names [3];
+    int          tile;
+    int          rendered;
+    int          next;
+    bit          first_buffer;
+    bit          loads;
+    bit          overlaps;
+    image_pair_t first_images;
+    image_pair_t rendered_images;
+    logic [39:0] load_base;
+    logic [31:0] status;
+    int          waited;
+    names = '{"a clear", "a load that overlaps nothing", "a load of the depth image that the tile end stores"};
+    for (int k = 0; k < 3; k++) begin
+      loads = k != 0;
+      overlaps = k == 2;
+      $display("bench: tiles, prepare first, %s for buffer A beside the tile end of buffer B", names[k]);
+      tile = new_tile();
+      rendered = new_tile();
+      next = overlaps ? rendered : new_tile();
+      first_images.depth_image = 40'h20_0000_0000 + 40'(tile) * DEPTH_TILE_BYTES;
+      first_images.resolved_image = 40'h21_0000_0000 + 40'(tile) * RESOLVE_TILE_BYTES;
+      rendered_images.depth_image = 40'h20_0000_0000 + 40'(rendered) * DEPTH_TILE_BYTES;
+      rendered_images.resolved_image = 40'h21_0000_0000 + 40'(rendered) * RESOLVE_TILE_BYTES;
+      load_base = overlaps ? 40'h20_0000_0000 : 40'h22_0000_0000;
+
+      // Buffer A renders and ends, B is cleared for the tile that renders during A's store
+      configure(SAMPLES_4, 0, END_FLUSH_AND_RESOLVE, RESOLVE_MAX, {8'h5C, 24'h700000}, 40'h20_0000_0000,
+                40'h21_0000_0000);
+      start_pass(tile, 0);
+      drain_rasterizer();
+      first_buffer = u_scoreboard.model.render_buffer;
+      random_quads(120, 0, 0);
+      prepare(rendered, 0);
+      tile_end();
+      drain_rasterizer();
+
+      // The next tile of A is prepared while A is stored, and discarded at its end
+      configure(SAMPLES_4, 0, END_DISCARD, RESOLVE_SAMPLE0, {8'h5C, 24'h700000}, load_base, 40'h21_0000_0000);
+      prepare(next, loads);
+      for (int i = 0; i < 60; i++)
+        early(i % 16, i / 16, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h200000, 24'h600000));
+      tile_end();
+      drain_rasterizer();
+      while (u_scoreboard.model.early_mask.size() != 0)
+        @(posedge clk);
+      wait_cycles(20);
+      if (!(store_open && stream_images == first_images && stream == STREAM_FLUSH))
+        fail("buffer B had not drained before the end of the flush stream of buffer A, so the case does not arise");
+
+      // Quads of the next tile wait at the port until A is ready
+      order_start(rendered_images);
+      for (int i = 0; i < 24; i++)
+        early(i % 16, 8 + i / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h100000, 24'h500000));
+      waited = 0;
+      while (!(store_open && stream_images == first_images && resolve_addresses == RESOLVE_BURSTS)) begin
+        @(posedge clk);
+        waited++;
+        if (waited == 4000) begin
+          fail("the resolve stream of buffer A did not offer its last AW");
+          break;
+        end
+      end
+
+      // A is ready while L2 holds the first AW of B's store
+      if (!overlaps) begin
+        u_l2.hold_write_address = 1;
+        waited = 0;
+        while (order_passes < 24 && waited < 4000) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (order_passes < 24)
+          fail($sformatf("%0d of 24 quads in buffer %0d passed while the store of buffer %0d waited for its first AW",
+                         order_passes, first_buffer, !first_buffer));
+        register_read(REG_STATUS, status);
+        if (status[STATUS_BUFFER0_READY + first_buffer] !== 1'b1
+            || status[STATUS_BUFFER0_READY + !first_buffer] !== 1'b0 || status[STATUS_ENGINE_BUSY] !== 1'b1
+            || status[STATUS_RENDER_BUFFER] !== first_buffer)
+          fail($sformatf("STATUS %h before the first AW of buffer %0d, expected buffer %0d alone ready and rendered, engine busy",
+                         status, !first_buffer, first_buffer));
+        u_l2.hold_write_address = 0;
+      end
+      wait_quiet();
+      order_watch = 0;
+
+      // Order at the ports
+      if (!overlaps && (order_first_aw == 0 || order_last_pass >= order_first_aw))
+        fail($sformatf("the last quad in buffer %0d passed at edge %0d, after the first AW of the store of buffer %0d at edge %0d",
+                       first_buffer, order_last_pass, !first_buffer, order_first_aw));
+      if (loads && !overlaps && (order_first_ar == 0 || order_first_ar >= order_first_aw))
+        fail($sformatf("the load into buffer %0d read L2 first at edge %0d, after the first AW of the store of buffer %0d at edge %0d",
+                       first_buffer, order_first_ar, !first_buffer, order_first_aw));
+      if (overlaps && (order_store_done == 0 || order_first_ar <= order_store_done))
+        fail($sformatf("the load of %h read L2 at edge %0d, before the last B response of the store of buffer %0d at edge %0d",
+                       rendered_images.depth_image, order_first_ar, !first_buffer, order_store_done));
+      tile_end();
+      wait_quiet();
+      check_status();
+      check_l2_contents();
+    end
+  endtask
+
+  // ORDERING, FLUSH AND RESOLVE: a load whose image overlaps the depth image, or only the resolved image, of the
+  // render buffer's flush-and-resolve end waits for both streams and reads the stored data. A load that overlaps
+  // neither image runs ahead. Each case is stored from both buffers, since each buffer has its own compares.
+  task automatic ordering_flush_and_resolve();
+    int          edge_case;
+    int          tile;
+    int          loaded;
+    logic [39:0] store_base;
+    logic [39:0] load_base;
+    logic [39:0] load_image;
+    logic [39:0] resolved_image;
+    bit          overlaps;
+    string       names [6];
+    names = '{"the depth image", "the resolved image inside the load image",
+              "the resolved image reaching in from the block below", "the resolved image ending where the load starts",
+              "the resolved image starting where the load ends", "the resolved image across address 0"};
+    for (int k = 0; k < 12; k++) begin
+      edge_case = k % 6;
+      if (k == 6) begin
+        tile_end();
+        drain_rasterizer();
+      end
+      tile = new_tile();
+      loaded = new_tile();
+      store_base = 40'h1C_0000_0000;
+      load_base = 40'h1D_0000_0000;
+      overlaps = 1;
+      if (edge_case == 0) begin
+        loaded = tile;
+        load_base = store_base;
+      end
+      if (edge_case == 5)
+        load_base = 40'h0 - 40'(loaded) * DEPTH_TILE_BYTES;
+      load_image = load_base + 40'(loaded) * DEPTH_TILE_BYTES;
+      case (edge_case)
+        0: resolved_image = 40'h1E_0000_0000;
+        1: resolved_image = load_image + 40'h2000;
+        2: resolved_image = load_image - 40'h800;
+        3: begin resolved_image = load_image - 40'h1000; overlaps = 0; end
+        4: begin resolved_image = load_image + 40'h4000; overlaps = 0; end
+        default: resolved_image = 40'hFF_FFFF_F800;
+      endcase
+      $display("bench: ordering, load of %h beside a flush and resolve from buffer %0d to %h and %h, %s", load_image,
+               !u_scoreboard.model.render_buffer, store_base + 40'(tile) * DEPTH_TILE_BYTES, resolved_image,
+               names[edge_case]);
+      configure(SAMPLES_4, 0, END_FLUSH_AND_RESOLVE, RESOLVE_MIN, 32'h0080_0000, store_base,
+                resolved_image - 40'(tile) * RESOLVE_TILE_BYTES);
+      start_pass(tile, 0);
+      for (int q = 0; q < 256; q++)
+        early(q % 16, q / 16, STATE_ALWAYS, 1, 16'hFFFF, random_depths(24'h200000, 24'h400000));
+      drain_rasterizer();
+
+      // The loaded tile is flushed back, so that L2 shows what the load read
+      configure(SAMPLES_4, 0, END_FLUSH, RESOLVE_SAMPLE0, 32'h0080_0000, load_base, 40'h1F_0000_0000);
+      prepare(loaded, 1);
+      drain_rasterizer();
+      wait_cycles(24);
+      if (overlaps && first_read_cycle != 0)
+        fail($sformatf("the load of %h, which overlaps %s of the render buffer's flush and resolve, read L2 before its tile end",
+                       load_image, names[edge_case]));
+      if (!overlaps && (first_read_cycle == 0 || first_read_cycle - prepare_cycle > 20))
+        fail($sformatf("the load of %h, which overlaps neither image of the flush and resolve, did not read L2 within 20 cycles of its prepare",
+                       load_image));
+      tile_end();
+      for (int q = 0; q < 256; q++)
+        early(q % 16, q / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h0C0000, 24'h540000));
+      tile_end();
+      wait_quiet();
+    end
+    check_status();
+  endtask
+
+  // AXI, FLUSH AND RESOLVE: a write error in either stream sets ERROR[1], and both streams still run to their end
+  task automatic axi_flush_and_resolve();
+    int stores_before;
+    standard_states();
+    u_l2.stall_percent = 40;
+    stores_before = stores_both_images;
+    for (int error_stream = 0; error_stream < 2; error_stream++) begin
+      $display("bench: axi, flush and resolve with a write error in the %s stream",
+               stream_name(error_stream ? STREAM_RESOLVE : STREAM_FLUSH));
+      configure(SAMPLES_2, 0, END_FLUSH_AND_RESOLVE, RESOLVE_MAX, 32'h1100_0000, 40'h1C_0000_0000, 40'h1D_0000_0000);
+      start_pass(new_tile(), 0);
+      random_quads(150, 20, 0);
+      wait_quiet();
+      tile_end();
+
+      // The error lands on the stream's next AW, a burst in its middle
+      if (error_stream == 0)
+        wait_for_stream(STREAM_FLUSH, 16 * 30);
+      else
+        wait_for_stream(STREAM_RESOLVE, 16 * 6);
+      u_l2.write_error_bursts = 1;
+      wait_quiet();
+      check_error(2'b10);
+      register_write(REG_ERROR, 32'h2);
+      check_error(2'b00);
+    end
+    if (stores_both_images - stores_before != 2)
+      fail($sformatf("%0d of 2 flush-and-resolve tile ends with a write error stored both images",
+                     stores_both_images - stores_before));
+    u_l2.stall_percent = 0;
+  endtask
+
+  // RESETS, FLUSH AND RESOLVE: a core reset, a control reset and both, in each stream of a store. A rasterizer
+  // transfer and a register write wait at their ports as the reset ends and are taken at the first edge allowed.
+  task automatic resets_flush_and_resolve();
+    string  names [3];
+    longint zero_before;
+    longint quads_before;
+    longint registers_before;
+    names = '{"core reset", "control reset", "core and control resets"};
+    u_l2.stall_percent = 20;
+    for (int kind = 0; kind < 3; kind++)
+      for (int cut = 0; cut < 2; cut++) begin
+        $display("bench: resets, %s in the %s stream of a flush and resolve", names[kind],
+                 stream_name(cut ? STREAM_RESOLVE : STREAM_FLUSH));
+        standard_states();
+        configure(SAMPLES_4, 0, END_FLUSH_AND_RESOLVE, RESOLVE_MIN, 32'h2200_0000, 40'h1E_0000_0000, 40'h1F_0000_0000);
+        start_pass(new_tile(), 0);
+        random_quads(120, 20, 0);
+        prepare(new_tile(), 0);
+        tile_end();
+        if (cut == 0)
+          wait_for_stream(STREAM_FLUSH, 16 * 20 + 6);
+        else
+          wait_for_stream(STREAM_RESOLVE, 16 * 5 + 6);
+        zero_before = u_scoreboard.zero_strobe_beats;
+        quads_before = u_scoreboard.first_cycle_quads;
+        registers_before = u_scoreboard.first_cycle_registers;
+        for (int i = 0; i < 40; i++)
+          early(i % 16, 8 + i / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
+        fork
+          begin
+            @(negedge clk);
+            if (kind != 1)
+              rst_n = 0;
+            if (kind != 0)
+              ctrl_rst_n = 0;
+            repeat (8) @(posedge ctrl_clk);
+            @(negedge clk);
+            rst_n = 1;
+            ctrl_rst_n = 1;
+          end
+          begin
+            wait (!rst_n || !ctrl_rst_n);
+            wait (rst_n && ctrl_rst_n);
+            if (kind != 1)
+              start_pass(new_tile(), 0);
+            if (kind != 0)
+              register_write(REG_STATE_BASE + 12'h078, 32'h0);
+          end
+        join
+        random_quads(100, 20, 0);
+        tile_end();
+        wait_quiet();
+        check_status();
+        if (u_scoreboard.first_cycle_quads != quads_before + 1)
+          fail($sformatf("the rasterizer transfer waiting at its port was not taken at the first edge after the %s",
+                         names[kind]));
+        if (kind != 0 && u_scoreboard.first_cycle_registers != registers_before + 1)
+          fail($sformatf("the register write waiting at the control port was not taken at edge B+4 of the %s",
+                         names[kind]));
+        if (kind != 1 && u_scoreboard.zero_strobe_beats == zero_before)
+          fail($sformatf("the burst that the %s cut in the %s stream was not completed with WSTRB 0", names[kind],
+                         stream_name(cut ? STREAM_RESOLVE : STREAM_FLUSH)));
+      end
+    u_l2.stall_percent = 0;
+  endtask
+
+  // PORTS AROUND AN L2 RESET
+  // Edges counted from edge A of the latest L2 reset while it is low and from edge B once it is high, the first AW
+  // or AR that the port offers after it, and the quads that the rasterizer port takes while the L2 port is in reset.
+  longint      l2_low_edges;
+  longint      after_l2_reset;
+  longint      first_offer_after_l2_reset;
+  logic [39:0] first_address_after_l2_reset;
+  bit          l2_readies_at_b4;
+  int          quads_in_l2_reset;
+
+  initial begin
+    l2_low_edges = 0;
+    after_l2_reset = -1;
+    first_offer_after_l2_reset = -1;
+    first_address_after_l2_reset = '0;
+    l2_readies_at_b4 = 0;
+    quads_in_l2_reset = 0;
+  end
+
+  always @(posedge clk) begin
+    if (!l2_rst_n) begin
+      if (after_l2_reset >= 0)
+        l2_low_edges = 0;
+      l2_low_edges++;
+      after_l2_reset = -1;
+      first_offer_after_l2_reset = -1;
+      l2_readies_at_b4 = 0;
+    end else begin
+      after_l2_reset++;
+    end
+    if ((!l2_rst_n && l2_low_edges >= 4 || after_l2_reset >= 0 && after_l2_reset <= 3) && rast_quad_valid
+        && rast_quad_ready === 1'b1)
+      quads_in_l2_reset++;
+    if (after_l2_reset == 4)
+      l2_readies_at_b4 = l2_bready === 1'b1 && l2_rready === 1'b1;
+    if (after_l2_reset >= 0 && first_offer_after_l2_reset < 0 && (l2_awvalid === 1'b1 || l2_arvalid === 1'b1)) begin
+      first_offer_after_l2_reset = after_l2_reset;
+      first_address_after_l2_reset = (l2_awvalid === 1'b1) ? l2_awaddr : l2_araddr;
+    end
+  end
+
+  // RESETS, L2 RESET IN A FLUSH AND RESOLVE: L2's own reset in the middle of the flush stream, at its end while its
+  // last B responses are owed, in the middle of the resolve stream, and there for longer than the rest of the store.
+  // The port completes the dropped bursts with a write error and the engine goes on. What is left of the store
+  // reaches L2 from edge B+4 on, up to the last burst of the resolved image, unless the port has completed it
+  // inside the reset. The next tile renders through the reset, is stored whole with no error and is loaded back.
+  task automatic resets_l2_flush_and_resolve();
+    string       names [4];
+    int          tile;
+    int          next;
+    int          across_before;
+    int          both_before;
+    int          open_bursts;
+    bit          outlasted;
+    image_pair_t images;
+    image_pair_t next_images;
+    names = '{"in the middle of the flush stream", "with the flush stream's last B responses owed",
+              "in the middle of the resolve stream", "outlasting the rest of the resolve stream"};
+    for (int cut = 0; cut < 4; cut++) begin
+      $display("bench: resets, L2 reset in a flush and resolve, %s", names[cut]);
+      outlasted = cut == 3;
+      standard_states();
+      configure(SAMPLES_4, 0, END_FLUSH_AND_RESOLVE, RESOLVE_MAX, 32'h3300_0000, 40'h24_0000_0000, 40'h25_0000_0000);
+      tile = new_tile();
+      next = new_tile();
+      images.depth_image = 40'h24_0000_0000 + 40'(tile) * DEPTH_TILE_BYTES;
+      images.resolved_image = 40'h25_0000_0000 + 40'(tile) * RESOLVE_TILE_BYTES;
+      next_images.depth_image = 40'h24_0000_0000 + 40'(next) * DEPTH_TILE_BYTES;
+      next_images.resolved_image = 40'h25_0000_0000 + 40'(next) * RESOLVE_TILE_BYTES;
+      start_pass(tile, 0);
+      random_quads(120, 20, 0);
+      prepare(next, 0);
+      tile_end();
+      across_before = stores_across_l2_reset;
+
+      // B responses come late at the end of the flush stream, so that it has sent every beat and waits for them
+      if (cut == 0) begin
+        wait_for_stream(STREAM_FLUSH, 16 * 20 + 6);
+      end else if (cut == 1) begin
+        u_l2.response_delay = 40;
+        wait_for_stream(STREAM_FLUSH, 16 * FLUSH_BURSTS);
+      end else begin
+        wait_for_stream(STREAM_RESOLVE, 16 * 5 + 6);
+      end
+      open_bursts = burst_resolves.size() - store_responses;
+      if (open_bursts == 0)
+        fail($sformatf("no burst was open at the L2 reset %s", names[cut]));
+
+      // The next tile renders through the reset
+      quads_in_l2_reset = 0;
+      for (int i = 0; i < 40; i++)
+        early(i % 16, i / 16, STATE_LESS, 1, 16'hFFFF, random_depths(24'h100000, 24'hF00000));
+      @(negedge clk);
+      l2_rst_n = 0;
+      wait_cycles(outlasted ? 600 : 6);
+      @(negedge clk);
+      l2_rst_n = 1;
+      u_l2.response_delay = 0;
+      wait_engine_idle();
+      wait_quiet();
+      if (quads_in_l2_reset == 0)
+        fail("the rasterizer port took no quad from edge A+3 to B+3 of the L2 reset");
+      if (!l2_readies_at_b4)
+        fail("l2_bready or l2_rready is low at edge B+4 of the L2 reset");
+      if (stores_across_l2_reset != across_before + !outlasted)
+        fail($sformatf("the flush and resolve cut by an L2 reset %s %s the last burst of the resolved image to L2",
+                       names[cut], outlasted ? "offered" : "did not offer"));
+      check_error(2'b10);
+      register_write(REG_ERROR, 32'h2);
+      check_error(2'b00);
+
+      // The next tile is stored whole, then loaded back and discarded
+      both_before = stores_both_images;
+      tile_end();
+      drain_rasterizer();
+      configure(SAMPLES_4, 0, END_DISCARD, RESOLVE_SAMPLE0, 32'h3300_0000, 40'h24_0000_0000, 40'h25_0000_0000);
+      prepare(next, 1);
+      tile_end();
+      random_quads(60, 0, 0);
+      tile_end();
+      wait_quiet();
+      check_status();
+      check_error(2'b00);
+      check_l2_contents();
+      if (stores_both_images != both_before + 1)
+        fail("the flush and resolve of the tile after the L2 reset was not followed to its last B response");
+
+      // The first request after the reset is the cut store's next burst, or the next tile's first
+      $display("bench: %0d bursts open at the L2 reset, first request after it at edge B+%0d", open_bursts,
+               first_offer_after_l2_reset);
+      if (first_offer_after_l2_reset < 4
+          || !in_images(first_address_after_l2_reset, outlasted ? next_images : images))
+        fail($sformatf("the first request after the L2 reset, at %h, was offered at edge B+%0d, expected %s from B+4",
+                       first_address_after_l2_reset, first_offer_after_l2_reset,
+                       outlasted ? "the next tile's store" : "the cut store's next burst"));
+    end
+  endtask
+
   // MAIN
   initial begin
     errors = 0;
@@ -2577,6 +3436,7 @@
     @(start);
     if (test_name == "ordering") begin
       test_ordering();
+      ordering_flush_and_resolve();
       finish_run();
     end
   end
@@ -2585,6 +3445,8 @@
     @(start);
     if (test_name == "tiles") begin
       test_tiles();
+      tiles_flush_and_resolve();
+      tiles_prepare_first();
       finish_run();
     end
   end
@@ -2593,6 +3455,7 @@
     @(start);
     if (test_name == "axi") begin
       test_axi();
+      axi_flush_and_resolve();
       finish_run();
     end
   end
@@ -2601,6 +3464,8 @@
     @(start);
     if (test_name == "resets") begin
       test_resets();
+      resets_flush_and_resolve();
+      resets_l2_flush_and_resolve();
       finish_run();
     end
   end
