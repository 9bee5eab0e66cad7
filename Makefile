# Fenite-RIC build: synthesis, the layout flow's stages, the project's checks and sign-off

DESIGN_JSON ?= design.json
WORK ?= build/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TOP = fenite_ric
SIGNOFF_CONFIG = signoff/$(TOP).toml
FLOW_CONFIG ?= flow/config.mk

include tools/tools.mk

SYNTH_DIR = $(WORK)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_SDC = constraints/$(TOP).flow.sdc
RESULTS = $(abspath $(WORK))/results/ihp-sg13g2/$(TOP)/base
REPORTS = $(abspath $(WORK))/reports/ihp-sg13g2/$(TOP)/base
STAMPS = $(WORK)/stamps

include tests/checks.mk tests/tests.mk tests/spares.mk tests/kernel_reset.mk
include flow/views.mk
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# Inputs of each stage besides the previous stage's result
SYNTH_FILES = $(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_KEEP)

# A level may name, in the file SYNTH_KEEP, modules whose ports synthesis keeps as written
SYNTH_KEEP ?=
FLOORPLAN_FILES = $(FLOW_CONFIG) flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/pdn.tcl $(FLOW_SDC)
PLACE_FILES = $(FLOW_CONFIG) flow/global_place_done.tcl flow/scan_stitch.tcl flow/port_cells.tcl flow/place_repair.tcl $(PLACE_EXTRA_FILES)
# Stage scripts of this release's own flow that the other layouts' settings do not name
PLACE_EXTRA_FILES ?= $(if $(filter flow/config.mk,$(FLOW_CONFIG)),flow/read_registers.tcl)
CTS_EXTRA_FILES ?= $(if $(filter flow/config.mk,$(FLOW_CONFIG)),flow/cts_channel.tcl flow/cts_bist.tcl)
CTS_FILES = $(FLOW_CONFIG) flow/cts_prepare.tcl flow/cts_repair.tcl tools/tools.mk $(FLOW_SDC) $(CTS_EXTRA_FILES)
ROUTE_FILES = $(FLOW_CONFIG) tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(WORK)) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS) $(ORFS_ARGS)

# A stage's stamp holds the hashes of its inputs, the previous stage's results among them, and is
# rewritten only when they change. A stage then runs again when the content of an input changes and
# not when only its date does, and a stage that gives the same result stops the reruns there.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# The layout's DEF for the open tools, from the flow's database
define write_def
	echo 'read_db $(RESULTS)/$(1).odb; write_def $(RESULTS)/$(1).def' > $(WORK)/write_def.tcl
	$(PNR) $(WORK)/write_def.tcl > $(WORK)/write_def.log
endef

.PHONY: synth floorplan place cts route final ci equiv hold-cells signoff signoff-1.2 signoff-2.4 signoff-1.2-steps signoff-2.4-steps clean FORCE bist-power \
  check-floorplan check-final test-check-floorplan test-placed-checks check-clock-insertion test-clock-insertion \
  check-port-cells test-port-cells clock-report check-bist-enable test-bist-enable place-image final-image \
  test-check-final check-clock-slew test-clock-slew dual-bist-power check-release-sums test-release-sums \
  power-budget test-power-budget

synth: $(NETLIST) $(SYNTH_DIR)/cells_by_unit.txt
floorplan: $(SYNTH_DIR)/cells_by_unit.txt $(RESULTS)/2_floorplan.def
place: $(SYNTH_DIR)/cells_by_unit.txt $(RESULTS)/3_place.def $(REPORTS)/placed_timing.txt
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_FILES))

$(NETLIST): $(STAMPS)/synth
	mkdir -p $(SYNTH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $(SYNTH_DIR)/rtl.f
	KEEP_MODULES="$(if $(SYNTH_KEEP),$$(cat $(SYNTH_KEEP)))" $(SYNTH) $(TOP) $(SYNTH_DIR)/rtl.f $(FLOW_SDC) $@.tmp $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	mv $@.tmp $@

$(SYNTH_DIR)/cells_by_unit.txt: $(NETLIST) scripts/cell_counts.py
	python3 scripts/cell_counts.py $(NETLIST) > $@
	cat $@

# Floorplan, macros, power grid and scan swap
$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOORPLAN_FILES))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb
	$(call write_def,2_floorplan)

# Global placement, scan stitching, repair and detailed placement
$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_FILES))

$(RESULTS)/3_place.odb: $(STAMPS)/place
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

# Clock trees, early SRAM clocks, and setup and hold repair at both corners
$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_FILES))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts

# Global routing with repair, detailed routing, antenna repair and filler
$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROUTE_FILES))

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-route

# Final database, DEF, netlist, parasitics and the GDS with the SRAM layouts merged
$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ROUTE_FILES))

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def &: $(STAMPS)/final
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# Floorplan and scan targets on a layout. The checks of a final layout read LAYOUT, the build
# folder's own layout by default.
LAYOUT ?= $(RESULTS)
LAYOUT_REPORTS ?= $(REPORTS)
CHECK = openroad -exit -no_splash -threads $(THREADS)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLOW_CONFIG=$(FLOW_CONFIG)

check-floorplan: $(RESULTS)/3_place.def
	$(CHECK_ENV) DEF=$< $(CHECK) scripts/check_floorplan.tcl

check-final: $(LAYOUT)/6_final.def
	$(CHECK_ENV) DEF=$< $(CHECK) scripts/check_floorplan.tcl

