# Release 2.2's own checks on release 2.3's layout

# Each check runs release 2.2's rule in a sub-make on the ECO's layout, design, netlist and sign-off
# folder. The checks, their reports and the views follow BYPASS_LAYOUT, so a trial layout in another
# folder gets checks of its own.
BYPASS_LAYOUT_NAME = $(notdir $(BYPASS_LAYOUT))
BYPASS_CHECKS ?= $(BYPASS)/checks/$(BYPASS_LAYOUT_NAME)
BYPASS_REPORTS = $(abspath $(BYPASS_LAYOUT))/reports_checks
BYPASS_VIEWS ?= $(dir $(BYPASS_LAYOUT))$(subst layout,views,$(BYPASS_LAYOUT_NAME))
BYPASS_SIGNOFF ?= build/signoff/fenite_ric_dual_lane-eco
BYPASS_ECO_CONFIG = signoff/fenite_ric_dual_lane-eco.toml
BYPASS_LAYOUT_FILES = $(foreach file,def v odb spef gds,$(BYPASS_RESULTS)/6_final.$(file))

# Spares that the change took, with the pins that its edits tie on purpose (the reset pins of the
# registers that the RTL leaves without a reset)
BYPASS_USED = $(BYPASS_CHECKS)/used_spares.txt

# The sub-make's own copy of the ECO's stage rules points at a folder that is never built, so that a
# check reads the layout as it stands and never starts a layout stage. The spare check holds the used
# spares connected and every other one as release 2.2 does, and its bad layouts are release 2.2's, on
# unused spares, and release 2.3's own, on used ones.
BYPASS_CHECK_VARS = $(SPARES) WORK=$(BYPASS_CHECKS)/work BYPASS_LAYOUT=$(BYPASS_CHECKS)/no_stage_rules \
  DESIGN_JSON=$(BYPASS_DESIGN_JSON) DUAL_DESIGN_JSON=$(BYPASS_DESIGN_JSON) \
  LAYOUT=$(BYPASS_RESULTS) LAYOUT_REPORTS=$(BYPASS_REPORTS) CHECKS_BUILD=$(BYPASS_CHECKS) DUAL_CHECKS=$(BYPASS_CHECKS) \
  VIEWS=$(BYPASS_VIEWS) VIEW_LAYOUT=$(BYPASS_RESULTS) VIEW_TARGET_PREFIX=bypass- VIEW_INTEGRATION=$(BYPASS_SRC)/doc/integration.rst \
  SPARES_LAYOUT=$(BYPASS_RESULTS)/6_final.def SPARES_CHECK_BUILD=$(BYPASS_CHECKS)/spares SPARES_USED=$(abspath $(BYPASS_USED)) \
  SPARES_CASES="tests/cases/spares_*.tcl tests/cases/bypass_spares_*.tcl" \
  SCAN_DB=$(BYPASS_RESULTS)/6_final.odb SCAN_REPORT=$(abspath $(BYPASS_CHECKS))/scan_chains.txt \
  POWER_SIGNOFF=$(BYPASS_SIGNOFF) POWER_REPORT=$(BYPASS_CHECKS)/power_budget HOLD_LIST=$(abspath $(BYPASS_LAYOUT))/bypass_hold_cells.txt

BYPASS_SCAN_STEPS = scan-sim test-scan-sim-fails
BYPASS_PLAIN_STEPS = check-final test-check-final check-clock-insertion test-clock-insertion clock-report \
  check-port-cells test-port-cells check-bist-enable test-bist-enable check-clock-slew test-clock-slew \
  check-spares test-spares views check-views test-check-views xcheck test-xcheck-fails hold-cells
BYPASS_POWER_STEPS = power-budget test-power-budget
BYPASS_CHECK_STEPS = check-final test-check-final check-clock-insertion test-clock-insertion clock-report \
  check-port-cells test-port-cells check-bist-enable test-bist-enable check-clock-slew test-clock-slew \
  check-spares test-spares views check-views test-check-views compare-views test-compare-views \
  scan-sim test-scan-sim-fails xcheck test-xcheck-fails bist-faults bist-power power-budget test-power-budget hold-cells

