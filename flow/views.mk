# Hand-off views of the routed macro, and their check against flat timing, included by the Makefile

# The hand-off folder holds only what a chip team receives. Logs, intermediate files and the check's
# tables go to the work folder beside it, and each file moves into the hand-off folder once complete.
VIEWS ?= build/views
VIEW_LAYOUT ?= $(RESULTS)
VIEW_WORK = $(VIEWS)_work
VIEW_CHECK = $(VIEW_WORK)/check
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift

# The kit's fast SRAM view is characterized at -55 C
SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
SRAM_CORNER_typ_1p20V_25C = typ_1p20V_25C
SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C

# Capacitance against the nominal extraction, as sign-off times the corners (max RC slow, min RC fast)
CAP_SCALE_slow_1p08V_125C = 1.12
CAP_SCALE_typ_1p20V_25C = 1
CAP_SCALE_fast_1p32V_m40C = 0.88

VIEW_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)

VIEW_TIMING = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEWS)/README.txt $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).pins.txt $(VIEWS)/$(TOP).v \
  $(VIEW_TIMING) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP).$(mode).sdc) $(VIEWS)/integration.rst

.PHONY: views check-views test-check-views

# Anything else in the hand-off folder is left from another layout or run, and is refused
views: $(VIEW_FILES)
	@printf '%s\n' $(notdir $(VIEW_FILES)) > $(VIEW_WORK)/handoff.txt
	@extra=$$(ls -A $(VIEWS) | grep -v -x -F -f $(VIEW_WORK)/handoff.txt); \
	  if test -n "$$extra"; then echo "FAIL: $(VIEWS) holds files that make views does not write:" $$extra; exit 1; fi

# The routed layout is read and never rebuilt from here. A hash of it stands in for its date, so the
# views follow a new layout without make reaching back into the flow's own rules.
VIEW_INPUTS = $(VIEW_LAYOUT)/6_final.def $(VIEW_LAYOUT)/6_final.v $(VIEW_LAYOUT)/6_final.gds

$(VIEW_WORK)/layout.sha256: FORCE
	@mkdir -p $(VIEW_WORK) $(VIEWS)
	@for file in $(VIEW_INPUTS); do test -f $$file || { echo "FAIL: no routed layout file $$file"; exit 1; }; done
	@sha256sum $(VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout, netlist and constraints by mode
$(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v: $(VIEW_WORK)/layout.sha256
	cp $(VIEW_LAYOUT)/6_final$(suffix $@) $(VIEW_WORK)/$(notdir $@).tmp
	mv $(VIEW_WORK)/$(notdir $@).tmp $@

# The constraints stand alone for the chip: the reference pins of the port budgets, which they find
# from the routed layout's clock arrivals at the slow corner, are written out by name
$(VIEWS)/$(TOP).%.sdc: constraints/$(TOP).%.sdc $(VIEWS)/$(TOP)_slow_1p08V_125C.spef $(VIEW_WORK)/layout.sha256 scripts/handoff_sdc.tcl
	LIBS="$(call view_libs,slow_1p08V_125C)" LEFS="$(VIEW_LEFS)" DEF=$(VIEW_LAYOUT)/6_final.def \
	  SPEF=$(VIEWS)/$(TOP)_slow_1p08V_125C.spef SDC=$< OUT=$(VIEW_WORK)/$(notdir $@).tmp \
	  $(CHECK) scripts/handoff_sdc.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/sdc_$*.log; exit 1; }
	grep '^reference' $(VIEW_WORK)/sdc_$*.log
	mv $(VIEW_WORK)/$(notdir $@).tmp $@

# LEF abstract and pin order
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).pins.txt &: $(VIEW_WORK)/layout.sha256 flow/abstract.tcl
	LEFS="$(VIEW_LEFS)" DEF=$(VIEW_LAYOUT)/6_final.def LEF=$(VIEW_WORK)/$(TOP).lef.tmp PINS=$(VIEW_WORK)/$(TOP).pins.txt.tmp \
	  $(PNR) flow/abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	grep '^pin order' $(VIEW_WORK)/abstract.log
	mv $(VIEW_WORK)/$(TOP).lef.tmp $(VIEWS)/$(TOP).lef
	mv $(VIEW_WORK)/$(TOP).pins.txt.tmp $(VIEWS)/$(TOP).pins.txt

# Parasitics. They come from the open extractor that sign-off times with, so that the views and
# sign-off read the same wires, and each corner scales the capacitance of one nominal extraction.
$(VIEW_WORK)/nominal.spef: $(VIEW_WORK)/layout.sha256 flow/extract.tcl
	LEFS="$(VIEW_LEFS)" DEF=$(VIEW_LAYOUT)/6_final.def RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT=$@.tmp \
	  $(CHECK) flow/extract.tcl > $(VIEW_WORK)/extract.log 2>&1 || { tail -20 $(VIEW_WORK)/extract.log; exit 1; }
	mv $@.tmp $@