# The final layout's check must refuse each of these bad layouts, for the reason that the case gives
test-check-final: $(LAYOUT)/6_final.def
	@mkdir -p $(LAYOUT_REPORTS)
	@for case in tests/cases/final_*.tcl; do \
	  reason=$$(sed -n 's/^# fails on: //p' $$case); \
	  if $(CHECK_ENV) DEF=$< CHECK_CASE=$$case $(CHECK) scripts/check_floorplan.tcl > $(LAYOUT_REPORTS)/check_case.log 2>&1; then \
	    echo "FAIL: $$case passed the floorplan check"; exit 1; \
	  elif test -n "$$reason" && grep -q -F -- "$$reason" $(LAYOUT_REPORTS)/check_case.log; then \
	    echo "ok: $$case is refused: $$(grep -m1 -F -- "$$reason" $(LAYOUT_REPORTS)/check_case.log)"; \
	  else \
	    tail -5 $(LAYOUT_REPORTS)/check_case.log; echo "FAIL: $$case failed for another reason than '$$reason'"; exit 1; \
	  fi; \
	done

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

# Clock insertion delay at every sink of the final layout, at the slow corner
INSERTION_LIMIT = 2.7
INSERTION_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SDC=constraints/$(TOP).func.sdc

check-clock-insertion: $(LAYOUT)/6_final.def
	@mkdir -p $(LAYOUT_REPORTS)
	$(INSERTION_ENV) DEF=$< LIMIT=$(INSERTION_LIMIT) REPORT=$(LAYOUT_REPORTS)/clock_insertion.txt $(CHECK) scripts/clock_insertion.tcl

# The same check must fail under a limit that the tree cannot meet
test-clock-insertion: $(LAYOUT)/6_final.def
	@if $(INSERTION_ENV) DEF=$< LIMIT=1.0 REPORT=$(LAYOUT_REPORTS)/clock_insertion_case.txt $(CHECK) scripts/clock_insertion.tcl > $(LAYOUT_REPORTS)/check_case.log 2>&1; then \
	  echo "FAIL: the insertion check passed a limit of 1.0 ns"; exit 1; \
	elif grep -q '^FAIL: .* over the 1.0 ns limit' $(LAYOUT_REPORTS)/check_case.log; then \
	  echo "ok: a limit of 1.0 ns is refused: $$(grep -m1 '^FAIL' $(LAYOUT_REPORTS)/check_case.log)"; \
	else \
	  tail -5 $(LAYOUT_REPORTS)/check_case.log; echo "FAIL: the insertion check failed for another reason"; exit 1; \
	fi

# Clock insertion delay at every corner, for balancing the instances in the chip. The limit is
# checked at the slow corner only, where the specification sets it.
CLOCK_CORNERS = slow typ fast

clock-report: $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_REPORTS)/clock_insertion_$(corner).txt)

# Hold cells of the routed layout by the class of pin that each one serves
hold-cells: $(LAYOUT_REPORTS)/hold_cells.txt
	@grep -A12 '^hold cells' $<

$(LAYOUT_REPORTS)/hold_cells.txt: $(LAYOUT)/6_final.def scripts/hold_cells.tcl
	@mkdir -p $(LAYOUT_REPORTS)
	LEFS="$(VIEW_LEFS)" DEF=$< $(CHECK) scripts/hold_cells.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@grep -q '^hold cells' $@.tmp || { tail -20 $@.tmp; echo "FAIL: no hold cell table"; exit 1; }
	mv $@.tmp $@

$(LAYOUT_REPORTS)/clock_insertion_%.txt: $(LAYOUT)/6_final.def scripts/clock_insertion.tcl constraints/$(TOP).func.sdc
	@mkdir -p $(LAYOUT_REPORTS)
	$(INSERTION_ENV) DEF=$< CORNER=$* $(if $(filter slow,$*),LIMIT=$(INSERTION_LIMIT)) REPORT=$@ \
	  $(CHECK) scripts/clock_insertion.tcl > $(LAYOUT_REPORTS)/clock_insertion_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(LAYOUT_REPORTS)/clock_insertion_$*.log; exit 1; }
	grep -E 'insertion delay|clock pins:' $@

# Clock slew at every pin of the clock trees, in both modes at every corner, on one extraction of the
# final layout whose capacitance each corner scales as the views do. The specification's 150 ps holds
# at the typical corner, where sign-off applies it to register clock pins only. The slow and the
# fast figures are reported without a limit.
CLOCK_SLEW_LIMIT = 0.150
CLOCK_SLEW_LIMITED = typ_1p20V_25C
CLOCK_SLEW_WORK = $(LAYOUT_REPORTS)/clock_slew
CLOCK_SLEW_ENV = LEFS="$(VIEW_LEFS)" DEF=$(LAYOUT)/6_final.def

$(CLOCK_SLEW_WORK)/nominal.spef: $(LAYOUT)/6_final.def flow/extract.tcl
	@mkdir -p $(CLOCK_SLEW_WORK)
	LEFS="$(VIEW_LEFS)" DEF=$< RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT=$@.tmp \
	  $(CHECK) flow/extract.tcl > $(CLOCK_SLEW_WORK)/extract.log 2>&1 || { tail -20 $(CLOCK_SLEW_WORK)/extract.log; exit 1; }
	mv $@.tmp $@

$(CLOCK_SLEW_WORK)/%.spef: $(CLOCK_SLEW_WORK)/nominal.spef
	@test -n "$(CAP_SCALE_$*)" || { echo "FAIL: no capacitance scale for corner $*"; exit 1; }
	@test $$(grep -c '^\*C_UNIT 1 PF$$' $<) -eq 1 || { echo "FAIL: $< does not give its capacitance in pF"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE_$*) PF/' $< > $@.tmp
	mv $@.tmp $@

