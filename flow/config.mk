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

# The outline frozen with the RTL. The outline script places this die and reports the utilization
# that the netlist gives in it; clear both to size the die from the netlist again.
export FROZEN_DIE_WIDTH = 2056.32
export FROZEN_DIE_HEIGHT = 1285.20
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

# Gap between the two SRAMs of each tone row (um). In the second row it is a corridor without cells for
# the nets from the channel to the logic below, the self-test's 256 failing-bit nets among them, and
# gives Metal2 and Metal4 about 125 tracks each.
export TONE_ROW_GAP = 60.48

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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/read_registers.tcl

# Port cells. The flow's own port buffers are left out, since port_cells.tcl inserts and places them
# beside their pins after global placement, with the clock pins' tree roots, within the reach (um).
export DONT_BUFFER_PORTS = 1
export PORT_INPUT_CELL = sg13g2_buf_2
export PORT_OUTPUT_CELL = sg13g2_buf_4
export PORT_CLOCK_CELL = sg13g2_buf_8
export PORT_CELL_REACH = 40
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree. The cells' fanout limit of 8 binds the tree too. The trunk's spacing rule comes from
# cts_repair.tcl, so the tree builder adds none of its own.
export CTS_CLUSTER_SIZE = 8

# No wire of the tree runs longer than this between two of its cells (um). Tree nets from 16x buffers
# that run 1,000 um and more otherwise pass 150 ps of slew at the typical corner.
export CTS_BUF_DISTANCE = 400
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none $(CTS_TOOL_ARGS)

# The tone channel's clock sinks, and apart from them the tone SRAMs' clock pins, hang on branch roots
# of this cell at the north end of the corridor through the second tone row
export PRE_CTS_TCL = $(FLOW_DIR)/cts_channel.tcl
export CHANNEL_CLOCK_CELL = sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LAYOUT_SDC := $(SDC_FILE)

# Self-test on the built tree, ahead of timing repair: each A_BIST_CLK moves onto its SRAM's A_CLK
# net, and each BIST pattern register drives its fan-out through this delay cell
export CTS_BEFORE_REPAIR_TCL = $(FLOW_DIR)/cts_bist.tcl
export BIST_PATTERN_DELAY_CELL = sg13g2_dlygate4sd3_1

# SRAM clocks lead their registers by this much (ns), from a tree net driven within the reach (um)
export SRAM_CLOCK_LEAD = 0.4
export SRAM_CLOCK_REACH = 250

# Hold. The SRAM inputs need 1.0 ns of hold at the slow corner, so repair leaves a margin there.
export HOLD_SLACK_MARGIN = 0.1

# Global routing, with setup and hold repair on its parasitics. Repair keeps 10% below the limits on
# capacitance and slew, since extracted wires come out heavier than the router's estimate (an SRAM
# output reached 64.4 fF against the 64 fF of its Liberty view).
export SKIP_INCREMENTAL_REPAIR = 0
export CAP_MARGIN = 10
export SLEW_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Detailed routing and antenna repair
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Filler without decap cells, since decap beside some cells breaks the kit's Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# SRAM layouts for the merged GDS
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
