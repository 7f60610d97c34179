module zs_l2_memory
  import zs_reference_pkg::*;
  import zs_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2_rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [39:0] addr;
    logic [1:0]  resp;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  // A whole write burst waiting for its B response; it reaches the memory when the response is sent.
  typedef struct {
    logic [39:0]         addr;
    logic [1:0]          resp;
    logic [16*128-1:0]   data;
    logic [16*16-1:0]    strobe;
    longint              due;
  } response_t;

  // A read burst, taken from the memory when its address is accepted.
  typedef struct {
    logic [39:0]         addr;
    logic [1:0]          resp;
    logic [16*128-1:0]   data;
  } read_t;

  logic [127:0]      memory [logic [39:0]];
  burst_t            write_bursts [$];
  beat_t             write_beats [$];
  int                write_beat_index;
  logic [16*128-1:0] burst_data;
  logic [16*16-1:0]  burst_strobe;
  response_t         responses [$];
  read_t             read_bursts [$];
  int                read_beat_index;
  logic [31:0]       random_state;
  int                errors;
  longint            cycle;

  // KNOBS
  int           stall_percent;
  int           read_error_bursts;     // the next bursts read answer SLVERR
  int           write_error_bursts;
  bit           hold_write_address;    // awready stays low
  int           response_delay;        // cycles from a burst's last W beat to its B response
  longint       read_beat_limit;       // no R beat is offered once this many have been, unless negative
  longint       write_beat_limit;      // wready stays low once this many W beats were taken, unless negative

  // COUNTS OWED FROM BEFORE A CORE RESET
  int           writes_open;           // addresses taken whose response has not been taken
  int           reads_open;
  int           writes_owed;
  int           reads_owed;
  int           reset_low;
  bit           address_held;          // an AW offered across the reset, which may still be taken
  bit           read_address_held;
  longint       beats_written;         // W beats taken
  longint       beats_read;            // R beats taken
  longint       beats_offered;         // R beats offered
  longint       bursts_written;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bresp = 0;
    arready = 0;
    rvalid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    write_beat_index = 0;
    read_beat_index = 0;
    random_state = 32'h0BAD_CAFE;
    errors = 0;
    cycle = 0;
    stall_percent = 0;
    read_error_bursts = 0;
    write_error_bursts = 0;
    hold_write_address = 0;
    response_delay = 0;
    read_beat_limit = -1;
    write_beat_limit = -1;
    writes_open = 0;
    reads_open = 0;
    writes_owed = 0;
    reads_owed = 0;
    reset_low = 0;
    address_held = 0;
    read_address_held = 0;
    beats_written = 0;
    beats_read = 0;
    beats_offered = 0;
    bursts_written = 0;
  end

  function void seed(int value);
    random_state = next_random(32'(value) ^ 32'h5EED_0002);
  endfunction

  function bit stall();
    random_state = next_random(random_state);
    return (random_state % 100) < 32'(stall_percent);
  endfunction

  function void fail(string what);
    errors++;
    $display("BENCH FAIL %0t l2: %s", $time, what);
    $error("l2 memory: %s", what);
  endfunction

  function logic [127:0] read_word(logic [39:0] addr);
    if (memory.exists(addr))
      return memory[addr];
    return l2_initial(addr);
  endfunction

  function bit idle();
    return write_bursts.size() == 0 && write_beats.size() == 0 && responses.size() == 0 && !bvalid
        && read_bursts.size() == 0 && !rvalid && write_beat_index == 0;
  endfunction

  // A write burst whose B response has not been sent shares a byte with the 256 bytes at addr.
  function bit write_in_flight(logic [39:0] addr, output logic [39:0] burst);
    foreach (write_bursts[i])
      if (ranges_overlap(write_bursts[i].addr, BURST_BYTES, addr, BURST_BYTES)) begin
        burst = write_bursts[i].addr;
        return 1;
      end
    foreach (responses[i])
      if (ranges_overlap(responses[i].addr, BURST_BYTES, addr, BURST_BYTES)) begin
        burst = responses[i].addr;
        return 1;
      end
    return 0;
  endfunction

  // Merge queued beats with their addresses; a beat may come before its address.
  function void apply_beats();
    while (write_bursts.size() != 0 && write_beats.size() != 0) begin
      beat_t beat;
      beat = write_beats.pop_front();
      burst_data[128 * write_beat_index +: 128] = beat.data;
      burst_strobe[16 * write_beat_index +: 16] = beat.strobe;
      if (beat.last != (write_beat_index == 15))
        fail($sformatf("beat %0d of the write burst at %h has WLAST %0d, so the beats of two bursts run together",
                       write_beat_index, write_bursts[0].addr, beat.last));
      if (write_beat_index == 15) begin
        response_t response;
        response.addr = write_bursts[0].addr;
        response.resp = write_bursts[0].resp;
        response.data = burst_data;
        response.strobe = burst_strobe;
        response.due = cycle + response_delay;
        responses.push_back(response);
        void'(write_bursts.pop_front());
        write_beat_index = 0;
        bursts_written++;
      end else begin
        write_beat_index++;
      end
    end
  endfunction

  function void commit(response_t response);
    for (int k = 0; k < 16; k++) begin
      logic [39:0]  addr;
      logic [127:0] word;
      addr = response.addr + 40'(k * 16);
      word = read_word(addr);
      for (int i = 0; i < 16; i++)
        if (response.strobe[16 * k + i])
          word[8*i +: 8] = response.data[128 * k + 8 * i +: 8];
      memory[addr] = word;
    end
  endfunction

  // L2's own reset drops every burst on both sides; what was committed stays.
  function void drop_everything();
    write_bursts.delete();
    write_beats.delete();
    write_beat_index = 0;
    responses.delete();
    read_bursts.delete();
    read_beat_index = 0;
    writes_open = 0;
    reads_open = 0;
    writes_owed = 0;
    reads_owed = 0;
    address_held = 0;
    read_address_held = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!l2_rst_n) begin
      drop_everything();
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin

      // RESET OF THE CORE ALONE: EVERY RESPONSE OWED IS STILL TAKEN, NEW REQUESTS WAIT FOR THEM
      if (!rst_n)
        reset_low++;
      else
        reset_low = 0;
      // The port takes no new request from edge A+3 of a core reset, so what it offers then is from before.
      if (reset_low == 4) begin
        writes_owed = writes_open;
        reads_owed = reads_open;
        address_held = awvalid;
        read_address_held = arvalid;
      end
      if (!awvalid)
        address_held = 0;
      if (!arvalid)
        read_address_held = 0;
      if (awvalid && writes_owed != 0 && !address_held && (reset_low == 0 || reset_low >= 4))
        fail($sformatf("new write burst at %h offered while %0d bursts from before the core reset are open", awaddr,
                       writes_owed));
      if (arvalid && reads_owed != 0 && !read_address_held && (reset_low == 0 || reset_low >= 4))
        fail($sformatf("new read burst at %h offered while %0d bursts from before the core reset are open, so their R beats would be taken as its data",
                       araddr, reads_owed));

      // WRITE ADDRESS
      if (awvalid && awready) begin
        burst_t burst;
        if (awaddr[7:0] != 0)
          fail($sformatf("write burst address %h is not 256-byte aligned", awaddr));
        burst.addr = awaddr;
        burst.resp = RESP_OKAY;
        if (write_error_bursts != 0) begin
          burst.resp = RESP_SLVERR;
          write_error_bursts--;
        end
        write_bursts.push_back(burst);
        writes_open++;
        if (address_held)
          writes_owed++;
        address_held = 0;
      end

      // WRITE DATA
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        write_beats.push_back(beat);
        beats_written++;
        if (write_beats.size() > 16 && write_bursts.size() == 0)
          fail("more than a burst of write data without an address");
      end
      apply_beats();

      // WRITE RESPONSE, WHICH COMMITS ITS BURST
      if (bvalid && bready) begin
        writes_open--;
        if (writes_owed != 0)
          writes_owed--;
      end
      if (!bvalid || bready) begin
        bvalid <= 0;
        if (responses.size() != 0 && responses[0].due <= cycle && !stall()) begin
          commit(responses[0]);
          bvalid <= 1;
          bresp <= responses[0].resp;
          void'(responses.pop_front());
        end
      end

      // READ ADDRESS
      // AXI orders nothing between reads and writes, so a read that overlaps a write whose response has not been
      // sent may see old or new data; the engine must wait for the B response.
      if (arvalid && arready) begin
        read_t       burst;
        logic [39:0] open_burst;
        if (araddr[7:0] != 0)
          fail($sformatf("read burst address %h is not 256-byte aligned", araddr));
        if (write_in_flight(araddr, open_burst))
          fail($sformatf("read burst at %h overlaps the write burst at %h, whose B response has not been sent", araddr,
                         open_burst));
        burst.addr = araddr;
        burst.resp = RESP_OKAY;
        if (read_error_bursts != 0) begin
          burst.resp = RESP_SLVERR;
          read_error_bursts--;
        end
        for (int k = 0; k < 16; k++)
          burst.data[128 * k +: 128] = read_word(araddr + 40'(k * 16));
        read_bursts.push_back(burst);
        reads_open++;
        if (read_address_held)
          reads_owed++;
        read_address_held = 0;
      end

      // READ DATA
      if (rvalid && rready) begin
        beats_read++;
        if (rlast) begin
          reads_open--;
          if (reads_owed != 0)
            reads_owed--;
        end
      end
      if (!rvalid || rready) begin
        rvalid <= 0;
        if (read_bursts.size() != 0 && (read_beat_limit < 0 || beats_offered < read_beat_limit) && !stall()) begin
          rvalid <= 1;
          rdata <= read_bursts[0].data[128 * read_beat_index +: 128];
          rresp <= read_bursts[0].resp;
          rlast <= read_beat_index == 15;
          beats_offered++;
          if (read_beat_index == 15) begin
            read_beat_index = 0;
            void'(read_bursts.pop_front());
          end else begin
            read_beat_index++;
          end
        end
      end

      // READY STALLS ON EVERY CHANNEL
      awready <= !hold_write_address && !stall();
      wready <= (write_beat_limit < 0 || beats_written < write_beat_limit) && !stall();
      arready <= !stall();
    end
  end

endmodule
