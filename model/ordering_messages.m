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

type
  Tag: 0..SLOTS-1;
  Entry: 0..POOL+SLOTS-1;  -- early tests first, then one entry per late slot
  Pixel: 0..1;
  Buffer: 0..1;
  Value: 0..1;
  PixelMask: array [Pixel] of boolean;
  PixelValues: array [Pixel] of Value;

  EntryState: enum { FREE, QUEUED, RESERVED, TESTED, ISSUED };
  BufferState: enum { READY, DRAINING, ENGINE };
  ShaderState: enum { IDLE, RUNNING, READING, READ_SENT_TEST, TEST_SENT };

  Quad: record
    state: EntryState;
    late: boolean;
    buffer: Buffer;
    pixels: PixelMask;      -- pixels seen by the ordering check
    writes: PixelMask;      -- pixels the test writes
    depth: Value;
    expect: PixelValues;    -- reference values just before this quad
    read_pending: boolean;  -- late slots
    flagged: boolean;       -- read while the clear flag was set
  end;

  ShaderQuad: record
    state: ShaderState;
    must_read: boolean;
    writes: PixelMask;      -- late coverage, chosen at reservation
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
  flag: array [Buffer] of boolean;
  store: array [Buffer] of PixelValues;

  -- RASTERIZER AND SHADER CORE
  next_tag: Tag;
  shader: array [Tag] of ShaderQuad;

  -- SEQUENTIAL REFERENCE
  sent: 0..QUADS;
  ref: array [Buffer] of PixelValues;

-- HELPERS
function slot_entry(t: Tag): Entry;
begin
  return POOL + t;
end;

function seen(b: Buffer; p: Pixel): Value;
begin
  if flag[b] then
    return CLEAR_VALUE;
  end;
  return store[b][p];
end;

function overlaps(i: Entry; j: Entry): boolean;
begin
  if q[i].buffer != q[j].buffer then
    return false;
  end;
  if flag[q[i].buffer] then
    return true;
  end;
  return exists p: Pixel do q[i].pixels[p] & q[j].pixels[p] end;
end;

function blocked(j: Entry): boolean;
begin
  return exists i: Entry do
    q[i].state != FREE & older[i][j] & overlaps(i, j)
  end;
end;

function buffer_usable(j: Entry): boolean;
begin
  return buffer_state[q[j].buffer] != ENGINE;
end;

-- Data independence: a misordered pair of writers shows as soon as exactly
-- one of them writes 1, so at most one entry in flight writes 1.
function marked_in_flight(): boolean;
begin
  return exists i: Entry do
    q[i].state != FREE & !isundefined(q[i].depth) & q[i].depth = 1
  end | exists t: Tag do
    shader[t].state != IDLE & !isundefined(shader[t].depth) & shader[t].depth = 1
  end;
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

procedure check_seen(j: Entry; pixels: PixelMask);
begin
  for p: Pixel do
    if pixels[p] then
      assert seen(q[j].buffer, p) = q[j].expect[p] "data: stored value differs from the API-order reference";
    end;
  end;
end;

procedure issue(j: Entry);
begin
  check_seen(j, q[j].writes);
  q[j].state := ISSUED;
  q[j].flagged := flag[q[j].buffer];
  lane[lane_count] := j;
  lane_count := lane_count + 1;
end;

-- RESET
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
    buffer_state[b] := READY;
    flag[b] := true;
    undefine store[b];
    for p: Pixel do
      ref[b][p] := CLEAR_VALUE;
    end;
  end;
  next_tag := 0;
  sent := 0;
  for t: Tag do
    undefine shader[t];
    shader[t].state := IDLE;
  end;
end;

-- RASTERIZER: EARLY TEST
ruleset m0: boolean; m1: boolean; d: Value do
  rule "early test"
    sent < QUADS & (m0 | m1) & (d = 1 -> !marked_in_flight()) &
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
    q[j].state := QUEUED;
    q[j].late := false;
    q[j].buffer := render;
    q[j].pixels[0] := m0;
    q[j].pixels[1] := m1;
    q[j].writes := q[j].pixels;
    q[j].depth := d;
    for p: Pixel do
      if q[j].pixels[p] then
        q[j].expect[p] := ref[render][p];
        ref[render][p] := d;
      end;
    end;
  end;
end;

