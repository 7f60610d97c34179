module zs_rasterizer_driver
  import junedar_zs_pkg::*;
  import zs_bench_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ctrl_rst_n,
  output logic           quad_valid,
  input  logic           quad_ready,
  output logic [1:0]     quad_kind,
  output logic [2:0]     quad_tag,
  output logic [3:0]     quad_x,
  output logic [3:0]     quad_y,
  output logic [3:0]     quad_state,
  output logic           quad_front,
  output logic [15:0]    quad_coverage,
  output logic [383:0]   quad_depth,
  output logic [11:0]    quad_tile,
  output logic           quad_load,
  output logic           accepted,
  output rast_transfer_t accepted_transfer
);

  rast_transfer_t queue [$];
  rast_transfer_t current;
  bit             presenting;
  int             gap_left;
  logic [2:0]     next_tag;
  bit             probe_in_reset;    // hold valid high through a reset to show that nothing is taken
  bit             probe_in_control_reset;
  longint         accepted_count;
  longint         cycle;
  longint         last_accept_cycle;

  initial begin
    quad_valid = 0;
    quad_kind = 0;
    quad_tag = 0;
    quad_x = 0;
    quad_y = 0;
    quad_state = 0;
    quad_front = 0;
    quad_coverage = 0;
    quad_depth = 0;
    quad_tile = 0;
    quad_load = 0;
    accepted = 0;
    accepted_transfer = '0;
    presenting = 0;
    gap_left = 0;
    next_tag = 0;
    probe_in_reset = 0;
    probe_in_control_reset = 0;
    accepted_count = 0;
    cycle = 0;
    last_accept_cycle = 0;
  end

  function void push(rast_transfer_t transfer);
    queue.push_back(transfer);
  endfunction

  function int pending();
    return queue.size() + (presenting ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    cycle++;
    accepted <= 0;
    if (!rst_n) begin
      queue.delete();
      presenting = 0;
      next_tag = 0;
      quad_valid <= probe_in_reset;
      quad_kind <= KIND_EARLY;
      quad_coverage <= 16'h0;
    end else begin
      if (quad_valid && quad_ready && presenting) begin
        accepted <= 1;
        accepted_transfer <= current;
        accepted_count++;
        last_accept_cycle = cycle;
        presenting = 0;
        if (current.kind == KIND_LATE)
          next_tag = next_tag + 3'd1;
      end
      if (!presenting && queue.size() != 0) begin
        current = queue.pop_front();
        gap_left = current.gap;
        presenting = 1;
      end
      if (presenting && gap_left == 0) begin
        current.tag = (current.kind == KIND_LATE) ? next_tag : 3'd0;
        quad_valid <= 1;
        quad_kind <= current.kind;
        quad_tag <= current.tag;
        quad_x <= current.x;
        quad_y <= current.y;
        quad_state <= current.state;
        quad_front <= current.front;
        quad_coverage <= current.coverage;
        quad_depth <= current.depth;
        quad_tile <= current.tile;
        quad_load <= current.load;
      end else begin
        quad_valid <= !ctrl_rst_n && probe_in_control_reset;
        quad_kind <= KIND_EARLY;
        quad_coverage <= 16'h0;
        if (presenting)
          gap_left--;
      end
    end
  end

endmodule
