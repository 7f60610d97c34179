--- a/model/ordering_messages.m
+++ b/model/ordering_messages.m
@@ -6,6 +6,9 @@
   POOL: 2;                 -- early tests in flight, queued or issued
   CLEAR_VALUE: 0;
   QUADS: 4;                -- rasterizer transfers in one run
+  EPOCHS: 4;               -- the intake counts tile ends modulo 4
+  ENDS_OPEN: 3;            -- tile ends accepted and not yet taken by the engine
+  PREPARES: 2;             -- the engine's pending prepare and the intake's prepare register
 
   -- Set to true to give depth reads one shared parking place whose ready
   -- drops when it is full.
@@ -30,6 +33,10 @@
   -- the engine at once, dropping the fill.
   STORE_UNFILLED: false;
 
+  -- Set to true to let the end of an epoch with no prepare take its buffer in
+  -- the engine, and to let the next tile of that buffer wait for that end.
+  EMPTY_END_TAKES_BUFFER: false;
+
 type
   Tag: 0..SLOTS-1;
   Entry: 0..POOL+SLOTS-1;  -- early tests first, then one entry per late slot
@@ -37,19 +44,27 @@
   Sample: 0..1;
   Buffer: 0..1;
   Value: 0..1;
+  Epoch: 0..EPOCHS-1;
+  Count: 0..QUADS;         -- tile ends since the start, for the checks
   SampleMask: array [Sample] of boolean;
   Coverage: array [Pixel] of SampleMask;
   Word: array [Sample] of Value;
   Tile: array [Pixel] of Word;
 
   EntryState: enum { FREE, QUEUED, RESERVED, TESTED, ISSUED };
-  BufferState: enum { EMPTY, READY, ENDED, STORING };
+  BufferState: enum { EMPTY, READY, STORING };
   Fill: enum { NO_FILL, LOAD_FILL, CLEAR_FILL };
+
+  Prepare: record
+    tile: Count;            -- epoch of the prepared tile
+    kind: Fill;
+  end;
   ShaderState: enum { IDLE, RUNNING, TEST_SENT };
 
   Quad: record
     state: EntryState;
     late: boolean;
+    epoch: Count;
     buffer: Buffer;
     reserved: Coverage;     -- reservation coverage, its pixels are the overlap mask
     writes: Coverage;       -- coverage of the test
@@ -72,13 +87,13 @@
   older: array [Entry] of array [Entry] of boolean;
   lane: array [0..LANE-1] of Entry;
   lane_count: 0..LANE;
-  render: Buffer;
+  epoch: Count;                         -- tile ends accepted, its low bit is the render buffer
+  end_epoch: Count;                     -- tile ends taken by the engine
+  epoch_prepared: array [Epoch] of boolean;
+  prepares: array [0..PREPARES-1] of Prepare; -- not started, in acceptance order
+  prepare_count: 0..PREPARES;
   buffer_state: array [Buffer] of BufferState;
-  fill: array [Buffer] of Fill;         -- prepare waiting for the engine
-  prepare_kind: Fill;                   -- of the prepare since the last tile end
-  store_first: array [Buffer] of boolean; -- the tile rendered at the prepare is not stored yet
-  first_fill: Buffer;                   -- the older of two waiting prepares
-  early_end: array [Buffer] of boolean;  -- the tile ended before its load or clear
+  buffer_tile: array [Buffer] of Count; -- epoch of the tile that a buffer holds
   flag: array [Buffer] of array [Pixel] of boolean;
   store: array [Buffer] of Tile;
 
@@ -88,15 +103,17 @@
   -- RASTERIZER AND SHADER CORE
   next_tag: Tag;
   prepared: boolean;                    -- a prepare since the last tile end
-  has_tile: array [Buffer] of boolean;
+  prepare_kind: Fill;
+  has_tile: boolean;                    -- the render buffer holds a tile
   shader: array [Tag] of ShaderQuad;
 
   -- SEQUENTIAL REFERENCE
   sent: 0..QUADS;
   marked: boolean;                      -- a quad that writes 1 has been sent
-  ref: array [Buffer] of Tile;
+  ref: array [Count] of Tile;
   ref_l2: Tile;
