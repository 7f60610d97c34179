-- SIZES
const
  SLOTS: 2;                -- late slots, tag modulo SLOTS
  QUEUE: 2;                -- early queue
  LANE: 2;                 -- tests between issue and write-back
  POOL: 2;                 -- early tests in flight, queued or issued
  CLEAR_VALUE: 0;
  QUADS: 4;                -- rasterizer transfers in one run

  -- Set to true to give depth reads one shared parking place whose ready
  -- drops when it is full.
  SHARED_PARKING: false;

  -- Set to true to keep one pending flag and one sample field per slot, so
  -- that a second read of a reservation replaces the first.
  ONE_READ_FIELD: false;

  -- Set to true to write back only the covered samples of a pixel, and not
  -- both banks of every covered pixel.
  COVERED_SAMPLES_ONLY: false;

  -- Set to true to start a load as soon as its buffer is free, ahead of the
  -- store of the tile that is being rendered.
  LOAD_AHEAD: false;

  -- Set to true to let the engine start two waiting prepares in either order.
  PREPARES_ANY_ORDER: false;

  -- Set to true to hand a tile that ends before its load or clear has run to
  -- the engine at once, dropping the fill.
  STORE_UNFILLED: false;

type
  Tag: 0..SLOTS-1;
  Entry: 0..POOL+SLOTS-1;  -- early tests first, then one entry per late slot
  Pixel: 0..1;
  Sample: 0..1;
  Buffer: 0..1;
  Value: 0..1;
  SampleMask: array [Sample] of boolean;
  Coverage: array [Pixel] of SampleMask;
  Word: array [Sample] of Value;
  Tile: array [Pixel] of Word;

  EntryState: enum { FREE, QUEUED, RESERVED, TESTED, ISSUED };
  BufferState: enum { EMPTY, READY, ENDED, STORING };
  Fill: enum { NO_FILL, LOAD_FILL, CLEAR_FILL };
  ShaderState: enum { IDLE, RUNNING, TEST_SENT };

  Quad: record
    state: EntryState;
    late: boolean;
    buffer: Buffer;
    reserved: Coverage;     -- reservation coverage, its pixels are the overlap mask
    writes: Coverage;       -- coverage of the test
    depth: Value;
    expect: Tile;           -- reference just before this quad, on its pixels
    read_pending: SampleMask;
  end;

  ShaderQuad: record
    state: ShaderState;
    to_read: SampleMask;    -- depth reads still to send
    waiting: SampleMask;    -- depth reads sent and not returned
    writes: Coverage;       -- late coverage, chosen at reservation
    depth: Value;
  end;

var
  -- UNIT
  q: array [Entry] of Quad;
  older: array [Entry] of array [Entry] of boolean;
  lane: array [0..LANE-1] of Entry;
  lane_count: 0..LANE;
  render: Buffer;
  buffer_state: array [Buffer] of BufferState;
  fill: array [Buffer] of Fill;         -- prepare waiting for the engine
  prepare_kind: Fill;                   -- of the prepare since the last tile end
  store_first: array [Buffer] of boolean; -- the tile rendered at the prepare is not stored yet
  first_fill: Buffer;                   -- the older of two waiting prepares
  early_end: array [Buffer] of boolean;  -- the tile ended before its load or clear
  flag: array [Buffer] of array [Pixel] of boolean;
  store: array [Buffer] of Tile;

  -- L2, ONE TILE IMAGE
  l2: Tile;

  -- RASTERIZER AND SHADER CORE
  next_tag: Tag;
  prepared: boolean;                    -- a prepare since the last tile end
  has_tile: array [Buffer] of boolean;
  shader: array [Tag] of ShaderQuad;

  -- SEQUENTIAL REFERENCE
  sent: 0..QUADS;
  marked: boolean;                      -- a quad that writes 1 has been sent
  ref: array [Buffer] of Tile;
  ref_l2: Tile;
  load_expect: array [Buffer] of Tile;  -- a load still to come into a tile that has started

-- HELPERS
function slot_entry(t: Tag): Entry;
begin
  return POOL + t;
end;

-- Pixels m0 and m1, each covered at its first n samples.
function coverage(m0: boolean; m1: boolean; n: 1..2): Coverage;
var c: Coverage;
begin
  for s: Sample do
    c[0][s] := m0 & s < n;
    c[1][s] := m1 & s < n;
  end;
  return c;
