// Near and far depth of every 8x8 region of both tile buffers, with the rasterizer lookup.
module depth_summary
  import junedar_zs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // RASTERIZER LOOKUP
  input  logic [3:0]                         rast_zsum_region,
  output logic [15:0]                        rast_zsum_near,
  output logic [15:0]                        rast_zsum_far,

  // LOOKUP STATE FROM THE INTAKE
  output logic [3:0]                         lookup_region,
  input  logic                               lookup_buffer,  // render buffer after the tile ends taken so far
  input  logic                               lookup_ready,   // its fill is in the summary
  input  logic                               pending_lower,  // a test in the intake can lower a depth there
  input  logic                               pending_raise,  // or raise one

  // TILE ENGINE
  input  logic                               sum_init_valid,
  input  logic                               sum_init_buffer,
  input  logic                               sum_init_empty,
  input  logic [DEPTH_BITS-1:0]              sum_init_depth,
  input  logic                               sum_load_valid,
  input  logic                               sum_load_buffer,
  input  logic [QUAD_ADDR_BITS-1:0]          sum_load_addr,
  input  logic [QUAD_SAMPLES*DEPTH_BITS-1:0] sum_load_depth,
  input  logic [QUAD_SAMPLES-1:0]            sum_load_mask,

  // LANE WRITE-BACK
  input  logic                               lane_valid,
  input  logic                               lane_buffer,
  input  logic [QUAD_ADDR_BITS-1:0]          lane_addr,
  input  logic [QUAD_SAMPLES*DEPTH_BITS-1:0] lane_depth,
  input  logic [QUAD_SAMPLES-1:0]            lane_mask,
  input  logic                               lane_lower,
  input  logic                               lane_raise
);

  // QUAD BOUNDS
  logic        lane_stage_valid;
  logic        lane_stage_buffer;
  logic [3:0]  lane_stage_region;
  logic        lane_stage_lower;
  logic        lane_stage_raise;
  logic        lane_bound_valid;
  logic        lane_bound_buffer;
  logic [3:0]  lane_bound_region;
  logic        lane_bound_lower;
  logic        lane_bound_raise;
  logic [15:0] lane_bound_near;
  logic [15:0] lane_bound_far;
  logic        load_bound_valid;
  logic        load_bound_buffer;
  logic [3:0]  load_bound_region;
  logic [15:0] load_bound_near;
  logic [15:0] load_bound_far;

  quad_bounds u_lane_bounds (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (lane_valid),
    .in_buffer    (lane_buffer),
    .in_addr      (lane_addr),
    .in_depth     (lane_depth),
    .in_mask      (lane_mask),
    .in_lower     (lane_lower),
    .in_raise     (lane_raise),
    .stage_valid  (lane_stage_valid),
    .stage_buffer (lane_stage_buffer),
    .stage_region (lane_stage_region),
    .stage_lower  (lane_stage_lower),
    .stage_raise  (lane_stage_raise),
    .out_valid    (lane_bound_valid),
    .out_buffer   (lane_bound_buffer),
    .out_region   (lane_bound_region),
    .out_lower    (lane_bound_lower),
    .out_raise    (lane_bound_raise),
    .out_near     (lane_bound_near),
    .out_far      (lane_bound_far)
  );

  quad_bounds u_load_bounds (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (sum_load_valid),
    .in_buffer    (sum_load_buffer),
    .in_addr      (sum_load_addr),
    .in_depth     (sum_load_depth),
    .in_mask      (sum_load_mask),
    .in_lower     (1'b0),
    .in_raise     (1'b0),
    .stage_valid  (),
    .stage_buffer (),
    .stage_region (),
    .stage_lower  (),
    .stage_raise  (),
    .out_valid    (load_bound_valid),
    .out_buffer   (load_bound_buffer),
    .out_region   (load_bound_region),
    .out_lower    (),
    .out_raise    (),
    .out_near     (load_bound_near),
    .out_far      (load_bound_far)
  );

  // STORAGE
  logic [1:0][REGIONS-1:0][15:0] region_near;
  logic [1:0][REGIONS-1:0][15:0] region_far;

  // READ-MODIFY-WRITE
  // Each source widens one entry per cycle. Lanes and engine never work on
  // the same buffer, so their entries never coincide.
  logic [15:0] lane_near_next;
  logic [15:0] lane_far_next;
  logic [15:0] load_near_next;
  logic [15:0] load_far_next;
  logic [15:0] lane_near_old;
  logic [15:0] lane_far_old;
  logic [15:0] load_near_old;
  logic [15:0] load_far_old;

  assign lane_near_old = region_near[lane_bound_buffer][lane_bound_region];
  assign lane_far_old = region_far[lane_bound_buffer][lane_bound_region];
  assign load_near_old = region_near[load_bound_buffer][load_bound_region];
  assign load_far_old = region_far[load_bound_buffer][load_bound_region];
  assign lane_near_next = (lane_bound_near < lane_near_old) ? lane_bound_near : lane_near_old;
  assign lane_far_next = (lane_bound_far > lane_far_old) ? lane_bound_far : lane_far_old;
  assign load_near_next = (load_bound_near < load_near_old) ? load_bound_near : load_near_old;
  assign load_far_next = (load_bound_far > load_far_old) ? load_bound_far : load_far_old;

  // INITIAL VALUES
  // An empty buffer takes inverted bounds so that the first load sets them.
  // A cleared buffer takes the clear depth, rounded down for near and up for far.
  logic [15:0] init_near;
  logic [15:0] init_far;
  logic [15:0] clear_far;

  assign clear_far = (|sum_init_depth[7:0] && sum_init_depth[23:8] != 16'hffff) ? sum_init_depth[23:8] + 16'd1 : sum_init_depth[23:8];
  assign init_near = sum_init_empty ? 16'hffff : sum_init_depth[23:8];
  assign init_far = sum_init_empty ? 16'h0000 : clear_far;

  // ENTRIES
  // Not reset. A prepare sets the entries of its buffer before the lookup may
  // read them.
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic init_hit;

    assign init_hit = sum_init_valid & (sum_init_buffer == k);

    for (genvar r = 0; r < REGIONS; r++) begin : g_region
      logic        lane_hit;
      logic        load_hit;
      logic        entry_clk;
      logic [15:0] entry_near;
      logic [15:0] entry_far;

      assign lane_hit = lane_bound_valid & (lane_bound_buffer == k) & (lane_bound_region == r);
      assign load_hit = load_bound_valid & (load_bound_buffer == k) & (load_bound_region == r);

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (init_hit | lane_hit | load_hit | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (init_hit) begin
          entry_near <= init_near;
          entry_far <= init_far;
        end else if (lane_hit) begin
          entry_near <= lane_near_next;
          entry_far <= lane_far_next;
        end else begin
          entry_near <= load_near_next;
          entry_far <= load_far_next;
        end
      end

      assign region_near[k][r] = entry_near;
      assign region_far[k][r] = entry_far;
    end
  end

  // PENDING WRITE-BACKS
  // A test that has left the intake stays pending from its write-back until
  // its bounds are in the entry: at the input and in both stages of the bounds.
  logic input_hit;
  logic stage_hit;
  logic bound_hit;
  logic hold_near;
  logic hold_far;

  assign input_hit = lane_valid & (lane_buffer == lookup_buffer) & (quad_region(lane_addr) == lookup_region);
  assign stage_hit = lane_stage_valid & (lane_stage_buffer == lookup_buffer) & (lane_stage_region == lookup_region);
  assign bound_hit = lane_bound_valid & (lane_bound_buffer == lookup_buffer) & (lane_bound_region == lookup_region);
  assign hold_near = ~lookup_ready | pending_lower | (input_hit & lane_lower) | (stage_hit & lane_stage_lower)
                     | (bound_hit & lane_bound_lower);
  assign hold_far = ~lookup_ready | pending_raise | (input_hit & lane_raise) | (stage_hit & lane_stage_raise)
                    | (bound_hit & lane_bound_raise);

  // LOOKUP PORT
  // The region register has no reset, so that only a buffer stands between it and its pin.
  always_ff @(posedge clk) begin
    lookup_region <= rast_zsum_region;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rast_zsum_near <= 16'h0000;
      rast_zsum_far <= 16'hffff;
    end else begin
      rast_zsum_near <= hold_near ? 16'h0000 : region_near[lookup_buffer][lookup_region];
      rast_zsum_far <= hold_far ? 16'hffff : region_far[lookup_buffer][lookup_region];
    end
  end

endmodule
