// One control register word with a write strobe per byte.
module control_word #(
  parameter logic [31:0] FIELDS = 32'hFFFF_FFFF  // implemented bits; the others read 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write,
  input  logic [3:0]  strobe,       // bytes without fields ignore theirs
  input  logic [31:0] write_data,   // already 0 while rst is asserted
  output logic [31:0] value
);

  for (genvar k = 0; k < 4; k++) begin : byte_lane
    if (FIELDS[8*k +: 8] != 8'h00) begin : used
      logic byte_clk;

      clock_gate u_byte_gate (
        .clk         (clk),
        .enable      ((write & strobe[k]) | rst),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      for (genvar j = 8*k; j < 8*k + 8; j++) begin : field_bit
        if (FIELDS[j]) begin : stored
          logic stored_bit;

          always_ff @(posedge byte_clk) begin
            stored_bit <= write_data[j];
          end

          assign value[j] = stored_bit;
        end else begin : reserved
          assign value[j] = 1'b0;
        end
      end
    end else begin : unused
      assign value[8*k +: 8] = 8'h00;
    end
  end

endmodule