end;

function pixel_of(c: Coverage; p: Pixel): boolean;
begin
  return exists s: Sample do c[p][s] end;
end;

function any_read(m: SampleMask): boolean;
begin
  return exists s: Sample do m[s] end;
end;

-- A flagged pixel reads as the clear value. The words of a pixel whose flag
-- has been cleared are undefined until written, so a word left from the
-- previous tile cannot be seen without an error.
function seen(b: Buffer; p: Pixel; s: Sample): Value;
begin
  if flag[b][p] then
    return CLEAR_VALUE;
  end;
  assert !isundefined(store[b][p][s]) "data: a word of the previous tile is visible";
  return store[b][p][s];
end;

-- Clear flags play no part.
function overlaps(i: Entry; j: Entry): boolean;
begin
  return q[i].buffer = q[j].buffer &
         exists p: Pixel do pixel_of(q[i].reserved, p) & pixel_of(q[j].reserved, p) end;
end;

function blocked(j: Entry): boolean;
begin
  return exists i: Entry do
    q[i].state != FREE & older[i][j] & overlaps(i, j)
  end;
end;

-- Entries of an ended buffer are still served on it.
function buffer_usable(j: Entry): boolean;
begin
  return buffer_state[q[j].buffer] = READY | buffer_state[q[j].buffer] = ENDED;
end;

function holds_entries(b: Buffer): boolean;
begin
  return exists i: Entry do q[i].state != FREE & q[i].buffer = b end;
end;

function storing(): boolean;
begin
  return exists b: Buffer do buffer_state[b] = STORING end;
end;

function queued_count(): 0..POOL;
var n: 0..POOL;
begin
  n := 0;
  for i: Entry do
    if q[i].state = QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure allocate(j: Entry);
begin
  for i: Entry do
    older[i][j] := q[i].state != FREE;
    older[j][i] := false;
  end;
end;

procedure release(j: Entry);
begin
  undefine q[j];
  q[j].state := FREE;
  for i: Entry do
    older[i][j] := false;
    older[j][i] := false;
  end;
end;

-- Every word that the test writes back is read first, both banks of each
-- covered pixel.
procedure check_seen(j: Entry);
begin
  for p: Pixel do
    if pixel_of(q[j].writes, p) then
      for s: Sample do
        assert seen(q[j].buffer, p, s) = q[j].expect[p][s] "data: stored value differs from the API-order reference";
      end;
    end;
  end;
end;

procedure issue(j: Entry);
begin
  check_seen(j);
  q[j].state := ISSUED;
  lane[lane_count] := j;
  lane_count := lane_count + 1;
end;

procedure check_tile(b: Buffer);
begin
  for p: Pixel do
    for s: Sample do
      assert seen(b, p, s) = ref[b][p][s] "data: tile differs from the API-order reference";
    end;
  end;
end;

-- RESET
-- Buffer 0 renders a cleared tile and buffer 1 holds no tile. A loaded tile
-- is reached through a prepare with load.
startstate "reset"
begin
  for j: Entry do
    undefine q[j];
    q[j].state := FREE;
    for i: Entry do
      older[i][j] := false;
    end;
  end;
  undefine lane;
  lane_count := 0;
  render := 0;
  for b: Buffer do
    fill[b] := NO_FILL;
    store_first[b] := false;
    early_end[b] := false;
    for p: Pixel do
      flag[b][p] := true;
      for s: Sample do
        ref[b][p][s] := CLEAR_VALUE;
        l2[p][s] := CLEAR_VALUE;
        ref_l2[p][s] := CLEAR_VALUE;
      end;
    end;
    undefine store[b];
  end;
  undefine ref[1];
  buffer_state[0] := READY;
  buffer_state[1] := EMPTY;
  has_tile[0] := true;
  has_tile[1] := false;
  prepared := false;
  prepare_kind := NO_FILL;
  first_fill := 0;
  undefine load_expect;
  next_tag := 0;
  sent := 0;
  marked := false;
  for t: Tag do
    undefine shader[t];
    shader[t].state := IDLE;
  end;
end;