$(VIEWS)/$(TOP)_%.spef: $(VIEW_WORK)/nominal.spef
	@test -n "$(CAP_SCALE_$*)" || { echo "FAIL: no capacitance scale for corner $*"; exit 1; }
	@test $$(grep -c '^\*C_UNIT 1 PF$$' $<) -eq 1 || { echo "FAIL: $< does not give its capacitance in pF"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE_$*) PF/' $< > $(VIEW_WORK)/$(notdir $@).tmp
	mv $(VIEW_WORK)/$(notdir $@).tmp $@

# Timing views, one mode and corner a session. Each mode's constraints lose the clocks' driving cell,
# whose delay the timer would otherwise count into every arc.
$(VIEW_WORK)/timing.%.sdc: constraints/$(TOP).%.sdc
	@mkdir -p $(VIEW_WORK)
	grep -v -E '^set_driving_cell .*\b(core_clk|pclk)\b' $< > $@
	@test $$(grep -c '^set_driving_cell' $<) -eq $$(( $$(grep -c '^set_driving_cell' $@) + 1 )) || { echo "FAIL: expected one driving cell line on the clocks in $<"; exit 1; }

define timing_view
$(VIEWS)/$(TOP)_$(1)_$(2).lib: $(VIEWS)/$(TOP)_$(2).spef $(VIEW_WORK)/timing.$(1).sdc $(VIEW_WORK)/layout.sha256 flow/timing_view.tcl
	LIBS="$$(call view_libs,$(2))" LEFS="$$(VIEW_LEFS)" DEF=$$(VIEW_LAYOUT)/6_final.def SPEF=$$< SDC=$(VIEW_WORK)/timing.$(1).sdc \
	  LIBRARY=$(TOP)_$(1)_$(2) CELL=$(TOP) OUT=$(VIEW_WORK)/$(TOP)_$(1)_$(2).lib.tmp \
	  $$(PNR) flow/timing_view.tcl > $(VIEW_WORK)/timing_$(1)_$(2).log 2>&1 || { tail -20 $(VIEW_WORK)/timing_$(1)_$(2).log; exit 1; }
	mv $(VIEW_WORK)/$(TOP)_$(1)_$(2).lib.tmp $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# The integration notes travel with the views. A patched release gives its own copy.
VIEW_INTEGRATION ?= doc/integration.rst

$(VIEWS)/integration.rst: $(VIEW_INTEGRATION) $(VIEW_WORK)/layout.sha256
	cp $< $(VIEW_WORK)/integration.rst.tmp
	mv $(VIEW_WORK)/integration.rst.tmp $@

# What each file is, the layout and source commit it was written from, and each file's sum. A
# working tree with changes to committed files shows its commit with "+changes".
VIEW_TARGET_PREFIX ?=
VIEW_OTHER_FILES = $(filter-out $(VIEWS)/README.txt,$(VIEW_FILES))

$(VIEWS)/README.txt: $(VIEW_WORK)/layout.sha256 $(VIEW_OTHER_FILES) flow/views.mk
	{ echo "$(TOP) hand-off views"; \
	  echo "Generated by 'make $(VIEW_TARGET_PREFIX)views' (flow/views.mk) from the routed layout with these SHA-256 sums:"; \
	  sed 's|  .*/|  |' $<; \
	  echo "Source commit: $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' +changes')"; \
	  echo; \
	  printf '%-38s %s\n' \
	    $(TOP).gds "routed layout with the SRAM layouts merged" \
	    $(TOP).lef "LEF abstract: pins with antenna areas, obstructions, supply straps" \
	    $(TOP).pins.txt "every pin with its edge, offset along the edge (um) and layer" \
	    $(TOP).v "routed netlist" \
	    integration.rst "integration notes for the chip team" \
	    $(TOP).func.sdc "functional-mode constraints of the macro, reference pins written out" \
	    $(TOP).shift.sdc "scan shift constraints of the macro (25 MHz), reference pins written out"; \
	  for corner in $(VIEW_CORNERS); do \
	    printf '%-38s %s\n' $(TOP)_$$corner.spef "parasitics at $$corner"; \
	  done; \
	  for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    printf '%-38s %s\n' $(TOP)_$${mode}_$$corner.lib "timing view, $$mode mode at $$corner (library $(TOP)_$${mode}_$$corner, cell $(TOP))"; \
	  done; done; \
	  echo; \
	  echo "Load the timing views of one mode, one corner at a time: func with scan_en and test_mode at 0,"; \
	  echo "shift with both at 1. Each view was written in a timer session of its own with only its corner"; \
	  echo "loaded. The views carry no clock definitions, no case analysis and none of the reset bounds and"; \
	  echo "false paths of the mode's SDC, which the chip's constraints must give again. Delays come without"; \
	  echo "OCV derates, while the setup and hold tables include them. 'make $(VIEW_TARGET_PREFIX)check-views' compares"; \
	  echo "the views with flat timing of this layout, and its report stays in the block's build folder."; \
	  echo; \
	  echo "SHA-256 of each file:"; \
	  (cd $(VIEWS) && sha256sum $(notdir $(VIEW_OTHER_FILES))) || exit 1; \
	} > $(VIEW_WORK)/README.txt.tmp
	mv $(VIEW_WORK)/README.txt.tmp $@

