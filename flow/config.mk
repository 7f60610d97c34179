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
# DIE_AREA and CORE_AREA are set by floorplan.tcl from the synthesized area; the core is 1.6:1.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)floorplan.tcl
export CORE_ASPECT_RATIO   = 0.625
export CORE_MARGIN         = 2.16
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)scan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(FLOW_DIR)taps.tcl
export PDN_TCL             = $(FLOW_DIR)pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan.tcl
