# Tool commands for each step; tools/README.rst lists versions and steps

THREADS ?= 4

# Synthesis: gatesyn with the project's script
SYNTH_TOOL ?= gatesyn
SYNTH = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Floorplan to route: the ORFS make flow on laypnr, which takes OpenROAD's commands
PNR_EXE ?= /usr/local/bin/laypnr
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
PNR = $(PNR_EXE) -exit -no_splash -threads $(THREADS)
