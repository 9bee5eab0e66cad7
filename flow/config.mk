# Fenite-RIC layout settings for OpenROAD-flow-scripts on ihp-sg13g2

export DESIGN_NAME = fenite_ric
export DESIGN_NICKNAME = fenite_ric
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Constraints; the netlist comes from the project's synthesis step
export SDC_FILE = $(PROJECT_DIR)/constraints/fenite_ric.flow.sdc

# Macros and corners
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan. The outline script sizes a die of 1.6:1 (height over width 0.625) from the netlist at
# this utilization of cells and macros over the core.
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Scan swap, before the power grid
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_CELL = sg13g2_sdfrbpq_1
export SCAN_CHAINS = 8

# Macros, halos and pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_HALO_PINS = 12
export MACRO_HALO_SIDES = 8

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers, Metal1 to TopMetal1; TopMetal2 is left to the chip
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement. Timing-driven global placement is off, since it breaks beside the scan swap on this
# platform; the chains are stitched by location after global placement.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree. The cells' fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Hold. The SRAM inputs need 1.0 ns of hold at the slow corner, so repair leaves a margin there.
export HOLD_SLACK_MARGIN = 0.1