-  load_expect: array [Buffer] of Tile;  -- a load still to come into a tile that has started
+  load_expect: array [Count] of Tile;   -- image that a load must read
+  unstored: array [Count] of boolean;   -- a tile whose store has not had its last B response
 
 -- HELPERS
 function slot_entry(t: Tag): Entry;
@@ -151,15 +168,38 @@
   end;
 end;
 
--- Entries of an ended buffer are still served on it.
-function buffer_usable(j: Entry): boolean;
+function render(): Buffer;
+begin
+  return epoch % 2;
+end;
+
+-- The port takes nothing while three tile ends wait for the engine, or while
+-- the intake holds a prepare that the engine has not taken.
+function port_open(): boolean;
 begin
-  return buffer_state[q[j].buffer] = READY | buffer_state[q[j].buffer] = ENDED;
+  return sent < QUADS & epoch - end_epoch < ENDS_OPEN & prepare_count < PREPARES;
 end;
 
-function holds_entries(b: Buffer): boolean;
+-- An epoch is ready when its buffer is ready and holds its tile: the epoch had
+-- a prepare, and the end of the previous epoch of that buffer has reached the
+-- engine, or that epoch held no tile. Entries of an ended epoch are still
+-- served on it.
+function epoch_ready(e: Count): boolean;
+var k: Epoch;
+var behind: Epoch;
 begin
-  return exists i: Entry do q[i].state != FREE & q[i].buffer = b end;
+  k := e % EPOCHS;
+  behind := (k + EPOCHS - end_epoch % EPOCHS) % EPOCHS;
+  if EMPTY_END_TAKES_BUFFER then
+    return buffer_state[e % 2] = READY & behind < 2;
+  end;
+  return buffer_state[e % 2] = READY & epoch_prepared[k] &
+         (behind < 2 | !epoch_prepared[(k + 2) % EPOCHS]);
+end;
+
+function holds_epoch(e: Count): boolean;
+begin
+  return exists i: Entry do q[i].state != FREE & q[i].epoch = e end;
 end;
 
 function storing(): boolean;
@@ -197,6 +237,23 @@
   end;
 end;
 
+-- A prepare leaves the queue when it starts, and the rest move up.
+procedure drop_prepare(e: Count);
+var i: 0..PREPARES;
+begin
+  i := 0;
+  while prepares[i].tile != e do
+    i := i + 1;
+  end;
+  for k: 0..PREPARES-2 do
+    if k >= i & k + 1 < prepare_count then
+      prepares[k] := prepares[k + 1];
+    end;
+  end;
+  undefine prepares[prepare_count - 1];
+  prepare_count := prepare_count - 1;
+end;
+
 -- Every word that the test writes back is read first, both banks of each
 -- covered pixel.
 procedure check_seen(j: Entry);
@@ -218,11 +275,11 @@
   lane_count := lane_count + 1;
 end;
 
-procedure check_tile(b: Buffer);
+procedure check_tile(b: Buffer; e: Count);
 begin
   for p: Pixel do
     for s: Sample do
-      assert seen(b, p, s) = ref[b][p][s] "data: tile differs from the API-order reference";
+      assert seen(b, p, s) = ref[e][p][s] "data: tile differs from the API-order reference";
     end;
   end;
 end;
@@ -241,30 +298,40 @@
   end;
   undefine lane;
   lane_count := 0;
-  render := 0;
+  epoch := 0;
+  end_epoch := 0;
+  for k: Epoch do
+    epoch_prepared[k] := k = 0;
+  end;
+  undefine prepares;
+  prepare_count := 0;
   for b: Buffer do
-    fill[b] := NO_FILL;
-    store_first[b] := false;
-    early_end[b] := false;
     for p: Pixel do
       flag[b][p] := true;
       for s: Sample do
-        ref[b][p][s] := CLEAR_VALUE;
         l2[p][s] := CLEAR_VALUE;
         ref_l2[p][s] := CLEAR_VALUE;
       end;
     end;
     undefine store[b];
   end;
