include = "signoff/junedar_zs_c0.limits.toml"
design = "designs/junedar_zs_c0.json"
# The timing audit takes about 2 s a port for each mode at the slow corner; with 2,587 ports it
# ran past the 60-minute time-out of patience 3.
patience = 8
related_clocks = [["clk", "ctrl_clk"]]

# B0's build folder and C0's; both can be pointed elsewhere with -D.
[vars]
b0 = "build/junedar_zs_b0"
c0 = "build/junedar_zs_c0"

# C0's synthesized netlist is that of its patched RTL, to which the ECO's patch was proved equal.
[files]
synth = "$c0/synth/junedar_zs.v"
def = "$c0/final/6_final.def"
gds = "$c0/final/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/junedar_zs_c0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/junedar_zs_c0_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement, so the RTL leaves scan_in unread and scan_out tied low. The ECO's new flops join those chains."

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

# FUNCTIONAL ECO
# The ECO starts from B0's routed layout. Ports, pin shapes, pin order and the outline are kept
# because C0 drops into B0's slot. The clock tree is kept, but for the sinks that the new flops add.
# The netlist and logic change by the patch, and placement changes where the patch's dead cells are
# removed, so the own disturbance check bounds those instead.
# The 96 flops of the second image address join the tree on their neighbours' gated clocks, and the
# 117 spare flops count as sinks although their clock pins are tied low until a fix connects them.
[frozen]
start = "$b0/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_tile_engine.pending_resolve_addr*", "u_tile_engine.buffer_config*resolve_addr*",
          "u_quad_intake.prep_resolve_base*", "u_quad_intake.prep_depth_base*", "u_quad_intake.prep_clear_*",
          "u_quad_intake.prep_resolve_select*", "u_quad_intake.prep_end_op*", "u_quad_intake.prep_format_d16*",
          "u_quad_intake.prep_samples*",
          "u_quad_intake.late_state_held*", "u_quad_intake.late_wait*", "u_quad_intake.late_held*",
          "u_l2_port.traffic_busy*", "spare_*_flop_0"]
reason = "C0 is a functional ECO on B0's routed database in B0's slot: the ports, pins and outline stay, and the clock tree only gains the patch's new flops and the spare flops as sinks."

# At most 0.5% of the start cells may move. Added and removed cells are bounded by the own
# disturbance check, which holds removals to the patch's cones.
[[goal]]
figure = "eco_moved_share"
value = "cells_moved / placed_cells"
max = 0.005