define clock_slew
$(CLOCK_SLEW_WORK)/$(1)_$(2).txt: $(CLOCK_SLEW_WORK)/$(2).spef constraints/$(TOP).$(1).sdc scripts/check_clock_slew.tcl FORCE
	@$$(CLOCK_SLEW_ENV) LIBS="$$(call view_libs,$(2))" SPEF=$$< SDC=constraints/$$(TOP).$(1).sdc \
	  $(if $(filter $(2),$(CLOCK_SLEW_LIMITED)),LIMIT=$(CLOCK_SLEW_LIMIT)) REPORT=$$@.tmp \
	  $$(CHECK) scripts/check_clock_slew.tcl > $(CLOCK_SLEW_WORK)/$(1)_$(2).log 2>&1 \
	  || { grep -E '^(FAIL|over the limit)' $(CLOCK_SLEW_WORK)/$(1)_$(2).log || tail -5 $(CLOCK_SLEW_WORK)/$(1)_$(2).log; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@sed -n 's/^worst clock slew/$(1) $(2): worst clock slew/p' $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call clock_slew,$(mode),$(corner)))))

check-clock-slew: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(CLOCK_SLEW_WORK)/$(mode)_$(corner).txt))

# The same check must refuse a limit that no tree meets, for that reason
test-clock-slew: $(CLOCK_SLEW_WORK)/typ_1p20V_25C.spef
	@if $(CLOCK_SLEW_ENV) LIBS="$(call view_libs,typ_1p20V_25C)" SPEF=$< SDC=constraints/$(TOP).func.sdc LIMIT=0.020 \
	    REPORT=$(CLOCK_SLEW_WORK)/case.txt $(CHECK) scripts/check_clock_slew.tcl > $(CLOCK_SLEW_WORK)/case.log 2>&1; then \
	  echo "FAIL: the clock slew check passed a limit of 20 ps"; exit 1; \
	elif grep -q '^FAIL: .* clock tree pins over the 0.020 ns limit' $(CLOCK_SLEW_WORK)/case.log; then \
	  echo "ok: a limit of 20 ps is refused: $$(grep -m1 '^FAIL' $(CLOCK_SLEW_WORK)/case.log)"; \
	else \
	  tail -5 $(CLOCK_SLEW_WORK)/case.log; echo "FAIL: the clock slew check failed for another reason"; exit 1; \
	fi

# Every signal port on one cell beside its pin, on the final layout, within the specification's bounds
PORT_LENGTH_LIMIT = 30
PORT_CAP_LIMIT = 0.013
PORT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF=$(LAYOUT)/6_final.def SPEF=$(LAYOUT)/6_final.spef \
  LENGTH_LIMIT=$(PORT_LENGTH_LIMIT) CAP_LIMIT=$(PORT_CAP_LIMIT)

check-port-cells: $(LAYOUT)/6_final.def
	@mkdir -p $(LAYOUT_REPORTS)
	$(PORT_ENV) REPORT=$(LAYOUT_REPORTS)/port_cells.txt $(CHECK) scripts/check_port_cells.tcl > $(LAYOUT_REPORTS)/port_cells.log 2>&1 \
	  || { grep -m5 FAIL $(LAYOUT_REPORTS)/port_cells.log || tail -5 $(LAYOUT_REPORTS)/port_cells.log; exit 1; }
	grep -E '^(largest|ok: [0-9]+ signal ports)' $(LAYOUT_REPORTS)/port_cells.txt

# The same check must refuse each of these bad layouts, for the reason that the case gives
test-port-cells: $(LAYOUT)/6_final.def
	@for case in tests/cases/ports_*.tcl; do \
	  reason=$$(sed -n 's/^# fails on: //p' $$case); \
	  if $(PORT_ENV) REPORT=$(LAYOUT_REPORTS)/port_cells_case.txt CHECK_CASE=$$case $(CHECK) scripts/check_port_cells.tcl > $(LAYOUT_REPORTS)/check_case.log 2>&1; then \
	    echo "FAIL: $$case passed the port cell check"; exit 1; \
	  elif test -n "$$reason" && grep -q -F -- "$$reason" $(LAYOUT_REPORTS)/check_case.log; then \
	    echo "ok: $$case is refused: $$(grep -m1 -F -- "$$reason" $(LAYOUT_REPORTS)/check_case.log)"; \
	  else \
	    tail -5 $(LAYOUT_REPORTS)/check_case.log; echo "FAIL: $$case failed for another reason than '$$reason'"; exit 1; \
	  fi; \
	done

# A_BIST_EN changes only while its SRAM's clock is low, at the slow and the fast corner
SRAM_COUNT = 6
BIST_ENABLE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SDC=constraints/$(TOP).func.sdc SRAMS=$(SRAM_COUNT)

check-bist-enable: $(LAYOUT)/6_final.def
	@mkdir -p $(LAYOUT_REPORTS)
	@for corner in slow fast; do \
	  $(BIST_ENABLE_ENV) DEF=$< CORNER=$$corner REPORT=$(LAYOUT_REPORTS)/bist_enable_$$corner.txt \
	    $(CHECK) scripts/check_bist_enable.tcl > $(LAYOUT_REPORTS)/bist_enable_$$corner.log 2>&1 \
	    || { grep -m8 FAIL $(LAYOUT_REPORTS)/bist_enable_$$corner.log || tail -5 $(LAYOUT_REPORTS)/bist_enable_$$corner.log; exit 1; }; \
	  grep -E 'spare|^ok: every' $(LAYOUT_REPORTS)/bist_enable_$$corner.log | sort -t' ' -k8 -g | head -3; \
	done