-- RASTERIZER: EARLY TEST
-- An early test covers sample 0 of each of its pixels, so its write-back also
-- rewrites sample 1 with the value that it read.
ruleset m0: boolean; m1: boolean; d: Value do
  rule "early test"
    sent < QUADS & (m0 | m1) & has_tile[render] & (d = 1 -> !marked) &
    queued_count() < QUEUE & exists j: 0..POOL-1 do q[j].state = FREE end
  ==>
  var j: Entry;
  begin
    j := 0;
    while q[j].state != FREE do
      j := j + 1;
    end;
    allocate(j);
    sent := sent + 1;
    marked := marked | d = 1;
    q[j].state := QUEUED;
    q[j].late := false;
    q[j].buffer := render;
    q[j].reserved := coverage(m0, m1, 1);
    q[j].writes := q[j].reserved;
    q[j].depth := d;
    for p: Pixel do
      if pixel_of(q[j].reserved, p) then
        q[j].expect[p] := ref[render][p];
        ref[render][p][0] := d;
      end;
    end;
  end;
end;

-- RASTERIZER: LATE RESERVATION
-- The reservation covers both samples of its pixels. The late coverage and
-- depth that the shader will return, and the samples it will read (none,
-- sample 1, or both), are chosen here, which keeps the reference in API
-- order. No unit decision depends on them. The late test covers both samples
-- of some of the reserved pixels.
ruleset m0: boolean; m1: boolean; w0: boolean; w1: boolean; d: Value; r: 0..2 do
  rule "late reservation"
    sent < QUADS & (m0 | m1) & (w0 -> m0) & (w1 -> m1) & has_tile[render] &
    (!w0 & !w1 -> d = 0) & (d = 1 -> !marked) &
    q[slot_entry(next_tag)].state = FREE
  ==>
  var j: Entry;
  begin
    j := slot_entry(next_tag);
    assert shader[next_tag].state = IDLE "ownership: tag reused while the shader core still holds it";
    sent := sent + 1;
    marked := marked | d = 1;
    allocate(j);
    q[j].state := RESERVED;
    q[j].late := true;
    q[j].buffer := render;
    q[j].reserved := coverage(m0, m1, 2);
    for s: Sample do
      q[j].read_pending[s] := false;
    end;
    for p: Pixel do
      if pixel_of(q[j].reserved, p) then
        q[j].expect[p] := ref[render][p];
      end;
    end;
    shader[next_tag].state := RUNNING;
    shader[next_tag].writes := coverage(w0, w1, 2);
    for p: Pixel do
      if pixel_of(shader[next_tag].writes, p) then
        for s: Sample do
          ref[render][p][s] := d;
        end;
      end;
    end;
    for s: Sample do
      shader[next_tag].to_read[s] := r = 1 & s = 1 | r = 2;
      shader[next_tag].waiting[s] := false;
    end;
    shader[next_tag].depth := d;
    next_tag := (next_tag + 1) % SLOTS;
  end;
end;

-- RASTERIZER: TILE PREPARE
-- It names the buffer that is not rendered, and one is sent per tile end. A
-- load must see the store of the tile that is rendered when it is accepted,
-- because that store writes the one image.
ruleset load: boolean do
  rule "tile prepare"
    sent < QUADS & !prepared & fill[1 - render] = NO_FILL
  ==>
  begin
    sent := sent + 1;
    prepared := true;
    prepare_kind := load ? LOAD_FILL : CLEAR_FILL;
    fill[1 - render] := prepare_kind;
    store_first[1 - render] := load & has_tile[render];
    first_fill := fill[render] != NO_FILL ? render : 1 - render;
  end;
end;

-- RASTERIZER: TILE END
-- The rasterizer sends it only once the previous tile of the other buffer has
-- been stored, so that each buffer holds one tile at a time. A tile may end
-- before its load or clear is done.
rule "tile end"
  sent < QUADS & !early_end[1 - render] &
  (buffer_state[1 - render] = EMPTY | buffer_state[1 - render] = READY)
