-- SIZES
const
  SLOTS: 2;                -- late slots, tag modulo SLOTS
  QUEUE: 2;                -- early queue
  CLEAR_VALUE: 0;
  QUADS: 3;                -- rasterizer transfers in one run
  YOUNGER_LOSSES: 1;       -- issue slots a free early head may lose to younger late results
  HEAD_LOSSES: 3;          -- issue slots a free early head may lose in all
  DRAIN_BOUND: 48;         -- cycles to drain while the rasterizer and shader core send nothing

  -- Issued tests in the check table: the issue register and the stage after it,
  -- so an early test stops blocking from the check in cycle n+2. Set to 1 to
  -- release it from the check in cycle n+1.
  CHECK_STAGES: 2;

  -- Set to true to take the late payload from the next late candidate even
  -- when a late result waits for the issue slot.
  PAYLOAD_FROM_NEXT: false;

  -- Set to true to block a candidate on every entry of its position while no
  -- pixel of the position has been written, as one clear flag per quad did.
  QUAD_CLEAR_FLAG: false;

  -- Set to true to keep one pending flag and one sample field per slot, so
  -- that a second read of a reservation replaces the first.
  ONE_READ_FIELD: false;

type
  Tag: 0..SLOTS-1;
  Entry: 0..QUEUE+SLOTS-1;  -- early queue first, then one entry per late slot
  QueueIndex: 0..QUEUE-1;
  Pixel: 0..1;
  Sample: 0..1;
  Value: 0..1;
  Serial: 0..QUADS;
  PixelMask: array [Pixel] of boolean;
  SampleMask: array [Sample] of boolean;
  PixelValues: array [Pixel] of Value;
  EntryMask: array [Entry] of boolean;

  ShaderState: enum { IDLE, RUNNING, TEST_SENT };

  -- rasterizer transfer: 0 none, 1-6 early test, 7-38 late reservation
  RastChoice: 0..38;
  -- shader-core transfer: 0 none, 1-4 depth read, 5-6 late test
  ShaderChoice: 0..6;
  Kind: enum { NONE, EARLY, LATE };

  RastInput: record
    choice: RastChoice;
    expect: PixelValues;
    serial: Serial;
  end;

  ShaderInput: record
    valid: boolean;
    tag: Tag;
    sample: Sample;         -- depth read only
  end;

  EarlyEntry: record
    valid: boolean;
    pixels: PixelMask;
    depth: Value;
    expect: PixelValues;
    serial: Serial;
  end;

  LateSlot: record
    open: boolean;
    arrived: boolean;       -- late test stored
    issued: boolean;        -- late test issued
    reads: SampleMask;      -- depth reads pending, by sample
    pixels: PixelMask;      -- reservation pixels, the overlap mask
    expect: PixelValues;
    writes: PixelMask;      -- late test coverage
    depth: Value;
  end;

  Candidate: record
    valid: boolean;
    zread: boolean;
    tag: Tag;
    sample: Sample;
    older: EntryMask;       -- age row taken with the choice
  end;

  Source: record
    zread: boolean;
    tag: Tag;
    sample: Sample;
  end;

  -- issue register and the lane stages up to write-back
  Stage: record
    valid: boolean;
    zread: boolean;
    late: boolean;
    tag: Tag;
    sample: Sample;         -- depth read only
    pixels: PixelMask;
    writes: PixelMask;
    depth: Value;
    expect: PixelValues;    -- issue register only
    serial: Serial;
  end;

  ShaderQuad: record
    state: ShaderState;
    to_read: SampleMask;    -- depth reads still to send
    waiting: SampleMask;    -- depth reads sent and not returned
    writes: PixelMask;
    depth: Value;
  end;

