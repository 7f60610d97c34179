// Compares one candidate quad with the in-flight entries and reduces the matches.
module overlap_check
  import junedar_zs_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                                   candidate_buffer,
  input  logic [QUAD_ADDR_BITS-1:0]              candidate_addr,
  input  logic [3:0]                             candidate_pixels,
  input  logic [ENTRIES-1:0]                     entry_active,    // older, in flight, not written back
  input  logic [ENTRIES-1:0]                     entry_buffer,
  input  logic [ENTRIES-1:0][QUAD_ADDR_BITS-1:0] entry_addr,
  input  logic [ENTRIES-1:0][3:0]                entry_pixels,
  output logic                                   pixel_match      // an active entry sharing a pixel
);

  logic [ENTRIES-1:0] same_position;
  logic [ENTRIES-1:0] same_pixel;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      same_position[j] = entry_active[j] & (entry_buffer[j] == candidate_buffer) & (entry_addr[j] == candidate_addr);
      same_pixel[j] = same_position[j] & (|(entry_pixels[j] & candidate_pixels));
    end
  end

  assign pixel_match = |same_pixel;

endmodule
