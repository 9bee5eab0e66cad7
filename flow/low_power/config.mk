# Fenite-RIC release 2.1 (two lanes, power recovered) layout settings for OpenROAD-flow-scripts on ihp-sg13g2

export DESIGN_NAME = fenite_ric_dual_lane
export DESIGN_NICKNAME = fenite_ric_dual_lane
export PLATFORM = ihp-sg13g2

# The stage scripts are release 1.0's, in flow/
FLOW_DIR := $(abspath $(dir $(abspath $(lastword $(MAKEFILE_LIST))))/..)/
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Constraints; the netlist comes from the project's synthesis step
export SDC_FILE = $(PROJECT_DIR)/constraints/fenite_ric_dual_lane.flow.sdc

# Macros and corners
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan. The outline script sizes a die of 1.6:1 from the synthesized netlist at this utilization
# of cells and macros over the core, as for release 1.0.
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 6

# The outline frozen with this level's RTL, the die that the first synthesis gave
export FROZEN_DIE_WIDTH = 2268.00
export FROZEN_DIE_HEIGHT = 1417.50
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

# Placement, with the chains stitched by location after global placement. Timing-driven global
# placement stays off beside the scan swap on this platform.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl

# Port cells, inserted and placed beside their pins by port_cells.tcl after global placement
export DONT_BUFFER_PORTS = 1
export PORT_INPUT_CELL = sg13g2_buf_2
export PORT_OUTPUT_CELL = sg13g2_buf_4
export PORT_CLOCK_CELL = sg13g2_buf_8
export PORT_CELL_REACH = 40
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree, within the cells' fanout limit of 8, with inverters at the leaves. The tree is built
# with the trunk's wire model, and cts_repair.tcl sizes every tree cell afterwards. Each tree cell
# drives at most CTS_CAP_SHARE of its Liberty capacitance limit. The kit's limits grow with drive, and
# 7% of each is the load at which the cell reaches 150 ps at the slow corner. Without the bound, 16x
# cells drove 1,300 and 1,500 um of trunk and reached 151 and 214 ps, and at 6% one still drove
# 290 fF and reached 162 ps once routed.
export CTS_CLUSTER_SIZE = 8
export CTS_CAP_SHARE = 0.05
export CTS_LEAF_CELLS = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_buffer_max_cap_derate $(CTS_CAP_SHARE) \
  -sink_clustering_buffer {$(CTS_LEAF_CELLS)} -apply_ndr none $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/low_power/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/low_power/cts_repair.tcl
export CLOCK_GATE_PATTERN = sg13g2_*lgcp_*

# Trunk wire that the tree is built with, per um (kOhm, pF): half of Metal5's resistance, for twice
# its width, and the platform's clock wire capacitance
export CTS_WIRE_RESISTANCE = 3.42e-4
export CTS_WIRE_CAPACITANCE = 1.45e-4

# Slew that each tree cell is sized to at the slow corner, on the placement's wire estimate (ns), for
# leaves and for the cells above them. The limit is 150 ps. Routing with the slow corner's extraction
# added up to 23 ps to a leaf and up to 37 ps to a net above them, where routes wander more.
export CLOCK_SLEW_TARGET = 0.125
export CLOCK_TRUNK_SLEW_TARGET = 0.110

# Tree nets that span more than this (um), and reach no register or macro, take the trunk's wide rule
export CLOCK_TRUNK_SPAN = 200

# A tree cell of the largest size whose estimate is over this slew (ns), with a load beyond the reach
# (um), drives each load through a repeater half way
export CLOCK_REPEATER_SLEW = 0.150
export CLOCK_REPEATER_REACH = 250

export LAYOUT_SDC := $(SDC_FILE)

# SRAM clocks lead their registers by this much (ns), from a tree net driven within the reach (um)
export SRAM_CLOCK_LEAD = 0.4
export SRAM_CLOCK_REACH = 250

# Hold, with a margin at the slow corner for the SRAM inputs' 1.0 ns
export HOLD_SLACK_MARGIN = 0.1

# One delay cell behind each BIST pattern register, ahead of its fan-out to the SRAM's BIST data and
# mask pins, added before the clock tree's timing repair
export BIST_PATTERN_DELAY_CELL = sg13g2_dlygate4sd3_1

# Global routing with setup and hold repair, 10% inside the capacitance and slew limits
export SKIP_INCREMENTAL_REPAIR = 0
export CAP_MARGIN = 10
export SLEW_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Detailed routing and antenna repair
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Filler without decap cells, which break the kit's Metal1 spacing rule M1.b beside some cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# SRAM layouts for the merged GDS
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
