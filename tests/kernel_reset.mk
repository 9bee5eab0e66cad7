# Kernel SRAM pin registers against asynchronously cleared registers, on the synthesized netlist

KERNEL_RESET_NETLIST ?= $(NETLIST)
KERNEL_RESET_BUILD ?= $(WORK)/kernel_reset
KERNEL_RESET_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
KERNEL_RESET_CASES = $(wildcard tests/cases/kernel_reset_*.v)

# The self-test's operation register is nonzero only from a test's start to a cycle after its end.
# Kernel writes are refused meanwhile, and a core reset during a test leaves the kernel undefined, so
# its clear changes no kernel pin register outside a test.
KERNEL_RESET_ALLOW = --allow 'u_bist.op*=self-test operation, nonzero only during a test, which a core reset ends with the kernel undefined'

.PHONY: kernel-reset-check dual-kernel-reset-check test-kernel-reset-check

# The whole report, one line for each source and pin register it reaches, is kept in the build
# folder. The log shows the sources.
kernel-reset-check: $(KERNEL_RESET_NETLIST) scripts/check_kernel_reset.py
	@mkdir -p $(KERNEL_RESET_BUILD)
	@python3 scripts/check_kernel_reset.py $(KERNEL_RESET_NETLIST) $(KERNEL_RESET_LIBS) $(KERNEL_RESET_ALLOW) > $(KERNEL_RESET_BUILD)/report.txt 2>&1; \
	  status=$$?; grep -v '^  sink' $(KERNEL_RESET_BUILD)/report.txt; \
	  echo "report: $(KERNEL_RESET_BUILD)/report.txt"; \
	  test $$status -eq 0 && grep -q '^kernel reset check: passed' $(KERNEL_RESET_BUILD)/report.txt

# The two-lane top, on its synthesis for the layout with spare modules
dual-kernel-reset-check:
	@$(MAKE) --no-print-directory sp-kernel-reset-check

# Each case with 'fails on' lines must fail and print every one of them, and none of its 'not in
# report' texts. A case with a 'passes' line must pass and print it.
test-kernel-reset-check: scripts/check_kernel_reset.py $(KERNEL_RESET_CASES)
	@mkdir -p $(KERNEL_RESET_BUILD)
	@test -n "$(KERNEL_RESET_CASES)" || { echo "FAIL: no kernel reset cases in tests/cases"; exit 1; }
	@for case in $(KERNEL_RESET_CASES); do \
	  log=$(KERNEL_RESET_BUILD)/$$(basename $$case .v).txt; \
	  python3 scripts/check_kernel_reset.py $$case $(KERNEL_RESET_LIBS) > $$log 2>&1; status=$$?; \
	  if grep -q '^// passes: ' $$case; then \
	    expected=$$(sed -n 's#^// passes: ##p' $$case); \
	    if test $$status -ne 0 || ! grep -q -F -- "$$expected" $$log; then \
	      cat $$log; echo "FAIL: $$case did not pass the kernel reset check"; exit 1; \
	    fi; \
	    echo "ok: $$case passes: $$expected"; \
	    continue; \
	  fi; \
	  if test $$status -eq 0; then cat $$log; echo "FAIL: $$case passed the kernel reset check"; exit 1; fi; \
	  sed -n 's#^// fails on: ##p' $$case > $$log.expected; \
	  test -s $$log.expected || { echo "FAIL: $$case has neither a 'fails on' nor a 'passes' line"; exit 1; }; \
	  while IFS= read -r reason; do \
	    grep -q -F -- "$$reason" $$log || { cat $$log; echo "FAIL: $$case failed without '$$reason'"; exit 1; }; \
	  done < $$log.expected; \
	  sed -n 's#^// not in report: ##p' $$case | while IFS= read -r text; do \
	    if grep -q -F -- "$$text" $$log; then cat $$log; echo "FAIL: $$case reported '$$text'"; exit 1; fi; \
	  done || exit 1; \
	  echo "ok: $$case is refused: $$(grep -m1 '^FAIL' $$log)"; \
	done
	@python3 scripts/check_kernel_reset.py tests/cases/kernel_reset_clean.v $(KERNEL_RESET_LIBS) --allow 'u_none.*=stale' \
	  > $(KERNEL_RESET_BUILD)/stale_allow.txt 2>&1; status=$$?; \
	  if test $$status -eq 0 || ! grep -q '^FAIL allowed pattern u_none' $(KERNEL_RESET_BUILD)/stale_allow.txt; then \
	    cat $(KERNEL_RESET_BUILD)/stale_allow.txt; echo "FAIL: a listed source that matches nothing passed"; exit 1; fi; \
	  echo "ok: a listed source that matches nothing is refused"
