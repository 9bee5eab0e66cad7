# Release 2.3's patch, synthesized onto the spare cells' types

BYPASS_PATCH_TOP = ric_bypass_patch
BYPASS_PATCH_RTL = eco/bypass/patch.sv rtl/ric_clock_gate.sv
BYPASS_PATCH_NETLIST = $(BYPASS_PATCH)/patch.v
BYPASS_PATCH_EQUIV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PATCH_RTL="$(BYPASS_PATCH_RTL)" sh tools/equiv_patch.sh

.PHONY: bypass-patch bypass-test-patch

$(BYPASS_PATCH_NETLIST): $(BYPASS_PATCH_RTL) tools/synth_patch.tcl
	rm -rf $(BYPASS_PATCH)/stages
	mkdir -p $(BYPASS_PATCH)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth_patch.tcl $(BYPASS_PATCH_TOP) $@.tmp $(BYPASS_PATCH) \
	  $(BYPASS_PATCH_RTL) > $(BYPASS_PATCH)/synth.log 2>&1 || { tail -20 $(BYPASS_PATCH)/synth.log; exit 1; }
	mv $@.tmp $@

# The list refuses a netlist that the binding could not place on spares
$(BYPASS_PATCH_CELLS): $(BYPASS_PATCH_NETLIST) scripts/patch_cells.py
	python3 scripts/patch_cells.py $< $@.tmp > $(BYPASS_PATCH)/counts.txt
	mv $@.tmp $@

# The list is read back as a netlist, and both it and the synthesized netlist are proved against the RTL
$(BYPASS_PATCH)/list.v: $(BYPASS_PATCH_CELLS)
	python3 scripts/patch_cells.py --from-list $(BYPASS_PATCH_NETLIST) $< $@

bypass-patch: $(BYPASS_PATCH)/list.v
	cat $(BYPASS_PATCH)/counts.txt
	$(BYPASS_PATCH_EQUIV) $(BYPASS_PATCH)/equiv $(BYPASS_PATCH)/stages $(BYPASS_PATCH_NETLIST) $(BYPASS_PATCH)/list.v

# Each bad netlist is refused for its own reason, and a list with a fault fails the proof
BYPASS_PATCH_CASES = $(wildcard tests/cases/patch_*.v)
BYPASS_PATCH_LIST_CASES = $(wildcard tests/cases/patch_*.tcl)

bypass-test-patch: $(BYPASS_PATCH_CELLS)
	@test -n "$(BYPASS_PATCH_CASES)" -a -n "$(BYPASS_PATCH_LIST_CASES)" || { echo "FAIL: no patch cases in tests/cases"; exit 1; }
	@mkdir -p $(BYPASS_PATCH)/cases
	@for case in $(BYPASS_PATCH_CASES); do \
	  name=$$(basename $$case .v); \
	  reason=$$(sed -n 's#^// fails on: ##p' $$case); \
	  if python3 scripts/patch_cells.py $$case $(BYPASS_PATCH)/cases/$$name.tcl > $(BYPASS_PATCH)/cases/$$name.log 2>&1; then \
	    echo "FAIL: $$case was taken"; exit 1; \
	  elif test -n "$$reason" && grep -q -F -- "$$reason" $(BYPASS_PATCH)/cases/$$name.log; then \
	    echo "ok: $$case is refused: $$(cat $(BYPASS_PATCH)/cases/$$name.log)"; \
	  else \
	    cat $(BYPASS_PATCH)/cases/$$name.log; echo "FAIL: $$case failed for another reason than '$$reason'"; exit 1; \
	  fi; \
	done
	@for case in $(BYPASS_PATCH_LIST_CASES); do \
	  name=$$(basename $$case .tcl); \
	  reason=$$(sed -n 's/^# fails on: //p' $$case); \
	  python3 scripts/patch_cells.py --from-list $(BYPASS_PATCH_NETLIST) $$case $(BYPASS_PATCH)/cases/$$name.v || exit 1; \
	  if $(BYPASS_PATCH_EQUIV) $(BYPASS_PATCH)/cases/equiv_$$name $(BYPASS_PATCH)/stages $(BYPASS_PATCH_NETLIST) \
	      $(BYPASS_PATCH)/cases/$$name.v > $(BYPASS_PATCH)/cases/$$name.log 2>&1; then \
	    echo "FAIL: $$case passed the proof"; exit 1; \
	  elif test -n "$$reason" && grep -q -F -- "$$name $$reason" $(BYPASS_PATCH)/cases/$$name.log; then \
	    echo "ok: $$case $$reason"; \
	  else \
	    tail -3 $(BYPASS_PATCH)/cases/$$name.log; echo "FAIL: $$case failed for another reason than '$$reason'"; exit 1; \
	  fi; \
	done