-  undefine ref[1];
+  undefine ref;
+  for p: Pixel do
+    for s: Sample do
+      ref[0][p][s] := CLEAR_VALUE;
+    end;
+  end;
   buffer_state[0] := READY;
   buffer_state[1] := EMPTY;
-  has_tile[0] := true;
-  has_tile[1] := false;
+  undefine buffer_tile;
+  buffer_tile[0] := 0;
+  has_tile := true;
   prepared := false;
   prepare_kind := NO_FILL;
-  first_fill := 0;
   undefine load_expect;
+  for e: Count do
+    unstored[e] := e = 0;
+  end;
   next_tag := 0;
   sent := 0;
   marked := false;
@@ -279,7 +346,7 @@
 -- rewrites sample 1 with the value that it read.
 ruleset m0: boolean; m1: boolean; d: Value do
   rule "early test"
-    sent < QUADS & (m0 | m1) & has_tile[render] & (d = 1 -> !marked) &
+    port_open() & (m0 | m1) & has_tile & (d = 1 -> !marked) &
     queued_count() < QUEUE & exists j: 0..POOL-1 do q[j].state = FREE end
   ==>
   var j: Entry;
@@ -293,14 +360,15 @@
     marked := marked | d = 1;
     q[j].state := QUEUED;
     q[j].late := false;
-    q[j].buffer := render;
+    q[j].epoch := epoch;
+    q[j].buffer := render();
     q[j].reserved := coverage(m0, m1, 1);
     q[j].writes := q[j].reserved;
     q[j].depth := d;
     for p: Pixel do
       if pixel_of(q[j].reserved, p) then
-        q[j].expect[p] := ref[render][p];
-        ref[render][p][0] := d;
+        q[j].expect[p] := ref[epoch][p];
+        ref[epoch][p][0] := d;
       end;
     end;
   end;
@@ -314,7 +382,7 @@
 -- of some of the reserved pixels.
 ruleset m0: boolean; m1: boolean; w0: boolean; w1: boolean; d: Value; r: 0..2 do
   rule "late reservation"
-    sent < QUADS & (m0 | m1) & (w0 -> m0) & (w1 -> m1) & has_tile[render] &
+    port_open() & (m0 | m1) & (w0 -> m0) & (w1 -> m1) & has_tile &
     (!w0 & !w1 -> d = 0) & (d = 1 -> !marked) &
     q[slot_entry(next_tag)].state = FREE
   ==>
@@ -327,14 +395,15 @@
     allocate(j);
     q[j].state := RESERVED;
     q[j].late := true;
-    q[j].buffer := render;
+    q[j].epoch := epoch;
+    q[j].buffer := render();
     q[j].reserved := coverage(m0, m1, 2);
     for s: Sample do
       q[j].read_pending[s] := false;
     end;
     for p: Pixel do
       if pixel_of(q[j].reserved, p) then
-        q[j].expect[p] := ref[render][p];
+        q[j].expect[p] := ref[epoch][p];
       end;
     end;
     shader[next_tag].state := RUNNING;
@@ -342,7 +411,7 @@
     for p: Pixel do
       if pixel_of(shader[next_tag].writes, p) then
         for s: Sample do
-          ref[render][p][s] := d;
+          ref[epoch][p][s] := d;
         end;
       end;
     end;
@@ -356,70 +425,64 @@
 end;
 
 -- RASTERIZER: TILE PREPARE
--- It names the buffer that is not rendered, and one is sent per tile end. A
--- load must see the store of the tile that is rendered when it is accepted,
--- because that store writes the one image.
+-- It names the buffer that is not rendered, for the epoch after the tile end
+-- that follows, and one is sent per tile end. It goes to the engine at once,
+-- whatever ends still wait to reach the engine. A load must see the store of
+-- every tile before it in API order, that of the tile rendered when it is
+-- accepted included, because those stores write the one image.
 ruleset load: boolean do
   rule "tile prepare"
-    sent < QUADS & !prepared & fill[1 - render] = NO_FILL
+    port_open() & !prepared
   ==>
+  var e: Count;
   begin
     sent := sent + 1;
+    e := epoch + 1;
     prepared := true;
     prepare_kind := load ? LOAD_FILL : CLEAR_FILL;
