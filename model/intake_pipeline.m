-- SIZES
const
  SLOTS: 2;                -- late slots, tag modulo SLOTS
  QUEUE: 2;                -- early queue
  POOL: 4;                 -- early tests in flight: queued, or issued until write-back
  CLEAR_VALUE: 0;
  QUADS: 3;                -- rasterizer transfers in one run
  HEAD_BOUND: 4;           -- cycles a hazard-free early head may wait
  DRAIN_BOUND: 48;         -- cycles to drain once the rasterizer and shader core wait

  -- Set to false to check a late requester in every cycle in which one
  -- is eligible, and the early head only otherwise.
  ALTERNATE_CHECK: true;

type
  Tag: 0..SLOTS-1;
  Entry: 0..POOL+SLOTS-1;  -- early tests first, then one entry per late slot
  Pixel: 0..1;
  Value: 0..1;
  PixelMask: array [Pixel] of boolean;
  PixelValues: array [Pixel] of Value;

  EntryState: enum { FREE, QUEUED, RESERVED, TESTED, ISSUED };
  ShaderState: enum { IDLE, RUNNING, READING, READ_SENT_TEST, TEST_SENT };

  Quad: record
    state: EntryState;
    late: boolean;
    pixels: PixelMask;
    writes: PixelMask;
    depth: Value;
    expect: PixelValues;
    read_pending: boolean;
  end;

  -- one issued operation in the lane pipeline
  Stage: record
    valid: boolean;
    entry: Entry;
    zread: boolean;
    flagged: boolean;
  end;

  -- a candidate that passed the check, waiting for the issue slot
  Passed: record
    valid: boolean;
    entry: Entry;
    zread: boolean;
  end;

  ShaderQuad: record
    state: ShaderState;
    must_read: boolean;
    writes: PixelMask;
    depth: Value;
  end;

  -- rasterizer transfer of a cycle: 0 none, 1-6 early test, 7-38 late reservation
  RastChoice: 0..38;
  -- shader-core transfer of a cycle: 0 none, 1-2 depth read, 3-4 late test
  ShaderChoice: 0..4;
  Kind: enum { NONE, EARLY, LATE };

var
  -- UNIT
  odd: boolean;                     -- cycle parity; odd cycles are issue slots
  q: array [Entry] of Quad;
  older: array [Entry] of array [Entry] of boolean;
  early_passed: Passed;
  late_passed: Passed;
  round_robin: Tag;
  read_stage: Stage;                -- cycle n+1
  lane_stage: Stage;                -- cycle n+2
  result_stage: Stage;              -- cycle n+3, writes at edge n+4
  flag: boolean;
  store: PixelValues;

  -- ENVIRONMENT AND CHECKS
  next_tag: Tag;
  shader: array [Tag] of ShaderQuad;
  sent: 0..QUADS;
  ref: PixelValues;
  head_wait: 0..HEAD_BOUND;
  drain_wait: 0..DRAIN_BOUND;

-- HELPERS
function slot_entry(t: Tag): Entry;
begin
  return POOL + t;
end;

function overlaps(i: Entry; j: Entry): boolean;
begin
  if flag then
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
  for i: 0..POOL-1 do
    if q[i].state = QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

function early_head_exists(): boolean;
begin
  return exists j: 0..POOL-1 do q[j].state = QUEUED end;
end;

function early_head(): Entry;
begin
  for j: 0..POOL-1 do
    if q[j].state = QUEUED & !(exists i: 0..POOL-1 do q[i].state = QUEUED & older[i][j] end) then
      return j;
    end;
  end;
  error "no early head";
end;

function late_eligible(t: Tag): boolean;
var j: Entry;
begin
  j := slot_entry(t);
  if late_passed.valid & late_passed.entry = j then
    return false;
  end;
  return q[j].state != FREE & q[j].read_pending |
         q[j].state = TESTED & !q[j].read_pending;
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

function seen(p: Pixel): Value;
begin
  if flag then
    return CLEAR_VALUE;
  end;
  return store[p];
end;

-- TRANSFER CHOICES
function rast_kind(c: RastChoice): Kind;
begin
  if c = 0 then return NONE; end;
  if c <= 6 then return EARLY; end;
  return LATE;
end;

function rast_pixel(c: RastChoice; p: Pixel): boolean;
var k: 0..7;
begin
  if c = 0 then return false; end;
  if c <= 6 then
    k := (c - 1) % 3;
  else
    k := (c - 7) / 4;
    if k >= 4 then return true; end;
    k := k / 2;
  end;
  return k = 2 | k = p;
end;

function rast_write(c: RastChoice; p: Pixel): boolean;
var k: 0..7;
begin
  if c = 0 then return false; end;
  if c <= 6 then return rast_pixel(c, p); end;
  k := (c - 7) / 4;
  if k < 4 then
    return k % 2 = 1 & rast_pixel(c, p);
  end;
  return (k - 4) % 2 = 1 & p = 0 | (k - 4) / 2 = 1 & p = 1;
end;

