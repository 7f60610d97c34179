package zs_reference_pkg;
  import junedar_zs_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_STATUS          = 12'h004;
  localparam logic [11:0] REG_ERROR           = 12'h008;
  localparam logic [11:0] REG_PASS_CONFIG     = 12'h010;
  localparam logic [11:0] REG_CLEAR_VALUE     = 12'h014;
  localparam logic [11:0] REG_DEPTH_BASE_LO   = 12'h018;
  localparam logic [11:0] REG_DEPTH_BASE_HI   = 12'h01C;
  localparam logic [11:0] REG_RESOLVE_BASE_LO = 12'h020;
  localparam logic [11:0] REG_RESOLVE_BASE_HI = 12'h024;
  localparam logic [11:0] REG_STATE_BASE      = 12'h100;
  localparam logic [31:0] ID_VALUE            = 32'h5A530100;

  // STATUS BITS
  localparam int STATUS_ENGINE_BUSY   = 0;
  localparam int STATUS_BUFFER0_READY = 1;
  localparam int STATUS_RENDER_BUFFER = 3;
  localparam int STATUS_INTAKE_IDLE   = 4;

  // L2 TILE LAYOUT
  localparam int DEPTH_TILE_BYTES   = 16384;
  localparam int RESOLVE_TILE_BYTES = 4096;
  localparam int BURST_BYTES        = 256;

  // Contents of L2 that nothing has written yet, shared with the memory model of the bench.
  function automatic logic [127:0] l2_initial(logic [39:0] address);
    logic [127:0] word;
    logic [31:0]  seed;
    seed = address[35:4] * 32'h9E3779B1 ^ {24'h0, address[39:32]};
    for (int i = 0; i < 4; i++) begin
      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 17);
      seed = seed ^ (seed << 5);
      word[32*i +: 32] = seed;
    end
    return word;
  endfunction

  function automatic int sample_count(logic [1:0] code);
    case (code)
      SAMPLES_1: return 1;
      SAMPLES_2: return 2;
      default:   return 4;
    endcase
  endfunction

  // Coverage bits of the samples that exist at a sample count.
  function automatic logic [15:0] sample_mask(logic [1:0] code);
    case (code)
      SAMPLES_1: return 16'h1111;
      SAMPLES_2: return 16'h3333;
      default:   return 16'hFFFF;
    endcase
  endfunction

  function automatic logic [3:0] pixel_mask(logic [15:0] coverage);
    logic [3:0] pixels;
    for (int p = 0; p < 4; p++)
      pixels[p] = |coverage[4*p +: 4];
    return pixels;
  endfunction

  function automatic bit compare(logic [2:0] func, logic [23:0] a, logic [23:0] b);
    case (func)
      CMP_NEVER:         return 0;
      CMP_LESS:          return a < b;
      CMP_EQUAL:         return a == b;
      CMP_LESS_EQUAL:    return a <= b;
      CMP_GREATER:       return a > b;
      CMP_NOT_EQUAL:     return a != b;
      CMP_GREATER_EQUAL: return a >= b;
      default:           return 1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_operation(logic [2:0] op, logic [7:0] old, logic [7:0] reference);
    case (op)
      OP_KEEP:      return old;
      OP_ZERO:      return 8'h00;
      OP_REPLACE:   return reference;
      OP_INCR_SAT:  return (old == 8'hFF) ? old : old + 8'd1;
      OP_DECR_SAT:  return (old == 8'h00) ? old : old - 8'd1;
      OP_INVERT:    return ~old;
      OP_INCR_WRAP: return old + 8'd1;
      default:      return old - 8'd1;
    endcase
  endfunction

  function automatic logic [15:0] near_of(logic [23:0] depth);
    return depth[23:8];
  endfunction

  function automatic logic [15:0] far_of(logic [23:0] depth);
    if (depth[7:0] == 8'h00 || depth[23:8] == 16'hFFFF)
      return depth[23:8];
    return depth[23:8] + 16'd1;
  endfunction

  typedef struct packed {
    logic                    holds_tile;
    logic [11:0]             tile;
    logic                    load;
    logic [1:0]              samples;
    logic                    format_d16;
    logic [1:0]              end_op;
    logic [1:0]              resolve_select;
    logic [31:0]             clear_value;
    logic [L2_ADDR_BITS-1:0] depth_base;
    logic [L2_ADDR_BITS-1:0] resolve_base;
  } tile_config_t;

  typedef enum int {
    OP_EARLY,
    OP_LATE,
    OP_PREPARE,
    OP_END
  } op_kind_e;

  // One transfer in API order, waiting for its turn or for its late test.
  typedef struct {
    op_kind_e     kind;
    bit           buffer;
    logic [7:0]   addr;
    logic [3:0]   pixels;
    state_entry_t state;
    bit           front;
    logic [15:0]  coverage;
    logic [383:0] depth;
    bit           arrived;
    int           tag;
    int           early_index;
    logic [3:0]   zread_pending;      // one flag per sample
    tile_config_t setup;
    int           generation;         // prepare: the buffer's tile count at acceptance
    int           wait_end;           // prepare: sequence number of the tile end whose store it must follow
    int           end_seq;            // tile end: its sequence number
  } op_t;

  typedef enum int {
    SUMMARY_NONE,                     // no tile: near 0x0000, far 0xFFFF
    SUMMARY_NOT_READY,                // load or clear surely not done: near 0x0000, far 0xFFFF
    SUMMARY_MAYBE,                    // done or about to be: either the bounds or 0x0000 and 0xFFFF
    SUMMARY_READY                     // done: the bounds
  } summary_state_e;

  // An accepted test that a lookup of its region allows for until its write-back is included.
  typedef struct {
    bit     buffer;
    int     generation;
    int     region;
    bit     lower;
    bit     raise;
    bit     late;
    int     early_index;
    int     tag;
    int     id;
  } pending_test_t;

  localparam int LOOKUP_PENDING = 32;

  // One summary lookup: the bounds of every write-back accepted up to its edge, and the tests that were pending
  // then. A pending test that turns out to have written back from one edge before the lookup on may already be
  // included, so the lookup may show it either way.
  typedef struct {
    longint      lookup_edge;
    int          region;
    bit          buffer;
    bit          fixed;                  // no tile or not ready: 0x0000 and 0xFFFF only
    bit          either;                 // may still be finishing its load or clear: 0x0000 and 0xFFFF also right
    bit          undefined;              // a tile whose load an L2 reset cut: not checked
    logic [15:0] near_bound;
    logic [15:0] far_bound;
    int          pending_count;
    int          pending_id [LOOKUP_PENDING];
    bit          pending_lower [LOOKUP_PENDING];
    bit          pending_raise [LOOKUP_PENDING];
    string       why;
  } lookup_t;

  typedef struct {
    bit buffer;
    int generation;
    int bursts;
  } load_job_t;

  // Byte ranges modulo 2^40 that share a byte.
  function automatic bit ranges_overlap(logic [39:0] a, longint a_bytes, logic [39:0] b, longint b_bytes);
    logic [39:0] a_to_b;
    logic [39:0] b_to_a;
    a_to_b = b - a;
    b_to_a = a - b;
    return longint'(a_to_b) < a_bytes || longint'(b_to_a) < b_bytes;
  endfunction

  // Test functions that can lower or raise a stored depth when depth test and depth write are on.
  function automatic bit can_lower(state_entry_t entry);
    return entry.depth_test && entry.depth_write
        && (entry.depth_func == CMP_LESS || entry.depth_func == CMP_LESS_EQUAL || entry.depth_func == CMP_NOT_EQUAL
            || entry.depth_func == CMP_ALWAYS);
  endfunction

  function automatic bit can_raise(state_entry_t entry);
    return entry.depth_test && entry.depth_write
        && (entry.depth_func == CMP_GREATER || entry.depth_func == CMP_GREATER_EQUAL
            || entry.depth_func == CMP_NOT_EQUAL || entry.depth_func == CMP_ALWAYS);
  endfunction

  class zs_reference;

    // REGISTERS
    logic [31:0] pass_config;
    logic [31:0] clear_value;
    logic [31:0] depth_base_lo;
    logic [31:0] depth_base_hi;
    logic [31:0] resolve_base_lo;
    logic [31:0] resolve_base_hi;
    logic [31:0] state_a [STATES];
    logic [31:0] state_b [STATES];
    logic [1:0]  error_bits;

    // TILE STORE, SAMPLE l = 4*PIXEL + SAMPLE SLOT
    logic [31:0]  tile [2][256][16];
    tile_config_t buffer_config [2];
    tile_config_t pending_config [2];
    tile_config_t api_config [2];       // the tile each buffer holds in API order, until its tile end
    bit           render_buffer;
    int           ends_accepted;
    bit           end_done [int];

    // API-ORDER QUEUE AND LATE SLOTS
    op_t ops [$];
    int  late_open [LATE_SLOTS];        // a reservation may wait in the input register behind its slot

    // EXPECTED OUTPUTS
    logic [15:0]  early_mask [$];
    bit           early_known [$];
    int           early_popped;
    int           early_pushed;
    bit           late_known [LATE_SLOTS];
    logic [15:0]  late_mask [LATE_SLOTS];
    bit           zret_expected [LATE_SLOTS][4];
    bit           zret_known [LATE_SLOTS][4];
    logic [127:0] zret_data [LATE_SLOTS][4];
    logic [3:0]   zret_pixels [LATE_SLOTS];

    // SUMMARY: EXTREMES OF EVERY DEPTH HELD SINCE THE PREPARE, PER BUFFER AND REGION
    logic [23:0]  region_min [2][REGIONS];
    logic [23:0]  region_max [2][REGIONS];
    summary_state_e summary_state [2];
    int            generation [2];
    int            undefined_generation [2];  // a tile whose load an L2 reset cut holds undefined data
    pending_test_t pending_tests [$];
    int            pending_ids;
    longint        written_back_edge [int];   // write-back edge of each pending test, once seen
    load_job_t     loads [$];

    // L2 IMAGE AND TRAFFIC THAT THE ENGINE STILL OWES
    logic [127:0] l2 [logic [39:0]];
    logic [127:0] expected_write [logic [39:0]];
    logic [127:0] expected_prior [logic [39:0]];  // L2 contents before the write that is owed
    logic [127:0] uncertain_prior [logic [39:0]]; // beats of a store that a reset cut: L2 holds either value
    logic [127:0] uncertain_new [logic [39:0]];
    int           expected_read [logic [39:0]];
    string        last_error;
    int           tiles_ended;

    function new();
      undefined_generation[0] = -1;
      undefined_generation[1] = -1;
      control_reset();
      core_reset();
      error_bits = 0;
    endfunction

    // RESETS
    function void control_reset();
      pass_config = 0;
      clear_value = 0;
      depth_base_lo = 0;
      depth_base_hi = 0;
      resolve_base_lo = 0;
      resolve_base_hi = 0;
      error_bits = 0;
      for (int i = 0; i < STATES; i++) begin
        state_a[i] = 0;
        state_b[i] = 0;
      end
    endfunction

    // The engine's debt to L2 is settled by the caller, which knows what reached the memory.
    function void core_reset();
      ops.delete();
      early_mask.delete();
      early_known.delete();
      early_popped = 0;
      early_pushed = 0;
      render_buffer = 0;
      ends_accepted = 0;
      end_done.delete();
      pending_tests.delete();
      written_back_edge.delete();
      loads.delete();
      for (int b = 0; b < 2; b++) begin
        buffer_config[b] = '0;
        pending_config[b] = '0;
        api_config[b] = '0;
        summary_state[b] = SUMMARY_NONE;
      end
      for (int t = 0; t < LATE_SLOTS; t++) begin
        late_open[t] = 0;
        late_known[t] = 0;
        for (int s = 0; s < 4; s++) begin
          zret_expected[t][s] = 0;
          zret_known[t][s] = 0;
        end
      end
    endfunction

    // REGISTER ACCESS
    function bit mapped(logic [11:0] addr);
      addr[1:0] = 2'b00;
      if (addr == REG_ID || addr == REG_STATUS || addr == REG_ERROR)
        return 1;
      if (addr >= REG_PASS_CONFIG && addr <= REG_RESOLVE_BASE_HI)
        return 1;
      if (addr >= REG_STATE_BASE && addr < REG_STATE_BASE + 8 * STATES)
        return 1;
      return 0;
    endfunction

    function logic [31:0] field_mask(logic [11:0] addr);
      addr[1:0] = 2'b00;
      if (addr >= REG_STATE_BASE && addr < REG_STATE_BASE + 8 * STATES)
        return addr[2] ? 32'h03FF_FFFF : 32'hFFFF_01FF;
      case (addr)
        REG_PASS_CONFIG:     return 32'h0000_3313;
        REG_CLEAR_VALUE:     return 32'hFFFF_FFFF;
        REG_DEPTH_BASE_LO:   return 32'hFFFF_FF00;
        REG_DEPTH_BASE_HI:   return 32'h0000_00FF;
        REG_RESOLVE_BASE_LO: return 32'hFFFF_FF00;
        REG_RESOLVE_BASE_HI: return 32'h0000_00FF;
        default:             return 32'h0;
      endcase
    endfunction

    // Returns 0 for an unmapped address, which must answer SLVERR.
    function bit register_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] bytes;
      logic [31:0] mask;
      int          index;
      if (!mapped(addr))
        return 0;
      addr[1:0] = 2'b00;
      for (int i = 0; i < 4; i++)
        bytes[8*i +: 8] = {8{strobe[i]}};
      mask = bytes & field_mask(addr);
      if (addr == REG_ERROR) begin
        error_bits = error_bits & ~(data[1:0] & bytes[1:0]);
        return 1;
      end
      if (addr >= REG_STATE_BASE) begin
        index = (addr - REG_STATE_BASE) >> 3;
        if (addr[2])
          state_b[index] = (state_b[index] & ~mask) | (data & mask);
        else
          state_a[index] = (state_a[index] & ~mask) | (data & mask);
        return 1;
      end
      case (addr)
        REG_PASS_CONFIG:     pass_config = (pass_config & ~mask) | (data & mask);
        REG_CLEAR_VALUE:     clear_value = (clear_value & ~mask) | (data & mask);
        REG_DEPTH_BASE_LO:   depth_base_lo = (depth_base_lo & ~mask) | (data & mask);
        REG_DEPTH_BASE_HI:   depth_base_hi = (depth_base_hi & ~mask) | (data & mask);
        REG_RESOLVE_BASE_LO: resolve_base_lo = (resolve_base_lo & ~mask) | (data & mask);
        REG_RESOLVE_BASE_HI: resolve_base_hi = (resolve_base_hi & ~mask) | (data & mask);
        default: ;
      endcase
      return 1;
    endfunction

    // Read value of a register whose contents do not move by themselves; STATUS is left to the caller.
    function bit register_read(logic [11:0] addr, output logic [31:0] data);
      int index;
      data = 0;
      if (!mapped(addr))
        return 0;
      addr[1:0] = 2'b00;
      if (addr >= REG_STATE_BASE) begin
        index = (addr - REG_STATE_BASE) >> 3;
        data = addr[2] ? state_b[index] : state_a[index];
        return 1;
      end
      case (addr)
        REG_ID:              data = ID_VALUE;
        REG_ERROR:           data = {30'h0, error_bits};
        REG_PASS_CONFIG:     data = pass_config;
        REG_CLEAR_VALUE:     data = clear_value;
        REG_DEPTH_BASE_LO:   data = depth_base_lo;
        REG_DEPTH_BASE_HI:   data = depth_base_hi;
        REG_RESOLVE_BASE_LO: data = resolve_base_lo;
        REG_RESOLVE_BASE_HI: data = resolve_base_hi;
        default:             data = 0;
      endcase
      return 1;
    endfunction

    function state_entry_t state_entry(int index);
      state_entry_t entry;
      logic [31:0]  a;
      logic [31:0]  b;
      a = state_a[index];
      b = state_b[index];
      entry.depth_test = a[0];
      entry.depth_write = a[1];
      entry.depth_func = a[4:2];
      entry.stencil_test = a[5];
      entry.stencil_func = a[8:6];
      entry.stencil_ref = a[23:16];
      entry.stencil_read_mask = a[31:24];
      entry.stencil_write_mask = b[7:0];
      entry.front_fail_op = b[10:8];
      entry.front_depth_fail_op = b[13:11];
      entry.front_pass_op = b[16:14];
      entry.back_fail_op = b[19:17];
      entry.back_depth_fail_op = b[22:20];
      entry.back_pass_op = b[25:23];
      return entry;
    endfunction

    function tile_config_t snapshot(logic [11:0] tile_index, logic load);
      tile_config_t setup;
      setup.holds_tile = 1;
      setup.tile = tile_index;
      setup.load = load;
      setup.samples = pass_config[1:0];
      setup.format_d16 = pass_config[4];
      setup.end_op = pass_config[9:8];
      setup.resolve_select = pass_config[13:12];
      setup.clear_value = clear_value;
      setup.depth_base = {depth_base_hi[7:0], depth_base_lo[31:8], 8'h00};
      setup.resolve_base = {resolve_base_hi[7:0], resolve_base_lo[31:8], 8'h00};
      return setup;
    endfunction

    function logic [127:0] l2_read(logic [39:0] addr);
      if (l2.exists(addr))
        return l2[addr];
      return l2_initial(addr);
    endfunction

    // TRANSFERS IN API ORDER
    function void accept(logic [1:0] kind, logic [2:0] tag, logic [3:0] x, logic [3:0] y, logic [3:0] state,
                         logic front, logic [15:0] coverage, logic [383:0] depth, logic [11:0] tile_index,
                         logic load);
      op_t op;
      op.kind = OP_EARLY;
      op.buffer = render_buffer;
      op.addr = {y, x};
      op.state = state_entry(state);
      op.front = front;
      op.coverage = coverage & sample_mask(pending_config[render_buffer].samples);
      op.pixels = pixel_mask(op.coverage);
      op.depth = depth;
      op.arrived = 1;
      op.tag = tag;
      op.early_index = -1;
      op.zread_pending = 0;
      op.setup = '0;
      op.generation = 0;
      op.wait_end = 0;
      op.end_seq = 0;
      case (kind)
        KIND_EARLY: begin
          op.early_index = early_pushed;
          early_pushed++;
          early_mask.push_back(16'h0);
          early_known.push_back(0);
          add_pending(op);
        end
        KIND_LATE: begin
          op.kind = OP_LATE;
          op.arrived = 0;
          late_open[tag]++;
          add_pending(op);
        end
        KIND_PREPARE: begin
          op.kind = OP_PREPARE;
          op.buffer = !render_buffer;
          op.setup = snapshot(tile_index, load);
          pending_config[op.buffer] = op.setup;
          api_config[op.buffer] = op.setup;
          generation[op.buffer]++;
          op.generation = generation[op.buffer];
          summary_state[op.buffer] = SUMMARY_NOT_READY;
          // A load that overlaps what the render buffer's tile end will store reads it after that store.
          if (load && overlaps_store(load_base(op.setup), api_config[render_buffer]))
            op.wait_end = ends_accepted + 1;
        end
        default: begin
          op.kind = OP_END;
          ends_accepted++;
          op.end_seq = ends_accepted;
          op.setup = api_config[render_buffer];
          api_config[render_buffer].holds_tile = 0;
          summary_state[render_buffer] = SUMMARY_NONE;
          render_buffer = !render_buffer;
        end
      endcase
      ops.push_back(op);
      step();
    endfunction

    function logic [39:0] load_base(tile_config_t setup);
      return setup.depth_base + 40'(setup.tile) * DEPTH_TILE_BYTES;
    endfunction

    // The image that a tile end of this tile writes overlaps the depth image at base.
    function bit overlaps_store(logic [39:0] base, tile_config_t setup);
      if (!setup.holds_tile)
        return 0;
      if (setup.end_op == END_FLUSH)
        return ranges_overlap(base, DEPTH_TILE_BYTES, load_base(setup), DEPTH_TILE_BYTES);
      if (setup.end_op == END_RESOLVE)
        return ranges_overlap(base, DEPTH_TILE_BYTES, setup.resolve_base + 40'(setup.tile) * RESOLVE_TILE_BYTES,
                              RESOLVE_TILE_BYTES);
      return 0;
    endfunction

    // A load that may not read yet, because a store that it follows or its own buffer is not done; its tile, or -1.
    function int load_held_at(logic [39:0] addr);
      foreach (ops[i])
        if (ops[i].kind == OP_PREPARE && ops[i].setup.load
            && ranges_overlap(load_base(ops[i].setup), DEPTH_TILE_BYTES, addr, BURST_BYTES))
          return ops[i].setup.tile;
      return -1;
    endfunction

    // SUMMARY: PENDING TESTS AND BUFFER STATES
    function void add_pending(op_t op);
      pending_test_t entry;
      entry.buffer = op.buffer;
      entry.generation = generation[op.buffer];
      entry.region = region_of(op.addr);
      entry.lower = can_lower(op.state);
      entry.raise = can_raise(op.state);
      entry.late = op.kind == OP_LATE;
      entry.early_index = op.early_index;
      entry.tag = op.tag;
      pending_ids++;
      entry.id = pending_ids;
      pending_tests.push_back(entry);
    endfunction

    // A test's write-back edge was seen. The buffer was ready when it issued.
    function void written_back(bit late, int early_index, int tag, longint write_back_edge);
      foreach (pending_tests[i])
        if (!written_back_edge.exists(pending_tests[i].id) && pending_tests[i].late == late
            && (late ? pending_tests[i].tag == tag : pending_tests[i].early_index == early_index)) begin
          written_back_edge[pending_tests[i].id] = write_back_edge;
          if (pending_tests[i].generation == generation[pending_tests[i].buffer])
            mark_ready(pending_tests[i].buffer);
          return;
        end
    endfunction

    function void mark_ready(bit buffer);
      if (summary_state[buffer] == SUMMARY_MAYBE)
        summary_state[buffer] = SUMMARY_READY;
    endfunction

    // L2's reset cuts the load in flight, which the port completes with zero data.
    function void l2_reset();
      foreach (loads[i])
        undefined_generation[loads[i].buffer] = loads[i].generation;
      loads.delete();
    endfunction

    // The last R beat of a load burst was taken.
    function void read_burst_done();
      if (loads.size() == 0)
        return;
      loads[0].bursts--;
      if (loads[0].bursts == 0) begin
        if (loads[0].generation == generation[loads[0].buffer] && summary_state[loads[0].buffer] == SUMMARY_NOT_READY)
          summary_state[loads[0].buffer] = SUMMARY_MAYBE;
        void'(loads.pop_front());
      end
    endfunction

    // The lookup of a region at an edge, after every transfer accepted at or before that edge. A write-back is
    // included in every lookup at least four edges after it, so a test is surely pending until three edges after
    // its write-back.
    function lookup_t summary_lookup(int region, longint lookup_edge);
      lookup_t lookup;
      bit      buffer;
      buffer = render_buffer;
      lookup.lookup_edge = lookup_edge;
      lookup.region = region;
      lookup.buffer = buffer;
      lookup.fixed = summary_state[buffer] == SUMMARY_NONE || summary_state[buffer] == SUMMARY_NOT_READY;
      lookup.undefined = summary_state[buffer] != SUMMARY_NONE && generation[buffer] == undefined_generation[buffer];
      lookup.either = summary_state[buffer] == SUMMARY_MAYBE;
      lookup.near_bound = near_of(region_min[buffer][region]);
      lookup.far_bound = far_of(region_max[buffer][region]);
      lookup.pending_count = 0;
      lookup.why = "";
      if (summary_state[buffer] == SUMMARY_NONE)
        lookup.why = "no tile";
      if (summary_state[buffer] == SUMMARY_NOT_READY)
        lookup.why = "load or clear not done";
      for (int i = pending_tests.size() - 1; i >= 0; i--)
        if (written_back_edge.exists(pending_tests[i].id) && written_back_edge[pending_tests[i].id] + 4 <= lookup_edge)
          pending_tests.delete(i);
      foreach (pending_tests[i])
        if (pending_tests[i].buffer == buffer && pending_tests[i].generation == generation[buffer]
            && pending_tests[i].region == region && (pending_tests[i].lower || pending_tests[i].raise)
            && lookup.pending_count < LOOKUP_PENDING) begin
          lookup.pending_id[lookup.pending_count] = pending_tests[i].id;
          lookup.pending_lower[lookup.pending_count] = pending_tests[i].lower;
          lookup.pending_raise[lookup.pending_count] = pending_tests[i].raise;
          lookup.pending_count++;
        end
      return lookup;
    endfunction

    // Checks a lookup's output once every write-back up to one edge after the lookup is known. Returns what was
    // wrong, or an empty string.
    function string summary_check(lookup_t lookup, logic [15:0] near_value, logic [15:0] far_value);
      bit    lower_surely;
      bit    lower_maybe;
      bit    raise_surely;
      bit    raise_maybe;
      bit    trivial;
      bit    near_right;
      bit    far_right;
      string why;
      trivial = near_value == 16'h0000 && far_value == 16'hFFFF;
      if (lookup.undefined)
        return "";
      if (lookup.fixed)
        if (trivial)
          return "";
        else
          return $sformatf("expected 0000 ffff (%s)", lookup.why);
      lower_surely = 0;
      lower_maybe = 0;
      raise_surely = 0;
      raise_maybe = 0;
      for (int i = 0; i < lookup.pending_count; i++) begin
        bit surely;
        int id;
        id = lookup.pending_id[i];
        surely = !written_back_edge.exists(id) || written_back_edge[id] > lookup.lookup_edge + 1
                 || written_back_edge[id] + 4 <= lookup.lookup_edge;
        if (written_back_edge.exists(id) && written_back_edge[id] + 4 <= lookup.lookup_edge)
          continue;
        lower_surely = lower_surely || surely && lookup.pending_lower[i];
        raise_surely = raise_surely || surely && lookup.pending_raise[i];
        lower_maybe = lower_maybe || !surely && lookup.pending_lower[i];
        raise_maybe = raise_maybe || !surely && lookup.pending_raise[i];
      end
      near_right = lower_surely ? near_value == 16'h0000
                 : near_value == lookup.near_bound || lower_maybe && near_value == 16'h0000;
      far_right = raise_surely ? far_value == 16'hFFFF
                : far_value == lookup.far_bound || raise_maybe && far_value == 16'hFFFF;
      if (near_right && far_right) begin
        if (lookup.either && !trivial && near_value == lookup.near_bound && far_value == lookup.far_bound)
          mark_ready(lookup.buffer);
        return "";
      end
      if (lookup.either && trivial)
        return "";
      why = "expected near ";
      if (lower_surely)
        why = {why, "0000"};
      else if (lower_maybe)
        why = {why, $sformatf("0000 or %h", lookup.near_bound)};
      else
        why = {why, $sformatf("%h", lookup.near_bound)};
      why = {why, ", far "};
      if (raise_surely)
        why = {why, "ffff"};
      else if (raise_maybe)
        why = {why, $sformatf("ffff or %h", lookup.far_bound)};
      else
        why = {why, $sformatf("%h", lookup.far_bound)};
      why = {why, $sformatf(" (buffer %0d", lookup.buffer)};
      if (lower_surely)
        why = {why, ", a pending test can lower"};
      if (raise_surely)
        why = {why, ", a pending test can raise"};
      if (lookup.either)
        why = {why, ", or 0000 ffff while its load or clear may be finishing"};
      return {why, ")"};
    endfunction

    // The oldest reservation of a tag that still waits for its late test.
    function int slot_op(logic [2:0] tag);
      foreach (ops[i])
        if (ops[i].kind == OP_LATE && ops[i].tag == tag && !ops[i].arrived)
          return i;
      return -1;
    endfunction

    // Returns an empty string, or what was wrong with the late test.
    function string late_test(logic [2:0] tag, logic [15:0] coverage, logic [383:0] depth);
      int   i;
      op_t  op;
      i = slot_op(tag);
      if (i < 0 || late_open[tag] != 1)
        return $sformatf("late test names slot %0d, which holds no reservation waiting for one", tag);
      op = ops[i];
      op.arrived = 1;
      op.coverage = op.coverage & coverage;
      op.depth = depth;
      ops[i] = op;
      step();
      return "";
    endfunction

    function string zread(logic [2:0] tag, logic [1:0] sample);
      int   i;
      op_t  op;
      i = slot_op(tag);
      if (i < 0 || late_open[tag] != 1)
        return $sformatf("depth read names slot %0d, which is not open", tag);
      if (zret_expected[tag][sample])
        return $sformatf("depth read of slot %0d sample %0d while its previous read has not returned", tag, sample);
      zret_expected[tag][sample] = 1;
      zret_known[tag][sample] = 0;
      op = ops[i];
      op.zread_pending[sample] = 1;
      ops[i] = op;
      step();
      return "";
    endfunction

    function bit zread_outstanding(int tag);
      for (int s = 0; s < 4; s++)
        if (zret_expected[tag][s])
          return 1;
      return 0;
    endfunction

    // The slot closes when its pass mask has been seen at the port.
    function void late_closed(logic [2:0] tag);
      late_open[tag]--;
      late_known[tag] = 0;
    endfunction

    // Runs every transfer that no older, unfinished transfer on the same pixel holds back, until nothing moves.
    function void step();
      while (step_once())
        ;
    endfunction

    function bit step_once();
      logic [3:0]   blocked [logic [8:0]];
      bit           buffer_busy [2];
      bit           buffer_fenced [2];
      bit           moved;
      tile_config_t stores_waiting [$];   // tiles of older tile ends not yet done, whose stores a load follows
      int           i;
      buffer_busy[0] = 0;
      buffer_busy[1] = 0;
      buffer_fenced[0] = 0;
      buffer_fenced[1] = 0;
      moved = 0;
      i = 0;
      while (i < ops.size()) begin
        op_t        op;
        bit         held;
        logic [8:0] key;
        op = ops[i];
        key = {op.buffer, op.addr};
        if (op.kind == OP_PREPARE || op.kind == OP_END)
          held = buffer_busy[op.buffer] || buffer_fenced[op.buffer]
              || (op.kind == OP_PREPARE && op.wait_end != 0 && !end_done.exists(op.wait_end));
        if (op.kind == OP_PREPARE && op.setup.load)
          foreach (stores_waiting[k])
            if (overlaps_store(load_base(op.setup), stores_waiting[k]))
              held = 1;
        if (op.kind == OP_EARLY || op.kind == OP_LATE)
          held = buffer_fenced[op.buffer] || (blocked.exists(key) && (blocked[key] & op.pixels) != 0);
        if (!held && op.kind == OP_LATE && op.zread_pending != 0) begin
          for (int s = 0; s < 4; s++)
            if (op.zread_pending[s])
              serve_read(op, s);
          op.zread_pending = 0;
          ops[i] = op;
        end
        if (!held && op.arrived) begin
          execute(op);
          ops.delete(i);
          if (op.kind == OP_END)
            moved = 1;
        end else begin
          if (op.kind == OP_END)
            stores_waiting.push_back(op.setup);
          if (op.kind == OP_PREPARE || op.kind == OP_END)
            buffer_fenced[op.buffer] = 1;
          else if (blocked.exists(key))
            blocked[key] = blocked[key] | op.pixels;
          else
            blocked[key] = op.pixels;
          buffer_busy[op.buffer] = 1;
          i++;
        end
      end
      return moved;
    endfunction

    function void serve_read(op_t op, int sample);
      logic [127:0] data;
      for (int p = 0; p < 4; p++)
        data[32*p +: 32] = tile[op.buffer][op.addr][4*p + sample];
      zret_data[op.tag][sample] = data;
      zret_pixels[op.tag] = op.pixels;
      zret_known[op.tag][sample] = 1;
    endfunction

    function void execute(op_t op);
      logic [15:0] mask;
      case (op.kind)
        OP_EARLY: begin
          mask = run_test(op);
          early_mask[op.early_index - early_popped] = mask;
          early_known[op.early_index - early_popped] = 1;
        end
        OP_LATE: begin
          late_mask[op.tag] = run_test(op);
          late_known[op.tag] = 1;
        end
        OP_PREPARE: prepare_buffer(op.buffer, op.setup, op.generation);
        default: begin
          end_buffer(op.buffer);
          end_done[op.end_seq] = 1;
        end
      endcase
    endfunction

    // PER-SAMPLE TEST
    function logic [15:0] run_test(op_t op);
      logic [15:0]  mask;
      state_entry_t entry;
      bit           d16;
      entry = op.state;
      d16 = buffer_config[op.buffer].format_d16;
      mask = 0;
      for (int l = 0; l < QUAD_SAMPLES; l++) begin
        logic [31:0] old;
        logic [23:0] incoming;
        logic [7:0]  stencil;
        logic [2:0]  operation;
        bit          stencil_test;
        bit          stencil_pass;
        bit          depth_pass;
        if (!op.coverage[l])
          continue;
        old = tile[op.buffer][op.addr][l];
        incoming = op.depth[24*l +: 24];
        if (d16)
          incoming = {incoming[23:8], 8'h00};
        stencil_test = entry.stencil_test && !d16;
        stencil_pass = !stencil_test
                       || compare(entry.stencil_func, {16'h0, entry.stencil_ref & entry.stencil_read_mask},
                                  {16'h0, old[31:24] & entry.stencil_read_mask});
        depth_pass = !entry.depth_test || compare(entry.depth_func, incoming, old[23:0]);
        if (op.front)
          operation = !stencil_pass ? entry.front_fail_op
                    : !depth_pass   ? entry.front_depth_fail_op
                    :                 entry.front_pass_op;
        else
          operation = !stencil_pass ? entry.back_fail_op
                    : !depth_pass   ? entry.back_depth_fail_op
                    :                 entry.back_pass_op;
        stencil = old[31:24];
        if (stencil_test)
          stencil = (old[31:24] & ~entry.stencil_write_mask)
                  | (stencil_operation(operation, old[31:24], entry.stencil_ref) & entry.stencil_write_mask);
        if (entry.depth_test && entry.depth_write && stencil_pass && depth_pass) begin
          old[23:0] = incoming;
          widen(op.buffer, region_of(op.addr), incoming);
        end
        old[31:24] = stencil;
        tile[op.buffer][op.addr][l] = old;
        mask[l] = stencil_pass && depth_pass;
      end
      return mask;
    endfunction

    // TILE ENGINE
    function void prepare_buffer(bit buffer, tile_config_t setup, int prepared_generation);
      logic [39:0] base;
      buffer_config[buffer] = setup;
      if (setup.load) begin
        load_job_t job;
        job.buffer = buffer;
        job.generation = prepared_generation;
        job.bursts = DEPTH_TILE_BYTES / BURST_BYTES;
        loads.push_back(job);
      end else if (prepared_generation == generation[buffer] && summary_state[buffer] == SUMMARY_NOT_READY) begin
        summary_state[buffer] = SUMMARY_MAYBE;
      end
      for (int r = 0; r < REGIONS; r++) begin
        region_min[buffer][r] = setup.load ? 24'hFFFFFF : setup.clear_value[23:0];
        region_max[buffer][r] = setup.load ? 24'h000000 : setup.clear_value[23:0];
      end
      base = setup.depth_base + 40'(setup.tile) * DEPTH_TILE_BYTES;
      for (int q = 0; q < 256; q++) begin
        for (int p = 0; p < 4; p++) begin
          logic [127:0] beat;
          beat = l2_read(base + 40'(q * 64 + p * 16));
          for (int s = 0; s < 4; s++) begin
            tile[buffer][q][4*p + s] = setup.load ? beat[32*s +: 32] : setup.clear_value;
            if (setup.load && s < sample_count(setup.samples))
              widen(buffer, region_of(q), beat[32*s +: 24]);
          end
        end
      end
      if (setup.load)
        for (int k = 0; k < DEPTH_TILE_BYTES / BURST_BYTES; k++)
          expected_read[base + 40'(k * BURST_BYTES)] = expected_read.exists(base + 40'(k * BURST_BYTES))
                                                     ? expected_read[base + 40'(k * BURST_BYTES)] + 1 : 1;
    endfunction

    function void end_buffer(bit buffer);
      tile_config_t setup;
      logic [39:0]  base;
      setup = buffer_config[buffer];
      if (!setup.holds_tile)
        return;
      tiles_ended++;
      buffer_config[buffer].holds_tile = 0;
      if (setup.end_op == END_FLUSH) begin
        base = setup.depth_base + 40'(setup.tile) * DEPTH_TILE_BYTES;
        for (int q = 0; q < 256; q++)
          for (int p = 0; p < 4; p++)
            add_write(base + 40'(q * 64 + p * 16),
                      {tile[buffer][q][4*p+3], tile[buffer][q][4*p+2], tile[buffer][q][4*p+1], tile[buffer][q][4*p]});
      end else if (setup.end_op == END_RESOLVE) begin
        base = setup.resolve_base + 40'(setup.tile) * RESOLVE_TILE_BYTES;
        for (int q = 0; q < 256; q++) begin
          logic [127:0] beat;
          for (int p = 0; p < 4; p++)
            beat[32*p +: 32] = resolve_pixel(buffer, q, p, setup);
          add_write(base + 40'(q * 16), beat);
        end
      end
    endfunction

    function int region_of(int q);
      return (q / 64) * 4 + (q % 16) / 4;
    endfunction

    function void widen(bit buffer, int region, logic [23:0] depth);
      if (depth < region_min[buffer][region])
        region_min[buffer][region] = depth;
      if (depth > region_max[buffer][region])
        region_max[buffer][region] = depth;
    endfunction

    function logic [31:0] resolve_pixel(bit buffer, int q, int p, tile_config_t setup);
      logic [23:0] depth;
      logic [31:0] first;
      first = tile[buffer][q][4*p];
      depth = first[23:0];
      for (int s = 1; s < sample_count(setup.samples); s++) begin
        logic [23:0] other;
        other = tile[buffer][q][4*p + s][23:0];
        if (setup.resolve_select == RESOLVE_MIN && other < depth)
          depth = other;
        if (setup.resolve_select == RESOLVE_MAX && other > depth)
          depth = other;
      end
      return {first[31:24], depth};
    endfunction

    function void add_write(logic [39:0] addr, logic [127:0] data);
      if (expected_write.exists(addr))
        last_error = $sformatf("two tile ends owe a write to %h at once", addr);
      expected_prior[addr] = l2_read(addr);
      uncertain_prior.delete(addr);
      uncertain_new.delete(addr);
      expected_write[addr] = data;
      l2[addr] = data;
    endfunction

    // QUERIES
    function bit idle();
      foreach (early_known[i])
        if (!early_known[i])
          return 0;
      if (ops.size() != 0 || early_mask.size() != 0)
        return 0;
      for (int t = 0; t < LATE_SLOTS; t++)
        if (late_open[t] != 0 || zread_outstanding(t))
          return 0;
      return 1;
    endfunction

    // Bounds that every depth now stored in the region's valid slots sets on a conservative summary.
    function bit summary_bounds(int region, output logic [15:0] near_limit, output logic [15:0] far_limit);
      tile_config_t setup;
      logic [15:0]  valid;
      setup = buffer_config[render_buffer];
      valid = sample_mask(setup.samples);
      near_limit = 16'hFFFF;
      far_limit = 16'h0000;
      if (!setup.holds_tile)
        return 0;
      for (int q = 0; q < 256; q++) begin
        if (region_of(q) != region)
          continue;
        for (int l = 0; l < QUAD_SAMPLES; l++) begin
          logic [23:0] depth;
          if (!valid[l])
            continue;
          depth = tile[render_buffer][q][l][23:0];
          if (near_of(depth) < near_limit)
            near_limit = near_of(depth);
          if (far_of(depth) > far_limit)
            far_limit = far_of(depth);
        end
      end
      return 1;
    endfunction


  endclass

endpackage