-    fill[1 - render] := prepare_kind;
-    store_first[1 - render] := load & has_tile[render];
-    first_fill := fill[render] != NO_FILL ? render : 1 - render;
+    assert !epoch_prepared[e % EPOCHS] "ownership: prepare bit of an epoch whose end has not reached the engine";
+    epoch_prepared[e % EPOCHS] := true;
+    prepares[prepare_count].tile := e;
+    prepares[prepare_count].kind := prepare_kind;
+    prepare_count := prepare_count + 1;
+    unstored[e] := true;
+    if load then
+      load_expect[e] := ref_l2;
+    end;
   end;
 end;
 
 -- RASTERIZER: TILE END
--- The rasterizer sends it only once the previous tile of the other buffer has
--- been stored, so that each buffer holds one tile at a time. A tile may end
--- before its load or clear is done.
+-- It may follow the previous end at once, whatever the engine still does with
+-- the tiles before. With no prepare since the previous end, the new render
+-- buffer holds no tile and the rasterizer sends no test to it.
 rule "tile end"
-  sent < QUADS & !early_end[1 - render] &
-  (buffer_state[1 - render] = EMPTY | buffer_state[1 - render] = READY)
+  port_open()
 ==>
-var b: Buffer;
+var e: Count;
 begin
   sent := sent + 1;
-  b := 1 - render;
-  if has_tile[render] then
-    if buffer_state[render] = READY then
-      buffer_state[render] := ENDED;
-    elsif STORE_UNFILLED then
-      buffer_state[render] := ENDED;
-      fill[render] := NO_FILL;
-      store_first[render] := false;
-      undefine load_expect[render];
-    else
-      early_end[render] := true;
-    end;
-    ref_l2 := ref[render];
+  if has_tile then
+    ref_l2 := ref[epoch];
   end;
-  has_tile[render] := false;
-  has_tile[b] := prepared;
+  e := epoch + 1;
+  has_tile := prepared;
   if prepare_kind = CLEAR_FILL then
     for p: Pixel do
       for s: Sample do
-        ref[b][p][s] := CLEAR_VALUE;
+        ref[e][p][s] := CLEAR_VALUE;
       end;
     end;
   elsif prepare_kind = LOAD_FILL then
-    ref[b] := ref_l2;
-  else
-    undefine ref[b];
+    ref[e] := ref_l2;
+    load_expect[e] := ref_l2;
   end;
-  if prepared & fill[b] = NO_FILL then
-    check_tile(b);
-  end;
-  if prepared & fill[b] = LOAD_FILL then
-    load_expect[b] := ref_l2;
+  if prepared & buffer_state[e % 2] != EMPTY & buffer_tile[e % 2] = e then
+    check_tile(e % 2, e);
   end;
   prepared := false;
   prepare_kind := NO_FILL;
-  render := b;
+  epoch := e;
 end;
 
 -- SHADER CORE
@@ -471,7 +534,7 @@
   rule "issue early head"
     q[j].state = QUEUED &
     !(exists i: 0..POOL-1 do q[i].state = QUEUED & older[i][j] end) &
-    !blocked(j) & buffer_usable(j) & lane_count < LANE
+    !blocked(j) & epoch_ready(q[j].epoch) & lane_count < LANE
   ==>
   begin
     issue(j);
@@ -481,7 +544,7 @@
 ruleset t: Tag do
   rule "issue late test"
     q[slot_entry(t)].state = TESTED & !any_read(q[slot_entry(t)].read_pending) &
-    !blocked(slot_entry(t)) & buffer_usable(slot_entry(t)) & lane_count < LANE
+    !blocked(slot_entry(t)) & epoch_ready(q[slot_entry(t)].epoch) & lane_count < LANE
   ==>
   begin
     issue(slot_entry(t));
@@ -493,7 +556,7 @@
 ruleset t: Tag; s: Sample do
   rule "serve depth read"
     q[slot_entry(t)].state != FREE & q[slot_entry(t)].read_pending[s] &
