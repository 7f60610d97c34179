# A0 CONSTRAINTS
# The functional mode of A0, read from its own file so that the two steppings keep one source.
source [file join [file dirname [info script]] junedar_zs_func.sdc]

# B0 HOLD UNCERTAINTY
# Hold uncertainty rises from 5 to 10 ps on each clock. Between clk and ctrl_clk the 25 ps pin offset
# stays on top of it, and the pair's figure takes the place of each clock's own on those paths.
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 35 -from [get_clocks ctrl_clk] -to [get_clocks clk]

# B0 DESIGN RULES
# Data nets are held to the 100 ps of the clock nets.
set_max_transition 100 [current_design]
set_max_transition -clock_path 100 [all_clocks]
