# Spare modules on a layout, the routed one unless SPARES_LAYOUT names another, and the same check on
# bad copies of it, each written from the layout and one case of tests/cases/spares_*.tcl

SPARES_LAYOUT ?= $(RESULTS)/6_final.def
SPARES_CHECK_BUILD ?= $(WORK)/spares_check
SPARES_REACH_LIMIT = 200
SPARES_TIE_LIMIT = 8
SPARES_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) REACH_LIMIT=$(SPARES_REACH_LIMIT) TIE_LIMIT=$(SPARES_TIE_LIMIT)
SPARES_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SPARES_CASES ?= tests/cases/spares_*.tcl
SPARES_SUMMARY = '^(  sg13g2_|ok|FAIL|total|modules|[0-9]+ modules|spare (inputs|outputs)|used spare|tie cells|scan chains|clock tree|reach|spare check)'

.PHONY: check-spares test-spares

check-spares: $(SPARES_LAYOUT) scripts/check_spares.tcl
	@mkdir -p $(SPARES_CHECK_BUILD)
	@$(SPARES_ENV) DEF=$< REPORT=$(SPARES_CHECK_BUILD)/spares.txt $(CHECK) scripts/check_spares.tcl > $(SPARES_CHECK_BUILD)/check.log 2>&1; \
	  status=$$?; grep -E $(SPARES_SUMMARY) $(SPARES_CHECK_BUILD)/check.log || tail -5 $(SPARES_CHECK_BUILD)/check.log; \
	  test $$status -eq 0 && grep -q '^spare check: all passed' $(SPARES_CHECK_BUILD)/check.log

test-spares: $(SPARES_LAYOUT) scripts/check_spares.tcl
	@mkdir -p $(SPARES_CHECK_BUILD)
	@{ for lef in $(SPARES_LEFS); do echo "read_lef $$lef"; done; \
	  echo 'read_def $$::env(DEF)'; echo 'source $$::env(CASE)'; echo 'write_def $$::env(OUT)'; } > $(SPARES_CHECK_BUILD)/write_case.tcl
	@for case in $(SPARES_CASES); do \
	  name=$$(basename $$case .tcl); \
	  reason=$$(sed -n 's/^# fails on: //p' $$case); \
	  DEF=$< CASE=$$case OUT=$(SPARES_CHECK_BUILD)/$$name.def $(CHECK) $(SPARES_CHECK_BUILD)/write_case.tcl > $(SPARES_CHECK_BUILD)/$$name.write.log 2>&1 \
	    || { tail -5 $(SPARES_CHECK_BUILD)/$$name.write.log; echo "FAIL: $$case could not write its layout"; exit 1; }; \
	  if $(SPARES_ENV) DEF=$(SPARES_CHECK_BUILD)/$$name.def $(CHECK) scripts/check_spares.tcl > $(SPARES_CHECK_BUILD)/$$name.log 2>&1; then \
	    echo "FAIL: $$case passed the spare check"; exit 1; \
	  elif test -n "$$reason" && grep -q -F -- "$$reason" $(SPARES_CHECK_BUILD)/$$name.log; then \
	    echo "ok: $$case is refused: $$(grep -m1 -F -- "$$reason" $(SPARES_CHECK_BUILD)/$$name.log)"; \
	  else \
	    tail -5 $(SPARES_CHECK_BUILD)/$$name.log; echo "FAIL: $$case failed for another reason than '$$reason'"; exit 1; \
	  fi; \
	  rm -f $(SPARES_CHECK_BUILD)/$$name.def; \
	done