==>
var b: Buffer;
begin
  sent := sent + 1;
  b := 1 - render;
  if has_tile[render] then
    if buffer_state[render] = READY then
      buffer_state[render] := ENDED;
    elsif STORE_UNFILLED then
      buffer_state[render] := ENDED;
      fill[render] := NO_FILL;
      store_first[render] := false;
      undefine load_expect[render];
    else
      early_end[render] := true;
    end;
    ref_l2 := ref[render];
  end;
  has_tile[render] := false;
  has_tile[b] := prepared;
  if prepare_kind = CLEAR_FILL then
    for p: Pixel do
      for s: Sample do
        ref[b][p][s] := CLEAR_VALUE;
      end;
    end;
  elsif prepare_kind = LOAD_FILL then
    ref[b] := ref_l2;
  else
    undefine ref[b];
  end;
  if prepared & fill[b] = NO_FILL then
    check_tile(b);
  end;
  if prepared & fill[b] = LOAD_FILL then
    load_expect[b] := ref_l2;
  end;
  prepared := false;
  prepare_kind := NO_FILL;
  render := b;
end;

-- SHADER CORE
ruleset t: Tag; s: Sample do
  rule "depth read"
    shader[t].state = RUNNING & shader[t].to_read[s] &
    !(SHARED_PARKING & exists u: Tag do
        q[slot_entry(u)].state != FREE & any_read(q[slot_entry(u)].read_pending) end)
  ==>
  var j: Entry;
  begin
    j := slot_entry(t);
    if q[j].state != RESERVED | q[j].read_pending[s] then
      error "ownership: depth read of a slot that is not open for it";
    end;
    if ONE_READ_FIELD then
      for u: Sample do
        q[j].read_pending[u] := false;
      end;
    end;
    q[j].read_pending[s] := true;
    shader[t].to_read[s] := false;
    shader[t].waiting[s] := true;
  end;
end;

ruleset t: Tag do
  rule "late test"
    shader[t].state = RUNNING & !any_read(shader[t].to_read)
  ==>
  var j: Entry;
  begin
    j := slot_entry(t);
    if q[j].state != RESERVED then
      error "ownership: late test for a slot that is not reserved";
    end;
    q[j].state := TESTED;
    q[j].writes := shader[t].writes;
    q[j].depth := shader[t].depth;
    undefine shader[t].writes;
    undefine shader[t].depth;
    undefine shader[t].to_read;
    shader[t].state := TEST_SENT;
  end;
end;

-- UNIT: ISSUE AND DEPTH READ
ruleset j: 0..POOL-1 do
  rule "issue early head"
    q[j].state = QUEUED &
    !(exists i: 0..POOL-1 do q[i].state = QUEUED & older[i][j] end) &
    !blocked(j) & buffer_usable(j) & lane_count < LANE
  ==>
  begin
    issue(j);
  end;
end;

ruleset t: Tag do
  rule "issue late test"
    q[slot_entry(t)].state = TESTED & !any_read(q[slot_entry(t)].read_pending) &
    !blocked(slot_entry(t)) & buffer_usable(slot_entry(t)) & lane_count < LANE
  ==>
  begin
    issue(slot_entry(t));
  end;
end;

-- The return carries the tag and the sample, and all four pixels at that
-- sample. Only the reservation's pixels are ordered.
ruleset t: Tag; s: Sample do
  rule "serve depth read"
    q[slot_entry(t)].state != FREE & q[slot_entry(t)].read_pending[s] &
    !blocked(slot_entry(t)) & buffer_usable(slot_entry(t))
  ==>
  var j: Entry;
  var v: Value;
  begin
    j := slot_entry(t);
    for p: Pixel do
      v := seen(q[j].buffer, p, s);
      if pixel_of(q[j].reserved, p) then
        assert v = q[j].expect[p][s] "data: depth read differs from the value before its late test";
      end;
    end;
    q[j].read_pending[s] := false;
    if shader[t].state = IDLE | !shader[t].waiting[s] then
      error "order: depth-read return that the shader core does not expect";
    end;
    shader[t].waiting[s] := false;
  end;
end;

-- UNIT: WRITE-BACK IN ISSUE ORDER
-- A covered pixel is written in both banks, with the new depth in its covered
-- samples and the value read at issue in the others. The read was checked
-- against the reference, so the reference stands for it here.
rule "write-back"
  lane_count > 0