# The same check must refuse a margin that no layout meets, and tied-off BIST pins: by default
# (BIST_ENABLE_TIED = case) the layout itself with one SRAM's A_BIST_EN tied low, or for release 1.1's
# ECO (BIST_ENABLE_TIED = release_1.0) the release 1.0 layout that the ECO starts from
RELEASE_1_0_RESULTS = $(abspath build/flow)/results/ihp-sg13g2/fenite_ric/base
BIST_ENABLE_TIED ?= case
BIST_ENABLE_TIED_RUN_release_1.0 = SDC=constraints/fenite_ric.func.sdc SRAMS=6 DEF=$(RELEASE_1_0_RESULTS)/6_final.def
BIST_ENABLE_TIED_RUN_case = DEF=$(LAYOUT)/6_final.def CHECK_CASE=tests/cases/bist_enable_tied.tcl
BIST_ENABLE_TIED_TEXT_release_1.0 = release 1.0's tied-off pins
BIST_ENABLE_TIED_TEXT_case = an SRAM's A_BIST_EN tied low

test-bist-enable: $(LAYOUT)/6_final.def $(if $(filter release_1.0,$(BIST_ENABLE_TIED)),$(RELEASE_1_0_RESULTS)/6_final.def,tests/cases/bist_enable_tied.tcl)
	@test -n "$(BIST_ENABLE_TIED_RUN_$(BIST_ENABLE_TIED))" || { echo "FAIL: BIST_ENABLE_TIED must be release_1.0 or case, not '$(BIST_ENABLE_TIED)'"; exit 1; }
	@mkdir -p $(LAYOUT_REPORTS)
	@if $(BIST_ENABLE_ENV) DEF=$(LAYOUT)/6_final.def CORNER=slow MARGIN=4.5 REPORT=$(LAYOUT_REPORTS)/bist_enable_case.txt \
	    $(CHECK) scripts/check_bist_enable.tcl > $(LAYOUT_REPORTS)/check_case.log 2>&1; then \
	  echo "FAIL: the A_BIST_EN check passed a margin of 4.5 ns"; exit 1; \
	elif grep -q '^FAIL: .*A_BIST_EN changes before A_CLK rises' $(LAYOUT_REPORTS)/check_case.log; then \
	  echo "ok: a margin of 4.5 ns is refused: $$(grep -m1 '^FAIL' $(LAYOUT_REPORTS)/check_case.log)"; \
	else \
	  tail -5 $(LAYOUT_REPORTS)/check_case.log; echo "FAIL: the A_BIST_EN check failed for another reason"; exit 1; \
	fi
	@if $(BIST_ENABLE_ENV) $(BIST_ENABLE_TIED_RUN_$(BIST_ENABLE_TIED)) CORNER=slow REPORT=$(LAYOUT_REPORTS)/bist_enable_case.txt \
	    $(CHECK) scripts/check_bist_enable.tcl > $(LAYOUT_REPORTS)/check_case.log 2>&1; then \
	  echo "FAIL: the A_BIST_EN check passed $(BIST_ENABLE_TIED_TEXT_$(BIST_ENABLE_TIED))"; exit 1; \
	elif grep -q '^FAIL: .*A_BIST_EN driven by a latch' $(LAYOUT_REPORTS)/check_case.log; then \
	  echo "ok: $(BIST_ENABLE_TIED_TEXT_$(BIST_ENABLE_TIED)) refused: $$(grep -m1 'FAIL: .*A_BIST_EN driven' $(LAYOUT_REPORTS)/check_case.log)"; \
	else \
	  tail -5 $(LAYOUT_REPORTS)/check_case.log; echo "FAIL: the A_BIST_EN check failed $(BIST_ENABLE_TIED_TEXT_$(BIST_ENABLE_TIED)) for another reason"; exit 1; \
	fi

# Equivalence of the placed netlist, scan chains stitched, with the RTL
equiv: $(RESULTS)/3_place.odb
	$(EQUIV) $(RESULTS)/3_place.odb $(WORK)/equiv

# CI: synthesis through placement, the placed design's constraint and supply checks, and the floorplan check
ci: place check-floorplan test-check-floorplan test-placed-checks
	@if grep -q FAIL $(REPORTS)/placed_timing.txt; then echo "FAIL: placed design, see $(REPORTS)/placed_timing.*.txt"; exit 1; fi

# Sign-off: clean builds of the two releases that main holds, fenite_ric (release 1.2) and
# fenite_ric_dual_lane (release 2.4), side by side, the sign-off command on each, then the project's
# own checks on each layout. SIGNOFF_ARGS passes --record after a change that moves the figures, or
# --release, to both halves; SIGNOFF_ARGS_1.2 and SIGNOFF_ARGS_2.4 to one. Every step runs, and the
# failures are counted at the end of each half. signoff-1.2 and signoff-2.4 run one half each.
# Releases 1.0 to 2.3 are built by the make signoff of commit 34a4c4c.
SIGNOFF_ARGS ?=
SIGNOFF_ARGS_1.2 ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_2.4 ?= $(SIGNOFF_ARGS)
SIGNOFF_FAILURES = build/signoff_failures
SIGNOFF_OPEN = build/signoff_open
LAYOUT_CHECKS = check-final check-clock-insertion test-clock-insertion clock-report check-port-cells test-port-cells

# The router's results depend on the thread count, so each half builds at the count of the run that
# recorded its layout, whatever THREADS says
RELEASE_1_2_THREADS = 6
RELEASE_2_4_THREADS = 8

