# CLOCKS
create_clock -name clk -period 869 [get_ports clk]
create_clock -name ctrl_clk -period 1738 -waveform {0 869} [get_ports ctrl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The chip may deliver the rising edge of ctrl_clk up to 25 ps early or late against that of clk at the pins, so
# every path between the two clocks carries 25 ps more uncertainty, both ways. A clock pair's uncertainty takes
# the place of each clock's own on those paths.
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 55 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 35 -from [get_clocks ctrl_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan enable is held low in functional mode, so that clock gates, scan flops and SRAM chip enables are timed
# as the design runs. Shift is timed in its own mode with scan enable free.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctrl_clk]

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

# RASTERIZER
set_port_budget $core_clock 347 rast_*

# SHADER CORE
set_port_budget $core_clock 393 shd_*

# L2
set_port_budget $core_clock 475 l2_*

# TEXTURE PASS-THROUGH
set_port_budget $core_clock 434 tex_*

# CONTROL
set_port_budget $control_clock 868 ctl_*

# SCAN
set_port_budget $core_clock [expr {0.4 * 869}] scan_*

# RESETS
# The core reset is asynchronous and feeds only the first stage of its own two-flop synchronizer. Its setup is
# bounded to one core period without clock latency, to keep the synchronizer near the pin, and hold is not checked.
set_max_delay 869 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The control reset is treated alike in its own domain, bounded to one control period.
set_max_delay 1738 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

# L2's reset feeds its own synchronizer in the core domain and is treated like the core reset.
set_max_delay 869 -ignore_clock_latency -from [get_ports l2_rst_n]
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
