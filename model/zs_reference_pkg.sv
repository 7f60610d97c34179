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
    bit           zread_pending;
    logic [1:0]   zread_sample;
    tile_config_t setup;
  } op_t;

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
    bit           render_buffer;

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
    bit           zret_expected [LATE_SLOTS];
    bit           zret_known [LATE_SLOTS];
    logic [127:0] zret_data [LATE_SLOTS];
    logic [3:0]   zret_pixels [LATE_SLOTS];

    // SUMMARY: EXTREMES OF EVERY DEPTH HELD SINCE THE PREPARE, PER BUFFER AND REGION
    logic [23:0]  region_min [2][REGIONS];
    logic [23:0]  region_max [2][REGIONS];

    // L2 IMAGE AND TRAFFIC THAT THE ENGINE STILL OWES
    logic [127:0] l2 [logic [39:0]];
    logic [127:0] expected_write [logic [39:0]];
    int           expected_read [logic [39:0]];
    string        last_error;
    int           tiles_ended;

    function new();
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
      for (int b = 0; b < 2; b++) begin
        buffer_config[b] = '0;
        pending_config[b] = '0;
      end
      for (int t = 0; t < LATE_SLOTS; t++) begin
        late_open[t] = 0;
        late_known[t] = 0;
        zret_expected[t] = 0;
        zret_known[t] = 0;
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
      op.zread_sample = 0;
      op.setup = '0;
      case (kind)
        KIND_EARLY: begin
          op.early_index = early_pushed;
          early_pushed++;
          early_mask.push_back(16'h0);
          early_known.push_back(0);
        end
        KIND_LATE: begin
          op.kind = OP_LATE;
          op.arrived = 0;
          late_open[tag]++;
        end
        KIND_PREPARE: begin
          op.kind = OP_PREPARE;
          op.buffer = !render_buffer;
          op.setup = snapshot(tile_index, load);
          pending_config[op.buffer] = op.setup;
        end
        default: begin
          op.kind = OP_END;
          render_buffer = !render_buffer;
        end
      endcase
      ops.push_back(op);
      step();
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
      if (zret_expected[tag])
        return $sformatf("second depth read of slot %0d while one is pending", tag);
      zret_expected[tag] = 1;
      zret_known[tag] = 0;
      op = ops[i];
      op.zread_pending = 1;
      op.zread_sample = sample;
      ops[i] = op;
      step();
      return "";
    endfunction

    // The slot closes when its pass mask has been seen at the port.
    function void late_closed(logic [2:0] tag);
      late_open[tag]--;
      late_known[tag] = 0;
    endfunction

    // Runs every transfer that no older, unfinished transfer on the same pixel holds back.
    function void step();
      logic [3:0] blocked [logic [8:0]];
      bit         buffer_busy [2];
      bit         buffer_fenced [2];
      int         i;
      buffer_busy[0] = 0;
      buffer_busy[1] = 0;
      buffer_fenced[0] = 0;
      buffer_fenced[1] = 0;
      i = 0;
      while (i < ops.size()) begin
        op_t        op;
        bit         held;
        logic [8:0] key;
        op = ops[i];
        key = {op.buffer, op.addr};
        if (op.kind == OP_PREPARE || op.kind == OP_END)
          held = buffer_busy[op.buffer] || buffer_fenced[op.buffer];
        else
          held = buffer_fenced[op.buffer] || (blocked.exists(key) && (blocked[key] & op.pixels) != 0);
        if (!held && op.kind == OP_LATE && op.zread_pending) begin
          serve_read(op);
          op.zread_pending = 0;
          ops[i] = op;
        end
        if (!held && op.arrived) begin
          execute(op);
          ops.delete(i);
        end else begin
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
    endfunction

    function void serve_read(op_t op);
      logic [127:0] data;
      for (int p = 0; p < 4; p++)
        data[32*p +: 32] = tile[op.buffer][op.addr][4*p + op.zread_sample];
      zret_data[op.tag] = data;
      zret_pixels[op.tag] = op.pixels;
      zret_known[op.tag] = 1;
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
        OP_PREPARE: prepare_buffer(op.buffer, op.setup);
        default: end_buffer(op.buffer);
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
    function void prepare_buffer(bit buffer, tile_config_t setup);
      logic [39:0] base;
      buffer_config[buffer] = setup;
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
        if (late_open[t] != 0 || zret_expected[t])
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

    // The summary's own values: extremes of every depth held since the prepare; no tile culls nothing.
    function void summary_exact(int region, output logic [15:0] near_value, output logic [15:0] far_value);
      if (!buffer_config[render_buffer].holds_tile) begin
        near_value = 16'h0000;
        far_value = 16'hFFFF;
        return;
      end
      near_value = near_of(region_min[render_buffer][region]);
      far_value = far_of(region_max[render_buffer][region]);
    endfunction

  endclass

endpackage