-    !blocked(slot_entry(t)) & buffer_usable(slot_entry(t))
+    !blocked(slot_entry(t)) & epoch_ready(q[slot_entry(t)].epoch)
   ==>
   var j: Entry;
   var v: Value;
@@ -564,18 +627,41 @@
 -- TILE ENGINE
 -- One operation at a time. A store ends with its last B response, and until
 -- then a read of the image may find old or new words, so the image is
--- undefined meanwhile.
-ruleset b: Buffer do
-  rule "store ended buffer"
-    buffer_state[b] = ENDED & !holds_entries(b) & !storing()
-  ==>
-  begin
-    check_tile(b);
-    undefine ref[b];
+-- undefined meanwhile. The engine takes an offered tile end and a prepare that
+-- can start in either order, because the edge at which the intake offers an
+-- end is free.
+
+-- The intake offers the tile ends in order, each once every entry of its epoch
+-- has written back and, for an epoch with a prepare, once its buffer is ready,
+-- so that a tile that ends before its load or clear is filled first. The end
+-- of an epoch with no prepare is offered marked empty and changes nothing,
+-- because a prepare into that buffer may already have started.
+rule "take tile end"
+  end_epoch < epoch & !storing() & !holds_epoch(end_epoch) &
+  (epoch_prepared[end_epoch % EPOCHS] & !STORE_UNFILLED -> buffer_state[end_epoch % 2] = READY)
+==>
+var b: Buffer;
+var k: Epoch;
+begin
+  b := end_epoch % 2;
+  k := end_epoch % EPOCHS;
+  if epoch_prepared[k] & buffer_state[b] = EMPTY then
+    drop_prepare(end_epoch);
+    buffer_state[b] := READY;
+    buffer_tile[b] := end_epoch;
+  end;
+  if epoch_prepared[k] | EMPTY_END_TAKES_BUFFER & buffer_state[b] = READY then
+    assert buffer_tile[b] = end_epoch "order: store of a tile before its own end";
+    check_tile(b, end_epoch);
+    undefine ref[end_epoch];
     undefine l2;
     buffer_state[b] := STORING;
   end;
+  epoch_prepared[k] := false;
+  end_epoch := end_epoch + 1;
+end;
 
+ruleset b: Buffer do
   rule "store done"
     buffer_state[b] = STORING
   ==>
@@ -586,64 +672,62 @@
       end;
     end;
     buffer_state[b] := EMPTY;
-    store_first[1 - b] := false;
+    unstored[buffer_tile[b]] := false;
+    undefine buffer_tile[b];
     undefine store[b];
     for p: Pixel do
       flag[b][p] := true;
     end;
   end;
+end;
 
-  -- Prepares start in order, after a drained ended buffer. A load waits until
-  -- the other buffer is empty, that is ended and stored with its last B
-  -- response, or holding no tile.
+-- Prepares start in order, each once its buffer is empty. A load also waits
+-- until the other buffer is empty, that is ended and stored with its last B
+-- response, or holding no tile.
+ruleset i: 0..PREPARES-1 do
   rule "fill"
-    fill[b] != NO_FILL & buffer_state[b] = EMPTY & !storing() &
-    (fill[1 - b] != NO_FILL -> first_fill = b | PREPARES_ANY_ORDER) &
-    !(exists e: Buffer do buffer_state[e] = ENDED & !holds_entries(e) end) &
-    (fill[b] = LOAD_FILL & !LOAD_AHEAD -> buffer_state[1 - b] = EMPTY)
-  ==>
-  begin
-    assert !(fill[b] = LOAD_FILL & store_first[b]) "order: load starts before the store of the tile rendered at its prepare";
-    if fill[b] = LOAD_FILL then
+    i < prepare_count & (i = 0 | PREPARES_ANY_ORDER) &
+    buffer_state[prepares[i].tile % 2] = EMPTY & !storing() &
+    (prepares[i].kind = LOAD_FILL & !LOAD_AHEAD -> buffer_state[1 - prepares[i].tile % 2] = EMPTY)
+  ==>
+  var e: Count;
+  var b: Buffer;
+  begin
+    e := prepares[i].tile;
+    b := e % 2;
+    if prepares[i].kind = LOAD_FILL then
+      for k: Count do
+        if k < e then
+          assert !unstored[k] "order: load starts before the store of a tile before it in API order";
+        end;
+      end;
       for p: Pixel do
         for s: Sample do
           assert !isundefined(l2[p][s]) "data: load reads the image while its store is open";
