// One 256x64 single-port bank of a tile buffer.
module tile_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The array is kept idle during scan shift so that shifting patterns never disturbs it.
  logic chip_enable;
  assign chip_enable = enable & ~scan_en;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
