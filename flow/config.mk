export DESIGN_NAME     = junedar_zs
export DESIGN_NICKNAME = junedar_zs
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# The netlist comes from the synthesis step of the top-level Makefile.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT SLVT

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
# DIE_AREA and CORE_AREA are set by floorplan.tcl from the synthesized area; the die is 1.6:1.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)floorplan.tcl
export DIE_ASPECT_RATIO    = 1.6
export CORE_MARGIN         = 2.16
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)scan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_NORTH_BAND    = 13.0
export MACRO_SOUTH_BAND    = 6.0
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(FLOW_DIR)taps.tcl
export PDN_TCL             = $(FLOW_DIR)pdn.tcl
export CORE_STACK_ROWS     = 2
export BANK_STACK_ROWS     = 4

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The lane band centre, where the intake, the lanes and the engine's read path meet, overflowed
# its east-west tracks at a density of 0.55; a lower density and one site of padding spread it.
export PLACE_DENSITY         = 0.48
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl

# CLOCK TREE
# A tree of BUFx12-class cells. Every clock pin, upper buffers included, must stay under 50 ps at
# the typical corner, about 58 ps at SS: register pins aim at 45 ps, leaf clusters hold 12 sinks and
# no tree wire runs over 40 um. Timing repair waits for post_cts.tcl, which reads the SDC again once the tree
# stands (FLOW_SDC keeps its path, since the flow unsets SDC_FILE by then).
export PRE_CTS_TCL             = $(FLOW_DIR)cts.tcl
export POST_CTS_TCL            = $(FLOW_DIR)post_cts.tcl
export CTS_ARGS                = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L \
                                 -max_slew 45 -max_skew 30 -distance_between_buffers 40 \
                                 -sink_clustering_size 12 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING  = 1
export BANK_CLOCK_LEAD         = 50.0
export GATE_DRIVE_BEFORE_BANKS = 0
export BANK_PIN_TRIM           = 0
export FLOW_SDC               := $(SDC_FILE)

# REPAIR
# Hold is repaired with a margin for the later rise of hold uncertainty from 5 to 10 ps, and data
# nets to about 100 ps (30% under the 140 ps limit), so that the margin ECO stays small.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN       = 30

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)scan_enable.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final.tcl
