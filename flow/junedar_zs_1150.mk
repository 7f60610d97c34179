include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The speed grade drops into A0's slot, so it keeps A0's die and its core margins.
export FLOORPLAN_DIE = 259.092 162.0

# The west and east pins stay between the macro rows, so that no port net crosses a row.
export SIDE_PINS_IN_LANE_BAND = 1

# CLOCK TREE
# At 869 ps the setup paths into the banks leave less room for an early bank clock. The clock gates
# are raised before the banks are aimed, since raising them afterwards took 7 ps off every lead in
# run 26, and each bank's pin buffer is sized to its aim, since the taps alone left the leads spread
# over 14 ps.
export BANK_CLOCK_LEAD         = 35.0
export GATE_DRIVE_BEFORE_BANKS = 1
export BANK_PIN_TRIM           = 1

# REPAIR
# The constraints already carry 10 ps of hold uncertainty, so the hold margin only covers the
# difference between the flow's extraction and sign-off's. Data nets are repaired to about 88 ps,
# under the 100 ps limit.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN       = 12

# ROUTING
# Repair at 869 ps adds about 3,400 buffers to A0's count, most of them in the lane band, where global
# routing ended 4 tracks over in runs 12 and 13. M2 keeps back 0.18 of its tracks instead of 0.25, M4,
# which carries no cell pins, 0.10 as M6 does, and global placement pads each cell by two sites on each
# side. That left one edge a track over in run 26 and none in run 27.
export ROUTE_ADJUSTMENTS = M2 0.18 M4 0.10
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2

# HOLD ECO
# The final stage repairs hold in shift mode to the flow's margin of 10 ps, at the endpoints under it
# (FINAL_ECO in the Makefile). Run 27 missed hold from scan_en to one flop by 0.5 ps in sign-off.
export ECO_HOLD_MARGIN = 10