define signoff_step
	$(1) || echo "$(2)" >> $(SIGNOFF_FAILURES)_$(3).txt
endef

# a step whose failure is a listed miss
define signoff_open_step
	$(1) || echo "$(2)" >> $(SIGNOFF_OPEN)_$(3).txt
endef

define signoff_verdict
	@if test -s $(SIGNOFF_OPEN)_$(1).txt; then echo "OPEN, not signed off (listed misses):"; sed 's/^/  /' $(SIGNOFF_OPEN)_$(1).txt; fi
	@if test -s $(SIGNOFF_FAILURES)_$(1).txt; then echo "FAIL:"; sed 's/^/  /' $(SIGNOFF_FAILURES)_$(1).txt; exit 1; fi
endef

# Each half's output goes to its stream's log, and its wall time and peak memory (all its processes
# summed) to build/signoff_measure_*.txt. A half that stops early counts as failed.
MEASURE = python3 scripts/measure_run.py
RELEASES = 1.2 2.4
SIGNOFF_STREAMS = $(RELEASES:%=signoff-stream-%)

signoff:
	@rm -f $(SIGNOFF_FAILURES)_*.txt $(SIGNOFF_OPEN)_*.txt build/signoff_measure_*.txt
	@echo "streams start $$(date -u '+%F %T') UTC: logs in $(RELEASES:%=build/signoff_stream_%.log)"
	$(MAKE) --no-print-directory -j2 $(SIGNOFF_STREAMS)
	@echo "halves ended $$(date -u '+%F %T') UTC"
	@cat build/signoff_measure_*.txt
	@cat $(RELEASES:%=$(SIGNOFF_FAILURES)_%.txt) > $(SIGNOFF_FAILURES)_all.txt 2>/dev/null || true
	@cat $(RELEASES:%=$(SIGNOFF_OPEN)_%.txt) > $(SIGNOFF_OPEN)_all.txt 2>/dev/null || true
	$(call signoff_verdict,all)
	@if test -s $(SIGNOFF_OPEN)_all.txt; then echo "no failure, and the releases above with listed misses stay open"; \
	  else echo "$(words $(RELEASES)) releases signed off, and every own check passed"; fi

signoff-stream-%:
	@mkdir -p build
	@{ echo "release $* half starts $$(date -u '+%F %T') UTC"; \
	  $(MEASURE) build/signoff_measure_$*.txt "release $*" -- $(MAKE) -j1 --no-print-directory signoff-$*-steps \
	    || echo "release $* steps stopped" >> $(SIGNOFF_FAILURES)_$*.txt; \
	  echo "stream ends $$(date -u '+%F %T') UTC"; } > build/signoff_stream_$*.log 2>&1
	@tail -4 build/signoff_stream_$*.log

signoff-1.2 signoff-2.4: signoff-%: signoff-%-steps
	$(call signoff_verdict,$*)
	@if test -s $(SIGNOFF_OPEN)_$*.txt; then echo "release $* has no failure but its listed misses, and stays open"; \
	  else echo "release $* signed off, and every own check passed"; fi

signoff-1.2-steps: override THREADS = $(RELEASE_1_2_THREADS)
signoff-1.2-steps:
	rm -rf $(WORK) $(VIEWS) $(VIEW_WORK) build/checks $(SIGNOFF_FAILURES)_1.2.txt $(SIGNOFF_OPEN)_1.2.txt
	$(MAKE) --no-print-directory final THREADS=$(THREADS)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS_1.2) --out build/signoff/$(TOP) > $(WORK)/signoff.log 2>&1; echo "signoff exit $$?" >> $(WORK)/signoff.log
	tail -3 $(WORK)/signoff.log
	@grep -q '^SIGNOFF PASS' $(WORK)/signoff.log || echo "sign-off of release 1.2, see $(WORK)/signoff.log" >> $(SIGNOFF_FAILURES)_1.2.txt
	sha256sum $(RESULTS)/6_final.def $(RESULTS)/6_final.v
	$(call signoff_step,$(MAKE) --no-print-directory check-release-sums test-release-sums SUMS_RELEASE=1.2,routed DEF or netlist of release 1.2 unlike its recorded run,1.2)
	$(call signoff_open_step,$(MAKE) --no-print-directory check-floorplan THREADS=$(THREADS),floorplan check of release 1.2 (signoff/pending check-floorplan/release-1.2),1.2)
	$(call signoff_step,$(MAKE) --no-print-directory -k $(LAYOUT_CHECKS) check-bist-enable test-bist-enable check-clock-slew test-clock-slew hold-cells THREADS=$(THREADS),own checks of release 1.2,1.2)
	$(call signoff_step,$(MAKE) --no-print-directory -k views check-views test-check-views THREADS=$(THREADS),views of release 1.2,1.2)
	$(call signoff_step,$(MAKE) --no-print-directory scan-sim test-scan-sim-fails SCAN_DB=$(RESULTS)/6_final.odb CHECKS_BUILD=build/checks/release_1.2 THREADS=$(THREADS),scan shift of release 1.2,1.2)
	$(call signoff_step,$(MAKE) --no-print-directory xcheck test-xcheck-fails CHECKS_BUILD=build/checks/release_1.2 THREADS=$(THREADS),reset check of release 1.2,1.2)
	$(call signoff_step,$(MAKE) --no-print-directory bist-faults CHECKS_BUILD=build/checks/release_1.2,SRAM fault runs of release 1.2,1.2)
	$(call signoff_step,$(MAKE) --no-print-directory bist-power THREADS=$(THREADS),self-test power of release 1.2,1.2)
	$(call signoff_step,$(MAKE) --no-print-directory kernel-reset-check test-kernel-reset-check,kernel pin check of release 1.2,1.2)