function rast_depth(c: RastChoice): Value;
begin
  if c = 0 then return 0; end;
  if c <= 6 then return (c - 1) / 3; end;
  return ((c - 7) / 2) % 2;
end;

function rast_read(c: RastChoice): boolean;
begin
  return c >= 7 & (c - 7) % 2 = 1;
end;

function shader_tag(c: ShaderChoice): Tag;
begin
  if c = 0 then return 0; end;
  return (c - 1) % 2;
end;

function shader_has_work(): boolean;
begin
  return exists t: Tag do shader[t].state = RUNNING | shader[t].state = READING end;
end;

-- RESET
startstate "reset"
begin
  odd := false;
  for j: Entry do
    undefine q[j];
    q[j].state := FREE;
    for i: Entry do
      older[i][j] := false;
    end;
  end;
  undefine early_passed;
  early_passed.valid := false;
  undefine late_passed;
  late_passed.valid := false;
  round_robin := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine lane_stage;
  lane_stage.valid := false;
  undefine result_stage;
  result_stage.valid := false;
  flag := true;
  undefine store;
  next_tag := 0;
  sent := 0;
  for t: Tag do
    undefine shader[t];
    shader[t].state := IDLE;
  end;
  for p: Pixel do
    ref[p] := CLEAR_VALUE;
  end;
  head_wait := 0;
  drain_wait := 0;
end;

