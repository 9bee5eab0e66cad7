# Fenite-RIC build: synthesis, layout through the flow's stages, and the floorplan checks

DESIGN_JSON ?= design.json
WORK ?= build/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TOP = fenite_ric

include tools/tools.mk

SYNTH_DIR = $(WORK)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_SDC = constraints/$(TOP).flow.sdc
RESULTS = $(abspath $(WORK))/results/ihp-sg13g2/$(TOP)/base
REPORTS = $(abspath $(WORK))/reports/ihp-sg13g2/$(TOP)/base

include tests/checks.mk tests/tests.mk
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FLOORPLAN_FILES = flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/pdn.tcl $(FLOW_SDC)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(WORK)) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS) $(ORFS_ARGS)

# The layout's DEF for the open tools, from the flow's database
define write_def
	echo 'read_db $(RESULTS)/$(1).odb; write_def $(RESULTS)/$(1).def' > $(WORK)/write_def.tcl
	$(PNR) $(WORK)/write_def.tcl > $(WORK)/write_def.log
endef

.PHONY: synth floorplan place cts route final ci check-floorplan test-check-floorplan test-placed-checks clean

synth: $(NETLIST) $(SYNTH_DIR)/cells_by_unit.txt
floorplan: $(SYNTH_DIR)/cells_by_unit.txt $(RESULTS)/2_floorplan.def
place: $(SYNTH_DIR)/cells_by_unit.txt $(RESULTS)/3_place.def $(REPORTS)/placed_timing.txt
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

# Synthesis
$(NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $(SYNTH_DIR)/rtl.f
	$(SYNTH) $(TOP) $(SYNTH_DIR)/rtl.f $(FLOW_SDC) $@.tmp $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	mv $@.tmp $@

$(SYNTH_DIR)/cells_by_unit.txt: $(NETLIST) scripts/cell_counts.py
	python3 scripts/cell_counts.py $(NETLIST) > $@
	cat $@

# Floorplan, macros, power grid and scan swap
$(RESULTS)/2_floorplan.odb: $(NETLIST) $(FLOORPLAN_FILES)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[2-6]_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb
	$(call write_def,2_floorplan)

# Global placement, scan stitching, repair and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/place_repair.tcl
	rm -f $(RESULTS)/[3-6]_*
	$(ORFS) do-place

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	$(call write_def,3_place)

$(REPORTS)/placed_timing.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(FLOW_SDC)
	for mode in func shift flow; do \
	  DB=$(RESULTS)/3_place.odb SDC=constraints/$(TOP).$$mode.sdc REPORT=$(REPORTS)/placed_timing.$$mode.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(PNR) flow/report_timing.tcl > $(REPORTS)/placed_timing.$$mode.log 2>&1 \
	    || { tail -20 $(REPORTS)/placed_timing.$$mode.log; exit 1; }; \
	done
	grep -h -E '^(supply|macros|placement|unmatched|unconstrained|wns|tns|hold|FAIL)' $(REPORTS)/placed_timing.func.txt $(REPORTS)/placed_timing.shift.txt $(REPORTS)/placed_timing.flow.txt > $@
	cat $@

# Later stages
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

# Floorplan and scan targets on the placed design
CHECK = openroad -exit -no_splash -threads $(THREADS)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLOW_CONFIG=flow/config.mk

check-floorplan: $(RESULTS)/3_place.def
	$(CHECK_ENV) DEF=$< $(CHECK) scripts/check_floorplan.tcl

# The check must fail on each of these bad inputs
test-check-floorplan: $(RESULTS)/3_place.def
	@for case in tests/cases/floorplan_*; do \
	  if $(CHECK_ENV) DEF=$< CHECK_CASE=$$case $(CHECK) scripts/check_floorplan.tcl > $(WORK)/check_case.log 2>&1; then \
	    echo "FAIL: $$case passed the floorplan check"; exit 1; \
	  else \
	    echo "ok: $$case is refused: $$(grep -m1 FAIL $(WORK)/check_case.log)"; \
	  fi; \
	done

# The placed design's checks must fail on each of these bad inputs
test-placed-checks: $(RESULTS)/3_place.odb
	@for case in tests/cases/placed_*; do \
	  DB=$(RESULTS)/3_place.odb SDC=$(FLOW_SDC) REPORT=$(WORK)/check_case.txt CHECK_CASE=$$case \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(PNR) flow/report_timing.tcl > $(WORK)/check_case.log 2>&1; \
	  if grep -q FAIL $(WORK)/check_case.txt; then \
	    echo "ok: $$case is refused: $$(grep -m1 FAIL $(WORK)/check_case.txt)"; \
	  else \
	    echo "FAIL: $$case passed the placed design's checks"; exit 1; \
	  fi; \
	done

# CI: synthesis through placement, the placed design's constraint and supply checks, and the floorplan check
ci: place check-floorplan test-check-floorplan test-placed-checks
	@if grep -q FAIL $(REPORTS)/placed_timing.txt; then echo "FAIL: placed design, see $(REPORTS)/placed_timing.*.txt"; exit 1; fi

clean:
	rm -rf $(WORK)