# Port timing, flat from the layout and through the views in a one-cell top, for each mode and corner,
# with the view's own constraints and again with the clock driver that the mode's constraints give
define port_timing
$(VIEW_CHECK)/flat_$(1)_$(2)$(3).tsv: $(VIEWS)/$(TOP)_$(2).spef $(4) $(VIEW_WORK)/layout.sha256 scripts/port_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	LEFS="$$(VIEW_LEFS)" SDC=$(4) LIBS="$$(call view_libs,$(2))" DESIGN=flat DEF=$$(VIEW_LAYOUT)/6_final.def SPEF=$$< OUT=$$@.tmp \
	  $$(CHECK) scripts/port_timing.tcl > $(VIEW_CHECK)/flat_$(1)_$(2)$(3).log 2>&1 || { tail -20 $(VIEW_CHECK)/flat_$(1)_$(2)$(3).log; exit 1; }
	mv $$@.tmp $$@

$(VIEW_CHECK)/view_$(1)_$(2)$(3).tsv: $(VIEWS)/$(TOP)_$(1)_$(2).lib $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(4) scripts/port_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	LEFS="$$(VIEW_LEFS)" SDC=$(4) LIBS="$$(call view_libs,$(2))" DESIGN=view VIEW_LIB=$$< VIEW_LEF=$(VIEWS)/$(TOP).lef \
	  NETLIST=$(VIEWS)/$(TOP).v WRAPPER=$(VIEW_CHECK)/view_$(1)_$(2)$(3).v OUT=$$@.tmp \
	  $$(CHECK) scripts/port_timing.tcl > $(VIEW_CHECK)/view_$(1)_$(2)$(3).log 2>&1 || { tail -20 $(VIEW_CHECK)/view_$(1)_$(2)$(3).log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call port_timing,$(mode),$(corner),,$(VIEW_WORK)/timing.$(mode).sdc))\
  $(eval $(call port_timing,$(mode),$(corner),_driven,constraints/$(TOP).$(mode).sdc))))

# Every port arc and output transition of every view against flat timing, and every pin capacitance
# against the routed port net. A pin capacitance off by C moves the delay of the chip's driver by R C.
# We allow it a tenth of the arc limit, 5 ps, with the weakest driver that the specification names for
# a port (sg13g2_buf_4, R = 1.27 kohm at the slow corner, rising into a light load): 3.9 fF.
VIEW_LIMIT = 0.050
VIEW_CAP_LIMIT = 0.0039
CHECK_VIEWS = MODES="$(VIEW_MODES)" CORNERS="$(VIEW_CORNERS)" VIEWS=$(VIEWS) CELL=$(TOP) CHECK_DIR=$(VIEW_CHECK) SDC_DIR=$(VIEW_WORK) \
  LIMIT=$(VIEW_LIMIT) CAP_LIMIT=$(VIEW_CAP_LIMIT) tclsh scripts/check_views.tcl
CHECK_VIEWS_INPUTS = $(VIEW_TIMING) $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(foreach design,flat view,$(VIEW_CHECK)/$(design)_$(mode)_$(corner).tsv $(VIEW_CHECK)/$(design)_$(mode)_$(corner)_driven.tsv)))

check-views: $(CHECK_VIEWS_INPUTS)
	REPORT=$(VIEW_CHECK)/report.txt $(CHECK_VIEWS)

# The check must fail on each of these bad views, and for the reason that the case gives
test-check-views: $(CHECK_VIEWS_INPUTS)
	@for case in tests/cases/views_*.tcl; do \
	  reason=$$(sed -n 's/^# fails on: //p' $$case); \
	  if REPORT=$(VIEW_CHECK)/case.txt CHECK_CASE=$$case $(CHECK_VIEWS) > $(VIEW_CHECK)/case.log 2>&1; then \
	    echo "FAIL: $$case passed the views check"; exit 1; \
	  elif test -n "$$reason" && grep -q -F -- "$$reason" $(VIEW_CHECK)/case.log; then \
	    echo "ok: $$case is refused: $$(grep -m1 -F -- "$$reason" $(VIEW_CHECK)/case.log)"; \
	  else \
	    tail -5 $(VIEW_CHECK)/case.log; echo "FAIL: $$case failed for another reason than '$$reason'"; exit 1; \
	  fi; \
	done