var
  -- UNIT
  slot_cycle: boolean;            -- issue register valid, read edge at its end
  rast_in: RastInput;
  late_in: ShaderInput;
  zread_in: ShaderInput;
  rast_ready: boolean;
  late_tag: Tag;
  early: array [QueueIndex] of EarlyEntry;
  early_head: QueueIndex;
  head_pixels: PixelMask;         -- head of the queue, registered a cycle ahead
  slot: array [Tag] of LateSlot;
  older: array [Entry] of EntryMask;
  round_robin: boolean;           -- slot 1 comes first
  candidate: Candidate;
  late_pass: Candidate;
  source: Source;
  late_pick: boolean;
  queued_ready: boolean;
  input_ready: boolean;
  early_known: boolean;
  issue: Stage;
  stage1: Stage;
  stage2: Stage;
  writeback: Stage;
  flag: PixelMask;                -- clear flag of each pixel
  store: PixelValues;

  -- ENVIRONMENT AND CHECKS
  shader: array [Tag] of ShaderQuad;
  sent: 0..QUADS;
  marked: boolean;                -- a quad that writes 1 has been sent
  ref: PixelValues;
  early_sent: Serial;
  next_pass: Serial;
  younger_losses: 0..YOUNGER_LOSSES;
  head_losses: 0..HEAD_LOSSES;
  drain_wait: 0..DRAIN_BOUND;

-- HELPERS
function slot_entry(t: Tag): Entry;
begin
  return QUEUE + t;
end;

function entry_valid(i: Entry): boolean;
begin
  if i < QUEUE then
    return early[i].valid;
  end;
  return slot[i - QUEUE].open;
end;

function entry_pixels(i: Entry): PixelMask;
begin
  if i < QUEUE then
    return early[i].pixels;
  end;
  return slot[i - QUEUE].pixels;
end;

function share(a: PixelMask; b: PixelMask): boolean;
begin
  return exists p: Pixel do a[p] & b[p] end;
end;

function any_sample(m: SampleMask): boolean;
begin
  return exists s: Sample do m[s] end;
end;

-- One position and one buffer: every active entry matches the position.
function position_match(active: EntryMask): boolean;
begin
  return (exists i: Entry do active[i] end) |
         issue.valid & !issue.zread |
         CHECK_STAGES > 1 & stage1.valid;
end;

function pixel_match(active: EntryMask; pixels: PixelMask): boolean;
begin
  return (exists i: Entry do active[i] & share(entry_pixels(i), pixels) end) |
         issue.valid & !issue.zread & share(issue.pixels, pixels) |
         CHECK_STAGES > 1 & stage1.valid & share(stage1.pixels, pixels);
end;

-- The rule of one clear flag per quad: a position that no test has written
-- yet counts as all four pixels.
function blocked(active: EntryMask; pixels: PixelMask): boolean;
begin
  return pixel_match(active, pixels) |
         QUAD_CLEAR_FLAG & (forall p: Pixel do flag[p] end) & position_match(active);
end;

-- A flagged pixel reads as the clear value. The words of a pixel whose flag
-- has been cleared are undefined until written, so a word left from the
-- previous tile cannot be seen without an error.
function seen(p: Pixel): Value;
begin
  if flag[p] then
    return CLEAR_VALUE;
  end;
  assert !isundefined(store[p]) "data: a word of the previous tile is visible";
  return store[p];
end;