+          assert l2[p][s] = load_expect[e][p][s] "data: load differs from the image stored before it in API order";
         end;
         flag[b][p] := false;
       end;
       store[b] := l2;
+      undefine load_expect[e];
     else
       for p: Pixel do
         flag[b][p] := true;
       end;
       undefine store[b];
     end;
-    if !isundefined(load_expect[b][0][0]) then
-      for p: Pixel do
-        for s: Sample do
-          assert store[b][p][s] = load_expect[b][p][s] "data: load differs from the image stored before it in API order";
-        end;
-      end;
-      undefine load_expect[b];
-    end;
-    fill[b] := NO_FILL;
-    if early_end[b] then
-      early_end[b] := false;
-      buffer_state[b] := ENDED;
-    else
-      buffer_state[b] := READY;
-    end;
+    buffer_state[b] := READY;
+    buffer_tile[b] := e;
+    drop_prepare(e);
   end;
 end;
 
 -- END OF RUN
 -- A load may still wait for the end of the tile that is being rendered.
 rule "idle"
-  sent = QUADS & forall j: Entry do q[j].state = FREE end &
-  forall b: Buffer do
-    buffer_state[b] != ENDED & buffer_state[b] != STORING & !early_end[b] &
-    (fill[b] != NO_FILL -> b != render & fill[b] = LOAD_FILL & buffer_state[render] != EMPTY)
-  end
+  sent = QUADS & forall j: Entry do q[j].state = FREE end & end_epoch = epoch & !storing() &
+  (prepare_count > 0 -> prepare_count = 1 & prepares[0].tile = epoch + 1 &
+                        prepares[0].kind = LOAD_FILL & buffer_state[render()] != EMPTY)
 ==>
 begin
 end;
--- a/model/intake_pipeline.m
+++ b/model/intake_pipeline.m
@@ -7,6 +7,7 @@
   YOUNGER_LOSSES: 1;       -- issue slots a free early head may lose to younger late results
   HEAD_LOSSES: 3;          -- issue slots a free early head may lose in all
   DRAIN_BOUND: 48;         -- cycles to drain while the rasterizer and shader core send nothing
+  PORT_BOUND: 2;           -- cycles the port may refuse while nothing ahead waits on a hazard
 
   -- Issued tests in the check table: the issue register and the stage after it,
   -- so an early test stops blocking from the check in cycle n+2. Set to 1 to
@@ -25,6 +26,11 @@
   -- that a second read of a reservation replaces the first.
   ONE_READ_FIELD: false;
 
+  -- Set to true to hold the ready register low while the slot of the next
+  -- tag is open, and while it is high also the slot of the tag after it, in
+  -- place of letting a reservation wait for its slot in the input register.
+  OPEN_SLOT_STOPS_PORT: false;
+
 type
   Tag: 0..SLOTS-1;
   Entry: 0..QUEUE+SLOTS-1;  -- early queue first, then one entry per late slot
@@ -117,6 +123,7 @@
   -- UNIT
   slot_cycle: boolean;            -- issue register valid, read edge at its end
   rast_in: RastInput;
+  late_wait: boolean;             -- a reservation in the input register waits for its slot
   late_in: ShaderInput;
   zread_in: ShaderInput;
   rast_ready: boolean;
@@ -143,6 +150,8 @@
 
   -- ENVIRONMENT AND CHECKS
   shader: array [Tag] of ShaderQuad;
+  shader_next: ShaderQuad;        -- a reservation whose tag the shader core still holds
+  shader_next_tag: Tag;
   sent: 0..QUADS;
   marked: boolean;                -- a quad that writes 1 has been sent
   ref: PixelValues;
@@ -151,6 +160,7 @@
   younger_losses: 0..YOUNGER_LOSSES;
   head_losses: 0..HEAD_LOSSES;
   drain_wait: 0..DRAIN_BOUND;
