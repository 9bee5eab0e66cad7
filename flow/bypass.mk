# Release 2.3: a copy of release 2.2's sources with the patches of eco/bypass, and its synthesis

BYPASS = build/bypass
BYPASS_SRC = $(BYPASS)/src
BYPASS_STAMPS = $(BYPASS)/stamps
BYPASS_TOP = fenite_ric_dual_lane
BYPASS_BASE_JSON = designs/fenite_ric_dual_lane-low_power.json
BYPASS_DESIGN_JSON = $(BYPASS)/design.json
BYPASS_FOLDERS = rtl dual_lane low_power tb model tests doc
BYPASS_SOURCES = $(BYPASS_BASE_JSON) $(BYPASS_FOLDERS)
BYPASS_SOURCE_FILES = $(BYPASS_BASE_JSON) $(shell find $(BYPASS_FOLDERS) -type f | sort)

# Patches in the order they apply: the RTL, the file list, the model, the bench and the documents.
# A patch that is not in this list stops the copy, so that none is left out unseen.
BYPASS_PATCH_DIR ?= eco/bypass
BYPASS_ORDER = rtl design model bench doc
BYPASS_PATCHES = $(wildcard $(BYPASS_ORDER:%=$(BYPASS_PATCH_DIR)/%.patch))
BYPASS_UNLISTED = $(filter-out $(BYPASS_PATCHES),$(wildcard $(BYPASS_PATCH_DIR)/*.patch))

# A stamp holds the hashes of a step's inputs and is rewritten only when they change
define bypass_stamp
	@mkdir -p $(BYPASS_STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: bypass-src bypass-synth bypass-function

$(BYPASS_STAMPS)/src: FORCE
	$(call bypass_stamp,$(BYPASS_SOURCE_FILES) $(BYPASS_PATCHES) scripts/eco_design.py flow/bypass.mk)

# A patch never asks: one whose file is missing or whose hunks fail stops the copy
$(BYPASS_DESIGN_JSON): $(BYPASS_STAMPS)/src
	@test -f $(BYPASS_PATCH_DIR)/rtl.patch || { echo "FAIL: $(BYPASS_PATCH_DIR)/rtl.patch is missing"; exit 1; }
	@test -z "$(BYPASS_UNLISTED)" || { echo "FAIL: $(BYPASS_UNLISTED) not in the order of flow/bypass.mk"; exit 1; }
	rm -rf $(BYPASS_SRC)
	mkdir -p $(BYPASS_SRC)
	cp -r --parents $(BYPASS_SOURCES) $(BYPASS_SRC)/
	@for patch in $(BYPASS_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -s -f -d $(BYPASS_SRC) < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(BYPASS_SRC)/$(BYPASS_BASE_JSON) $(BYPASS_SRC) > $@.tmp
	mv $@.tmp $@

bypass-src: $(BYPASS_DESIGN_JSON)

# Synthesis of the copy, with release 2.1's kept ports
BYPASS_SYNTH_DIR = $(BYPASS)/synth
BYPASS_NETLIST = $(BYPASS_SYNTH_DIR)/$(BYPASS_TOP).v
BYPASS_SDC = constraints/$(BYPASS_TOP).flow.sdc
BYPASS_KEEP = flow/low_power/synth_keep.txt
BYPASS_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BYPASS_DESIGN_JSON)"))["files"]))' 2>/dev/null)

$(BYPASS_STAMPS)/synth: $(BYPASS_DESIGN_JSON) FORCE
	$(call bypass_stamp,$(BYPASS_DESIGN_JSON) $(BYPASS_RTL_FILES) $(BYPASS_SDC) $(BYPASS_KEEP) tools/synth.tcl tools/tools.mk)

$(BYPASS_NETLIST): $(BYPASS_STAMPS)/synth
	mkdir -p $(BYPASS_SYNTH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(BYPASS_DESIGN_JSON)"))["files"]))' > $(BYPASS_SYNTH_DIR)/rtl.f
	KEEP_MODULES="$$(cat $(BYPASS_KEEP))" $(SYNTH) $(BYPASS_TOP) $(BYPASS_SYNTH_DIR)/rtl.f $(BYPASS_SDC) $@.tmp $(BYPASS_SYNTH_DIR) \
	  > $(BYPASS_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(BYPASS_SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@

$(BYPASS_SYNTH_DIR)/cells_by_unit.txt: $(BYPASS_NETLIST) scripts/cell_counts.py
	python3 scripts/cell_counts.py $(BYPASS_NETLIST) > $@

bypass-synth: $(BYPASS_SYNTH_DIR)/cells_by_unit.txt
	cat $<

# The patched bench, its coverage and its mutants through the sign-off command, on release 2.1's
# configuration pointed at the patched copy. The SRAM models are not patched, so the configuration
# keeps the committed ones.
BYPASS_FUNCTION_CONFIG = $(BYPASS)/function.toml

bypass-function: $(BYPASS_DESIGN_JSON)
	sed -e 's#^name = "fenite_ric_dual_lane-low_power"#name = "fenite_ric_dual_lane-eco"#' \
	  -e 's#^design = .*#design = "$(BYPASS_DESIGN_JSON)"#' signoff/fenite_ric_dual_lane-low_power.toml > $(BYPASS_FUNCTION_CONFIG)
	@grep -q '^name = "fenite_ric_dual_lane-eco"' $(BYPASS_FUNCTION_CONFIG) || { echo "FAIL: no name set in $(BYPASS_FUNCTION_CONFIG)"; exit 1; }
	signoff run $(BYPASS_FUNCTION_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bypass_function

# ---------------------------------------------------------------------------------------------------
# Release 2.3's layout: the bypass in metal alone on release 2.2's routed database. Each stage reads
# the database of the one before and runs again when the content of its script or an input changes.
# The flow's final report and GDS merge share the folder, and BYPASS_LAYOUT may point elsewhere for a
# trial run.

BYPASS_LAYOUT ?= $(BYPASS)/layout
BYPASS_CONFIG = signoff/fenite_ric_dual_lane-eco.toml
BYPASS_BASE = $(abspath build/spares)/results/ihp-sg13g2/$(BYPASS_TOP)/base
BYPASS_VARIANT = bypass
BYPASS_RESULTS = $(abspath $(BYPASS_LAYOUT))/results/ihp-sg13g2/$(BYPASS_TOP)/$(BYPASS_VARIANT)
BYPASS_HOLD_MARGIN = 0.1
BYPASS_FLOW_CONFIG = flow/spares/config.mk

BYPASS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BYPASS_WORK=$(BYPASS_LAYOUT) BYPASS_BASE=$(BYPASS_BASE) BYPASS_RESULTS=$(BYPASS_RESULTS) \
  BYPASS_SDC_DIR=constraints BYPASS_HOLD_MARGIN=$(BYPASS_HOLD_MARGIN) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
  SLOW_LIBS="$(call view_libs,slow_1p08V_125C)" FAST_LIBS="$(call view_libs,fast_1p32V_m40C)"
BYPASS_COMMON = flow/bypass/common.tcl flow/fastroute.tcl

BYPASS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(BYPASS_FLOW_CONFIG) \
  WORK_HOME=$(abspath $(BYPASS_LAYOUT)) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS) FLOW_VARIANT=$(BYPASS_VARIANT)

.PHONY: bypass-layout bypass-timing bypass-image bypass-check-config bypass-test-check-config

bypass-layout: $(BYPASS_RESULTS)/6_final.gds $(BYPASS_RESULTS)/6_final.def

# One stage: its database by flow/bypass/SCRIPT.tcl, from its inputs' hashes, with the stage's own
# settings in the environment
define bypass_stage
$(BYPASS_LAYOUT)/stamps/$(1): $(2) flow/bypass/$(3).tcl $(BYPASS_COMMON) FORCE
	@mkdir -p $(BYPASS_LAYOUT)/stamps
	@{ sha256sum $(2) flow/bypass/$(3).tcl $(BYPASS_COMMON); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(BYPASS_LAYOUT)/$(1): $(BYPASS_LAYOUT)/stamps/$(1)
	$(BYPASS_ENV) $(4) $(PNR) flow/bypass/$(3).tcl > $(BYPASS_LAYOUT)/$(basename $(1)).log 2>&1 || { tail -20 $(BYPASS_LAYOUT)/$(basename $(1)).log; exit 1; }
	@grep '^ECO' $(BYPASS_LAYOUT)/$(basename $(1)).log | tail -8
endef

# The edits take the change from its synthesis onto the spare types (flow/bypass_patch.mk)
BYPASS_PATCH = $(BYPASS)/patch
BYPASS_PATCH_CELLS = $(BYPASS_PATCH)/cells.tcl

# Hold is mended in the functional mode first and then in the shift mode, where the new registers
# shift to and from base registers on other branches
$(eval $(call bypass_stage,bypass_1_edits.odb,$(BYPASS_BASE)/6_final.odb $(BYPASS_PATCH_CELLS),edits,BYPASS_PATCH_CELLS=$(BYPASS_PATCH_CELLS)))
$(eval $(call bypass_stage,bypass_2_route.odb,$(BYPASS_LAYOUT)/bypass_1_edits.odb,route,))
$(eval $(call bypass_stage,bypass_3_hold.odb,$(BYPASS_LAYOUT)/bypass_2_route.odb,hold,BYPASS_MODE=func BYPASS_FROM=bypass_2_route BYPASS_TO=bypass_3_hold BYPASS_EARLIER=))
$(eval $(call bypass_stage,bypass_4_shift.odb,$(BYPASS_LAYOUT)/bypass_3_hold.odb,hold,BYPASS_MODE=shift BYPASS_FROM=bypass_3_hold BYPASS_TO=bypass_4_shift BYPASS_EARLIER=func))

# The ECO's database and constraints as the flow's filled stage of its variant
$(BYPASS_LAYOUT)/stamps/finish: $(BYPASS_LAYOUT)/bypass_4_shift.odb $(BYPASS_BASE)/6_final.sdc flow/bypass/finish.tcl $(BYPASS_COMMON) FORCE
	@mkdir -p $(BYPASS_LAYOUT)/stamps
	@sha256sum $(BYPASS_LAYOUT)/bypass_4_shift.odb $(BYPASS_BASE)/6_final.sdc flow/bypass/finish.tcl $(BYPASS_COMMON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "finish: inputs changed"; fi

$(BYPASS_RESULTS)/6_1_fill.odb $(BYPASS_RESULTS)/6_1_fill.sdc &: $(BYPASS_LAYOUT)/stamps/finish
	$(BYPASS_ENV) $(PNR) flow/bypass/finish.tcl > $(BYPASS_LAYOUT)/bypass_5_finish.log 2>&1 || { tail -20 $(BYPASS_LAYOUT)/bypass_5_finish.log; exit 1; }
	@grep '^ECO' $(BYPASS_LAYOUT)/bypass_5_finish.log

# The flow's own final report and GDS merge on the ECO's variant
$(BYPASS_LAYOUT)/stamps/final: $(BYPASS_RESULTS)/6_1_fill.odb FORCE
	@sha256sum $(BYPASS_RESULTS)/6_1_fill.odb $(BYPASS_RESULTS)/6_1_fill.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "final: inputs changed"; fi

$(BYPASS_RESULTS)/6_final.odb $(BYPASS_RESULTS)/6_final.def $(BYPASS_RESULTS)/6_final.spef $(BYPASS_RESULTS)/6_final.v &: $(BYPASS_LAYOUT)/stamps/final
	$(BYPASS_ORFS) do-6_report

$(BYPASS_RESULTS)/6_final.gds: $(BYPASS_RESULTS)/6_final.def
	$(BYPASS_ORFS) do-gds

# Slack, slew and the paths through the new cells in each mode
bypass-timing: $(BYPASS_LAYOUT)/bypass_4_shift.odb
	@for mode in func shift; do \
	  $(BYPASS_ENV) BYPASS_MODE=$$mode BYPASS_STAGE=bypass_4_shift $(PNR) flow/bypass/timing.tcl > $(BYPASS_LAYOUT)/timing_$$mode.log 2>&1 \
	    || { tail -20 $(BYPASS_LAYOUT)/timing_$$mode.log; exit 1; }; \
	  grep '^ECO' $(BYPASS_LAYOUT)/timing_$$mode.log; \
	done

# Pictures of the ECO's layout with the spares that it uses marked, whole and round those spares
BYPASS_IMAGE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF=$(BYPASS_RESULTS)/6_final.def \
  HIGHLIGHT="$$(cut -d' ' -f2 $(BYPASS_LAYOUT)/bypass_cells.txt $(BYPASS_LAYOUT)/bypass_hold_cells.txt | tr '\n' ' ')"

bypass-image: $(BYPASS_RESULTS)/6_final.def scripts/layout_image.tcl
	$(BYPASS_IMAGE_ENV) IMAGE=$(BYPASS_LAYOUT)/bypass.png IMAGE_WIDTH=1400 \
	  openroad -gui -no_splash scripts/layout_image.tcl > $(BYPASS_LAYOUT)/image.log 2>&1 || { tail -5 $(BYPASS_LAYOUT)/image.log; exit 1; }
	$(BYPASS_IMAGE_ENV) IMAGE=$(BYPASS_LAYOUT)/bypass_spares.png IMAGE_WIDTH=1400 CELLS_ONLY=1 ZOOM_MARGIN=20 \
	  openroad -gui -no_splash scripts/layout_image.tcl > $(BYPASS_LAYOUT)/image_spares.log 2>&1 || { tail -5 $(BYPASS_LAYOUT)/image_spares.log; exit 1; }
	@echo "pictures in $(BYPASS_LAYOUT)/bypass.png and bypass_spares.png"

# The sign-off configuration must name the cells that the edits put on the clock tree under its
# [frozen] except, and the new payload registers in the payload's crossing entry
bypass-check-config: $(BYPASS_LAYOUT)/bypass_1_edits.odb scripts/check_eco_config.py
	python3 scripts/check_eco_config.py $(BYPASS_CONFIG) $(BYPASS_LAYOUT)/bypass_cells.txt req_bypass

# A copy of the configuration with every spare module number moved by one is refused
bypass-test-check-config: $(BYPASS_LAYOUT)/bypass_1_edits.odb scripts/check_eco_config.py
	@mkdir -p $(BYPASS_LAYOUT)/checks
	@perl -pe 's/spare_m(\d+)_/"spare_m".($$1 + 1)."_"/ge' $(BYPASS_CONFIG) > $(BYPASS_LAYOUT)/checks/config_moved.toml
	@if python3 scripts/check_eco_config.py $(BYPASS_LAYOUT)/checks/config_moved.toml $(BYPASS_LAYOUT)/bypass_cells.txt req_bypass \
	    > $(BYPASS_LAYOUT)/checks/config_moved.log 2>&1; then echo "FAIL: a configuration with moved module numbers passed"; exit 1; \
	elif grep -q 'joins the clock tree but no \[frozen\] except entry names it' $(BYPASS_LAYOUT)/checks/config_moved.log; then \
	  echo "ok: a configuration with moved module numbers is refused: $$(tail -1 $(BYPASS_LAYOUT)/checks/config_moved.log)"; \
	else cat $(BYPASS_LAYOUT)/checks/config_moved.log; echo "FAIL: the moved configuration was refused for another reason"; exit 1; fi