function queued_count(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for i: QueueIndex do
    if early[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function live(): boolean;
begin
  return rast_in.choice != 0 | late_in.valid | zread_in.valid |
         (exists i: Entry do entry_valid(i) end) |
         issue.valid | stage1.valid | stage2.valid | writeback.valid;
end;

-- TRANSFER CHOICES
-- Data is one value per pixel. The shader core reads no sample or both, one
-- at a time in either order.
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

function rast_read(c: RastChoice; s: Sample): boolean;
begin
  return c >= 7 & (c - 7) % 2 = 1;
end;

-- The two pixels are alike, so the first transfer of a run never covers or
-- writes pixel 1 without pixel 0.
function canonical(c: RastChoice): boolean;
begin
  return (rast_pixel(c, 1) -> rast_pixel(c, 0)) & (rast_write(c, 1) -> rast_write(c, 0));
end;

function shader_tag(c: ShaderChoice): Tag;
begin
  if c = 0 then return 0; end;
  if c <= 4 then return (c - 1) % 2; end;
  return c - 5;
end;

function shader_sample(c: ShaderChoice): Sample;
begin
  if c = 0 | c > 4 then return 0; end;
  return (c - 1) / 2;
end;

-- Tag of a reservation sent in this cycle: the one after the reservation in
-- the input register, if any.
function pin_tag(): Tag;
begin
  if rast_kind(rast_in.choice) = LATE then
    return (late_tag + 1) % SLOTS;
  end;
  return late_tag;
end;

-- The shader core may send for a tag whose reservation the rasterizer sends in
-- the same cycle, so both reach the slot at one edge. It sends its reads, one
-- per sample, before the late test.
function shader_may(rc: RastChoice; sc: ShaderChoice): boolean;
var t: Tag;
var s: Sample;
begin
  if sc = 0 then return true; end;
  t := shader_tag(sc);
  s := shader_sample(sc);
  if rast_kind(rc) = LATE & pin_tag() = t then
    if sc <= 4 then
      return rast_read(rc, s);
    end;
    return !rast_read(rc, 0) & !rast_read(rc, 1);
  end;
  if sc <= 4 then
    return shader[t].state = RUNNING & shader[t].to_read[s];
  end;
  return shader[t].state = RUNNING & !any_sample(shader[t].to_read);
end;

function shader_has_work(): boolean;
begin
  return exists t: Tag do shader[t].state = RUNNING end;
end;

-- The sample is defined for a depth read only.
function candidate_source(zread: boolean; t: Tag; s: Sample): Source;
var r: Source;
begin
  undefine r;
  r.zread := zread;
  r.tag := t;
  if zread then
    r.sample := s;
  end;
  return r;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

-- RESET
-- The quad starts cleared: every flag set and the words undefined.
startstate "reset"
begin
  slot_cycle := false;
  undefine rast_in;
  rast_in.choice := 0;
  undefine late_in;
  late_in.valid := false;
  undefine zread_in;
  zread_in.valid := false;
  rast_ready := false;
  late_tag := 0;
  for i: QueueIndex do
    undefine early[i];
    early[i].valid := false;
  end;
  early_head := 0;
  undefine head_pixels;
  for t: Tag do
    undefine slot[t];
    slot[t].open := false;
    slot[t].arrived := false;
    slot[t].issued := false;
    for s: Sample do
      slot[t].reads[s] := false;
    end;
  end;
  for i: Entry do
    for j: Entry do
      older[i][j] := false;
    end;
  end;
  round_robin := false;
  undefine candidate;
  candidate.valid := false;
  undefine late_pass;
  late_pass.valid := false;
  undefine source;
  late_pick := false;
  queued_ready := false;
  input_ready := false;
  early_known := false;
  clear_stage(issue);
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(writeback);
  for p: Pixel do
    flag[p] := true;
  end;
  undefine store;
  for t: Tag do
    undefine shader[t];
    shader[t].state := IDLE;
  end;
  sent := 0;
  marked := false;
  for p: Pixel do
    ref[p] := CLEAR_VALUE;
  end;
  early_sent := 0;
  next_pass := 0;
  younger_losses := 0;
  head_losses := 0;
  drain_wait := 0;
end;

-- ONE CLOCK EDGE
-- The rule runs the logic of cycle c on the registers of cycle c, and takes the
-- transfers that the rasterizer and the shader core drive at their pins in that
-- cycle. They reach the input registers at the edge, and count in cycle c+1.
ruleset rc: RastChoice; sc: ShaderChoice do
  rule "clock"
    (rc != 0 -> rast_ready & sent < QUADS & (rast_depth(rc) = 1 -> !marked) & (sent = 0 -> canonical(rc))) &
    (rast_kind(rc) = LATE & rast_depth(rc) = 1 -> rast_write(rc, 0) | rast_write(rc, 1)) &
    shader_may(rc, sc)
  ==>
  var take_early: boolean;
  var take_late: boolean;
  var valid_now: EntryMask;
  var active: EntryMask;
  var eligible: array [Tag] of boolean;
  var zread_fresh: boolean;
  var select_valid: boolean;
  var select_tag: Tag;
  var select_zread: boolean;
  var select_sample: Sample;
  var select_older: EntryMask;
  var pick_next: boolean;
  var use_input: boolean;
  var early_candidate: boolean;
  var early_pixels: PixelMask;
  var early_hazard: boolean;
  var early_pass: boolean;
  var cand_live: boolean;
  var cand_pass: boolean;
  var squash: boolean;
  var choose_late: boolean;
  var late_go: boolean;
  var from_input: boolean;
  var from_queue: boolean;
  var next_issue: Stage;
  var next_valid: boolean;
  var next_pixels: PixelMask;
  var new_entry: Entry;
  var allocate: boolean;
  var tail: QueueIndex;
  var close: array [Tag] of boolean;
  var open_next: array [Tag] of boolean;
  var count_next: 0..QUEUE;
  var tag_next: Tag;
  var ready_next: boolean;
  var late_entry: Entry;
  var v: Value;
  var t: Tag;
  var st: Tag;
  begin
    take_early := rast_kind(rast_in.choice) = EARLY;
    take_late := rast_kind(rast_in.choice) = LATE;
    for i: Entry do
      valid_now[i] := entry_valid(i);
    end;

    pick_next := !early_known | !early[early_head].valid |
                 candidate.valid & older[early_head][slot_entry(candidate.tag)];

    -- LATE CANDIDATE FOR THE NEXT CYCLE
    -- A slot offers its pending reads, lowest sample first, before its late
    -- test. A read that has just arrived is offered at once with its sample.
    zread_fresh := zread_in.valid & slot[zread_in.tag].open;
    for s: Tag do
      eligible[s] := slot[s].open & (any_sample(slot[s].reads) | slot[s].arrived & !slot[s].issued) &
                     !(late_pass.valid & late_pass.tag = s);
    end;
    select_valid := true;
    if zread_fresh then
      select_tag := zread_in.tag;
    elsif round_robin & eligible[1] then
      select_tag := 1;
    elsif eligible[0] then
      select_tag := 0;
    elsif eligible[1] then
      select_tag := 1;
    else
      select_valid := false;
      undefine select_tag;
    end;
    undefine select_sample;
    if select_valid then
      select_zread := zread_fresh | any_sample(slot[select_tag].reads);
      select_older := older[slot_entry(select_tag)];
      if zread_fresh then
        select_sample := zread_in.sample;
      elsif slot[select_tag].reads[0] then
        select_sample := 0;
      elsif slot[select_tag].reads[1] then
        select_sample := 1;
      end;
    else
      undefine select_zread;
      undefine select_older;
    end;

    -- EARLY CHECK
    -- Every other entry is older than a candidate in the input register.
    use_input := queued_count() = 0;
    if use_input then
      early_candidate := take_early;
      for p: Pixel do
        early_pixels[p] := rast_pixel(rast_in.choice, p);
      end;
      active := valid_now;
    else
      early_candidate := true;
      early_pixels := head_pixels;
      for i: Entry do
        active[i] := valid_now[i] & older[early_head][i];
      end;
    end;
    early_hazard := pixel_match(active, early_pixels);
    early_pass := !slot_cycle & early_candidate & !blocked(active, early_pixels);

    -- LATE CHECK
    cand_pass := false;
    if candidate.valid then
      t := candidate.tag;
      if candidate.zread then
        cand_live := slot[t].reads[candidate.sample];
      else
        cand_live := slot[t].arrived & !slot[t].issued & !any_sample(slot[t].reads) &
                     !(zread_in.valid & zread_in.tag = t);
      end;
      for i: Entry do
        active[i] := valid_now[i] & candidate.older[i];
      end;
      cand_pass := cand_live & !blocked(active, slot[t].pixels);
    end;

    -- ISSUE
    -- A late result of the last cycle, else a late candidate of this cycle when
    -- there is no early candidate, else the early head.
    squash := late_pass.valid & !late_pass.zread &
              (any_sample(slot[late_pass.tag].reads) | zread_in.valid & zread_in.tag = late_pass.tag);
    if late_pass.valid then
      choose_late := late_pick;
      late_go := !slot_cycle & !squash;
    else
      choose_late := !(queued_ready | take_early & input_ready);
      late_go := !slot_cycle & cand_pass;
    end;
    from_input := early_pass & !choose_late & use_input;
    from_queue := early_pass & !choose_late & !use_input;

    undefine next_issue;
    next_issue.valid := false;
    if choose_late & late_go then
      t := source.tag;
      next_issue.valid := true;
      next_issue.zread := source.zread;
      next_issue.late := true;
      next_issue.tag := t;
      next_issue.pixels := slot[t].pixels;
      next_issue.expect := slot[t].expect;
      if source.zread then
        if !slot[t].reads[source.sample] then
          error "ownership: depth read issued for a sample that is not pending";
        end;
        next_issue.sample := source.sample;
      else
        if !(slot[t].open & slot[t].arrived & !slot[t].issued & !any_sample(slot[t].reads)) then
          error "ownership: late test issued for a slot that is not waiting";
        end;
        next_issue.writes := slot[t].writes;
        next_issue.depth := slot[t].depth;
      end;
    elsif !choose_late & early_pass then
      next_issue.valid := true;
      next_issue.zread := false;
      next_issue.late := false;
      if use_input then
        for p: Pixel do
          next_issue.pixels[p] := rast_pixel(rast_in.choice, p);
        end;
        next_issue.depth := rast_depth(rast_in.choice);
        next_issue.expect := rast_in.expect;
        next_issue.serial := rast_in.serial;
      else
        next_issue.pixels := early[early_head].pixels;
        next_issue.depth := early[early_head].depth;
        next_issue.expect := early[early_head].expect;
        next_issue.serial := early[early_head].serial;
      end;
      next_issue.writes := next_issue.pixels;
    end;

    -- EARLY HEAD WAIT
    -- Counted in check cycles in which the head has no older entry on its
    -- pixels and does not issue, because another entry took or wasted the slot.
    if !slot_cycle & early_candidate then
      if early_pass & !choose_late then
        younger_losses := 0;
        head_losses := 0;
      elsif early_pass | !early_hazard then
        if early_pass then
          if late_pass.valid then
            late_entry := slot_entry(late_pass.tag);
          else
            late_entry := slot_entry(source.tag);
          end;
          if !use_input & !older[early_head][late_entry] then
            assert younger_losses < YOUNGER_LOSSES "deadlock: early head loses a second slot to a younger late result";
            younger_losses := younger_losses + 1;
          end;
        end;
        assert head_losses < HEAD_LOSSES "deadlock: early head without an older entry on its pixels loses too many slots";
        head_losses := head_losses + 1;
      end;
    end;

    -- WRITE-BACK AT THE EDGE
    -- A covered pixel is written in both banks, and its flag is cleared.
    if writeback.valid then
      for p: Pixel do
        if writeback.writes[p] then
          store[p] := writeback.depth;
          flag[p] := false;
        end;
      end;
      if writeback.late then
        t := writeback.tag;
        if shader[t].state != TEST_SENT then
          error "order: late pass mask that the shader core does not expect";
        end;
        assert !any_sample(shader[t].waiting) "order: late pass mask before every depth read of its reservation returned";
        undefine shader[t];
        shader[t].state := IDLE;
      else
        assert writeback.serial = next_pass "order: early pass mask out of acceptance order";
        next_pass := next_pass + 1;
      end;
    end;

    -- READ EDGE AND LANE STAGES
    -- A depth read returns all pixels at its sample, with the sample number.
    -- Only the reservation's pixels are ordered.
    for s: Tag do
      close[s] := stage2.valid & stage2.late & stage2.tag = s;
    end;
    if stage2.valid then
      writeback := stage2;
    else
      clear_stage(writeback);
    end;
    stage2 := stage1;
    clear_stage(stage1);
    if issue.valid then
      if issue.zread then
        for p: Pixel do
          v := seen(p);
          if issue.pixels[p] then
            assert v = issue.expect[p] "data: depth read differs from the value before its late test";
          end;
        end;
        t := issue.tag;
        if shader[t].state = IDLE | !shader[t].waiting[issue.sample] then
          error "order: depth-read return that the shader core does not expect";
        end;
        shader[t].waiting[issue.sample] := false;
      else
        stage1 := issue;
        undefine stage1.expect;
        for p: Pixel do
          if issue.writes[p] then
            assert seen(p) = issue.expect[p] "data: test reads a value that differs from the API-order reference";
          end;
        end;
      end;
    end;
    issue := next_issue;

    -- EARLY QUEUE
    next_valid := early[early_head].valid | take_early;
    if early[early_head].valid then
      next_pixels := early[early_head].pixels;
    else
      for p: Pixel do
        next_pixels[p] := rast_pixel(rast_in.choice, p);
      end;
    end;
    if early[early_head].valid then
      tail := 1 - early_head;
    else
      tail := early_head;
    end;
    if from_queue then
      undefine early[early_head];
      early[early_head].valid := false;
      early_head := 1 - early_head;
    end;
    allocate := false;
    if take_early then
      if early[tail].valid then
        error "ownership: early test written over a queued one";
      end;
      new_entry := tail;
      allocate := true;
      if !from_input then
        early[tail].valid := true;
        for p: Pixel do
          early[tail].pixels[p] := rast_pixel(rast_in.choice, p);
        end;
        early[tail].depth := rast_depth(rast_in.choice);
        early[tail].expect := rast_in.expect;
        early[tail].serial := rast_in.serial;
      end;
    end;

    -- LATE SLOTS
    -- A read that arrives sets its sample's pending flag, which wins over the
    -- issue of a read of the same slot in that cycle.
    for s: Tag do
      if late_in.valid & late_in.tag = s & (slot[s].open | take_late & late_tag = s) then
        slot[s].arrived := true;
        slot[s].writes := shader[s].writes;
        slot[s].depth := shader[s].depth;
        undefine shader[s].writes;
        undefine shader[s].depth;
      end;
      if next_issue.valid & next_issue.late & next_issue.tag = s then
        if next_issue.zread then
          slot[s].reads[next_issue.sample] := false;
        else
          slot[s].issued := true;
        end;
      end;
      if zread_in.valid & zread_in.tag = s & (slot[s].open | take_late & late_tag = s) then
        if ONE_READ_FIELD then
          for u: Sample do
            slot[s].reads[u] := false;
          end;
        end;
        slot[s].reads[zread_in.sample] := true;
      end;
      if close[s] then
        undefine slot[s];
        slot[s].open := false;
        slot[s].arrived := false;
        slot[s].issued := false;
        for u: Sample do
          slot[s].reads[u] := false;
        end;
      end;
    end;
    if take_late then
      t := late_tag;
      if slot[t].open then
        error "ownership: reservation of an open slot";
      end;
      new_entry := slot_entry(t);
      allocate := true;
      slot[t].open := true;
      for p: Pixel do
        slot[t].pixels[p] := rast_pixel(rast_in.choice, p);
      end;
      slot[t].expect := rast_in.expect;
      late_tag := (late_tag + 1) % SLOTS;
    end;

    -- AGE MATRIX
    -- Bits of free entries are kept, as in the RTL, and masked by the valid bits.
    if allocate then
      for i: Entry do
        if i != new_entry then
          older[new_entry][i] := valid_now[i];
          older[i][new_entry] := false;
        end;
      end;
    end;

    -- REGISTERED CHOICES FOR THE NEXT CYCLE
    late_pick := pick_next;
    if slot_cycle & cand_pass & !PAYLOAD_FROM_NEXT then
      source := candidate_source(candidate.zread, candidate.tag, candidate.sample);
      late_pass := candidate;
    else
      if select_valid then
        source := candidate_source(select_zread, select_tag, select_sample);
      else
        undefine source;
      end;
      undefine late_pass;
      late_pass.valid := false;
    end;
    undefine late_pass.older;
    queued_ready := next_valid;
    input_ready := !next_valid;
    if !slot_cycle then
      early_known := early_pass & choose_late;
    end;
    if next_valid then
      head_pixels := next_pixels;
    else
      undefine head_pixels;
    end;
    undefine candidate;
    candidate.valid := select_valid;
    if select_valid then
      candidate.zread := select_zread;
      candidate.tag := select_tag;
      if select_zread then
        candidate.sample := select_sample;
      end;
      candidate.older := select_older;
      if !slot_cycle & !zread_fresh then
        round_robin := select_tag = 0;
      end;
    end;

    -- RASTERIZER READY
    for s: Tag do
      open_next[s] := slot[s].open;
    end;
    count_next := queued_count();
    tag_next := late_tag;
    ready_next := (count_next = 0 | count_next = 1 & !rast_ready) &
                  !open_next[tag_next] & (!rast_ready | !open_next[(tag_next + 1) % SLOTS]);

    -- TRANSFERS OF THIS CYCLE INTO THE INPUT REGISTERS
    undefine rast_in;
    rast_in.choice := rc;
    if rast_kind(rc) != NONE then
      sent := sent + 1;
      if rast_depth(rc) = 1 then
        marked := true;
      end;
    end;
    if rast_kind(rc) = EARLY then
      rast_in.serial := early_sent;
      early_sent := early_sent + 1;
      for p: Pixel do
        if rast_pixel(rc, p) then
          rast_in.expect[p] := ref[p];
          ref[p] := rast_depth(rc);
        end;
      end;
    elsif rast_kind(rc) = LATE then
      t := late_tag;
      assert shader[t].state = IDLE "ownership: tag reused while the shader core still holds it";
      for p: Pixel do
        if rast_pixel(rc, p) then
          rast_in.expect[p] := ref[p];
        end;
        shader[t].writes[p] := rast_write(rc, p);
        if rast_write(rc, p) then
          ref[p] := rast_depth(rc);
        end;
      end;
      shader[t].state := RUNNING;
      for s: Sample do
        shader[t].to_read[s] := rast_read(rc, s);
        shader[t].waiting[s] := false;
      end;
      shader[t].depth := rast_depth(rc);
    end;
    rast_ready := ready_next;

    undefine late_in;
    late_in.valid := false;
    undefine zread_in;
    zread_in.valid := false;
    st := shader_tag(sc);
    if sc >= 1 & sc <= 4 then
      zread_in.valid := true;
      zread_in.tag := st;
      zread_in.sample := shader_sample(sc);
      shader[st].to_read[shader_sample(sc)] := false;
      shader[st].waiting[shader_sample(sc)] := true;
    elsif sc >= 5 then
      late_in.valid := true;
      late_in.tag := st;
      undefine shader[st].to_read;
      shader[st].state := TEST_SENT;
    end;

    -- DRAIN WATCHDOG
    -- While neither side sends and the shader core has nothing to send, the
    -- unit alone must empty every table.
    if rc = 0 & sc = 0 & !shader_has_work() & live() then
      assert drain_wait < DRAIN_BOUND "deadlock: entries stay in flight with nothing left to send";
      drain_wait := drain_wait + 1;
    else
      drain_wait := 0;
    end;

    slot_cycle := !slot_cycle;
  end;
end;

-- OWNERSHIP
invariant "ownership: a late slot and its shader quad agree"
  forall t: Tag do
    slot[t].open -> shader[t].state != IDLE
  end;

invariant "ownership: a pending read is one the shader core waits for"
  forall t: Tag do
    slot[t].open -> forall s: Sample do slot[t].reads[s] -> shader[t].waiting[s] end
  end;

invariant "ownership: issue in slot cycles, write-back in the others"
  (issue.valid -> slot_cycle) & (writeback.valid -> !slot_cycle);

invariant "ownership: one issue per slot"
  !(issue.valid & stage1.valid) & !(stage1.valid & stage2.valid) & !(stage2.valid & writeback.valid);
