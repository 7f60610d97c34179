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
@@ -2502,6 +2502,502 @@
     check_status();
   endtask
 
+  // FLUSH AND RESOLVE STREAMS
+  // Each flush-and-resolve tile end that the model has taken is followed on L2. Its flush stream writes the depth
+  // image in address order, and its resolve stream the resolved image, whose first AW rises only after the flush
+  // stream's last B response. The engine starts nothing else until the resolve stream's last B response. Beats
+  // and responses belong to the bursts in AW order, since every burst has ID 0.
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
+    logic [39:0] expected;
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
+    if (!l2_rst_n)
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
+    if (l2_awvalid === 1'b1 && l2_rst_n && to_resolved && !(store_open && flush_responses == FLUSH_BURSTS))
+      stream_fail(FAULT_EARLY_RESOLVE,
+                  $sformatf("AW of the resolved image at %h offered with %0d of the flush stream's %0d B responses taken",
+                            l2_awaddr, store_open ? flush_responses : 0, FLUSH_BURSTS));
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
+        resolves = to_resolved && !(to_depth && flush_addresses < FLUSH_BURSTS);
+        expected = resolves ? stream_images.resolved_image + 40'(BURST_BYTES * resolve_addresses)
+                            : stream_images.depth_image + 40'(BURST_BYTES * flush_addresses);
+        if (!resolves && resolve_addresses != 0)
+          stream_fail(FAULT_LATE_FLUSH, $sformatf("AW of the depth image at %h after the resolve stream began",
+                                                  l2_awaddr));
+        else if (l2_awaddr !== expected)
+          stream_fail(FAULT_ADDRESS_ORDER,
+                      $sformatf("burst %0d of the %s stream at %h, expected %h",
+                                resolves ? resolve_addresses : flush_addresses,
+                                stream_name(resolves ? STREAM_RESOLVE : STREAM_FLUSH), l2_awaddr, expected));
+        burst_resolves.push_back(resolves);
+        if (resolves)
+          resolve_addresses++;
+        else
+          flush_addresses++;
+      end
+    end
+
+    // WRITE BEATS AND RESPONSES
+    if (l2_wvalid && l2_wready && l2_rst_n && store_open) begin
+      if (store_beats / 16 < burst_resolves.size())
+        beat_resolves = burst_resolves[store_beats / 16];
+      else
+        beat_resolves = flush_addresses == FLUSH_BURSTS;
+      if (beat_resolves) begin
+        resolve_beats++;
+        if (flush_responses != FLUSH_BURSTS)
+          stream_fail(FAULT_EARLY_BEAT,
+                      $sformatf("W beat %0d of the resolved image taken with %0d of the flush stream's %0d B responses",
+                                resolve_beats, flush_responses, FLUSH_BURSTS));
+      end else begin
+        flush_beats++;
+      end
+      store_beats++;
+    end
+    if (l2_bvalid && l2_bready && l2_rst_n && store_open) begin
+      if (store_responses < burst_resolves.size() && burst_resolves[store_responses])
+        resolve_responses++;
+      else
+        flush_responses++;
+      store_responses++;
+      if (flush_responses == FLUSH_BURSTS && resolve_responses == RESOLVE_BURSTS) begin
+        stores_both_images++;
+        store_open = 0;
+        if (stream_edge - store_first_edge > longest_store)
+          longest_store = stream_edge - store_first_edge;
+      end
+    end
+    stream = !store_open ? STREAM_NONE : (flush_responses < FLUSH_BURSTS) ? STREAM_FLUSH : STREAM_RESOLVE;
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
   // MAIN
   initial begin
     errors = 0;
@@ -2577,6 +3073,7 @@
     @(start);
     if (test_name == "ordering") begin
       test_ordering();
+      ordering_flush_and_resolve();
       finish_run();
     end
   end
@@ -2585,6 +3082,7 @@
     @(start);
     if (test_name == "tiles") begin
       test_tiles();
+      tiles_flush_and_resolve();
       finish_run();
     end
   end
@@ -2593,6 +3091,7 @@
     @(start);
     if (test_name == "axi") begin
       test_axi();
+      axi_flush_and_resolve();
       finish_run();
     end
   end
@@ -2601,6 +3100,7 @@
     @(start);
     if (test_name == "resets") begin
       test_resets();
+      resets_flush_and_resolve();
       finish_run();
     end
   end