-- ONE CLOCK EDGE
-- The rule runs the logic of cycle c on the registers of cycle c and takes
-- the rasterizer and shader-core transfers of that cycle.
ruleset rc: RastChoice; sc: ShaderChoice do
  rule "clock"
    -- RASTERIZER TRANSFER
    (rast_kind(rc) != NONE -> sent < QUADS) &
    (rast_kind(rc) != NONE & rast_depth(rc) = 1 -> !marked_in_flight()) &
    (rast_kind(rc) = EARLY -> queued_count() < QUEUE &
                              exists j: 0..POOL-1 do q[j].state = FREE end) &
    (rast_kind(rc) = LATE -> q[slot_entry(next_tag)].state = FREE) &
    -- SHADER-CORE TRANSFER
    (sc >= 1 & sc <= 2 -> shader[shader_tag(sc)].state = RUNNING & shader[shader_tag(sc)].must_read) &
    (sc >= 3 -> (shader[shader_tag(sc)].state = RUNNING | shader[shader_tag(sc)].state = READING) &
                !shader[shader_tag(sc)].must_read)
  ==>
  var cand: Entry;
  var cand_valid: boolean;
  var cand_zread: boolean;
  var cand_late: boolean;
  var pass: boolean;
  var head_free: boolean;
  var win: Passed;
  var done: Stage;
  var j: Entry;
  var t: Tag;
  var st: Tag;
  var idle_env: boolean;
  begin
    st := shader_tag(sc);
    idle_env := !shader_has_work() &
                (sent = QUADS |
                 (queued_count() = QUEUE | forall i: 0..POOL-1 do q[i].state != FREE end) &
                 q[slot_entry(next_tag)].state != FREE);

    -- CANDIDATE CHECK
    cand_valid := false;
    cand_late := false;
    undefine cand;
    undefine cand_zread;
    if (!ALTERNATE_CHECK | odd) & (late_eligible(0) | late_eligible(1)) then
      if late_eligible(round_robin) then
        t := round_robin;
      else
        t := 1 - round_robin;
      end;
      round_robin := 1 - t;
      cand := slot_entry(t);
      cand_valid := true;
      cand_late := true;
      cand_zread := q[cand].read_pending;
    elsif !odd & early_head_exists() then
      cand := early_head();
      cand_valid := true;
      cand_zread := false;
    end;
    pass := cand_valid & !blocked(cand);

    head_free := early_head_exists() & !blocked(early_head());

    -- ISSUE SLOT: THE OLDER PASSED CANDIDATE ISSUES, READ AT THE NEXT EDGE
    undefine win;
    win.valid := false;
    if odd then
      if early_passed.valid & late_passed.valid then
        if older[early_passed.entry][late_passed.entry] then
          win := early_passed;
        else
          win := late_passed;
        end;
      elsif early_passed.valid then
        win := early_passed;
      elsif late_passed.valid then
        win := late_passed;
      end;
      undefine early_passed;
      early_passed.valid := false;
      undefine late_passed;
      late_passed.valid := false;
    end;

    -- WRITE-BACK AND READ RETURN AT THE EDGE
    done := result_stage;
    if done.valid & !done.zread then
      j := done.entry;
      for p: Pixel do
        if q[j].writes[p] then
          store[p] := q[j].depth;
        elsif done.flagged then
          store[p] := CLEAR_VALUE;
        end;
      end;
      if done.flagged then
        flag := false;
      end;
      if q[j].late then
        t := j - POOL;
        if shader[t].state != TEST_SENT then
          error "order: late pass mask that the shader core does not expect";
        end;
        undefine shader[t];
        shader[t].state := IDLE;
      else
        assert !(exists i: 0..POOL-1 do q[i].state != FREE & older[i][j] end)
          "order: early pass mask out of acceptance order";
      end;
      release(j);
    elsif done.valid & done.zread then
      t := done.entry - POOL;
      if shader[t].state = READING then
        shader[t].state := RUNNING;
      elsif shader[t].state = READ_SENT_TEST then
        shader[t].state := TEST_SENT;
      else
        error "order: depth-read return that the shader core does not expect";
      end;
    end;

    -- LANE PIPELINE
    result_stage := lane_stage;
    lane_stage := read_stage;
    undefine read_stage;
    read_stage.valid := false;
    if win.valid then
      j := win.entry;
      read_stage.valid := true;
      read_stage.entry := j;
      read_stage.zread := win.zread;
      read_stage.flagged := flag;
      if win.zread then
        for p: Pixel do
          if q[j].pixels[p] then
            assert seen(p) = q[j].expect[p] "data: depth read differs from the API-order reference";
          end;
        end;
        q[j].read_pending := false;
      else
        for p: Pixel do
          if q[j].writes[p] then
            assert seen(p) = q[j].expect[p] "data: test reads a value that differs from the API-order reference";
          end;
        end;
        q[j].state := ISSUED;
      end;
    end;

    -- CHECK RESULT REGISTERS
    if pass then
      if cand_late then
        late_passed.valid := true;
        late_passed.entry := cand;
        late_passed.zread := cand_zread;
      else
        early_passed.valid := true;
        early_passed.entry := cand;
        early_passed.zread := false;
      end;
    end;

    -- EARLY HEAD WAIT
    if head_free & !(win.valid & !win.zread & !q[win.entry].late) then
      assert head_wait < HEAD_BOUND "deadlock: hazard-free early head is not issued";
      head_wait := head_wait + 1;
    else
      head_wait := 0;
    end;

    -- ACCEPT THE RASTERIZER TRANSFER
    if rast_kind(rc) != NONE then
      sent := sent + 1;
    end;
    if rast_kind(rc) = EARLY then
      j := 0;
      while q[j].state != FREE do
        j := j + 1;
      end;
      allocate(j);
      q[j].state := QUEUED;
      q[j].late := false;
      for p: Pixel do
        q[j].pixels[p] := rast_pixel(rc, p);
      end;
      q[j].writes := q[j].pixels;
      q[j].depth := rast_depth(rc);
      for p: Pixel do
        if q[j].pixels[p] then
          q[j].expect[p] := ref[p];
          ref[p] := rast_depth(rc);
        end;
      end;
    elsif rast_kind(rc) = LATE then
      t := next_tag;
      j := slot_entry(t);
      assert shader[t].state = IDLE "ownership: tag reused while the shader core still holds it";
      allocate(j);
      q[j].state := RESERVED;
      q[j].late := true;
      q[j].read_pending := false;
      for p: Pixel do
        q[j].pixels[p] := rast_pixel(rc, p);
        if q[j].pixels[p] then
          q[j].expect[p] := ref[p];
        end;
        shader[t].writes[p] := rast_write(rc, p);
        if rast_write(rc, p) then
          ref[p] := rast_depth(rc);
        end;
      end;
      shader[t].state := RUNNING;
      shader[t].must_read := rast_read(rc);
      shader[t].depth := rast_depth(rc);
      next_tag := (next_tag + 1) % SLOTS;
    end;

    -- ACCEPT THE SHADER-CORE TRANSFER
    j := slot_entry(st);
    if sc >= 1 & sc <= 2 then
      if q[j].state != RESERVED | q[j].read_pending then
        error "ownership: depth read of a slot that is not open for it";
      end;
      q[j].read_pending := true;
      shader[st].state := READING;
      shader[st].must_read := false;
    elsif sc >= 3 then
      if q[j].state != RESERVED then
        error "ownership: late test for a slot that is not reserved";
      end;
      q[j].state := TESTED;
      q[j].writes := shader[st].writes;
      q[j].depth := shader[st].depth;
      undefine shader[st].writes;
      undefine shader[st].depth;
      if shader[st].state = RUNNING then
        shader[st].state := TEST_SENT;
      else
        shader[st].state := READ_SENT_TEST;
      end;
    end;

    -- DRAIN WATCHDOG
    -- With nothing left to send, the unit alone must empty every table.
    if idle_env & exists i: Entry do q[i].state != FREE end then
      assert drain_wait < DRAIN_BOUND "deadlock: entries stay in flight with nothing left to send";
      drain_wait := drain_wait + 1;
    else
      drain_wait := 0;
    end;

    odd := !odd;
  end;
end;

-- OWNERSHIP
invariant "ownership: a late slot and its shader quad agree"
  forall t: Tag do
    (q[slot_entry(t)].state = FREE) = (shader[t].state = IDLE)
  end;

invariant "ownership: one issue per slot"
  !(read_stage.valid & lane_stage.valid) & !(lane_stage.valid & result_stage.valid);