RELEASE_2_4_WORK = $(SPARES_WORK)
RELEASE_2_4_RESULTS = $(abspath $(RELEASE_2_4_WORK))/results/ihp-sg13g2/fenite_ric_dual_lane/base
RELEASE_2_4_CHECKS = sp-check-final sp-test-check-final sp-check-clock-insertion sp-test-clock-insertion sp-clock-report \
  sp-check-port-cells sp-test-port-cells sp-check-bist-enable sp-test-bist-enable sp-check-clock-slew sp-test-clock-slew \
  sp-check-spares sp-test-spares sp-hold-cells

signoff-2.4-steps: override THREADS = $(RELEASE_2_4_THREADS)
signoff-2.4-steps:
	rm -rf $(RELEASE_2_4_WORK) $(SIGNOFF_FAILURES)_2.4.txt $(SIGNOFF_OPEN)_2.4.txt
	$(MAKE) --no-print-directory sp-final THREADS=$(THREADS)
	signoff run $(SPARES_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS_2.4) --out build/signoff/fenite_ric_dual_lane-spares > $(RELEASE_2_4_WORK)/signoff.log 2>&1; echo "signoff exit $$?" >> $(RELEASE_2_4_WORK)/signoff.log
	tail -3 $(RELEASE_2_4_WORK)/signoff.log
	@grep -q '^SIGNOFF PASS' $(RELEASE_2_4_WORK)/signoff.log || echo "sign-off of release 2.4, see $(RELEASE_2_4_WORK)/signoff.log" >> $(SIGNOFF_FAILURES)_2.4.txt
	sha256sum $(RELEASE_2_4_RESULTS)/6_final.def $(RELEASE_2_4_RESULTS)/6_final.v
	$(call signoff_step,$(MAKE) --no-print-directory check-release-sums SUMS_RELEASE=2.4,routed DEF or netlist of release 2.4 unlike its recorded run,2.4)
	$(call signoff_step,$(MAKE) --no-print-directory -k $(RELEASE_2_4_CHECKS) THREADS=$(THREADS),own checks of release 2.4,2.4)
	$(call signoff_step,$(MAKE) --no-print-directory -k sp-views sp-check-views sp-test-check-views THREADS=$(THREADS),views of release 2.4,2.4)
	$(call signoff_step,$(MAKE) --no-print-directory sp-scan-sim sp-test-scan-sim-fails SCAN_DB=$(RELEASE_2_4_RESULTS)/6_final.odb THREADS=$(THREADS),scan shift of release 2.4,2.4)
	$(call signoff_step,$(MAKE) --no-print-directory sp-xcheck sp-test-xcheck-fails THREADS=$(THREADS),reset check of release 2.4,2.4)
	$(call signoff_step,$(MAKE) --no-print-directory sp-bist-faults,SRAM fault runs of release 2.4,2.4)
	$(call signoff_step,$(MAKE) --no-print-directory sp-bist-power THREADS=$(THREADS),self-test power of release 2.4,2.4)
	$(call signoff_step,$(MAKE) --no-print-directory sp-power-budget sp-test-power-budget,power budget of release 2.4,2.4)
	$(call signoff_step,$(MAKE) --no-print-directory sp-kernel-reset-check test-kernel-reset-check,kernel pin check of release 2.4,2.4)

# Routed DEF and netlist of one release (SUMS_RELEASE) against the sums of its recorded run
RELEASE_SUMS = runs/release_sums.sha256
SUMS_LAYOUT_1.2 = build/flow/results/ihp-sg13g2/fenite_ric/base
SUMS_LAYOUT_2.4 = build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base
compare_sums = grep -F '  $(SUMS_LAYOUT_$(1))/' $(2) | sha256sum --check --strict -

check-release-sums:
	@test -n "$(SUMS_LAYOUT_$(SUMS_RELEASE))" || { echo "FAIL: SUMS_RELEASE must be one of $(RELEASES), not '$(SUMS_RELEASE)'"; exit 1; }
	@test $$(grep -c -F '  $(SUMS_LAYOUT_$(SUMS_RELEASE))/' $(RELEASE_SUMS)) -eq 2 || { echo "FAIL: $(RELEASE_SUMS) does not give two sums under $(SUMS_LAYOUT_$(SUMS_RELEASE))"; exit 1; }
	$(call compare_sums,$(SUMS_RELEASE),$(RELEASE_SUMS))

# The comparison must refuse release 1.2's netlist under a sum with one digit changed
test-release-sums:
	@mkdir -p build/checks
	@awk '/fenite_ric\/base\/6_final\.v$$/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' \
	  $(RELEASE_SUMS) > build/checks/release_sums_changed.sha256
	@if $(call compare_sums,1.2,build/checks/release_sums_changed.sha256) > build/checks/release_sums_case.log 2>&1; then \
	  echo "FAIL: a changed sum of release 1.2's netlist passed"; exit 1; \
	elif grep -q 'fenite_ric/base/6_final.v: FAILED$$' build/checks/release_sums_case.log; then \
	  echo "ok: a changed sum is refused: $$(grep -m1 ': FAILED$$' build/checks/release_sums_case.log)"; \
	else \
	  cat build/checks/release_sums_case.log; echo "FAIL: the changed sum was refused for another reason"; exit 1; \
	fi

# Power and static drop during the self-test, at the slow and the typical corner: sign-off's own
# power and drop checks with the self-test's window of the registers+bist run as the workload, from a
# configuration written beside the layout
BIST_POWER_CORNERS = slow_1p08V_125C typ_1p20V_25C

