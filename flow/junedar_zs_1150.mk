include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The speed grade drops into A0's slot, so it keeps A0's die and its core margins.
export FLOORPLAN_DIE = 259.092 162.0

# The west and east pins stay between the macro rows, so that no port net crosses a row.
export SIDE_PINS_IN_LANE_BAND = 1

# Repair at 869 ps adds about 3,400 buffers to A0's count, and runs 12 and 13 ended global routing
# 4 tracks over, all on east-west edges in the lane band. The north band gives 2 um to the lane band,
# which adds 4% to its east-west tracks; the north band's 10,500 cells then fill about half of it.
export MACRO_NORTH_BAND = 11.0

# CLOCK TREE
# At 869 ps the setup paths into the banks leave less room for an early bank clock.
export BANK_CLOCK_LEAD = 35.0

# REPAIR
# The constraints already carry 10 ps of hold uncertainty, so the hold margin only covers the
# difference between the flow's extraction and sign-off's. Data nets are repaired to about 88 ps,
# under the 100 ps limit.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN       = 12

# ROUTING
# Repair at 869 ps adds about 3,400 buffers to A0's count, most in the lane band, where global routing
# ended 4 tracks over on M4 and M6 in run 12. M4 carries no cell pins, so it keeps back 0.10 of its
# tracks, as M6 does.
export ROUTE_M4_ADJUSTMENT = 0.10