+  port_wait: 0..PORT_BOUND;
 
 -- HELPERS
 function slot_entry(t: Tag): Entry;
@@ -318,7 +328,9 @@
 
 -- The shader core may send for a tag whose reservation the rasterizer sends in
 -- the same cycle, so both reach the slot at one edge. It sends its reads, one
--- per sample, before the late test.
+-- per sample, sample 0 first, before the late test. A reservation sent while
+-- the shader core still holds its tag is used only after the late pass mask of
+-- that tag.
 function shader_may(rc: RastChoice; sc: ShaderChoice): boolean;
 var t: Tag;
 var s: Sample;
@@ -326,14 +338,14 @@
   if sc = 0 then return true; end;
   t := shader_tag(sc);
   s := shader_sample(sc);
-  if rast_kind(rc) = LATE & pin_tag() = t then
+  if rast_kind(rc) = LATE & pin_tag() = t & shader[t].state = IDLE then
     if sc <= 4 then
-      return rast_read(rc, s);
+      return rast_read(rc, s) & s = 0;
     end;
     return !rast_read(rc, 0) & !rast_read(rc, 1);
   end;
   if sc <= 4 then
-    return shader[t].state = RUNNING & shader[t].to_read[s];
+    return shader[t].state = RUNNING & shader[t].to_read[s] & (s = 1 -> !shader[t].to_read[0]);
   end;
   return shader[t].state = RUNNING & !any_sample(shader[t].to_read);
 end;
@@ -369,6 +381,7 @@
   slot_cycle := false;
   undefine rast_in;
   rast_in.choice := 0;
+  late_wait := false;
   undefine late_in;
   late_in.valid := false;
   undefine zread_in;
@@ -417,6 +430,9 @@
     undefine shader[t];
     shader[t].state := IDLE;
   end;
+  undefine shader_next;
+  shader_next.state := IDLE;
+  undefine shader_next_tag;
   sent := 0;
   marked := false;
   for p: Pixel do
@@ -427,6 +443,7 @@
   younger_losses := 0;
   head_losses := 0;
   drain_wait := 0;
+  port_wait := 0;
 end;
 
 -- ONE CLOCK EDGE
@@ -437,6 +454,8 @@
   rule "clock"
     (rc != 0 -> rast_ready & sent < QUADS & (rast_depth(rc) = 1 -> !marked) & (sent = 0 -> canonical(rc))) &
     (rast_kind(rc) = LATE & rast_depth(rc) = 1 -> rast_write(rc, 0) | rast_write(rc, 1)) &
+    (rast_kind(rc) = LATE & shader[pin_tag()].state != IDLE ->
+       !rast_read(rc, 0) & rast_pixel(rc, 0) & rast_pixel(rc, 1)) &
     shader_may(rc, sc)
   ==>
   var take_early: boolean;
@@ -474,17 +493,41 @@
   var count_next: 0..QUEUE;
   var tag_next: Tag;
   var ready_next: boolean;
+  var late_blocked_next: boolean;
+  var held: EntryMask;
+  var hazard: boolean;
+  var quad: ShaderQuad;
   var late_entry: Entry;
   var v: Value;
   var t: Tag;
   var st: Tag;
   begin
     take_early := rast_kind(rast_in.choice) = EARLY;
-    take_late := rast_kind(rast_in.choice) = LATE;
+    take_late := rast_kind(rast_in.choice) = LATE & !late_wait;
     for i: Entry do
       valid_now[i] := entry_valid(i);
     end;
 
+    -- PORT WAIT
+    -- The port may refuse while a reservation waits for its slot, or while the
+    -- early queue holds a test that waits on an older entry of its pixels. Open
+    -- slots of other tags must not stop it for longer than the issue rate does.
+    hazard := false;
+    for i: QueueIndex do
+      if early[i].valid then
+        for k: Entry do
+          held[k] := valid_now[k] & older[i][k];
+        end;
+        hazard := hazard | blocked(held, early[i].pixels);
+      end;
+    end;
+    if !rast_ready & !late_wait & !hazard then
+      assert port_wait < PORT_BOUND "deadlock: rasterizer port refuses with nothing ahead of it on a hazard";
+      port_wait := port_wait + 1;
+    else
+      port_wait := 0;
+    end;
+
     pick_next := !early_known | !early[early_head].valid |
                  candidate.valid & older[early_head][slot_entry(candidate.tag)];
 
