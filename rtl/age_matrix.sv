// Relative age of a fixed set of entries, with at most one allocation per cycle.
module age_matrix #(
  parameter int ENTRIES = 10
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [ENTRIES-1:0]                allocate,  // one-hot or zero
  input  logic [ENTRIES-1:0]                live,      // entries valid after this edge, new one aside
  output logic [ENTRIES-1:0][ENTRIES-1:0]   older      // older[i][j]: entry j was allocated before entry i
);

  for (genvar i = 0; i < ENTRIES; i++) begin : row
    for (genvar j = 0; j < ENTRIES; j++) begin : column
      if (i == j) begin : diagonal
        assign older[i][j] = 1'b0;
      end else begin : pair
        logic bit_q;

        always_ff @(posedge clk) begin
          if (rst) begin
            bit_q <= 1'b0;
          end else if (allocate[i]) begin
            bit_q <= live[j];
          end else if (allocate[j]) begin
            bit_q <= 1'b0;
          end
        end

        assign older[i][j] = bit_q;
      end
    end
  end

endmodule
