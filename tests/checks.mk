# Scan shift simulation and reset X check, included by the Makefile

include tools/sim.mk
ifndef PNR
include tools/tools.mk
endif

RESULTS ?= $(abspath build/flow)/results/ihp-sg13g2/$(or $(TOP),fenite_ric)/base
SCAN_DB ?= $(RESULTS)/3_place.odb
SCAN_REPORT ?= $(subst /results/,/logs/,$(RESULTS))/3_3_place_gp.log
CHECKS_BUILD ?= build/checks

SCAN_ENV = RESULTS=$(RESULTS) SCAN_DB=$(SCAN_DB) SCAN_REPORT=$(SCAN_REPORT) SCAN_BUILD=$(CHECKS_BUILD)/scan \
  PNR='$(PNR)' SIM_GATE='$(SIM_GATE)'
XCHECK_ENV = DESIGN_JSON=$(or $(DESIGN_JSON),design.json) XCHECK_BUILD=$(CHECKS_BUILD)/xcheck SIM_RTL='$(SIM_RTL)'

.PHONY: scan-sim xcheck test-scan-sim-fails test-xcheck-fails

# Shift through every chain of the stitched netlist
scan-sim: $(SCAN_DB)
	$(SCAN_ENV) tclsh tests/scan/scan_sim.tcl

# Control outputs known after reset, from X
xcheck:
	$(XCHECK_ENV) tclsh tests/xcheck/xcheck.tcl

# Each check must fail on its bad inputs, and for the reason that it checks
test-scan-sim-fails: $(SCAN_DB)
	@mkdir -p $(CHECKS_BUILD)
	@for case in swap length; do \
	  if $(SCAN_ENV) tclsh tests/scan/scan_sim.tcl --case $$case > $(CHECKS_BUILD)/scan_case_$$case.log 2>&1; then \
	    cat $(CHECKS_BUILD)/scan_case_$$case.log; echo "FAIL: scan case $$case passed"; exit 1; \
	  elif grep -q 'SCAN FAIL: [0-9]* of [0-9]* chains' $(CHECKS_BUILD)/scan_case_$$case.log; then \
	    grep -E '^(case|ERROR|FATAL|SCAN FAIL)' $(CHECKS_BUILD)/scan_case_$$case.log; echo "ok: scan case $$case is refused"; \
	  else \
	    cat $(CHECKS_BUILD)/scan_case_$$case.log; echo "FAIL: scan case $$case failed for another reason"; exit 1; \
	  fi; \
	done

test-xcheck-fails:
	@mkdir -p $(CHECKS_BUILD)
	@if $(XCHECK_ENV) tclsh tests/xcheck/xcheck.tcl --case reset > $(CHECKS_BUILD)/xcheck_case_reset.log 2>&1; then \
	  cat $(CHECKS_BUILD)/xcheck_case_reset.log; echo "FAIL: xcheck case reset passed"; exit 1; \
	elif grep -q 'XCHECK FAIL: [0-9]* control outputs unknown' $(CHECKS_BUILD)/xcheck_case_reset.log; then \
	  grep -E '^(case|ERROR|FATAL|XCHECK FAIL)' $(CHECKS_BUILD)/xcheck_case_reset.log; echo "ok: xcheck case reset is refused"; \
	else \
	  cat $(CHECKS_BUILD)/xcheck_case_reset.log; echo "FAIL: xcheck case reset failed for another reason"; exit 1; \
	fi
