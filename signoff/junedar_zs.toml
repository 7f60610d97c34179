include = "signoff/junedar_zs.limits.toml"
design = "design.json"
# The timing audit takes about 2 s a port for each mode at the slow corner; with 2,587 ports it
# ran past the 60-minute time-out of patience 3.
patience = 8
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/junedar_zs/synth/junedar_zs.v"
def = "build/junedar_zs/final/6_final.def"
gds = "build/junedar_zs/final/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/junedar_zs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/junedar_zs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement, so the RTL leaves scan_in unread and scan_out tied low."

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n", "l2_rst_n"]
modes = ["func"]
reason = "Each reset port is asynchronous and feeds only a two-flop synchronizer in its own domain (l2_rst_n in the core domain)."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n", "l2_rst_n"]
modes = ["shift"]
reason = "The synchronizer flops are links of the scan chains in shift, and the reset ports still reach only the first stages of their synchronizers."

# PORTS THAT THE DESIGN LEAVES CONSTANT OR UNREAD
[[allow]]
what = "constant_output"
names = ["l2_araddr[0]", "l2_araddr[1]", "l2_araddr[2]", "l2_araddr[3]", "l2_araddr[4]", "l2_araddr[5]", "l2_araddr[6]", "l2_araddr[7]",
         "l2_awaddr[0]", "l2_awaddr[1]", "l2_awaddr[2]", "l2_awaddr[3]", "l2_awaddr[4]", "l2_awaddr[5]", "l2_awaddr[6]", "l2_awaddr[7]"]
reason = "Every L2 burst is 256 bytes long and aligned to 256 bytes, so the low eight address bits are always zero."

[[allow]]
what = "unread_input"
names = ["ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_araddr[0]", "ctl_araddr[1]"]
reason = "The control registers are 32-bit words, so the two byte-offset bits of each AXI4-Lite address are ignored."

# EXTRA BENCH
# The frozen bench with two more loads in its l2 run, at the edges of the resolved image's reach
# (tests/bench_image_edges.patch, copied by make bench-edges before every run of this file).
[[extra_bench]]
top = "junedar_zs_tb"
files = ["sim/fakeram_256x64.v", "model/zs_reference_pkg.sv", "tb/zs_bench_pkg.sv", "tb/zs_rasterizer_driver.sv",
         "tb/zs_shader_model.sv", "tb/zs_l2_memory.sv", "tb/zs_control_master.sv", "tb/zs_scoreboard.sv",
         "build/bench_edges/tb/junedar_zs_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=l2"]