==>
var j: Entry;
var b: Buffer;
var t: Tag;
begin
  j := lane[0];
  b := q[j].buffer;
  for p: Pixel do
    if pixel_of(q[j].writes, p) then
      for s: Sample do
        if q[j].writes[p][s] then
          store[b][p][s] := q[j].depth;
        elsif !COVERED_SAMPLES_ONLY then
          store[b][p][s] := q[j].expect[p][s];
        end;
      end;
      flag[b][p] := false;
    end;
  end;

  if q[j].late then
    t := j - POOL;
    if shader[t].state != TEST_SENT then
      error "order: late pass mask that the shader core does not expect";
    end;
    assert !any_read(shader[t].waiting) "order: late pass mask before every depth read of its reservation returned";
    undefine shader[t];
    shader[t].state := IDLE;
  else
    assert !(exists i: 0..POOL-1 do q[i].state != FREE & older[i][j] end) "order: early pass mask out of acceptance order";
  end;

  release(j);
  for k: 0..LANE-2 do
    if k + 1 < lane_count then
      lane[k] := lane[k + 1];
    end;
  end;
  undefine lane[lane_count - 1];
  lane_count := lane_count - 1;
end;

-- TILE ENGINE
-- One operation at a time. A store ends with its last B response, and until
-- then a read of the image may find old or new words, so the image is
-- undefined meanwhile.
ruleset b: Buffer do
  rule "store ended buffer"
    buffer_state[b] = ENDED & !holds_entries(b) & !storing()
  ==>
  begin
    check_tile(b);
    undefine ref[b];
    undefine l2;
    buffer_state[b] := STORING;
  end;

  rule "store done"
    buffer_state[b] = STORING
  ==>
  begin
    for p: Pixel do
      for s: Sample do
        l2[p][s] := seen(b, p, s);
      end;
    end;
    buffer_state[b] := EMPTY;
    store_first[1 - b] := false;
    undefine store[b];
    for p: Pixel do
      flag[b][p] := true;
    end;
  end;

  -- Prepares start in order, after a drained ended buffer. A load waits until
  -- the other buffer is empty, that is ended and stored with its last B
  -- response, or holding no tile.
  rule "fill"
    fill[b] != NO_FILL & buffer_state[b] = EMPTY & !storing() &
    (fill[1 - b] != NO_FILL -> first_fill = b | PREPARES_ANY_ORDER) &
    !(exists e: Buffer do buffer_state[e] = ENDED & !holds_entries(e) end) &
    (fill[b] = LOAD_FILL & !LOAD_AHEAD -> buffer_state[1 - b] = EMPTY)
  ==>
  begin
    assert !(fill[b] = LOAD_FILL & store_first[b]) "order: load starts before the store of the tile rendered at its prepare";
    if fill[b] = LOAD_FILL then
      for p: Pixel do
        for s: Sample do
          assert !isundefined(l2[p][s]) "data: load reads the image while its store is open";
        end;
        flag[b][p] := false;
      end;
      store[b] := l2;
    else
      for p: Pixel do
        flag[b][p] := true;
      end;
      undefine store[b];
    end;
    if !isundefined(load_expect[b][0][0]) then
      for p: Pixel do
        for s: Sample do
          assert store[b][p][s] = load_expect[b][p][s] "data: load differs from the image stored before it in API order";
        end;
      end;
      undefine load_expect[b];
    end;
    fill[b] := NO_FILL;
    if early_end[b] then
      early_end[b] := false;
      buffer_state[b] := ENDED;
    else
      buffer_state[b] := READY;
    end;
  end;
end;

-- END OF RUN
-- A load may still wait for the end of the tile that is being rendered.
rule "idle"
  sent = QUADS & forall j: Entry do q[j].state = FREE end &
  forall b: Buffer do
    buffer_state[b] != ENDED & buffer_state[b] != STORING & !early_end[b] &
    (fill[b] != NO_FILL -> b != render & fill[b] = LOAD_FILL & buffer_state[render] != EMPTY)
  end
==>
begin
end;

-- OWNERSHIP
invariant "ownership: a late slot and its shader quad agree"
  forall t: Tag do
    (q[slot_entry(t)].state = FREE) = (shader[t].state = IDLE)
  end;

invariant "ownership: pending read only in an open slot before its test issues"
  forall t: Tag do
    q[slot_entry(t)].state != FREE & any_read(q[slot_entry(t)].read_pending) ->
      (q[slot_entry(t)].state = RESERVED | q[slot_entry(t)].state = TESTED)
  end;

invariant "ownership: a pending read is one the shader core waits for"
  forall t: Tag do
    q[slot_entry(t)].state != FREE -> forall s: Sample do
      q[slot_entry(t)].read_pending[s] -> shader[t].waiting[s]
    end
  end;