@@ -658,6 +701,12 @@
         assert !any_sample(shader[t].waiting) "order: late pass mask before every depth read of its reservation returned";
         undefine shader[t];
         shader[t].state := IDLE;
+        if shader_next.state != IDLE & shader_next_tag = t then
+          shader[t] := shader_next;
+          undefine shader_next;
+          shader_next.state := IDLE;
+          undefine shader_next_tag;
+        end;
       else
         assert writeback.serial = next_pass "order: early pass mask out of acceptance order";
         next_pass := next_pass + 1;
@@ -743,6 +792,10 @@
     -- A read that arrives sets its sample's pending flag, which wins over the
     -- issue of a read of the same slot in that cycle.
     for s: Tag do
+      if (late_in.valid & late_in.tag = s | zread_in.valid & zread_in.tag = s) &
+         !(slot[s].open | take_late & late_tag = s) then
+        error "ownership: late test or depth read of a slot that is not open";
+      end;
       if late_in.valid & late_in.tag = s & (slot[s].open | take_late & late_tag = s) then
         slot[s].arrived := true;
         slot[s].writes := shader[s].writes;
@@ -846,12 +899,23 @@
     end;
     count_next := queued_count();
     tag_next := late_tag;
-    ready_next := (count_next = 0 | count_next = 1 & !rast_ready) &
-                  !open_next[tag_next] & (!rast_ready | !open_next[(tag_next + 1) % SLOTS]);
+    late_blocked_next := !OPEN_SLOT_STOPS_PORT & (rast_kind(rc) = LATE | late_wait) & open_next[tag_next];
+    if OPEN_SLOT_STOPS_PORT then
+      ready_next := (count_next = 0 | count_next = 1 & !rast_ready) &
+                    !open_next[tag_next] & (!rast_ready | !open_next[(tag_next + 1) % SLOTS]);
+    else
+      ready_next := (count_next = 0 | count_next = 1 & !rast_ready) & !late_blocked_next;
+    end;
 
     -- TRANSFERS OF THIS CYCLE INTO THE INPUT REGISTERS
-    undefine rast_in;
-    rast_in.choice := rc;
+    -- A reservation that waits for its slot keeps the input register.
+    if late_wait then
+      assert rc = 0 "ownership: transfer taken while a reservation waits in the input register";
+    else
+      undefine rast_in;
+      rast_in.choice := rc;
+    end;
+    late_wait := late_blocked_next;
     if rast_kind(rc) != NONE then
       sent := sent + 1;
       if rast_depth(rc) = 1 then
@@ -869,22 +933,28 @@
       end;
     elsif rast_kind(rc) = LATE then
       t := late_tag;
-      assert shader[t].state = IDLE "ownership: tag reused while the shader core still holds it";
       for p: Pixel do
         if rast_pixel(rc, p) then
           rast_in.expect[p] := ref[p];
         end;
-        shader[t].writes[p] := rast_write(rc, p);
+        quad.writes[p] := rast_write(rc, p);
         if rast_write(rc, p) then
           ref[p] := rast_depth(rc);
         end;
       end;
-      shader[t].state := RUNNING;
+      quad.state := RUNNING;
       for s: Sample do
-        shader[t].to_read[s] := rast_read(rc, s);
-        shader[t].waiting[s] := false;
+        quad.to_read[s] := rast_read(rc, s);
+        quad.waiting[s] := false;
+      end;
+      quad.depth := rast_depth(rc);
+      if shader[t].state = IDLE then
+        shader[t] := quad;
+      else
+        assert !OPEN_SLOT_STOPS_PORT & shader_next.state = IDLE "ownership: tag reused while the shader core still holds it";
+        shader_next := quad;
+        shader_next_tag := t;
       end;
-      shader[t].depth := rast_depth(rc);
     end;
     rast_ready := ready_next;
 