# The bench runs the self-test in the one run whose tests begin with registers+bist
BIST_WORKLOAD = python3 -c 'import json, sys; \
  runs = [p[1:] for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.startswith("+test=registers+bist")]; \
  assert len(runs) == 1 and " " not in runs[0], "no single self-test run among %s" % runs; print(runs[0])'

# On fenite_ric's layout, from its own configuration
BIST_POWER_WORK = $(WORK)/bist_power

.PHONY: bist-power

bist-power:
	@mkdir -p $(BIST_POWER_WORK)
	@workload=$$($(BIST_WORKLOAD) $(DESIGN_JSON)) || exit 1; echo "workload $$workload"; \
	for corner in $(BIST_POWER_CORNERS); do \
	  { cat $(SIGNOFF_CONFIG); printf '\n[power]\nworkload = "%s"\nfrom_ns = "bist_start_ns"\nto_ns = "bist_end_ns"\ncorner = "%s"\n' $$workload $$corner; } \
	    > $(BIST_POWER_WORK)/bist_power_$$corner.toml; \
	  signoff run $(BIST_POWER_WORK)/bist_power_$$corner.toml -j $(THREADS) --only power,ir --out $(BIST_POWER_WORK)/$$corner \
	    > $(BIST_POWER_WORK)/bist_power_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL)|power_mw|ir_drop|SIGNOFF' $(BIST_POWER_WORK)/bist_power_$$corner.log; \
	  grep -q '^SIGNOFF PARTIAL' $(BIST_POWER_WORK)/bist_power_$$corner.log || exit 1; \
	done

# The same on the two-lane derivative's layout, with the self-test over seven SRAMs in the same run of
# its bench. BIST_POWER_BUILD takes the configurations and sign-off's reports.
BIST_POWER_BUILD ?= build/dual_lane/bist_power
BIST_POWER_CONFIG ?= signoff/fenite_ric_dual_lane.toml

dual-bist-power:
	@mkdir -p $(BIST_POWER_BUILD)
	@workload=$$($(BIST_WORKLOAD) $(DUAL_DESIGN_JSON)) || exit 1; echo "workload $$workload"; \
	for corner in $(BIST_POWER_CORNERS); do \
	  { cat $(BIST_POWER_CONFIG); printf '\n[power]\nworkload = "%s"\nfrom_ns = "bist_start_ns"\nto_ns = "bist_end_ns"\ncorner = "%s"\n' $$workload $$corner; } \
	    > $(BIST_POWER_BUILD)/bist_power_$$corner.toml; \
	  signoff run $(BIST_POWER_BUILD)/bist_power_$$corner.toml -j $(THREADS) --only power,ir --out $(BIST_POWER_BUILD)/$$corner \
	    > $(BIST_POWER_BUILD)/bist_power_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL)|power_mw|ir_drop|SIGNOFF' $(BIST_POWER_BUILD)/bist_power_$$corner.log; \
	  grep -q '^SIGNOFF PARTIAL' $(BIST_POWER_BUILD)/bist_power_$$corner.log || exit 1; \
	done

# Power by class, unit, enable group and clock tree level from a sign-off folder (POWER_SIGNOFF), in
# POWER_REPORT, and the same script refusing a power table that lacks the netlist's cells
POWER_SIGNOFF ?= build/signoff/$(TOP)
POWER_REPORT ?= $(WORK)/power_budget

power-budget:
	@mkdir -p $(POWER_REPORT)
	python3 scripts/power_budget.py $(POWER_SIGNOFF) --out $(POWER_REPORT) > $(POWER_REPORT)/power_budget.txt || { tail -3 $(POWER_REPORT)/power_budget.txt; exit 1; }
	@awk '/^Power by class/ { shown = 1 } shown && /^$$/ { blank++ } blank == 2 { exit } shown' $(POWER_REPORT)/power_budget.txt
	@grep -E '^(registers [0-9]|budget)' $(POWER_REPORT)/power_budget.txt

test-power-budget:
	@rm -rf $(POWER_REPORT)/case && mkdir -p $(POWER_REPORT)/case/power
	@ln -s $(abspath $(POWER_SIGNOFF))/activity $(abspath $(POWER_SIGNOFF))/layout $(POWER_REPORT)/case/
	@grep -v -F sg13g2_sdfrbpq_1 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_REPORT)/case/power/instances.tsv
	@if python3 scripts/power_budget.py $(POWER_REPORT)/case > $(POWER_REPORT)/case.log 2>&1; then \
	  echo "FAIL: the power budget passed a table without its registers"; exit 1; \
	elif grep -q '^FAIL: .* netlist cells have no power row' $(POWER_REPORT)/case.log; then \
	  echo "ok: a table without its registers is refused: $$(grep -m1 '^FAIL' $(POWER_REPORT)/case.log)"; \
	else \
	  tail -3 $(POWER_REPORT)/case.log; echo "FAIL: the power budget failed for another reason"; exit 1; \
	fi

# Picture of the placed layout
place-image: $(RESULTS)/3_place.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF=$< IMAGE=$(WORK)/3_place.png \
	  openroad -gui -no_splash scripts/layout_image.tcl > $(WORK)/layout_image.log 2>&1 || { tail -5 $(WORK)/layout_image.log; exit 1; }
	@echo "picture in $(WORK)/3_place.png"

