package zs_bench_pkg;

  // One rasterizer transfer, with the plan that the shader-core model follows for a late reservation.
  typedef struct packed {
    logic [1:0]   kind;
    logic [3:0]   x;
    logic [3:0]   y;
    logic [3:0]   state;
    logic         front;
    logic [15:0]  coverage;
    logic [383:0] depth;
    logic [11:0]  tile;
    logic         load;
    logic [7:0]   gap;            // idle cycles before valid rises
    logic [2:0]   tag;            // filled in by the driver
    logic         zread;
    logic [2:0]   zread_count;    // depth reads, 1 to 4, sent back to back
    logic [7:0]   zread_samples;  // sample of read i in bits 2i+1:2i
    logic         wait_returns;   // the late test waits for every depth read to return
    logic [15:0]  zread_delay;    // cycles from acceptance to the first depth read
    logic [15:0]  late_delay;     // cycles from acceptance (or the reads) to the late test
    logic [15:0]  late_coverage;
    logic [383:0] late_depth;
  } rast_transfer_t;

  // Small generator of its own, so that both simulators draw the same numbers from one seed.
  function automatic logic [31:0] next_random(logic [31:0] state);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = (state == 0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Sixteen sample depths drawn from one seed between two bounds.
  function automatic logic [383:0] depths_between(logic [31:0] seed, logic [23:0] low, logic [23:0] high);
    /*verilator no_inline_task*/
    logic [383:0] depths;
    logic [31:0]  value;
    value = seed;
    for (int l = 0; l < 16; l++) begin
      value = next_random(value);
      depths[24*l +: 24] = low + 24'(value % (32'(high - low) + 1));
    end
    return depths;
  endfunction

  function automatic logic [383:0] flat_depths(logic [23:0] depth);
    /*verilator no_inline_task*/
    logic [383:0] depths;
    for (int l = 0; l < 16; l++)
      depths[24*l +: 24] = depth;
    return depths;
  endfunction

  function automatic rast_transfer_t make_transfer(logic [1:0] kind, int x, int y, int state, bit front,
                                                   logic [15:0] coverage, logic [383:0] depth, int gap);
    /*verilator no_inline_task*/
    rast_transfer_t t;
    t = '0;
    t.kind = kind;
    t.x = 4'(x);
    t.y = 4'(y);
    t.state = 4'(state);
    t.front = front;
    t.coverage = coverage;
    t.depth = depth;
    t.gap = 8'(gap);
    return t;
  endfunction

  function automatic rast_transfer_t make_late(int x, int y, int state, bit front, logic [15:0] coverage, bit zread,
                                               int sample, int zread_delay, int late_delay,
                                               logic [15:0] late_coverage, logic [383:0] depth, int gap);
    /*verilator no_inline_task*/
    rast_transfer_t t;
    t = make_transfer(2'd1, x, y, state, front, coverage, '0, gap);
    t.zread = zread;
    t.zread_count = zread ? 3'd1 : 3'd0;
    t.zread_samples = 8'(sample);
    t.zread_delay = 16'(zread_delay);
    t.late_delay = 16'(late_delay);
    t.late_coverage = late_coverage;
    t.late_depth = depth;
    return t;
  endfunction

  // A reservation whose shader reads several samples, in the order given, before its late test.
  function automatic rast_transfer_t make_reading_late(int x, int y, int state, bit front, logic [15:0] coverage,
                                                       int count, logic [7:0] samples, bit wait_returns,
                                                       int zread_delay, int late_delay, logic [15:0] late_coverage,
                                                       logic [383:0] depth, int gap);
    /*verilator no_inline_task*/
    rast_transfer_t t;
    t = make_late(x, y, state, front, coverage, count != 0, 0, zread_delay, late_delay, late_coverage, depth, gap);
    t.zread_count = 3'(count);
    t.zread_samples = samples;
    t.wait_returns = wait_returns;
    return t;
  endfunction

  function automatic rast_transfer_t make_prepare(int tile, bit load, int gap);
    /*verilator no_inline_task*/
    rast_transfer_t t;
    t = make_transfer(2'd2, 0, 0, 0, 1, '0, '0, gap);
    t.tile = 12'(tile);
    t.load = load;
    return t;
  endfunction

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
