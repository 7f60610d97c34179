# CLOCKS
# Both clock ports carry the 100 MHz shift clock with their rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The two clock pins may see their rising edges up to 25 ps apart in shift too, so every path between the
# clocks carries 25 ps more uncertainty, both ways, in place of each clock's own.
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 55 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 35 -from [get_clocks ctrl_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctrl_clk]
set budget [expr {0.4 * 10000}]

# Reset ports take no budget: they are asynchronous, and a budget after the tree would count the clock's latency
# into their bound (see RESETS).
proc set_port_budget {clock budget pattern} {
  set inputs [get_ports -filter "direction == input && name !~ *rst_n" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  set_input_delay {*}$clock -max $budget $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max $budget $outputs
  set_output_delay {*}$clock -min 0 $outputs
}

# SCAN
set_port_budget $core_clock $budget scan_*

# FUNCTIONAL PORTS
set_port_budget $core_clock $budget rast_*
set_port_budget $core_clock $budget shd_*
set_port_budget $core_clock $budget l2_*
set_port_budget $core_clock $budget tex_*
set_port_budget $control_clock $budget ctl_*

# RESETS
# The core reset stays asynchronous in shift and feeds only the first stage of its two-flop synchronizer. Its
# setup is bounded to one shift period without clock latency, and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The control reset is treated alike in its own domain.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

# L2's reset is treated like the core reset.
set_max_delay 10000 -ignore_clock_latency -from [get_ports l2_rst_n]
set_false_path -hold -from [get_ports l2_rst_n]

# DESIGN RULES
set_max_transition 100 [current_design]
set_max_transition -clock_path 100 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
