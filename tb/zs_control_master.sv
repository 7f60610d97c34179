module zs_control_master (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  typedef struct {
    bit          read;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          data_first;     // the address follows the data by one cycle
  } request_t;

  typedef enum int {
    IDLE,
    WRITE,
    RESPONSE,
    READ,
    DATA
  } phase_e;

  request_t    requests [$];
  request_t    current;
  phase_e      phase;
  int          posted;
  int          completed;        // requests finished, in the order posted
  logic [31:0] read_data;        // data of the last read finished
  logic [1:0]  last_resp;
  bit          address_done;
  bit          data_done;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
    phase = IDLE;
    posted = 0;
    completed = 0;
    read_data = 0;
    last_resp = 0;
    address_done = 0;
    data_done = 0;
  end

  // Returns the request's ticket; it is done once completed reaches it.
  function int post(bit read, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, bit data_first);
    request_t request;
    request.read = read;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    request.data_first = data_first;
    requests.push_back(request);
    posted++;
    return posted;
  endfunction

  // An access that the slave has taken is dropped by a control reset. Everything runs in this one
  // clocked process, so that both simulators see the same order of events.
  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n && (phase == RESPONSE || phase == DATA)) begin
      bready <= 0;
      rready <= 0;
      completed++;
      phase = IDLE;
    end
    case (phase)
      IDLE: begin
        if (requests.size() != 0) begin
          current = requests.pop_front();
          if (current.read) begin
            araddr <= current.addr;
            arvalid <= 1;
            phase = READ;
          end else begin
            awaddr <= current.addr;
            wdata <= current.data;
            wstrb <= current.strobe;
            wvalid <= 1;
            awvalid <= !current.data_first;
            address_done = 0;
            data_done = 0;
            phase = WRITE;
          end
        end
      end
      WRITE: begin
        if (awvalid && awready)
          address_done = 1;
        if (wvalid && wready)
          data_done = 1;
        awvalid <= !address_done;
        wvalid <= !data_done;
        if (address_done && data_done) begin
          bready <= 1;
          phase = RESPONSE;
        end
      end
      RESPONSE: begin
        if (bvalid && bready) begin
          last_resp = bresp;
          bready <= 0;
          completed++;
          phase = IDLE;
        end
      end
      READ: begin
        if (arvalid && arready) begin
          arvalid <= 0;
          rready <= 1;
          phase = DATA;
        end
      end
      default: begin
        if (rvalid && rready) begin
          read_data = rdata;
          last_resp = rresp;
          rready <= 0;
          completed++;
          phase = IDLE;
        end
      end
    endcase
  end

endmodule
