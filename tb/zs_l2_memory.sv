module zs_l2_memory
  import zs_reference_pkg::*;
  import zs_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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

  logic [127:0] memory [logic [39:0]];
  burst_t       write_bursts [$];
  beat_t        write_beats [$];
  int           write_beat_index;
  logic [1:0]   write_responses [$];
  burst_t       read_bursts [$];
  int           read_beat_index;
  bit           read_active;
  logic [31:0]  random_state;
  int           errors;

  // KNOBS
  int           stall_percent;
  int           read_error_bursts;     // the next bursts read answer SLVERR
  int           write_error_bursts;
  bit           hold_write_address;    // awready stays low

  // COUNTS OWED FROM BEFORE A CORE RESET
  int           writes_open;           // addresses taken whose response has not been taken
  int           reads_open;
  int           writes_owed;
  int           reads_owed;
  int           reset_low;
  bit           powered;               // L2 answers nothing before the first reset has ended
  bit           address_held;          // an AW offered across the reset, which may still be taken
  bit           read_address_held;
  longint       beats_written;
  longint       beats_read;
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
    read_active = 0;
    random_state = 32'h0BAD_CAFE;
    errors = 0;
    stall_percent = 0;
    read_error_bursts = 0;
    write_error_bursts = 0;
    hold_write_address = 0;
    writes_open = 0;
    reads_open = 0;
    writes_owed = 0;
    reads_owed = 0;
    reset_low = 0;
    powered = 0;
    address_held = 0;
    read_address_held = 0;
    beats_written = 0;
    beats_read = 0;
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
    return write_bursts.size() == 0 && write_beats.size() == 0 && write_responses.size() == 0 && !bvalid
        && read_bursts.size() == 0 && !read_active && !rvalid && write_beat_index == 0;
  endfunction

  // Merge queued beats with their addresses; a beat may come before its address.
  function void apply_beats();
    while (write_bursts.size() != 0 && write_beats.size() != 0) begin
      beat_t       beat;
      logic [39:0] addr;
      logic [127:0] word;
      beat = write_beats.pop_front();
      addr = write_bursts[0].addr + 40'(write_beat_index * 16);
      word = read_word(addr);
      for (int i = 0; i < 16; i++)
        if (beat.strobe[i])
          word[8*i +: 8] = beat.data[8*i +: 8];
      memory[addr] = word;
      beats_written++;
      if (beat.last != (write_beat_index == 15))
        fail($sformatf("WLAST %0d on beat %0d of the burst at %h", beat.last, write_beat_index, write_bursts[0].addr));
      if (write_beat_index == 15) begin
        write_responses.push_back(write_bursts[0].resp);
        void'(write_bursts.pop_front());
        write_beat_index = 0;
        bursts_written++;
      end else begin
        write_beat_index++;
      end
    end
  endfunction

  always @(posedge clk) begin

    if (rst_n)
      powered = 1;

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
      fail($sformatf("new write burst at %h offered while %0d bursts from before the reset are open", awaddr,
                     writes_owed));
    if (arvalid && reads_owed != 0 && !read_address_held && (reset_low == 0 || reset_low >= 4))
      fail($sformatf("new read burst at %h offered while %0d bursts from before the reset are open", araddr,
                     reads_owed));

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
      if (write_beats.size() > 16 && write_bursts.size() == 0)
        fail("more than a burst of write data without an address");
    end
    apply_beats();

    // WRITE RESPONSE
    if (bvalid && bready) begin
      writes_open--;
      if (writes_owed != 0)
        writes_owed--;
    end
    if (!bvalid || bready) begin
      bvalid <= 0;
      if (write_responses.size() != 0 && !stall()) begin
        bvalid <= 1;
        bresp <= write_responses.pop_front();
      end
    end

    // READ ADDRESS
    if (arvalid && arready) begin
      burst_t burst;
      if (araddr[7:0] != 0)
        fail($sformatf("read burst address %h is not 256-byte aligned", araddr));
      burst.addr = araddr;
      burst.resp = RESP_OKAY;
      if (read_error_bursts != 0) begin
        burst.resp = RESP_SLVERR;
        read_error_bursts--;
      end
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
      if (read_active || read_bursts.size() != 0) begin
        if (!stall()) begin
          if (!read_active) begin
            read_active = 1;
            read_beat_index = 0;
          end
          rvalid <= 1;
          rdata <= read_word(read_bursts[0].addr + 40'(read_beat_index * 16));
          rresp <= read_bursts[0].resp;
          rlast <= read_beat_index == 15;
          if (read_beat_index == 15) begin
            read_active = 0;
            void'(read_bursts.pop_front());
          end else begin
            read_beat_index++;
          end
        end
      end
    end

    // READY STALLS ON EVERY CHANNEL
    awready <= powered && !hold_write_address && !stall();
    wready <= powered && !stall();
    arready <= powered && !stall();
  end

endmodule