# Picture of the routed layout, with the cells of HIGHLIGHT marked
final-image: $(LAYOUT)/6_final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF=$< IMAGE=$(WORK)/6_final.png IMAGE_WIDTH=1400 \
	  $(if $(HIGHLIGHT),HIGHLIGHT="$(HIGHLIGHT)") openroad -gui -no_splash scripts/layout_image.tcl > $(WORK)/final_image.log 2>&1 \
	  || { tail -5 $(WORK)/final_image.log; exit 1; }
	@echo "picture in $(WORK)/6_final.png"

# The two-lane derivative: every rule above on its own design, layout settings and build folder. A
# check folder given on the command line stands.
DUAL_LANE = TOP=fenite_ric_dual_lane DESIGN_JSON=designs/fenite_ric_dual_lane.json WORK=build/dual_lane \
  FLOW_CONFIG=flow/dual_lane/config.mk CTS_EXTRA_FILES=flow/dual_lane/cts_repair.tcl SYNTH_KEEP=flow/dual_lane/synth_keep.txt SRAM_COUNT=7 \
  BIST_ENABLE_TIED=case CHECKS_BUILD=$(if $(filter command line,$(origin CHECKS_BUILD)),$(CHECKS_BUILD),build/dual_lane/checks) \
  VIEWS=$(if $(filter command line,$(origin VIEWS)),$(VIEWS),build/dual_lane/views) VIEW_TARGET_PREFIX=dual-

dual-%:
	$(MAKE) --no-print-directory $* $(DUAL_LANE)

# Release 2.1, the two-lane derivative with its power recovered: the same rules on its own design,
# layout settings, sign-off configuration and build folder. Its clock slew check holds the slow
# corner as well as the typical one.
LOW_POWER_WORK = build/low_power
LOW_POWER_JSON = designs/fenite_ric_dual_lane-low_power.json
LOW_POWER_CONFIG = signoff/fenite_ric_dual_lane-low_power.toml
LOW_POWER_CTS_FILES = flow/dual_lane/cts_repair.tcl $(wildcard flow/low_power/*.tcl)
LOW_POWER = TOP=fenite_ric_dual_lane DESIGN_JSON=$(LOW_POWER_JSON) WORK=$(LOW_POWER_WORK) \
  FLOW_CONFIG=flow/low_power/config.mk CTS_EXTRA_FILES="$(LOW_POWER_CTS_FILES)" SYNTH_KEEP=flow/low_power/synth_keep.txt \
  SRAM_COUNT=7 BIST_ENABLE_TIED=case CLOCK_SLEW_LIMITED="slow_1p08V_125C typ_1p20V_25C" \
  CHECKS_BUILD=$(if $(filter command line,$(origin CHECKS_BUILD)),$(CHECKS_BUILD),$(LOW_POWER_WORK)/checks) \
  VIEWS=$(if $(filter command line,$(origin VIEWS)),$(VIEWS),$(LOW_POWER_WORK)/views) VIEW_TARGET_PREFIX=lp- \
  DUAL_CHECKS=$(LOW_POWER_WORK)/checks DUAL_DESIGN_JSON=$(LOW_POWER_JSON) \
  BIST_POWER_BUILD=$(LOW_POWER_WORK)/bist_power BIST_POWER_CONFIG=$(LOW_POWER_CONFIG) \
  POWER_SIGNOFF=$(if $(filter command line,$(origin POWER_SIGNOFF)),$(POWER_SIGNOFF),build/signoff/fenite_ric_dual_lane-low_power)

lp-bist-faults lp-bist-power:
	$(MAKE) --no-print-directory dual-$(@:lp-%=%) $(LOW_POWER)

lp-%:
	$(MAKE) --no-print-directory $* $(LOW_POWER)

# Release 2.2, release 2.1 with spare modules in the base layers and its chains ordered by clock
# branch: release 2.1's design and rules on its own layout settings, sign-off configuration and build
# folder
SPARES_WORK = build/spares
SPARES_CONFIG = signoff/fenite_ric_dual_lane-spares.toml
SPARES_FILES = $(wildcard flow/spares/*.tcl)
SPARES = TOP=fenite_ric_dual_lane DESIGN_JSON=$(LOW_POWER_JSON) WORK=$(SPARES_WORK) \
  FLOW_CONFIG=flow/spares/config.mk CTS_EXTRA_FILES="$(LOW_POWER_CTS_FILES) $(SPARES_FILES)" PLACE_EXTRA_FILES="$(SPARES_FILES)" \
  SYNTH_KEEP=flow/low_power/synth_keep.txt SRAM_COUNT=7 BIST_ENABLE_TIED=case CLOCK_SLEW_LIMITED="slow_1p08V_125C typ_1p20V_25C" \
  CHECKS_BUILD=$(if $(filter command line,$(origin CHECKS_BUILD)),$(CHECKS_BUILD),$(SPARES_WORK)/checks) \
  VIEWS=$(if $(filter command line,$(origin VIEWS)),$(VIEWS),$(SPARES_WORK)/views) VIEW_TARGET_PREFIX=sp- \
  DUAL_CHECKS=$(SPARES_WORK)/checks DUAL_DESIGN_JSON=$(LOW_POWER_JSON) \
  BIST_POWER_BUILD=$(SPARES_WORK)/bist_power BIST_POWER_CONFIG=$(SPARES_CONFIG) \
  POWER_SIGNOFF=$(if $(filter command line,$(origin POWER_SIGNOFF)),$(POWER_SIGNOFF),build/signoff/fenite_ric_dual_lane-spares)

sp-bist-faults sp-bist-power:
	$(MAKE) --no-print-directory dual-$(@:sp-%=%) $(SPARES)

sp-%:
	$(MAKE) --no-print-directory $* $(SPARES)

clean:
	rm -rf $(WORK)

FORCE:
