# Release 1.1 as an ECO on the routed database of release 1.0, included by the Makefile after the
# synthesis of the patched RTL (ECO_NETLIST). Each stage reads the database of the one before, so a
# stage runs again from there when its script or input changes.

ECO_LAYOUT_NETLIST ?= $(ECO_NETLIST)
ECO_BASE ?= $(RESULTS)
ECO_SDC ?= $(ECO_BASE)/6_final.sdc
ECO_VARIANT = eco
ECO_WORK ?= $(abspath $(if $(ECO),$(ECO)/layout,$(WORK)/eco))
ECO_RESULTS = $(abspath $(WORK))/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS = $(abspath $(WORK))/reports/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)

ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLOW_CONFIG=flow/config.mk \
  ECO_WORK=$(ECO_WORK) ECO_BASE=$(ECO_BASE) ECO_SDC=$(ECO_SDC) ECO_NETLIST=$(ECO_LAYOUT_NETLIST) ECO_RESULTS=$(ECO_RESULTS) \
  LEFS="$(VIEW_LEFS)" SLOW_LIBS="$(call view_libs,slow_1p08V_125C)" FAST_LIBS="$(call view_libs,fast_1p32V_m40C)" TYP_LIBS="$(call view_libs,typ_1p20V_25C)"
ECO_SCRIPTS = flow/eco/common.tcl flow/config.mk tools/tools.mk

.PHONY: eco eco-report eco-check eco-image

eco: $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/eco_report.txt

# One stage: STAGE's database by flow/eco/SCRIPT.tcl. Its stamp holds the hashes of its inputs and
# is rewritten only when they change, so a stage runs again when an input's content changes and not
# when only its date does.
define eco_stage
$(ECO_WORK)/stamps/$(1): $(2) flow/eco/$(3).tcl $(ECO_SCRIPTS) FORCE
	@mkdir -p $(ECO_WORK)/stamps
	@sha256sum $(2) flow/eco/$(3).tcl $(ECO_SCRIPTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(ECO_WORK)/$(1): $(ECO_WORK)/stamps/$(1)
	$(ECO_ENV) $(PNR) flow/eco/$(3).tcl > $(ECO_WORK)/$(basename $(1)).log 2>&1 || { tail -20 $(ECO_WORK)/$(basename $(1)).log; exit 1; }
	@grep '^ECO' $(ECO_WORK)/$(basename $(1)).log
endef

$(eval $(call eco_stage,new_logic.tcl,$(ECO_LAYOUT_NETLIST),netlist))
$(eval $(call eco_stage,eco_2_logic.odb,$(ECO_WORK)/new_logic.tcl $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO_SDC) flow/eco/edits.tcl,logic))
$(eval $(call eco_stage,eco_3_place.odb,$(ECO_WORK)/eco_2_logic.odb,place))
$(eval $(call eco_stage,eco_4_scan.odb,$(ECO_WORK)/eco_3_place.odb,scan))
$(eval $(call eco_stage,eco_5_clock.odb,$(ECO_WORK)/eco_4_scan.odb,clock))
$(eval $(call eco_stage,eco_6_repair.odb,$(ECO_WORK)/eco_5_clock.odb,repair))
$(eval $(call eco_stage,eco_7_route.odb,$(ECO_WORK)/eco_6_repair.odb $(ECO_WORK)/eco_6_repair.def flow/fastroute.tcl,route))

# The repair stage writes the DEF that routing reads beside its database
$(ECO_WORK)/eco_6_repair.def: $(ECO_WORK)/eco_6_repair.odb
	@test -f $@ || { echo "FAIL: the repair stage left no $@"; exit 1; }
$(eval $(call eco_stage,eco_7_fix.odb,$(ECO_WORK)/eco_7_route.odb,fix))
$(eval $(call eco_stage,eco_8_finish.odb,$(ECO_WORK)/eco_7_fix.odb,finish))

# The chain lengths as the scan shift simulation reads them
ECO_SCAN_REPORT = $(ECO_WORK)/eco_4_scan.log

# The flow's own final report and GDS merge on the ECO's variant
$(ECO_WORK)/stamps/final: $(ECO_WORK)/eco_8_finish.odb FORCE
	@mkdir -p $(ECO_WORK)/stamps
	@sha256sum $(ECO_WORK)/eco_8_finish.odb $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "final: inputs changed"; fi

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.v &: $(ECO_WORK)/stamps/final
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

eco-report: $(ECO_WORK)/eco_report.txt

$(ECO_WORK)/eco_report.txt: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef flow/eco/report.tcl $(ECO_SCRIPTS)
	$(ECO_ENV) $(PNR) flow/eco/report.tcl > $(ECO_WORK)/eco_report.log 2>&1 || { tail -20 $(ECO_WORK)/eco_report.log; exit 1; }
	cat $@

# Floorplan and scan targets on the ECO layout
eco-check: $(ECO_RESULTS)/6_final.def
	$(CHECK_ENV) DEF=$< $(CHECK) scripts/check_floorplan.tcl

# Picture of the new cells after placement, to judge before routing
eco-image: $(ECO_WORK)/eco_3_place.odb
	echo 'read_db $<; write_def $(ECO_WORK)/eco_3_place.def' > $(ECO_WORK)/write_def.tcl
	$(PNR) $(ECO_WORK)/write_def.tcl > $(ECO_WORK)/write_def.log
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF=$(ECO_WORK)/eco_3_place.def \
	  IMAGE=$(ECO_WORK)/eco_3_place.png CELLS_ONLY=1 HIGHLIGHT="u_bist.* *.u_bist.* bist_*" IMAGE_WIDTH=1400 \
	  openroad -gui -no_splash scripts/layout_image.tcl > $(ECO_WORK)/eco_image.log 2>&1
