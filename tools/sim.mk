# Simulator command lines for the checks under tests/

SIM_TOOL ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# Runs are four-state and start from X. FUNCTIONAL selects the SRAM models' functional view.
SIM_OPTIONS = --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps -DFUNCTIONAL
SIM_RUN = $(SIM_TOOL) sim $(SIM_OPTIONS)

# The scan and reset checks' scripts give a run its file list in SIM_FILES, its top module in
# SIM_TOP and its plusargs in SIM_ARGS. The gate-level run leaves the cells' specify blocks out.
SIM_INPUTS = -f "$$SIM_FILES" --top "$$SIM_TOP" $$SIM_ARGS
SIM_RTL = $(SIM_RUN) $(SIM_INPUTS)
SIM_GATE = $(SIM_RUN) -nospecify $(SIM_INPUTS)
