# Tool commands for each step; tools/README.rst lists versions and steps

THREADS ?= 4

# Synthesis: gatesyn with the project's script
SYNTH_TOOL ?= gatesyn
SYNTH = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Floorplan to route: the ORFS make flow on laypnr, which takes OpenROAD's commands
PNR_EXE ?= /usr/local/bin/laypnr
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
PNR = $(PNR_EXE) -exit -no_splash -threads $(THREADS)

# Clock tree: the tree builder spends skew on setup unless a limit bounds it, and builds the
# negative latency of the SRAM clock pins as skew
CTS_TOOL_ARGS = -max_skew 0.15 -latency_as_skew
ORFS_TOOL_VARS += CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# Equivalence: eqcheck on a layout's netlist against a reference from the RTL
EQUIV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DESIGN_JSON=$(DESIGN_JSON) SYNTH_DIR=$(SYNTH_DIR) \
  PNR="$(PNR)" THREADS=$(THREADS) sh tools/equiv.sh
