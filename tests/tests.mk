# Test entry points; the simulator's command lines come from tools/sim.mk

.PHONY: test model-test

test:
	bash tests/run_checks.sh

model-test:
	mkdir -p build/checks/model
	SIM_FILES=tests/model/files.f; SIM_TOP=ric_model_test; SIM_ARGS=+grid_misses; $(SIM_RTL) > build/checks/model/run.log 2>&1 || { tail -20 build/checks/model/run.log; exit 1; }
	tail -3 build/checks/model/run.log

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# fenite_ric's SRAM fault runs and self-test clock gating run. The fault models edit the kit's SRAM
# model inside the design and the gate probe counts the edges of the self-test's gated clocks there,
# which the sign-off bench may not do, so they run here, on the RTL.
BIST_FAULT_BUILD = $(CHECKS_BUILD)/faults
BIST_FAULT_TESTS = bist_stuck bist_alias bist_mask bist_gating unmapped_aliases

.PHONY: bist-faults

bist-faults:
	@mkdir -p $(BIST_FAULT_BUILD)
	@{ echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  for macro in $(SRAM_MACROS); do echo $(SRAM_MODELS)/$$macro.v; done; \
	  echo $(CELL_MODELS)/sg13g2_udp.v; echo $(CELL_MODELS)/sg13g2_stdcell.v; \
	  python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	  echo tb/ric_tb_sram_faults.sv; echo tb/ric_tb_gate_probe.sv; } > $(BIST_FAULT_BUILD)/files.f
	@failed=0; for test in $(BIST_FAULT_TESTS); do \
	  SIM_FILES=$(BIST_FAULT_BUILD)/files.f; SIM_TOP=fenite_ric_tb; SIM_ARGS="+test=$$test +period_ns=8.333"; \
	  $(SIM_RTL) > $(BIST_FAULT_BUILD)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BIST_FAULT_BUILD)/$$test.log; then echo "pass  $$test"; \
	  else echo "FAIL  $$test: $$(grep -m1 -E 'BENCH FAIL|ERROR|FATAL' $(BIST_FAULT_BUILD)/$$test.log || tail -1 $(BIST_FAULT_BUILD)/$$test.log)"; failed=1; fi; \
	done; exit $$failed

# Two-lane derivative: the model at N lanes against the specification's figures at one, two and
# three lanes, and the same self-test on models built with the wrong lane counts, which must fail
DUAL_CHECKS = build/dual_lane/checks
DUAL_DESIGN_JSON = designs/fenite_ric_dual_lane.json

.PHONY: dual-model-test test-dual-model-fails dual-bist-faults

dual-model-test:
	mkdir -p $(DUAL_CHECKS)/model
	SIM_FILES=tests/model/lane_files.f; SIM_TOP=ric_lane_model_test; SIM_ARGS=; $(SIM_RTL) > $(DUAL_CHECKS)/model/run.log 2>&1 || { tail -20 $(DUAL_CHECKS)/model/run.log; exit 1; }
	tail -3 $(DUAL_CHECKS)/model/run.log

test-dual-model-fails:
	@mkdir -p $(DUAL_CHECKS)/model
	@SIM_FILES=tests/model/lane_files.f; SIM_TOP=ric_lane_model_test; SIM_ARGS=+wrong_lanes; \
	if $(SIM_RTL) > $(DUAL_CHECKS)/model/wrong_lanes.log 2>&1; then \
	  echo "FAIL  the lane model's self-test passed on models with the wrong lane counts"; exit 1; fi; \
	grep -q 'MODEL TEST FAIL' $(DUAL_CHECKS)/model/wrong_lanes.log || { tail -5 $(DUAL_CHECKS)/model/wrong_lanes.log; exit 1; }; \
	echo "pass  wrong lane counts: $$(grep -c '^MISMATCH' $(DUAL_CHECKS)/model/wrong_lanes.log) checks failed"

# Two-lane derivative: the self-test's SRAM fault runs over seven SRAMs, a fault-free run, the
# gate probe with bist_gating, and lane 1's kernel copy planted with other contents, all on the
# RTL, since they write into the kit's SRAM models or count edges inside the design
DUAL_FAULT_BUILD = $(DUAL_CHECKS)/faults
DUAL_FAULT_TESTS = bist bist_stuck bist_alias bist_mask bist_gating kernel_planted

dual-bist-faults:
	@mkdir -p $(DUAL_FAULT_BUILD)
	@{ echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  for macro in $(SRAM_MACROS); do echo $(SRAM_MODELS)/$$macro.v; done; \
	  echo $(CELL_MODELS)/sg13g2_udp.v; echo $(CELL_MODELS)/sg13g2_stdcell.v; \
	  python3 -c 'import json; d = json.load(open("$(DUAL_DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	  echo dual_lane/tb/ric_tb_sram_faults.sv; echo dual_lane/tb/ric_tb_gate_probe.sv; } > $(DUAL_FAULT_BUILD)/files.f
	@defines=$$(python3 -c 'import json; d = json.load(open("$(DUAL_DESIGN_JSON)")); print(" ".join("-D%s=%s" % item for item in d["bench"].get("defines", {}).items()))'); \
	failed=0; for test in $(DUAL_FAULT_TESTS); do \
	  SIM_FILES=$(DUAL_FAULT_BUILD)/files.f; SIM_TOP=fenite_ric_dual_lane_tb; SIM_ARGS="$$defines +test=$$test +period_ns=8.333"; \
	  $(SIM_RTL) > $(DUAL_FAULT_BUILD)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(DUAL_FAULT_BUILD)/$$test.log; then echo "pass  $$test"; \
	  else echo "FAIL  $$test: $$(grep -m1 -E 'BENCH FAIL|ERROR|FATAL' $(DUAL_FAULT_BUILD)/$$test.log || tail -1 $(DUAL_FAULT_BUILD)/$$test.log)"; failed=1; fi; \
	done; exit $$failed
