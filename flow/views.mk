# Hand-off views of the routed macro, and their check against flat timing, included by the Makefile

VIEWS = build/views
VIEW_LAYOUT ?= $(RESULTS)
VIEW_WORK = $(VIEWS)/work
VIEW_CHECK = $(VIEWS)/check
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

VIEW_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).pins.txt $(VIEWS)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP).$(mode).sdc)

.PHONY: views check-views test-check-views

views: $(VIEW_FILES)

# The routed layout is read and never rebuilt from here. A hash of it stands in for its date, so the
# views follow a new layout without make reaching back into the flow's own rules.
VIEW_INPUTS = $(VIEW_LAYOUT)/6_final.def $(VIEW_LAYOUT)/6_final.v $(VIEW_LAYOUT)/6_final.gds

$(VIEW_WORK)/layout.sha256: FORCE
	@mkdir -p $(VIEW_WORK)
	@for file in $(VIEW_INPUTS); do test -f $$file || { echo "FAIL: no routed layout file $$file"; exit 1; }; done
	@sha256sum $(VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout, netlist and constraints by mode
$(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v: $(VIEW_WORK)/layout.sha256
	cp $(VIEW_LAYOUT)/6_final$(suffix $@) $@

$(VIEWS)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	cp $< $@

# LEF abstract and pin order
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).pins.txt &: $(VIEW_WORK)/layout.sha256 flow/abstract.tcl
	LEFS="$(VIEW_LEFS)" DEF=$(VIEW_LAYOUT)/6_final.def LEF=$(VIEWS)/$(TOP).lef PINS=$(VIEWS)/$(TOP).pins.txt \
	  $(PNR) flow/abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	grep '^pin order' $(VIEW_WORK)/abstract.log

# Parasitics. They come from the open extractor that sign-off times with, so that the views and
# sign-off read the same wires, and each corner scales the capacitance of one nominal extraction.
$(VIEW_WORK)/nominal.spef: $(VIEW_WORK)/layout.sha256 flow/extract.tcl
	LEFS="$(VIEW_LEFS)" DEF=$(VIEW_LAYOUT)/6_final.def RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT=$@.tmp \
	  $(CHECK) flow/extract.tcl > $(VIEW_WORK)/extract.log 2>&1 || { tail -20 $(VIEW_WORK)/extract.log; exit 1; }
	mv $@.tmp $@

$(VIEWS)/$(TOP)_%.spef: $(VIEW_WORK)/nominal.spef
	@test -n "$(CAP_SCALE_$*)" || { echo "FAIL: no capacitance scale for corner $*"; exit 1; }
	@test $$(grep -c '^\*C_UNIT 1 PF$$' $<) -eq 1 || { echo "FAIL: $< does not give its capacitance in pF"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE_$*) PF/' $< > $@

# Timing views, one corner a session. The constraints are the functional mode's without the clocks'
# driving cell, whose delay the timer would otherwise count into every arc.
$(VIEW_WORK)/timing.sdc: constraints/$(TOP).func.sdc
	@mkdir -p $(VIEW_WORK)
	grep -v -E '^set_driving_cell .*\b(core_clk|pclk)\b' $< > $@
	@test $$(grep -c '^set_driving_cell' $<) -eq $$(( $$(grep -c '^set_driving_cell' $@) + 1 )) || { echo "FAIL: expected one driving cell line on the clocks in $<"; exit 1; }

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEW_WORK)/timing.sdc $(VIEW_WORK)/layout.sha256 flow/timing_view.tcl
	LIBS="$(call view_libs,$*)" LEFS="$(VIEW_LEFS)" DEF=$(VIEW_LAYOUT)/6_final.def SPEF=$< SDC=$(VIEW_WORK)/timing.sdc \
	  LIBRARY=$(TOP)_$* CELL=$(TOP) OUT=$@.tmp \
	  $(PNR) flow/timing_view.tcl > $(VIEW_WORK)/timing_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/timing_$*.log; exit 1; }
	mv $@.tmp $@

# Port timing, flat from the layout and through the views in a one-cell top, at each corner
PORT_TIMING_ENV = LEFS="$(VIEW_LEFS)" SDC=$(VIEW_WORK)/timing.sdc

$(VIEW_CHECK)/flat_%.tsv: $(VIEWS)/$(TOP)_%.spef $(VIEW_WORK)/timing.sdc $(VIEW_WORK)/layout.sha256 scripts/port_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	$(PORT_TIMING_ENV) LIBS="$(call view_libs,$*)" DESIGN=flat DEF=$(VIEW_LAYOUT)/6_final.def SPEF=$< OUT=$@.tmp \
	  $(CHECK) scripts/port_timing.tcl > $(VIEW_CHECK)/flat_$*.log 2>&1 || { tail -20 $(VIEW_CHECK)/flat_$*.log; exit 1; }
	mv $@.tmp $@

$(VIEW_CHECK)/view_%.tsv: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEW_WORK)/timing.sdc scripts/port_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	$(PORT_TIMING_ENV) LIBS="$(call view_libs,$*)" DESIGN=view VIEW_LIB=$< VIEW_LEF=$(VIEWS)/$(TOP).lef \
	  NETLIST=$(VIEWS)/$(TOP).v WRAPPER=$(VIEW_CHECK)/view_$*.v OUT=$@.tmp \
	  $(CHECK) scripts/port_timing.tcl > $(VIEW_CHECK)/view_$*.log 2>&1 || { tail -20 $(VIEW_CHECK)/view_$*.log; exit 1; }
	mv $@.tmp $@

# Every port arc of every corner's view against flat timing
VIEW_LIMIT = 0.050
CHECK_VIEWS = CORNERS="$(VIEW_CORNERS)" VIEWS=$(VIEWS) CELL=$(TOP) CHECK_DIR=$(VIEW_CHECK) SDC=$(VIEW_WORK)/timing.sdc \
  LIMIT=$(VIEW_LIMIT) tclsh scripts/check_views.tcl
CHECK_VIEWS_INPUTS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEW_CHECK)/flat_$(corner).tsv $(VIEW_CHECK)/view_$(corner).tsv)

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