-- RASTERIZER: LATE RESERVATION
-- The late coverage and depth that the shader will return are chosen here,
-- which keeps the reference in API order. No unit decision depends on them.
ruleset m0: boolean; m1: boolean; w0: boolean; w1: boolean; d: Value; r: boolean do
  rule "late reservation"
    sent < QUADS & (m0 | m1) & (w0 -> m0) & (w1 -> m1) & (d = 1 -> !marked_in_flight()) &
    q[slot_entry(next_tag)].state = FREE
  ==>
  var j: Entry;
  begin
    j := slot_entry(next_tag);
    assert shader[next_tag].state = IDLE "ownership: tag reused while the shader core still holds it";
    sent := sent + 1;
    allocate(j);
    q[j].state := RESERVED;
    q[j].late := true;
    q[j].buffer := render;
    q[j].pixels[0] := m0;
    q[j].pixels[1] := m1;
    q[j].read_pending := false;
    for p: Pixel do
      if q[j].pixels[p] then
        q[j].expect[p] := ref[render][p];
      end;
    end;
    if w0 then ref[render][0] := d; end;
    if w1 then ref[render][1] := d; end;
    shader[next_tag].state := RUNNING;
    shader[next_tag].must_read := r;
    shader[next_tag].writes[0] := w0;
    shader[next_tag].writes[1] := w1;
    shader[next_tag].depth := d;
    next_tag := (next_tag + 1) % SLOTS;
  end;
end;

-- RASTERIZER: TILE END
rule "tile end"
  sent < QUADS & buffer_state[render] = READY & buffer_state[1 - render] != DRAINING
==>
begin
  sent := sent + 1;
  buffer_state[render] := DRAINING;
  render := 1 - render;
end;

-- SHADER CORE
ruleset t: Tag do
  rule "depth read"
    shader[t].state = RUNNING & shader[t].must_read &
    !(SHARED_PARKING & exists s: Tag do q[slot_entry(s)].state != FREE & q[slot_entry(s)].read_pending end)
  ==>
  var j: Entry;
  begin
    j := slot_entry(t);
    if q[j].state != RESERVED | q[j].read_pending then
      error "ownership: depth read of a slot that is not open for it";
    end;
    q[j].read_pending := true;
    shader[t].state := READING;
    shader[t].must_read := false;
  end;

  rule "late test"
    (shader[t].state = RUNNING | shader[t].state = READING) & !shader[t].must_read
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
    if shader[t].state = RUNNING then
      shader[t].state := TEST_SENT;
    else
      shader[t].state := READ_SENT_TEST;
    end;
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
    q[slot_entry(t)].state = TESTED & !q[slot_entry(t)].read_pending &
    !blocked(slot_entry(t)) & buffer_usable(slot_entry(t)) & lane_count < LANE
  ==>
  begin
    issue(slot_entry(t));
  end;

  rule "serve depth read"
    q[slot_entry(t)].state != FREE & q[slot_entry(t)].read_pending &
    !blocked(slot_entry(t)) & buffer_usable(slot_entry(t))
  ==>
  var j: Entry;
  begin
    j := slot_entry(t);
    check_seen(j, q[j].pixels);
    q[j].read_pending := false;
    if shader[t].state = READING then
      shader[t].state := RUNNING;
    elsif shader[t].state = READ_SENT_TEST then
      shader[t].state := TEST_SENT;
    else
      error "order: depth-read return that the shader core does not expect";
    end;
  end;
end;

-- UNIT: WRITE-BACK IN ISSUE ORDER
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
    if q[j].writes[p] then
      store[b][p] := q[j].depth;
    elsif q[j].flagged then
      store[b][p] := CLEAR_VALUE;
    end;
  end;
  if q[j].flagged then
    flag[b] := false;
  end;

  if q[j].late then
    t := j - POOL;
    if shader[t].state != TEST_SENT then
      error "order: late pass mask that the shader core does not expect";
    end;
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
ruleset b: Buffer do
  rule "flush ended buffer"
    buffer_state[b] = DRAINING &
    !(exists i: Entry do q[i].state != FREE & q[i].buffer = b end)
  ==>
  begin
    for p: Pixel do
      assert seen(b, p) = ref[b][p] "data: flushed value differs from the API-order reference";
      ref[b][p] := CLEAR_VALUE;
    end;
    buffer_state[b] := ENGINE;
  end;

  -- Stale words are undefined, so a read that misses the clear flag is an error.
  rule "clear done"
    buffer_state[b] = ENGINE
  ==>
  begin
    flag[b] := true;
    undefine store[b];
    buffer_state[b] := READY;
  end;
end;

-- END OF RUN
rule "idle"
  sent = QUADS & forall j: Entry do q[j].state = FREE end &
  forall b: Buffer do buffer_state[b] = READY end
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
    q[slot_entry(t)].state != FREE & q[slot_entry(t)].read_pending ->
      (q[slot_entry(t)].state = RESERVED | q[slot_entry(t)].state = TESTED)
  end;