.PHONY: bypass-checks bypass-inputs bypass-signoff-folder bypass-compare-views bypass-test-compare-views bypass-bist-faults bypass-bist-power \
  $(addprefix bypass-,$(BYPASS_PLAIN_STEPS) $(BYPASS_SCAN_STEPS) $(BYPASS_POWER_STEPS))

# Every check in turn, each with its bad inputs. All of them run, and the summary gives each one's
# result and time.
bypass-checks:
	@rm -rf $(BYPASS_CHECKS) $(BYPASS_REPORTS) $(BYPASS_VIEWS) $(BYPASS_VIEWS)_work
	@mkdir -p $(BYPASS_CHECKS)/logs
	@for step in $(BYPASS_CHECK_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  { $(MAKE) --no-print-directory bypass-$$step THREADS=$(THREADS); echo $$? > $(BYPASS_CHECKS)/logs/$$step.status; } 2>&1 \
	    | tee $(BYPASS_CHECKS)/logs/$$step.log | grep -v -E '^(make|[A-Z_]+=|\[INFO|\[WARNING)'; \
	  result=$$(test "$$(cat $(BYPASS_CHECKS)/logs/$$step.status)" = 0 && echo pass || echo FAIL); \
	  printf '%-4s  %-22s %5d s\n' $$result $$step $$(( $$(date +%s) - start )) >> $(BYPASS_CHECKS)/summary.txt; \
	done
	@echo "== own checks of release 2.3 on $(BYPASS_LAYOUT)"
	@cat $(BYPASS_CHECKS)/summary.txt
	@if grep -q '^FAIL' $(BYPASS_CHECKS)/summary.txt; then echo "$$(grep -c '^FAIL' $(BYPASS_CHECKS)/summary.txt) of $(words $(BYPASS_CHECK_STEPS)) checks failed, logs in $(BYPASS_CHECKS)/logs"; exit 1; fi
	@echo "all $(words $(BYPASS_CHECK_STEPS)) checks passed"

# The layout, the patched design and the ECO's lists must be there, since no rule here builds them. The
# list of hold cells may be empty.
bypass-inputs:
	@for file in $(BYPASS_LAYOUT_FILES) $(BYPASS_DESIGN_JSON) $(BYPASS_LAYOUT)/bypass_cells.txt; do \
	  test -s $$file || { echo "FAIL: no $$file (make bypass-src and make bypass-layout build it)"; exit 1; }; \
	done
	@test -f $(BYPASS_LAYOUT)/bypass_hold_cells.txt || { echo "FAIL: no $(BYPASS_LAYOUT)/bypass_hold_cells.txt"; exit 1; }

$(addprefix bypass-,$(BYPASS_PLAIN_STEPS)): bypass-%: bypass-inputs $(BYPASS_USED)
	@$(MAKE) --no-print-directory $* $(BYPASS_CHECK_VARS)

$(BYPASS_USED): FORCE
	@mkdir -p $(BYPASS_CHECKS)
	@test -f $(BYPASS_LAYOUT)/bypass_tied.txt || { echo "FAIL: no $(BYPASS_LAYOUT)/bypass_tied.txt"; exit 1; }
	@awk 'FILENAME ~ /bypass_tied.txt$$/ { split($$0, pin, "/"); if (pin[2] == "") { print "FAIL: " FILENAME ":" FNR " is not cell/pin"; exit 1 } \
	    tied[pin[1]] = tied[pin[1]] " " pin[2]; next } \
	  NF < 3 { print "FAIL: " FILENAME ":" FNR " is not key name type"; exit 1 } \
	  { print $$0 tied[$$2] }' \
	  $(BYPASS_LAYOUT)/bypass_tied.txt $(BYPASS_LAYOUT)/bypass_cells.txt $(BYPASS_LAYOUT)/bypass_hold_cells.txt > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# Scan shift through the ECO's chains, at the lengths that the floorplan check traces in its layout
$(BYPASS_CHECKS)/scan_chains.txt: bypass-inputs FORCE
	@mkdir -p $(BYPASS_CHECKS)
	-@$(CHECK_ENV) FLOW_CONFIG=$(BYPASS_FLOW_CONFIG) DEF=$(BYPASS_RESULTS)/6_final.def $(CHECK) scripts/check_floorplan.tcl \
	  > $(BYPASS_CHECKS)/scan_chains.log 2>&1
	@sed -n 's/^[a-zA-Z]*: scan chain \([0-9]*\): \([0-9]*\) flops from scan_in.* to scan_out.*/Scan chain \1: \2 flops/p' \
	  $(BYPASS_CHECKS)/scan_chains.log > $@.tmp
	@test -s $@.tmp || { tail -5 $(BYPASS_CHECKS)/scan_chains.log; echo "FAIL: no chain traced to its scan_out in $(BYPASS_RESULTS)/6_final.def"; exit 1; }
	@sed 's/^/ECO layout: /' $@.tmp
	@mv $@.tmp $@

$(addprefix bypass-,$(BYPASS_SCAN_STEPS)): bypass-%: bypass-inputs $(BYPASS_CHECKS)/scan_chains.txt
	@$(MAKE) --no-print-directory $* $(BYPASS_CHECK_VARS)

# Interface arcs of release 2.3's views against release 2.2's, every arc within 50 ps at each corner
BYPASS_BASE_VIEW_CHECK ?= $(SPARES_WORK)/views_work/check
BYPASS_VIEW_CHECK = $(BYPASS_VIEWS)_work/check
BYPASS_ARC_BOUND = 0.050
BYPASS_VIEW_BOUNDS = --bound 'tone-in:*:$(BYPASS_ARC_BOUND)' --bound 'tone-out:*:$(BYPASS_ARC_BOUND)' --bound 'APB in:*:$(BYPASS_ARC_BOUND)' \
  --bound 'APB out, irq:*:$(BYPASS_ARC_BOUND)' --bound 'resets:*:$(BYPASS_ARC_BOUND)' --bound 'scan:*:$(BYPASS_ARC_BOUND)'

bypass-compare-views:
	@test -d $(BYPASS_BASE_VIEW_CHECK) || { echo "FAIL: no view tables of release 2.2 in $(BYPASS_BASE_VIEW_CHECK) (make sp-views sp-check-views)"; exit 1; }
	@mkdir -p $(BYPASS_CHECKS)
	@python3 scripts/compare_views.py $(BYPASS_BASE_VIEW_CHECK) $(BYPASS_VIEW_CHECK) 2.2 2.3 $(BYPASS_VIEW_BOUNDS) > $(BYPASS_CHECKS)/views_compare.txt; \
	  status=$$?; sed -n '/^\(FAIL\|PASS\)/,$$p' $(BYPASS_CHECKS)/views_compare.txt; exit $$status

# The bounds refuse release 2.3's own tables with the latest tone-in setup arc at the slow corner moved
# by 0.1 ns, and for that arc alone
bypass-test-compare-views:
	@rm -rf $(BYPASS_CHECKS)/views_moved && mkdir -p $(BYPASS_CHECKS)/views_moved
	@python3 -c 'import glob, os, shutil; \
	  paths = sorted(glob.glob("$(BYPASS_VIEW_CHECK)/view_*.tsv")); \
	  assert paths, "no view tables in $(BYPASS_VIEW_CHECK)"; \
	  [shutil.copy(p, "$(BYPASS_CHECKS)/views_moved") for p in paths]; \
	  p = "$(BYPASS_CHECKS)/views_moved/view_func_slow_1p08V_125C.tsv"; \
	  lines = open(p).read().split("\n"); \
	  rows = [n for n, l in enumerate(lines) if l.startswith("check\ttin_") and l.split("\t")[3].startswith("setup")]; \
	  i = max(rows, key=lambda n: float(lines[n].split("\t")[5])); \
	  f = lines[i].split("\t"); f[5] = "%.4f" % (float(f[5]) + 0.1); lines[i] = "\t".join(f); \
	  open(p, "w").write("\n".join(lines)); \
	  print("case: %s setup arc %s moved by 0.1 ns" % (f[1], f[5]))'
	@if python3 scripts/compare_views.py $(BYPASS_VIEW_CHECK) $(BYPASS_CHECKS)/views_moved 2.3 moved $(BYPASS_VIEW_BOUNDS) > $(BYPASS_CHECKS)/views_moved.txt; then \
	  echo "FAIL: a tone-in arc moved by 0.1 ns passed the bounds"; exit 1; fi
	@test "$$(grep -c ' moved [-+]' $(BYPASS_CHECKS)/views_moved.txt)" = 1 && grep -q 'func slow_1p08V_125C tone-in setup moved' $(BYPASS_CHECKS)/views_moved.txt \
	  || { tail -5 $(BYPASS_CHECKS)/views_moved.txt; echo "FAIL: the moved arc was refused for another reason"; exit 1; }
	@echo "ok: a tone-in arc moved by 0.1 ns is refused: $$(grep -m1 'tone-in setup moved' $(BYPASS_CHECKS)/views_moved.txt)"

# SRAM fault runs on the patched copy. The fault and gate probe modules are not patched, so the rule
# takes them from dual_lane/tb and the copy must hold the same files.
bypass-bist-faults: bypass-inputs
	@for file in dual_lane/tb/ric_tb_sram_faults.sv dual_lane/tb/ric_tb_gate_probe.sv; do \
	  cmp -s $$file $(BYPASS_SRC)/$$file || { echo "FAIL: $(BYPASS_SRC)/$$file differs from $$file"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory dual-bist-faults $(BYPASS_CHECK_VARS)

# Self-test power on the ECO's configuration with its layout variable set to this layout, as the
# release 2.2 rule runs it. The patched bench runs the self-test in one run with the bypass register
# test, so the workload is the run whose tests begin with registers+bist.
bypass-bist-power: bypass-inputs
	@mkdir -p $(BYPASS_CHECKS)/bist_power
	@test $$(grep -c '^layout = ' $(BYPASS_ECO_CONFIG)) -eq 1 || { echo "FAIL: $(BYPASS_ECO_CONFIG) must set layout once"; exit 1; }
	@workload=$$(python3 -c 'import json; \
	  runs = [p[1:] for p in json.load(open("$(BYPASS_DESIGN_JSON)"))["bench"]["plusargs"] if p.startswith("+test=registers+bist")]; \
	  assert len(runs) == 1 and " " not in runs[0], "no single self-test run among %s" % runs; print(runs[0])') || exit 1; \
	echo "workload $$workload"; \
	for corner in $(ECO_POWER_CORNERS); do \
	  { sed 's#^layout = .*#layout = "$(BYPASS_LAYOUT)"#' $(BYPASS_ECO_CONFIG); \
	    printf '\n[power]\nworkload = "%s"\nfrom_ns = "bist_start_ns"\nto_ns = "bist_end_ns"\ncorner = "%s"\n' $$workload $$corner; } \
	    > $(BYPASS_CHECKS)/bist_power/bist_power_$$corner.toml; \
	  signoff run $(BYPASS_CHECKS)/bist_power/bist_power_$$corner.toml -j $(THREADS) --only power,ir --out $(BYPASS_CHECKS)/bist_power/$$corner \
	    > $(BYPASS_CHECKS)/bist_power/bist_power_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)|power_mw|ir_drop|SIGNOFF' $(BYPASS_CHECKS)/bist_power/bist_power_$$corner.log; \
	  grep -q '^SIGNOFF PARTIAL' $(BYPASS_CHECKS)/bist_power/bist_power_$$corner.log || exit 1; \
	done

# Power budget from the sign-off folder of this layout. A sign-off run of another layout empties and
# refills the same folder, so the layout that its export read must be this one.
bypass-signoff-folder:
	@test -f $(BYPASS_SIGNOFF)/layout/export.tcl || { echo "FAIL: no sign-off layout export in $(BYPASS_SIGNOFF)"; exit 1; }
	@read=$$(sed -n 's/^set ::so::def "\(.*\)"$$/\1/p' $(BYPASS_SIGNOFF)/layout/export.tcl); \
	  test "$$read" = "$(BYPASS_RESULTS)/6_final.def" || { echo "FAIL: $(BYPASS_SIGNOFF) holds the sign-off of $${read:-no DEF}, not of $(BYPASS_RESULTS)/6_final.def"; exit 1; }

$(addprefix bypass-,$(BYPASS_POWER_STEPS)): bypass-%: bypass-inputs bypass-signoff-folder
	@$(MAKE) --no-print-directory $* $(BYPASS_CHECK_VARS)
