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
