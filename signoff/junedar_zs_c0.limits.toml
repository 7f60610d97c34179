# C0 stepping: the 1,050 MHz block with the flush-and-resolve end operation, as an ECO on the routed
# B0 database, with B0's margins (10 ps of hold uncertainty, 100 ps of transition on data nets).
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_slew_ns = 0.100

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["shd_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["tex_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "quad_interval_ratio"
value = "bench_quad_cycles * bench_lanes / (32.0 * bench_quads)"
min = 0.95
max = 1.02

[[goal]]
figure = "bench_pass_latency_cycles"
max = 8

[[goal]]
figure = "bench_zread_latency_cycles"
max = 7

# OUTLINE
# C0 is an ECO on the routed B0 database, so it keeps B0's slot: the die of 259.092 x 162.000 um,
# 1.6:1, long sides north and south.
[[goal]]
figure = "die_area_um2"
min = 41550
max = 42390

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

[[goal]]
figure = "die_width_um"
min = 259.08
max = 259.10

[[goal]]
figure = "die_height_um"
min = 161.99
max = 162.01
